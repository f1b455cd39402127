#!/bin/sh
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $file is missing" >&2
    exit 1
  fi
  printf '%s ' "$file"
  sha256sum < "$file"
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
