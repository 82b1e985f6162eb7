#!/bin/sh
# Stage input stamp

set -eu
stamp=$1
shift

# Hash the settings and each input
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $(basename "$stamp" .sha1) needs $file, which does not exist" >&2
    exit 1
  fi
done
new=$(mktemp)
trap 'rm -f "$new"' EXIT
printf 'settings %s\n' "$(sha1sum | cut -c1-40)" > "$new"
sha1sum "$@" >> "$new"

# Rewrite the stamp only when its content changes, so that make sees a new
# date on a changed input and never on a touched one
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
if [ -f "$stamp" ]; then
  changed=$(diff "$stamp" "$new" | awk '$1 == ">" { print ($2 == "settings" ? "settings" : $3) }' | tr '\n' ' ')
  echo "stamp: $(basename "$stamp" .sha1) inputs changed: $changed"
else
  echo "stamp: $(basename "$stamp" .sha1) has no stamp yet"
fi
cp "$new" "$stamp"
