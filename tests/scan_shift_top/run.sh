#!/bin/bash
# Scan shift simulation of the placed or routed sau_top netlist with its eight partitions

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_OUT:-build/scan_shift_top}
case $out in
  /*) build=$out ;;
  *) build=$root/$out ;;
esac
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift_top FAIL: FLOW_HOME is not set"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in openroad python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "scan_shift_top FAIL: $tool not found"; exit 1; }
done

# Top netlist from TOP_NETLIST, else from TOP_DATABASE, else from the furthest
# database. The chains are stitched in global placement, so 2_scan.odb and
# earlier databases hold none. The check was seen to fail in the trace on a top
# netlist with one SI tied to 1'b0 and on one with two partition chains crossed
# at both ends, and in the simulation on a top netlist with a fabric-chain flop
# clocked from clk and on a partition netlist (HEAD_NETLIST) with one SE tied
# to 1'b0.
top_netlist=${TOP_NETLIST:-}
if [ -z "$top_netlist" ]; then
  database=${TOP_DATABASE:-}
  if [ -z "$database" ]; then
    for stage in 6_final 5_route 5_groute 4_cts 3_detail 3_global; do
      if [ -f "build/sau_top/$stage.odb" ]; then
        database=build/sau_top/$stage.odb
        break
      fi
    done
  fi
  if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "scan_shift_top FAIL: no stitched sau_top database under build/sau_top"
    exit 1
  fi
  top_netlist=$build/sau_top.v
  rm -f "$top_netlist"
  echo "read_db $database" > "$build/write_netlist.tcl"
  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top_netlist" >> "$build/write_netlist.tcl"
  openroad -exit -no_init "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { echo "scan_shift_top FAIL: openroad could not write $top_netlist"; exit 1; }
  [ -s "$top_netlist" ] || { echo "scan_shift_top FAIL: openroad wrote no $top_netlist"; exit 1; }
  echo "top netlist from $database"
fi
[ -s "$top_netlist" ] || { echo "scan_shift_top FAIL: no top netlist $top_netlist"; exit 1; }
head_netlist=${HEAD_NETLIST:-build/sau_head/views/sau_head.v}
[ -f "$head_netlist" ] || { echo "scan_shift_top FAIL: no partition netlist $head_netlist"; exit 1; }
echo "partition netlist $head_netlist"

# Chains as stitched, the partition's traced by its own script
python3 tests/scan_shift/trace_chains.py "$head_netlist" > "$build/head_chains.txt" \
  || { cat "$build/head_chains.txt"; echo "scan_shift_top FAIL: partition chain trace"; exit 1; }
python3 tests/scan_shift_top/trace_top_chains.py "$top_netlist" "$build/head_chains.txt" > "$build/chains.txt" \
  || { tail -3 "$build/chains.txt"; echo "scan_shift_top FAIL: top chain trace"; exit 1; }
plusargs=()
while read -r word chain lengthword length invertword invert rest; do
  [ "$word" = chain ] && plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$build/chains.txt"
if [ "${#plusargs[@]}" -ne 72 ]; then
  echo "scan_shift_top FAIL: $(( ${#plusargs[@]} / 2 )) chains traced, expected 36"
  exit 1
fi
tail -2 "$build/chains.txt"

# The kit models only RVT, and the other threshold flavours have the same
# function. Its combinational models are read in place, and the sequential
# cells come from the partition check's file and our own.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$build/sau_top_sim.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$head_netlist" > "$build/sau_head_sim.v"

start=$(date +%s)
iverilog -g2012 -o "$build/scan.vvp" -s scan_top_tb "$build/sau_top_sim.v" "$build/sau_head_sim.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
  tests/scan_shift/sequential_cells.v tests/scan_shift_top/top_sequential_cells.v \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v tests/scan_shift_top/scan_top_tb.sv \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log" | head -20; echo "scan_shift_top FAIL: compile"; exit 1; }

status=0
timeout 1800 vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
echo "compile and simulation $(( $(date +%s) - start )) s"
grep -E "^scan chain" "$build/run.log" || true
grep -E "^SCAN ERROR" "$build/run.log" | head -20 || true
grep -E "^SCAN (PASS|FAIL)" "$build/run.log" || true
wrong_chains=$(grep -cE "^scan chain [0-9]+: .*, [1-9][0-9]* of [0-9]+ bits wrong" "$build/run.log" || true)
clean_chains=$(grep -cE "^scan chain [0-9]+: .*, 0 of [0-9]+ bits wrong" "$build/run.log" || true)
echo "chains clean $clean_chains, with errors $wrong_chains"
if [ "$status" -ne 0 ] || [ "$clean_chains" -ne 36 ] || ! grep -q "^SCAN PASS" "$build/run.log"; then
  echo "scan_shift_top FAIL (vvp exit $status, log $build/run.log)"
  exit 1
fi
echo "scan_shift_top PASS"
