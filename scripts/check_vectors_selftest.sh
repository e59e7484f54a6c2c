#!/usr/bin/env bash
# ============================================================================
# check_vectors_selftest.sh : check_vectors.sh must fail on a changed vector
# ============================================================================

set -uo pipefail
broken="$(mktemp -d)"
trap 'rm -rf "$broken"' EXIT
cp tests/cases/* "$broken/"

# One expected output code changed in its last digit.
sed -i '5s/.$/x/' "$broken/tone_cor.hex"

if bash scripts/check_vectors.sh "$broken" >/dev/null; then
  echo "check_vectors_selftest: FAIL, a changed vector was not found"
  exit 1
fi
echo "check_vectors_selftest: a changed vector is rejected"
