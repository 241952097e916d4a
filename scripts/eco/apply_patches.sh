#!/usr/bin/env bash
# Patched copy of the frozen sources
#
# Usage: apply_patches.sh SOURCE_ROOT TARGET PATCH...
# Copies rtl/ and tb/ of SOURCE_ROOT into TARGET and applies each patch without
# fuzz. A hunk that no longer matches the frozen files stops the copy.
set -euo pipefail

source_root=$1
target=$2
shift 2

rm -rf "$target/rtl" "$target/tb"
mkdir -p "$target"
cp -r "$source_root/rtl" "$source_root/tb" "$target/"

for patch_file in "$@"; do
  echo "eco: applying $patch_file"
  if ! patch -d "$target" -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -i "$(realpath "$patch_file")"; then
    echo "eco: $patch_file does not apply to the frozen files"
    rm -rf "$target/rtl" "$target/tb"
    exit 1
  fi
done

# List the patched files with their hashes
(cd "$target" && find rtl tb -type f | sort | xargs sha256sum > sources.txt)
echo "eco: patched sources in $target"
