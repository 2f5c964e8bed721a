#!/bin/bash
set -euo pipefail
folder=$1
patches=$(cd "$2" && pwd)
series=$patches/series

# EVERY PATCH IN THE SERIES
for file in "$patches"/*.patch; do
  [ -e "$file" ] || continue
  if ! grep -qx "$(basename "$file")" "$series"; then
    echo "eco: FAILED, $(basename "$file") is not listed in $series"
    exit 1
  fi
done

# APPLY IN ORDER
# Each patch is made against the frozen sources and the patches before it, so fuzz and offsets are failures too.
for name in $(grep -v '^#' "$series"); do
  if [ ! -f "$patches/$name" ]; then
    echo "eco: FAILED, $series lists $name, which does not exist"
    exit 1
  fi
  echo "eco: $name: $(head -1 "$patches/$name")"
  status=0
  output=$(cd "$folder" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
    < "$patches/$name" 2>&1) || status=$?
  if [ "$status" -ne 0 ] || grep -qv "^patching file " <<< "$output"; then
    echo "$output"
    echo "eco: FAILED, $name does not apply cleanly to $folder"
    exit 1
  fi
done
