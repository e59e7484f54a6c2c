#!/usr/bin/env bash
# ============================================================================
# fingerprint.sh : content hash of a stage's inputs
# ============================================================================

# The stamp is rewritten only when the hash changes, so make sees a new date
# exactly when an input's content changed. STAMP_SETTINGS adds settings that
# live on make's command line.
set -euo pipefail
stamp=$1
shift
fresh=$(printf 'settings %s\n' "${STAMP_SETTINGS:-}"
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "fingerprint.sh: missing input $input" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
done)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$fresh" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$fresh" > "$stamp"
fi
