#!/bin/bash
# Tools the image carries
set -u

absent=0

# Find each tool on the path
for tool in signoff verilator openroad gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" > /dev/null; then
        echo "tools: $tool at $(command -v "$tool")"
    else
        echo "tools: $tool is missing"
        absent=1
    fi
done

# Find the flow and the kit
for folder in "${FLOW_HOME:-}" "${PDK_ROOT:-}"; do
    if [ -z "$folder" ] || [ ! -d "$folder" ]; then
        echo "tools: FLOW_HOME or PDK_ROOT is missing"
        absent=1
    fi
done

exit $absent
