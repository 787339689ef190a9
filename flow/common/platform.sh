#!/bin/sh
# Run-time copy of the ASAP7 platform
set -eu

if [ $# -lt 3 ]; then
    echo "usage: platform.sh SOURCE TARGET WITHDRAWN_MACRO..." >&2
    exit 2
fi
source=$1
target=$2
shift 2

# Copy into a fresh folder beside the target
rm -rf "$target.new"
mkdir -p "$(dirname "$target")"
cp -a "$source" "$target.new"
chmod -R u+w "$target.new"
echo "platform: copied $source"

# Remove the withdrawn macros
for macro in "$@"; do
    find "$target.new" -type f -name "$macro.*" -print -delete | sed 's/^/platform: removed /'
    grep -rlI -- "$macro" "$target.new" | while read -r file; do
        sed -i "/$macro/d" "$file"
        echo "platform: took $macro out of $file"
    done
done

# Check that nothing names them any more, compressed Liberty included
for macro in "$@"; do
    left=$(find "$target.new" -type f -name "*$macro*")
    left="$left$(grep -rl -- "$macro" "$target.new" || true)"
    left="$left$(find "$target.new" -name '*.gz' -exec zgrep -l -- "$macro" {} + || true)"
    if [ -n "$left" ]; then
        echo "platform: $macro is still in $left" >&2
        exit 1
    fi
done

rm -rf "$target"
mv "$target.new" "$target"
echo "platform: $target ready"
