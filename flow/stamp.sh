#!/bin/sh
# ==============================================================================
# stamp.sh  Content stamp of a stage's inputs
# ==============================================================================

# The stamp is rewritten only when the inputs' content changes, so a fresh
# checkout with new file dates rebuilds nothing that is already built.
set -e

stamp=$1
shift

digest=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
