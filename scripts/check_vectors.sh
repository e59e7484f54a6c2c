#!/usr/bin/env bash
# ============================================================================
# check_vectors.sh : committed test vectors equal the model's output
# ============================================================================

set -euo pipefail
cases="$(realpath "${1:-tests/cases}")"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/tests"
cp -r model "$work/"
cp tests/gen_cases.py "$work/tests/"
(cd "$work" && python3 tests/gen_cases.py >/dev/null)

# Both sizes: maribor_hdc in the folder itself, maribor_hdc16 in its subfolder
if diff -r -q "$work/tests/cases" "$cases"; then
  echo "check_vectors: $(find "$cases" -maxdepth 1 -type f | wc -l) files for maribor_hdc and" \
       "$(find "$cases/maribor_hdc16" -type f | wc -l) for maribor_hdc16 equal the model's"
else
  echo "check_vectors: FAIL, the vectors differ from the model's; run python3 tests/gen_cases.py"
  exit 1
fi
