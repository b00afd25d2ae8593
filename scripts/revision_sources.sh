#!/bin/sh
# Revision sources from the frozen text and its patches
set -eu
patch_files=$1
out=$2
shift 2

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the frozen text. A file that only a patch creates has none.
for file in "$@"; do
    mkdir -p "$work/$(dirname "$file")"
    if [ -e "$file" ]; then
        cp "$file" "$work/$file"
    fi
done

# Apply the revision's patches in order, refusing fuzz and rejects
for patch_file in $patch_files; do
    if ! patch -p1 -d "$work" --batch --forward --fuzz=0 --no-backup-if-mismatch -s < "$patch_file"; then
        echo "sources: $patch_file does not apply" >&2
        exit 1
    fi
    if find "$work" -name '*.rej' -o -name '*.orig' | grep -q .; then
        echo "sources: $patch_file left rejects" >&2
        exit 1
    fi
done

# Replace a file of the copy only where its content differs, so that the
# stages behind it keep their dates
changed=0
for file in "$@"; do
    if [ ! -e "$work/$file" ]; then
        echo "sources: $file is neither frozen nor made by $patch_files" >&2
        exit 1
    fi
    mkdir -p "$out/$(dirname "$file")"
    if ! cmp -s "$work/$file" "$out/$file"; then
        cp "$work/$file" "$out/$file"
        changed=$((changed + 1))
    fi
done
patched=0
for file in "$@"; do
    cmp -s "$file" "$out/$file" || patched=$((patched + 1))
done
echo "sources: $out from $patch_files, $patched files patched, $changed replaced"
