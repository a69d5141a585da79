#!/usr/bin/env bash
# Content stamp of a stage
set -euo pipefail

stamp=$1
shift

# Sum the settings and the input files
mkdir -p "$(dirname "$stamp")"
{
    for word in "$@"; do
        if [[ -f $word ]]; then
            sha256sum "$word"
        else
            echo "setting $word"
        fi
    done
} > "$stamp.new"

# Touch the stamp only when a sum changed, so that make's dates follow content
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp" .sum) inputs changed"
fi
