#!/bin/bash
# Patched RTL copies
#   patch_rtl.sh OUT_DIR PATCH...
# Each rtl/derivative_*/NAME.sv.patch applies to rtl/NAME.sv and gives OUT_DIR/NAME.sv. A copy
# is rewritten only when its text changes.
set -euo pipefail

out_dir=$1
shift
mkdir -p "$out_dir"

for patch_file in "$@"; do
  name=$(basename "$patch_file" .patch)
  source_file=rtl/$name
  next=$(mktemp "$out_dir/.$name.XXXXXX")

  # Apply the patch to a copy of the source
  if ! patch --quiet --force --no-backup-if-mismatch -o - "$source_file" "$patch_file" > "$next" 2> "$next.log"; then
    echo "patch_rtl: $patch_file does not apply to $source_file" >&2
    cat "$next.log" >&2
    rm -f "$next" "$next.log"
    exit 1
  fi
  rm -f "$next.log"

  # Keep the old copy where the text is the same
  if cmp -s "$next" "$out_dir/$name"; then
    rm -f "$next"
  else
    mv -f "$next" "$out_dir/$name"
    echo "patch_rtl: $out_dir/$name from $patch_file" >&2
  fi
done
