#!/bin/sh
# Content key of a stage's inputs
set -eu

if [ $# -lt 2 ]; then
    echo "usage: key.sh KEY INPUT..." >&2
    echo "  INPUT is a file, a folder, FILE@Heading,Heading (lines under '## Heading') or =TEXT" >&2
    exit 2
fi
key=$1
shift

# Hash each input by content and name
digest() {
    for input in "$@"; do
        case $input in
        =*)
            printf '%s\n' "$input"
            ;;
        *@*)
            file=${input%@*}
            headings=${input#*@}
            printf '%s\n' "$input"
            awk -v wanted=",$headings," '
                /^## / { heading = substr($0, 4); next }
                index(wanted, "," heading ",") { print }
            ' heading=Design "$file" | sha1sum
            ;;
        *)
            if [ -d "$input" ]; then
                printf '%s/\n' "$input"
                (cd "$input" && find . -type f | LC_ALL=C sort | xargs -d '\n' sha1sum) | sha1sum
            else
                printf '%s\n' "$input"
                sha1sum <"$input"
            fi
            ;;
        esac
    done
}

# Check every input first, since a failure inside the pipe below would go unseen
for input in "$@"; do
    case $input in =*) continue ;; esac
    [ -e "${input%@*}" ] || { echo "key: missing input ${input%@*}" >&2; exit 1; }
done

# Write the key, and keep the old file and its date when nothing changed, so that
# make sees the stage as up to date. The new key has a name of its own, because
# two make runs side by side may check one key at once.
mkdir -p "$(dirname "$key")"
new="$key.new.$$"
digest "$@" | sha1sum | cut -d' ' -f1 >"$new"

if [ -f "$key" ] && cmp -s "$key" "$new"; then
    rm -f "$new"
else
    echo "key: $(basename "$key" .key) inputs changed"
    mv "$new" "$key"
fi
