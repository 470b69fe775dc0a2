#!/bin/bash
set -u
key="$1"
shift

"$@"
status=$?
if [ "$status" -eq 0 ]; then
  exit 0
fi

row=$(grep -E "^${key}[[:space:]]" signoff/pending 2>/dev/null)
if [ -n "$row" ]; then
  echo "LISTED MISS ${key} (exit ${status}): ${row#"$key"}"
  exit 0
fi
echo "UNLISTED MISS ${key} (exit ${status})"
exit 1
