#!/bin/sh
# Content stamp
# Writes the digest of the named files (and of any extra words after --) to
# OUT, touching OUT only when the digest changes, so that make redoes a stage
# when the content of its inputs changes and not when only their dates do.
set -eu
out=$1
shift
words=""
files=""
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        words="$*"
        break
    fi
    files="$files $1"
    shift
done
for file in $files; do
    [ -e "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done
digest=$( { for file in $files; do printf '%s\n' "$file"; cat "$file"; done; printf '%s\n' "$words"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$out"
fi
