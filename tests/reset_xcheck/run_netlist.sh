#!/bin/bash
# Four-state reset simulation of the sau_top netlist with its eight partition netlists

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${XCHECK_OUT:-build/reset_xcheck_netlist}
case $out in
  /*) build=$out ;;
  *) build=$root/$out ;;
esac
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "XCHECK FAIL: FLOW_HOME is not set"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done

# Netlists
top_netlist=${TOP_NETLIST:-build/sau_top/views/sau_top.v}
head_netlist=${HEAD_NETLIST:-build/sau_head/views/sau_head.v}
for netlist in "$top_netlist" "$head_netlist"; do
  [ -s "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
done
grep -q "^module sau_top " "$top_netlist" || { echo "XCHECK FAIL: no module sau_top in $top_netlist"; exit 1; }
grep -q "^module sau_head " "$head_netlist" || { echo "XCHECK FAIL: no module sau_head in $head_netlist"; exit 1; }
echo "top netlist $top_netlist"
echo "partition netlist $head_netlist"

# The kit models only RVT, and the other threshold flavours have the same
# function. Its combinational models are read in place and the flops come from
# the scan checks' zero-delay models, which start unknown as the silicon does.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$build/sau_top_sim.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$head_netlist" > "$build/sau_head_sim.v"

start=$(date +%s)
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb "$build/sau_top_sim.v" "$build/sau_head_sim.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
  tests/scan_shift/sequential_cells.v tests/scan_shift_top/top_sequential_cells.v \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v tests/reset_xcheck/xcheck_tb.sv \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log" | head -20; echo "XCHECK FAIL: compile"; exit 1; }

# Arguments go to the bench, as in the RTL run. It was seen to fail with
# +skip_core_reset, and on a top netlist with u_head5's rst_n pin tied to 1'b1,
# where that partition's out_valid and output flags stay unknown.
status=0
timeout 1200 vvp -n "$build/xcheck.vvp" "$@" > "$build/run.log" 2>&1 || status=$?
echo "compile and simulation $(( $(date +%s) - start )) s"
grep -E "^(XCHECK|xcheck)" "$build/run.log" | head -25 || true
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run.log"; then
  echo "reset_xcheck_netlist FAIL (vvp exit $status, log $build/run.log)"
  exit 1
fi
echo "reset_xcheck_netlist PASS"
