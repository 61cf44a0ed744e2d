#!/usr/bin/env bash
# =============================================================================
# compare_builds.sh  Compare two builds of one block by SHA-256
# =============================================================================
# Usage: compare_builds.sh FOLDER FOLDER
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 FOLDER FOLDER" >&2
  exit 2
fi
first=$1
second=$2
for folder in "$first" "$second"; do
  if [ ! -d "$folder" ]; then
    echo "compare_builds.sh: no folder $folder" >&2
    exit 2
  fi
done

# Files of either build
list_files() {
  (cd "$1" && find -L . -type f \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.lef' \
    -o -name '*.lib' -o -name '*.gds' -o -name '*.spef' \) | sed 's|^\./||')
}

names=$(mktemp)
trap 'rm -f "$names"' EXIT
if ! { list_files "$first" && list_files "$second"; } | LC_ALL=C sort -u > "$names"; then
  echo "compare_builds.sh: cannot list the folders" >&2
  exit 2
fi
if [ ! -s "$names" ]; then
  echo "compare_builds.sh: neither folder holds a database, view or GDS" >&2
  exit 2
fi

# The date line of a SPEF file is left out of its checksum.
digest() {
  case $1 in
    *.spef) sed '/^\*DATE/d' "$1" | sha256sum ;;
    *)      sha256sum < "$1" ;;
  esac | cut -d ' ' -f 1
}

# Compare
equal=0
different=0
while IFS= read -r name; do
  if [ ! -f "$first/$name" ]; then
    printf '%-10s %s (only in %s)\n' DIFFERENT "$name" "$second"
    different=$((different + 1))
    continue
  fi
  if [ ! -f "$second/$name" ]; then
    printf '%-10s %s (only in %s)\n' DIFFERENT "$name" "$first"
    different=$((different + 1))
    continue
  fi
  if ! first_sum=$(digest "$first/$name") || ! second_sum=$(digest "$second/$name") \
      || [ -z "$first_sum" ] || [ -z "$second_sum" ]; then
    printf '%-10s %s (unreadable)\n' DIFFERENT "$name"
    different=$((different + 1))
    continue
  fi
  if [ "$first_sum" = "$second_sum" ]; then
    printf '%-10s %s %s\n' equal "$name" "$first_sum"
    equal=$((equal + 1))
  else
    printf '%-10s %s %s %s\n' DIFFERENT "$name" "$first_sum" "$second_sum"
    different=$((different + 1))
  fi
done < "$names"

echo "compare_builds.sh: $equal equal, $different different"
test "$different" -eq 0
