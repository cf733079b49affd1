#!/usr/bin/env bash
set -euo pipefail

folder=$1
shift
cd "$folder"
{
  printf '%-64s  %12s  %s\n' sha256 bytes file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "manifest: $folder/$file is missing or empty" >&2
      rm -f MANIFEST.txt.partial
      exit 1
    fi
    hash=$(sha256sum "$file")
    printf '%s  %12d  %s\n' "${hash%% *}" "$(stat -c %s "$file")" "$file"
  done
} > MANIFEST.txt.partial
mv MANIFEST.txt.partial MANIFEST.txt
