#!/bin/sh
# ==============================================================================
# stamp.sh : content stamps of source files
# ==============================================================================
# Usage: sh scripts/stamp.sh STAMP_DIR FILE...
# Prints the stamp of every FILE. The stamp of a missing FILE is removed, so
# that make stops on it.

stamp_dir=$1
shift

for file in "$@"; do
  echo "$stamp_dir/$file.sha256"
  test -f "$file" || rm -f "$stamp_dir/$file.sha256"
done

sha256sum -- "$@" 2> /dev/null | while read -r sum file; do
  stamp=$stamp_dir/$file.sha256
  if ! test -f "$stamp"; then
    mkdir -p "${stamp%/*}"
    echo "$sum" > "$stamp"
    touch -d @0 "$stamp"
  elif ! read -r old < "$stamp" || test "$old" != "$sum"; then
    echo "$sum" > "$stamp"
  fi
done
