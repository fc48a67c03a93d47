#!/usr/bin/env bash
# copies release 1.2's sources into a folder and applies patches to the copy; a patch that does not apply
# exactly, with no fuzz and no offset taken as a match, stops it
set -u
out=$1
shift
rm -rf "$out" && mkdir -p "$out"
tar -cf - rtl tb model tests/cases | tar -xf - -C "$out"
for patch in "$@"; do
  echo "applying $patch"
  if ! patch -d "$out" -p1 -F0 -N -s --no-backup-if-mismatch -r - < "$patch"; then
    echo "ERROR: $patch does not apply to release 1.2's sources"
    exit 1
  fi
done
