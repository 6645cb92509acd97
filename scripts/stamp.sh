#!/bin/sh
# Content stamp for make
# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp holds the settings text and the sha256 of each input. It is rewritten, and so gets a new date,
# only when one of them changes, so make redoes a stage after a change of content and never after a mere
# checkout or touch. A missing input stops make.
set -eu

stamp=$1
settings=$2
shift 2

# Write to a file of this process's own, since CI's parallel makes can stamp the same stage at once
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new.$$"
{
    printf 'settings %s\n' "$settings"
    sha256sum -- "$@"
} > "$fresh"

if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    mv "$fresh" "$stamp"
    echo "stamp: inputs of $stamp changed"
fi
