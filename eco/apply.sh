#!/bin/bash
# Sources of a revision
set -euo pipefail

# Pick the changes of the revision
revision=${1:-}
case "$revision" in
  eco1) changes=(change1) ;;
  eco2) changes=(change1 change2) ;;
  eco3) changes=(change1 change2 change3) ;;
  *)
    echo "apply: usage: eco/apply.sh eco1|eco2|eco3" >&2
    exit 2
    ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
target=$root/build/$revision/src

# Copy the frozen sources
echo "apply: copying rtl, model, doc, tb, tests and design.json into build/$revision/src"
rm -rf "$target"
mkdir -p "$target"
cp -a "$root/rtl" "$root/model" "$root/doc" "$root/tb" "$root/tests" "$root/design.json" "$target/"

# Apply the patches in name order
# Fuzz is refused, and an offset or a reject stops the script as well, because the patches are
# made against exactly these sources and anything else means that they have moved.
for change in "${changes[@]}"; do
  patches=("$root/eco/$change"/*.patch)
  if [ ! -e "${patches[0]}" ]; then
    echo "apply: no patches in eco/$change" >&2
    exit 1
  fi
  for file in "${patches[@]}"; do
    echo "apply: eco/$change/$(basename "$file")"
    if ! output=$(cd "$target" && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
                    --reject-file=- < "$file" 2>&1); then
      echo "$output" | sed 's/^/  /'
      echo "apply: eco/$change/$(basename "$file") does not apply" >&2
      exit 1
    fi
    echo "$output" | sed 's/^/  /'
    if grep -qiE "offset|fuzz|reject|failed|ignoring|reversed" <<< "$output"; then
      echo "apply: eco/$change/$(basename "$file") applies only with an offset or fuzz" >&2
      exit 1
    fi
  done
done

# Regenerate the test cases with the patched model
echo "apply: regenerating tests/cases with the patched model"
(cd "$target" && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py)
echo "apply: build/$revision/src is ready"
