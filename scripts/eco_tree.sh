#!/bin/bash
# Copies the tracked files of the tree into TREE and applies the ECO's patches to the copy.
# Usage: eco_tree.sh TREE PATCH...
set -euo pipefail
tree=$1
shift
test $# -gt 0 || { echo "eco tree: no patches listed in eco/series"; exit 1; }

# Patches may change sources, the model, vectors, the bench and its design files, nothing else.
allowed='^(rtl|model|tb|tests|designs)/'
for patch in "$@"; do
    test -f "$patch" || { echo "eco tree: no patch $patch"; exit 1; }
    touched=$(grep -E '^\+\+\+ ' "$patch" | sed -E 's#^\+\+\+ [ab]/##; s#\s.*##')
    test -n "$touched" || { echo "eco tree: $patch changes no file"; exit 1; }
    for file in $touched; do
        [[ $file =~ $allowed ]] || { echo "eco tree: $patch changes $file, outside the sources and the bench"; exit 1; }
    done
done

# The copy's build folder holds the ECO's layouts and runs, and stays.
mkdir -p "$tree"
find "$tree" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
git ls-files -z | rsync -a --from0 --files-from=- ./ "$tree"/
for patch in "$@"; do
    patch -p1 -d "$tree" --forward --no-backup-if-mismatch --fuzz=0 -s < "$patch" \
        || { echo "eco tree: $patch does not apply"; exit 1; }
    echo "eco tree: applied $patch ($(grep -cE '^\+\+\+ ' "$patch") files)"
done
