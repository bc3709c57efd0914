#!/bin/bash
# Stage input stamp

set -euo pipefail
stamp=$1
shift

# Hash the names and contents of the inputs in a fixed order
sum=$(for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
done | sort | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on new content, so that make goes by content and not by dates
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
