#!/bin/sh
# Content key of a stage's inputs
#
# key.sh KEY INPUT...
# An input is a file, a folder (every file below it), FILE@Heading,Heading for the
# lines of a make file under those "## Heading" lines, or =TEXT for a setting. KEY is rewritten only when the
# content changes, so its date tells make whether the stage is out of date.
set -eu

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

mkdir -p "$(dirname "$key")"
digest "$@" | sha1sum | cut -d' ' -f1 >"$key.new"

# Keep the old file, and its date, when nothing changed
if [ -f "$key" ] && cmp -s "$key" "$key.new"; then
    rm -f "$key.new"
else
    echo "key: $(basename "$key" .key) inputs changed"
    mv "$key.new" "$key"
fi
