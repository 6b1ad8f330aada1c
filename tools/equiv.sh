#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -uo pipefail

usage="usage: tools/equiv.sh [--bad] [--synth NETLIST] [--hints DIR] [--gates-as-enables [--extra-layout-gates N]] NETLIST WORK_DIR [RTL_FILE...]"
bad=0
gates_as_enables=0
extra_layout_gates=0
synth=
hints=
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --synth) synth=$2; shift 2 ;;
    --hints) hints=$2; shift 2 ;;
    --gates-as-enables) gates_as_enables=1; shift ;;
    --extra-layout-gates) extra_layout_gates=$2; shift 2 ;;
    -*) echo "$usage" >&2; exit 1 ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || { echo "$usage" >&2; exit 1; }
netlist=$1
work_dir=$2
shift 2
files=("$@")
EQUIV=${EQUIV:-eqcheck}
SYNTH=${SYNTH:-gatesyn}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
project=$(pwd)

say() {
  echo "check_equiv: $*"
}

fail() {
  say "FAIL $*"
  exit 1
}

[ -f design.json ] || fail "run from the project root, where design.json lies"
[ -f "$netlist" ] || fail "no netlist $netlist"
# messages name the netlist and work folder as given, relative to the checkout
given_netlist=$netlist
given_work=$work_dir
netlist=$(realpath "$netlist")
if [ -n "$synth" ]; then
  [ -f "$synth" ] || fail "no synthesized netlist $synth"
  synth=$(realpath "$synth")
  [ "$synth" = "$netlist" ] && synth=
fi

# The checker refuses a path through a symbolic link, and build/ may be one.
mkdir -p "$work_dir" || fail "cannot make $work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work"/{rtl,layout}.{yaml,out,log,json,vcd} "$work"/ref.log "$work"/spare_registers "$work"/eqcheck.work.*
mkdir -p "$work/in"
say "netlist $given_netlist"
say "work folder $given_work"

# read the design's top, clocks and macros, and its files unless synthesis read others
read -r top < <(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json has no top"
[ ${#files[@]} -gt 0 ] || mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t clocks < <(python3 -c 'import json; print("\n".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
[ ${#files[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] || fail "no RTL files or no clocks"
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
done

# write the reference from the RTL, without the scan outputs
# The RTL ties scan_out to 0 and stitching drives it from the chains, so neither side compares it.
say "reference of $top from ${#files[@]} RTL files, clocks ${clocks[*]}"
library_args=()
for library in "${libraries[@]}"; do
  library_args+=(--lib "$library")
done
"$SYNTH" ref --top "$top" "${library_args[@]}" --remove-port scan_out --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; fail "the reference could not be written (see $work/ref.log)"; }
grep -q '^stop' "$work/in/ref.findings" && fail "the reference stopped (see $work/in/ref.findings)"
say "reference findings: $(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | xargs)"

# copy the netlists without the scan outputs, with one gate of the last changed in the bad case
copy_args=(--top "$top" --remove-port scan_out)
if [ -n "$synth" ]; then
  python3 "$project/tools/equiv_netlist.py" "${copy_args[@]}" "$synth" "$work/in/synth.v" > /dev/null \
    || fail "the synthesized netlist could not be copied"
fi
[ $bad -eq 1 ] && copy_args+=(--change-gate)
[ -n "$synth" ] && copy_args+=(--gate-names "$synth")
python3 "$project/tools/equiv_netlist.py" "${copy_args[@]}" --liberty "${libraries[0]}" \
  --spare-registers "$work/spare_registers" "$netlist" "$work/in/net.v" || fail "the netlist could not be copied"

# copy the synthesis stages, which only guide the search
hint_list=
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  hint_list="'in/stages'"
  say "hints from $hints"
else
  say "no synthesis stages, so the search runs without hints"
fi

# write the jobs: RTL against the synthesized netlist, then that against the layout's
quote() { local list= item; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "$list"; }
job() {
  sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(quote "${libraries[@]}")|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@HINTS@|$hint_list|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" -e "s|@NAME@|$2|g" \
    -e "s|@GOLDEN@|$3|" -e "s|@CANDIDATE@|$4|" "$project/tools/$1" > "$work/$2.yaml"
}
if [ -n "$synth" ]; then
  job equiv_rtl.yaml rtl in/ref.v in/synth.v
  job equiv_layout.yaml layout in/synth.v in/net.v
  # A metal-only ECO keeps the release's gates, whose registers can hold other data than a new synthesis gives
  # them where their clock gate is shut, so the layout step then compares each gated register's next state.
  if [ $gates_as_enables -eq 1 ]; then
    echo "clock_gates: as_enables" >> "$work/layout.yaml"
    say "layout: clock gates read as the enables of their registers"
  fi
  steps="rtl layout"
else
  job equiv_rtl.yaml rtl in/ref.v in/net.v
  steps=rtl
fi

# prove one job in the real folder, with a hard stop a little past the budget
prove() {
  local name=$1 start=$SECONDS status verdict
  (cd "$work" && timeout --kill-after=60 $((wall_s + 300)) "$EQUIV" --config "$name.yaml" > "$name.out" 2>&1)
  status=$?
  verdict=$(grep -m1 -o 'Verdict: .*' "$work/$name.out")
  say "$name: ${verdict:-no verdict line in $given_work/$name.out}"
  say "$name: ended after $((SECONDS - start)) s with exit $status"
  if [ $status -ne 0 ] && [ -f "$work/$name.json" ]; then
    python3 - "$work/$name.json" <<'EOF' | sed "s/^/check_equiv: $name: /"
import json, sys
report = json.load(open(sys.argv[1]))
for reason in report.get("reasons", []):
    print(f"{reason.get('code')}: {reason.get('detail')}")
if report.get("hints") not in (None, "", "none") and "served" not in report["hints"]:
    print(f"hints: {report['hints']}")
differences = report.get("comparison", {}).get("differences", [])
for difference in differences[:4]:
    print(f"differs at {difference.get('golden')} in frame {difference.get('frames')}")
if len(differences) > 4:
    print(f"and at {len(differences) - 4} more points")
EOF
  fi
  case $status in
    0) [ -n "$verdict" ] || fail "$name: the checker passed without a verdict" ;;
    1) fail "$name: not equivalent" ;;
    2) fail "$name: no answer, so the proof is undecided" ;;
    3) fail "$name: the candidate netlist was refused" ;;
    4) fail "$name: the job, a library or the golden netlist was refused" ;;
    124|137) fail "$name: stopped after $((SECONDS - start)) s" ;;
    *) fail "$name: the checker could not run (exit $status)" ;;
  esac
}

say "proving in the steps: $steps, with $threads threads and $wall_s s each"
start=$SECONDS
for step in $steps; do
  prove $step
done

# A register of the layout that has no pair and that nothing reads passes unmentioned, so the unpaired ones
# must be exactly the spare registers that the copy checked.
if [ -n "$synth" ]; then
  spares=$(cat "$work/spare_registers")
  read -r golden_unpaired layout_unpaired < <(python3 -c 'import json, sys
print(*json.load(open(sys.argv[1]))["registers"]["unpaired"])' "$work/layout.json") \
    || fail "layout: no register pairing in $given_work/layout.json"
  # Clock gates read as enables are no registers to pair, and the layout must hold as many as synthesis, or the
  # given number more where synthesis of a change replaced a layout's gates by enables.
  golden_gates=0
  layout_gates=0
  if [ $gates_as_enables -eq 1 ]; then
    read -r golden_gates layout_gates < <(python3 -c 'import json, sys
print(*json.load(open(sys.argv[1]))["opened_count"])' "$work/layout.json") \
      || fail "layout: no count of clock gates read as enables in $given_work/layout.json"
    say "layout: clock gates read as enables: $golden_gates synthesized, $layout_gates in the layout, $extra_layout_gates more expected in the layout"
    [ "$((golden_gates + extra_layout_gates))" = "$layout_gates" ] \
      || fail "layout: $layout_gates clock gates of the layout against $golden_gates synthesized and $extra_layout_gates more expected"
  fi
  say "layout: registers without a pair: $golden_unpaired synthesized, $layout_unpaired in the layout, $spares spares"
  [ "$golden_unpaired" = "$golden_gates" ] && [ "$layout_unpaired" = "$((spares + layout_gates))" ] \
    || fail "layout: $layout_unpaired registers of the layout and $golden_unpaired synthesized ones have no pair, and $spares are spares"
fi
say "PASS, $given_netlist equals the RTL, proved in $((SECONDS - start)) s"
