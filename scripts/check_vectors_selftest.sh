#!/usr/bin/env bash
# ============================================================================
# check_vectors_selftest.sh : check_vectors.sh must fail on a changed vector
# ============================================================================

set -uo pipefail
broken="$(mktemp -d)"
trap 'rm -rf "$broken"' EXIT

# One expected output code changed in its last digit, for each block size
for size in . maribor_hdc16; do
  rm -rf "$broken/cases"
  cp -r tests/cases "$broken/cases"
  sed -i '5s/.$/x/' "$broken/cases/$size/tone_cor.hex"

  if bash scripts/check_vectors.sh "$broken/cases" >/dev/null; then
    echo "check_vectors_selftest: FAIL, a changed vector in $size was not found"
    exit 1
  fi
done
echo "check_vectors_selftest: a changed vector is rejected for both sizes"
