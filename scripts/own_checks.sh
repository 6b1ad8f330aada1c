#!/bin/bash
# Run the project's own checks, each to its end, and hold their results to the open items
#   scripts/own_checks.sh [--prefix PREFIX] PENDING TARGET...
# A check that fails must stand in PENDING as a row 'own:PREFIXTARGET reason'; a row whose check passes is
# stale. Either way the call fails, as it does for a check that fails without a row. The prefix keeps the
# rows of another layout's checks, such as an ECO's, apart from the release's.
set -u
prefix=
if [ "${1:-}" = --prefix ]; then
  prefix=$2
  shift 2
fi
pending=$1
shift
if [ ! -f "$pending" ]; then
  echo "own checks: no list of open items at $pending"
  exit 1
fi
status=0
for target in "$@"; do
  echo "own checks: make $target"
  if make --no-print-directory "$target"; then
    result=pass
  else
    result=fail
  fi
  key=$prefix$target
  listed=$(grep -E "^own:$key[[:space:]]" "$pending" || true)
  if [ $result = pass ] && [ -n "$listed" ]; then
    echo "own checks: $target passes but is still listed as open: $listed"
    status=1
  elif [ $result = fail ] && [ -z "$listed" ]; then
    echo "own checks: $target fails and is not listed as open"
    status=1
  elif [ $result = fail ]; then
    echo "own checks: $target fails, listed as open: ${listed#own:$key}"
  else
    echo "own checks: $target passes"
  fi
done
if [ $status = 0 ]; then
  echo "own checks: PASS, every failing check is listed as open"
else
  echo "own checks: FAIL"
fi
exit $status
