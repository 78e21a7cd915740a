#!/usr/bin/env bash
# Four-state reset simulation of a level's netlist in Icarus Verilog
#
#   tests/four_state/run.sh tiler_slice SLICE_NETLIST
#   tests/four_state/run.sh jimma_tiler TOP_NETLIST SLICE_NETLIST
#
# The cell models are generated into FOUR_STATE_DIR (a new temporary folder
# unless set), never into the checkout.

set -euo pipefail

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

level=${1:-}
case $level in
  tiler_slice)
    [ $# -eq 2 ] || fail "usage: $0 tiler_slice SLICE_NETLIST"
    netlists=("$2")
    macros=(fakeram7_256x32 fakeregfile_128x64)
    ;;
  jimma_tiler)
    [ $# -eq 3 ] || fail "usage: $0 jimma_tiler TOP_NETLIST SLICE_NETLIST"
    netlists=("$2" "$3")
    macros=(fakeram_256x128 fakeram7_256x32 fakeregfile_128x64)
    ;;
  *)
    fail "usage: $0 tiler_slice|jimma_tiler NETLIST [SLICE_NETLIST]"
    ;;
esac

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

work=${FOUR_STATE_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX")}
mkdir -p "$work"
echo "four_state: work folder $work"

# cell models from the typical Liberty of every threshold voltage
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
shopt -s nullglob
libraries=()
for family in AO OA INVBUF SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    libraries+=("$liberty_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
  done
done
shopt -u nullglob
[ ${#libraries[@]} -eq 15 ] || fail "found ${#libraries[@]} of 15 Liberty files in $liberty_dir"

# The clock gate has no function in the Liberty, so yosys leaves it out and
# the project's own model stands in.
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
script+="write_verilog -noattr $work/cells.v"
yosys -q -l "$work/cells.log" -p "$script" > /dev/null 2>&1 ||
  fail "yosys could not read the Liberty, see $work/cells.log"
if grep -q "^module ICGx1_ASAP7_75t_R(" "$work/cells.v"; then
  fail "the Liberty now models ICGx1_ASAP7_75t_R, drop the project's model"
fi

# compile and run
sources=("$root/rtl/tiler_pkg.sv" "$here/${level}_reset_tb.sv" "$work/cells.v" "$root/models/ICGx1_ASAP7_75t_R.sv")
for macro in "${macros[@]}"; do
  sources+=("$root/tests/cases/four_state/$macro.sv")
done
sources+=("${netlists[@]}")

iverilog -g2012 -I "$here" -o "$work/$level.vvp" -s ${level}_reset_tb "${sources[@]}" > "$work/compile.log" 2>&1 ||
  { tail -20 "$work/compile.log"; fail "iverilog could not compile, see $work/compile.log"; }

status=0
timeout ${FOUR_STATE_TIMEOUT:-3600} vvp -n "$work/$level.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep "^four_state" "$work/simulation.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/simulation.log"
grep -q "^four_state $level PASS$" "$work/simulation.log" || fail "$level, see $work/simulation.log"
