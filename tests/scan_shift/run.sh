#!/bin/bash
# Scan shift simulation of the placed or routed sau_head netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_OUT:-build/scan_shift}
case $out in
  /*) build=$out ;;
  *) build=$root/$out ;;
esac
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift FAIL: FLOW_HOME is not set"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in openroad python3 iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "scan_shift FAIL: $tool not found"; exit 1; }
done

# Netlist from the furthest database, unless NETLIST names one. It was seen to
# fail on a netlist with one SI pin tied to 1'b0, which stops the chain trace,
# and on one with a chain flop's SE tied to 1'b0, which passes the trace but
# gets about half of that chain's bits wrong.
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  for stage in 6_final 5_route 5_grt 4_cts 3_place; do
    if [ -f "build/sau_head/$stage.odb" ]; then
      database=build/sau_head/$stage.odb
      break
    fi
  done
  if [ -z "${database:-}" ]; then
    echo "scan_shift FAIL: no placed sau_head database under build/sau_head"
    exit 1
  fi
  netlist=$build/sau_head.v
  echo "read_db $database" > "$build/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$build/write_netlist.tcl"
  openroad -exit -no_init "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { echo "scan_shift FAIL: openroad could not write $netlist"; exit 1; }
  echo "netlist from $database"
fi
[ -s "$netlist" ] || { echo "scan_shift FAIL: no netlist $netlist"; exit 1; }

# Chains as stitched
python3 tests/scan_shift/trace_chains.py "$netlist" | tee "$build/chains.txt" \
  || { echo "scan_shift FAIL: chain trace"; exit 1; }
plusargs=()
while read -r word chain lengthword length invertword invert; do
  [ "$word" = chain ] && plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$build/chains.txt"

# The kit models only RVT, and the other threshold flavours have the same
# function. Its combinational models are read in place, and the sequential
# cells come from our own file.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/sau_head_sim.v"

iverilog -g2012 -o "$build/scan.vvp" -s scan_tb "$build/sau_head_sim.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
  tests/scan_shift/sequential_cells.v \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v tests/scan_shift/scan_tb.sv \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log"; echo "scan_shift FAIL: compile"; exit 1; }

status=0
timeout 1200 vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E "^(scan chain|SCAN)" "$build/run.log" | head -30
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$build/run.log"; then
  echo "scan_shift FAIL (vvp exit $status, log $build/run.log)"
  exit 1
fi
echo "scan_shift PASS"
