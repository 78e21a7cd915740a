#!/usr/bin/env bash
# Slice 2's last core_clk feed buffer of a top netlist downsized: slow_slice_clock.sh NETLIST [OUTPUT]
#
# BUFx12 (LVT) becomes BUFx2 (RVT). NETLIST is rewritten in place unless
# OUTPUT is given.
set -euo pipefail

netlist=$1
output=${2:-$1}
buffer='^ BUFx12_ASAP7_75t_L clock_feed_core_clk_slice2_2 '

if [ "$(grep -c "$buffer" "$netlist")" != 1 ]; then
  echo "slow_slice_clock: $netlist has no single x12 feed buffer of slice 2" >&2
  exit 1
fi
sed "s/$buffer/ BUFx2_ASAP7_75t_R clock_feed_core_clk_slice2_2 /" "$netlist" > "$output.new"
mv "$output.new" "$output"
echo "slow_slice_clock: clock_feed_core_clk_slice2_2 is a BUFx2_ASAP7_75t_R in $output"
