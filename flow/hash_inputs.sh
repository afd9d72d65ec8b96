#!/bin/sh
# Usage: hash_inputs.sh STAMP SETTINGS FILE...
# Rewrites STAMP only when the content of the inputs or the settings changed, so that make
# redoes a stage on content and not on dates.
stamp=$1
settings=$2
shift 2
new=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file" || exit 1; done; } | sha256sum | cut -d' ' -f1) || exit 1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$new" > "$stamp"
fi
