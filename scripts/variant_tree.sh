#!/bin/bash
# Usage: variant_tree.sh TREE CONFIG
# Copies the tracked files of the tree into TREE and writes the configuration's vectors there.
set -euo pipefail
tree=$1
config=$2
vectors=tests/cases/vectors

# Two makes may refresh the copy at once.
mkdir -p "$tree"
exec 9> "$tree.lock"
flock 9

# Files are replaced only where their content changed, and atomically, so that a flow already
# running in the copy reads whole files. The copy's build folder holds the configuration's
# layouts and runs, and stays.
git ls-files | grep -v "^$vectors/.*\.hex$" > "$tree.files"
rsync -a --checksum --files-from="$tree.files" ./ "$tree"/
(cd "$tree" && find . -path ./build -prune -o -type f -print | sed 's#^\./##' | grep -v "^$vectors/.*\.hex$") \
    | sort > "$tree.present"
sort "$tree.files" | comm -23 "$tree.present" - | while read -r stale; do rm -f "$tree/$stale"; done
rm -f "$tree.files" "$tree.present"

# VECTORS
rm -rf "$tree.vectors"
make --no-print-directory -s -C "$tree" CONFIG="$config" vectors VECTOR_DIR="$(realpath "$tree.vectors")" > /dev/null
for file in "$tree.vectors"/*.hex; do
    test -s "$file" || { echo "variant tree: the model wrote no $(basename "$file")"; exit 1; }
    cmp -s "$file" "$tree/$vectors/$(basename "$file")" || cp "$file" "$tree/$vectors/"
done
rm -rf "$tree.vectors"
echo "variant tree: $tree, configuration $config, vectors at TAPS $(make --no-print-directory -s -C "$tree" CONFIG="$config" print-taps)"
