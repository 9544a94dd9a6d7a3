#!/bin/sh
# ============================================================================
# stamp.sh
# Rewrite a stamp only when its inputs' content changes
# ============================================================================

# Usage: stamp.sh STAMP SETTING... -- FILE...
# The stamp holds one hash over the settings and the files' contents, and
# keeps its date when the hash is unchanged, so make rebuilds on content.

set -eu

stamp=$1
shift

settings=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    settings="$settings $1"
    shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$( { echo "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
