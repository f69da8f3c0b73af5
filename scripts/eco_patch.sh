#!/bin/bash
# Writes eco/entry_inject.patch from two trees: the frozen files (ORIGINAL) and their patched copies (PATCHED)
# Usage: scripts/eco_patch.sh ORIGINAL PATCHED > eco/entry_inject.patch
set -eu
original=$(cd "$1" && pwd)
patched=$(cd "$2" && pwd)
cd "$original"
for file in $(find . -type f | sed 's|^\./||' | sort); do
    cmp -s "$file" "$patched/$file" && continue
    status=0
    diff -u --label "a/$file" --label "b/$file" "$file" "$patched/$file" || status=$?
    test "$status" -eq 1
done
