#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stamp when its inputs' content changes
# ============================================================================

set -eu

stamp=$1
shift

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

# Names count too, so that a changed list of inputs rebuilds
digest=$(for input in "$@"; do
  printf '%s ' "$input"
  sha256sum < "$input"
done | sha256sum | cut -d ' ' -f 1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp.partial"
  mv "$stamp.partial" "$stamp"
fi
