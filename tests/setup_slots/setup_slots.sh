#!/usr/bin/env bash
# Workload run of the top testbench at 3, 4 or 5 setup slots
set -euo pipefail

slots=${1:-3}
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${SETUP_SLOTS_BUILD:-$root/build/setup_slots/$slots}
jobs=${JOBS:-3}

fail() {
  echo "setup_slots: FAIL: $*" >&2
  exit 1
}

case $slots in
  3 | 4 | 5) ;;
  *) fail "SLOTS must be 3, 4 or 5, not '$slots'" ;;
esac
for tool in verilator python3 make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cd "$root"

# package copy
mkdir -p "$build"
rm -rf "$build/obj" "$build/workload.log"
sed -E "s/^(  localparam int SETUP_SLOTS = )[0-9]+;/\1$slots;/" rtl/tiler_pkg.sv > "$build/tiler_pkg.sv"
matches=$(grep -c "^  localparam int SETUP_SLOTS = $slots;\$" "$build/tiler_pkg.sv" || true)
[ "$matches" = 1 ] || fail "SETUP_SLOTS is not set exactly once in the package copy"

# sources, top and clock period from design.json, with the package copy in place of rtl/tiler_pkg.sv
python3 - "$build" > "$build/design.txt" << 'EOF' || fail "design.json could not be read"
import json
import sys

build = sys.argv[1]
design = json.load(open("design.json"))
files = [build + "/tiler_pkg.sv" if name == "rtl/tiler_pkg.sv" else name for name in design["files"]]
if build + "/tiler_pkg.sv" not in files:
    sys.exit("rtl/tiler_pkg.sv is not among the design's files")
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(files + design["bench"]["files"]))
EOF
top=$(sed -n 1p "$build/design.txt")
period=$(sed -n 2p "$build/design.txt")
read -r -a sources <<< "$(sed -n 3p "$build/design.txt")"

# Verilator with the sign-off bench's options. Icarus 13 cannot compile the testbench, which keeps queues
# inside classes.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j "$jobs" --Mdir "$build/obj" -o bench --top-module "$top" \
  models/*.sv "${sources[@]}" > "$build/build.log" 2>&1 || fail "the testbench did not build, see $build/build.log"

# workload run
status=0
timeout 900 "$build/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$build/workload.log" 2>&1 ||
  status=$?
echo "SETUP_SLOTS $slots, $(verilator --version)"
grep -E "^(FIGURE|workload:) " "$build/workload.log" || true
if [ "$status" != 0 ] || grep -qE "BENCH FAIL|%Error|Assertion failed" "$build/workload.log"; then
  grep -E "BENCH FAIL|%Error|Assertion failed" "$build/workload.log" | head -5 >&2 || true
  fail "workload run failed (exit $status), see $build/workload.log"
fi
grep -qx "BENCH PASS" "$build/workload.log" || fail "no BENCH PASS in $build/workload.log"

# throughput bounds of the specification
for bound in "appends_per_cycle 3.9" "readout_per_cycle 0.95"; do
  read -r figure minimum <<< "$bound"
  value=$(sed -nE "s/^FIGURE $figure ([0-9.]+)\$/\1/p" "$build/workload.log")
  [ -n "$value" ] || fail "no FIGURE $figure in $build/workload.log"
  awk -v value="$value" -v minimum="$minimum" 'BEGIN { exit !(value >= minimum) }' ||
    fail "$figure $value at $slots setup slots, below $minimum"
done
