#!/bin/sh
# flow/stamp.sh STAMP FILE... [-- WORD...]
# STAMP is rewritten only when the hash of the files and words changes, so its date moves with the content alone.
set -e
stamp=$1
shift

for item in "$@"; do
  [ "$item" = "--" ] && break
  [ -f "$item" ] || { echo "stamp: missing input $item" >&2; exit 1; }
done

hash=$(
  words=
  for item in "$@"; do
    if [ "$item" = "--" ]; then
      words=1
    elif [ -n "$words" ]; then
      printf 'word %s\n' "$item"
    else
      printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
    fi
  done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
