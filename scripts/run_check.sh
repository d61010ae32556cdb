#!/bin/bash
# usage: run_check.sh KEY LOG COMMAND...
# A failing check whose key is listed in signoff/pending is reported as open
# and does not fail the caller. A listed check that passes fails, so that the
# row is removed.
set -u
key=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

listed=0
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  listed=1
fi

if "$@" > "$log" 2>&1; then
  if [ $listed -eq 1 ]; then
    echo "FAIL  $key passes but is still listed in signoff/pending"
    exit 1
  fi
  echo "PASS  $key"
  exit 0
fi

if [ $listed -eq 1 ]; then
  echo "OPEN  $key, listed in signoff/pending (log $log)"
  exit 0
fi
echo "FAIL  $key (log $log)"
tail -5 "$log"
exit 1
