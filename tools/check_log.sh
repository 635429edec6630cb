#!/bin/bash
# tools/check_log.sh LOG: fails a layout step whose constraints or scripts named objects that do not exist
set -euo pipefail
test -s "$1"
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' "$1"; then
  echo "$1: a constraint or query matches nothing" >&2
  exit 1
fi
