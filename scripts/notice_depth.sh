#!/bin/sh
# Notice port at full load on deeper trees

set -eu
cd "$(dirname "$0")/.."

# take the depth
depth=${1:?give the tree depth, 4 to 7}
case $depth in
  [4-7]) ;;
  *) echo "notice depth: depth $depth is not 4 to 7"; exit 1 ;;
esac
work=build/notice_depth/$depth
commit=$(git rev-parse --short HEAD)
if ! git diff --quiet HEAD -- rtl tb tests design.json; then
  commit="$commit with local changes"
fi

# copy the design and the bench
echo "notice depth: copy rtl, tb, tests and design.json at $commit to $work"
rm -rf "$work"
mkdir -p "$work"
cp -R rtl tb tests design.json "$work"

# set the full-load regions to the new depth
tests=$work/tb/its_scrubber_tb_tests.svh
range='/task automatic full_load(/,/endtask/'
found=$(sed -n "$range{/bring_up(3, 3, 0, 0);/p;}" "$tests" | wc -l)
if [ "$found" -ne 1 ]; then
  echo "notice depth: bring_up(3, 3, 0, 0) found $found times in full_load of $tests, not once"
  exit 1
fi
sed "$range s/bring_up(3, 3, 0, 0);/bring_up($depth, $depth, 0, 0);/" "$tests" > "$tests.new"
mv "$tests.new" "$tests"
changed=$(diff "tb/its_scrubber_tb_tests.svh" "$tests" | grep -c '^[<>]' || true)
if [ "$changed" -ne 2 ]; then
  echo "notice depth: the copy differs from the bench in $changed lines, not one"
  exit 1
fi
echo "notice depth: full_load now calls bring_up($depth, $depth, 0, 0)"

# build and run the workload
log=$work/workload.log
echo "notice depth: build and run +test=workload in $work (log $log)"
"$work/tb/run.sh" +test=workload > "$log" 2>&1 || true

# check the depth that the bench brought up
bring_up=$(grep "bring-up done: key, regions of depth $depth $depth 0 0" "$log" || true)
if [ -z "$bring_up" ]; then
  echo "notice depth: no bring-up of two regions of depth $depth in $log"
  tail -20 "$log"
  exit 1
fi
echo "notice depth: $bring_up"

# report the figures
for figure in ntc_ready_low_cycles ntc_ready_low_pct notice_cycles node_cycles measure_from_ns measure_to_ns; do
  line=$(grep "^FIGURE $figure " "$log" || true)
  if [ -z "$line" ]; then
    echo "notice depth: no FIGURE $figure in $log"
    tail -20 "$log"
    exit 1
  fi
  echo "notice depth $depth at $commit: $line"
done

# report the window in clk cycles of 8 ns, the period that tb/run.sh sets
from=$(grep "^FIGURE measure_from_ns " "$log" | cut -d' ' -f3)
to=$(grep "^FIGURE measure_to_ns " "$log" | cut -d' ' -f3)
echo "notice depth $depth at $commit: window $(( (to - from) / 8 )) cycles"

# report the verdict and any error
verdict=$(grep "^BENCH " "$log" || echo "no BENCH line, the simulator stops at the first error")
echo "notice depth $depth at $commit: $verdict"
grep "%Error" "$log" | sed "s/^/notice depth: /" || true

# fail on an error up to the figures, which would spoil the window
before=$(sed -n '/^FIGURE ntc_ready_low_pct /q;p' "$log" | grep -c "%Error" || true)
if [ "$before" -ne 0 ]; then
  echo "notice depth: $before errors before the figures, so the window is not a clean full load"
  exit 1
fi
