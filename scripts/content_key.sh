#!/bin/sh
# usage: content_key.sh [--dry] KEY VALUES FILE...
# Writes VALUES and the sha256 of each FILE into KEY, and replaces KEY only
# when that text differs, so its date moves only when the content does. It
# prints + for the recipe line that make runs it from, and with --dry, in
# place of writing, a command that does nothing when KEY would change, so
# that make -q and make -n report the stage without writing its key.
set -e

dry=0
if [ "$1" = --dry ]; then
  dry=1
  shift
fi
key=$1
values=$2
shift 2
mkdir -p "$(dirname "$key")"
next=$key.next.$$
trap 'rm -f "$next"' EXIT

# A file that is not there yet, as under make -n, is keyed as missing.
{
  printf 'values  %s\n' "$values"
  for file in "$@"; do
    if [ -e "$file" ]; then
      sha256sum -- "$file"
    else
      echo "missing  $file"
    fi
  done
} > "$next"

if cmp -s "$next" "$key"; then
  echo +
elif [ $dry -eq 1 ]; then
  echo ": $key changes"
else
  mv "$next" "$key"
  echo +
fi
