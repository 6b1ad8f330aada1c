#!/bin/sh
# Excerpt of a make signoff log
#   scripts/signoff_excerpt.sh LOG "first comment line" > runs/make_signoff_excerpt.txt
# run from the checkout whose build/ the log's run used
set -e
log=$1
test -s "$log" || { echo "signoff_excerpt: FAIL no log $log" >&2; exit 1; }
grep -q '^SIGNOFF ' "$log" || { echo "signoff_excerpt: FAIL no verdict in $log" >&2; exit 1; }

echo "# $2"
echo "# Written by scripts/signoff_excerpt.sh from the log: each sign-off run's command, [frozen] and goals,"
echo "# figures and verdict, the final DEFs' hashes, the project's checks and the ECOs' fault cases."

# each sign-off run's command, frozen, goals, figures and verdict
grep -E '^(signoff run |PASS  frozen|FAIL  frozen|PASS  goals|OPEN  goals|FAIL  goals|        fail |figures: |SIGNOFF )' "$log" \
  | sed '/^SIGNOFF /G'

# the final DEFs
echo "# sha256 of the final DEFs"
for flow in flow eco1/flow spare/flow v2/flow eco2/flow eco3/flow eco4/flow; do
  def=build/$flow/final/its_scrubber.def
  test -s "$def" || { echo "signoff_excerpt: FAIL no $def" >&2; exit 1; }
  echo "$(sha256sum "$def" | cut -c1-16)  $def"
done
echo

# the project's checks and the fault cases
echo "# the project's checks, PASS and FAIL lines in the order run (release 1.5, 1.4, 1.0, 1.1, 1.2, 2.0, 1.3); view"
echo "# and readback lines left out; the fault cases of ECO 4, ECO 3 and ECO 2 where they ran"
grep -E '^(check_[a-z0-9_]+: (PASS|FAIL)|spare_report: (Groups|Cells)|compare_views: (PASS|FAIL)|eco[234]-cases: |  (PASS|FAIL): [0-9]+ passed|  BENCH PASS|  \[[0-9]+\] %Error)' "$log" \
  | grep -v -E '^check_views'
