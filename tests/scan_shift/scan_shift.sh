#!/bin/bash
# Scan shift simulation of one level: scan_shift.sh WORK_DIR DESIGN.odb [BLOCK.odb ...]
#
# The chain file scan_chains.txt is read from beside DESIGN.odb. A level that
# places hard blocks with scan chains (the top) also needs each block's
# database, whose netlist stands in for the block.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 WORK_DIR DESIGN.odb [BLOCK.odb ...]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../cases/scan_shift
work=$1
design_db=$2
shift 2
block_dbs=("$@")
chain_file=$(dirname "$design_db")/scan_chains.txt
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
time_limit=${SCAN_SHIFT_TIME_LIMIT:-3600}

for file in "$design_db" "$chain_file" "${block_dbs[@]}"; do
  if [ ! -r "$file" ]; then
    echo "scan_shift: cannot read $file" >&2
    exit 1
  fi
done
mkdir -p "$work"

# netlists
netlists=()
index=0
for db in "$design_db" "${block_dbs[@]}"; do
  netlist=$work/netlist_$index.v
  SCAN_SHIFT_DB=$db SCAN_SHIFT_NETLIST=$netlist \
    openroad -no_init -no_splash -exit "$here/write_netlist.tcl" > "$work/netlist_$index.log" 2>&1
  grep -q "^netlist of" "$work/netlist_$index.log" || { cat "$work/netlist_$index.log" >&2; exit 1; }
  netlists+=("$netlist")
  index=$((index + 1))
done
design=$(sed -n 's/^netlist of \([^ ]*\) .*/\1/p' "$work/netlist_0.log")

# Cell models from the Liberty. The functions are the same at every corner,
# so the typical files serve.
libraries=()
for vt in LVT RVT SLVT; do
  for family in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    library=$lib_dir/asap7sc7p5t_$family
    if [ ! -r "$library" ]; then
      echo "scan_shift: cannot read $library" >&2
      exit 1
    fi
    libraries+=("$library")
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v"

# compile and shift
iverilog -g2012 -DSCAN_SHIFT_DUT="$design" -o "$work/scan_shift.vvp" \
  "$here/scan_shift_tb.sv" "$cases/clock_gate_cells.v" "$cases/sram_stubs.v" \
  "$work/cells.v" "${netlists[@]}" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log" >&2; exit 1; }
status=0
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" +chains="$chain_file" > "$work/scan_shift.log" 2>&1 || status=$?
cat "$work/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"; then
  echo "scan_shift: $design FAILED (exit $status)" >&2
  exit 1
fi
