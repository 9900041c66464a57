#!/bin/bash
set -euo pipefail

patch_file=$1
copy=$2
shift 2

# FILES OF THE PATCH
files=$( (sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$patch_file"; printf '%s\n' "$@") | awk 'NF && !seen[$0]++')

# SOURCES UNCHANGED SINCE THE COPY
# A source edited after make eco-sources would otherwise have its change
# folded into the patch.
for file in $files; do
  if [ -e "$file" ] && ! grep -q -F "$(sha256sum "$file")" build/eco/sources.sha256; then
    echo "$file changed since the copy was made: run make eco-sources and edit again"
    exit 1
  fi
done

# DIFF AGAINST THE SOURCES AS THEY STAND
output=$(mktemp)
for file in $files; do
  if [ -e "$file" ]; then
    diff -u --label "a/$file" --label "b/$file" "$file" "$copy/$file" >> "$output" || [ $? -eq 1 ]
  else
    diff -u --label /dev/null --label "b/$file" /dev/null "$copy/$file" >> "$output" || [ $? -eq 1 ]
  fi
done

# CHECK ON A FRESH COPY
check=$(mktemp -d)
for file in $files; do
  if [ -e "$file" ]; then
    mkdir -p "$check/$(dirname "$file")"
    cp "$file" "$check/$file"
  fi
done
patch -p1 --fuzz=0 --batch --silent -d "$check" < "$output"
for file in $files; do
  cmp -s "$check/$file" "$copy/$file" || { echo "$file: patch does not reproduce the copy"; exit 1; }
done
rm -rf "$check"

cat "$output" > "$patch_file"
rm "$output"
echo "$patch_file: $(grep -c '^+++ ' "$patch_file") files"
