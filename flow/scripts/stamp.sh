#!/bin/sh
# Usage: stamp.sh STAMP ITEM... where an ITEM with '=' is a setting and any
# other ITEM is a file. STAMP is rewritten only when the hash changes.
set -eu
stamp=$1
shift
for item in "$@"; do
  case $item in
    *=*) ;;
    *) [ -f "$item" ] || { echo "stamp.sh: missing input $item" >&2; exit 1; } ;;
  esac
done
hash=$(for item in "$@"; do
  printf '%s\n' "$item"
  case $item in
    *=*) ;;
    *) sha256sum < "$item" ;;
  esac
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
