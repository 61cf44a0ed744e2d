#!/bin/sh
# =============================================================================
# stamp.sh  Stage stamp rewritten only when input content changes
# =============================================================================
# Usage: stamp.sh STAMP FILE...
# Make compares the stamp's date with the stage database, so a stage reruns
# exactly when the hash of one of its inputs differs from the last run.

set -e
stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
for file in "$@"; do
  if [ -f "$file" ]; then
    sha256sum "$file"
  else
    echo "missing $file"
  fi
done > "$new"

if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
