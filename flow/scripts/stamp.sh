#!/bin/sh
# ==============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ==============================================================================

# Usage: stamp.sh STAMP "SETTINGS" FILE...
set -e
stamp=$1
settings=$2
shift 2

hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -c1-64 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
