# Axbridge SAU

The Axbridge SAU is the sparse attention top-k and gather unit of a transformer accelerator, built in ASAP7 for a
900 MHz core clock. It takes four BF16 query-key scores per cycle for each of eight attention heads, keeps the best
`TOPK_DEPTH` (24) scores of every 512-key tile, gathers the FP8 value rows of those keys from on-chip banks, and
sends each 256-bit half row with its BF16 softmax weight to the matrix engine. It is eight hardened head partitions
(`sau_head`, eight 256x128 value banks and one 128x64 row-state macro each) under a top (`sau_top`) that holds the
AHB-Lite registers, the row and tile sequencer, the score and fill distribution and the output stages.

<img src="runs/sau_top/routed.png" width="760" alt="sau_top routed">

The design is described in `doc/` (reStructuredText): the specification, the interface, the design review and the
integration notes. The run records are in `runs/`.

## Status

Not signed off. Both levels are routed to GDS, and `signoff run` has been run whole at both levels in both modes
(runs h5 and t5). The figures below come from those runs in `runs/`, made with the flow scripts of commit 49af4a0 on
the RTL of commit 2282a2c, and from `make ci`. The RTL is frozen at commit 079f185, whose one change (reset of the
partition's output weight and scale) has not been through the flow yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput (`bench_tile_cycles`) | at most 140 cycles | 130 | bench, workload run |
| Gather latency at the top's ports | at most 9 cycles | 7 | bench, latency run |
| sau_head cells | about 28,000 (estimate) | 37,942 after synthesis at K = 24 | h5 |
| sau_top own cells | about 17,000 (estimate) | 20,721 after synthesis | t5 |
| sau_head setup at SS, routed | WNS 0 | -28.5 ps, 6 endpoints | h5 |
| sau_head hold at FF, routed | 0 with 5 ps uncertainty | +7.6 ps | h5 |
| sau_head transition | 150 ps | 51 pins over, worst 368 ps | h5 |
| sau_head router markers | 0 | 4 (M4 spacing at bank pins); the kit's DRC deck and LVS pass | h5 |
| sau_head static drop (partition share) | 0.5% | VDD 0.446%, VSS 0.900% | h5 |
| sau_head port-register skew | 55.6 ps | 102.1 ps | h5 |
| sau_top setup at SS, routed | WNS 0 | +25.4 ps | t5 |
| sau_top hold | 0 | -4.5 ps (func, FF), -53.7 ps (shift, SS) | t5 |
| sau_top clock latency at SS | balanced to the partitions | 1,035 ps mean, partitions -38 to +17 ps | t5 |
| sau_top top routing layer | M7 | 262 clock nets on M8, 17 M8 spacing markers | t5 |
| sau_top static drop (top share) | 2.5% | VDD 2.271%, VSS 2.286% | t5 |
| Static drop of both levels added | at most 3% | VDD 2.717%, VSS 3.186% | `make ir-sum`, h5 and t5 |
| Flat timing across the levels | slack 0 | setup -24.9 ps, hold -92.2 ps (shift, SS) | `make flat-timing`, h5 and t5 |
| Scan shift through every chain | pass | pass, 36 chains at the top | `make scan-shift-top`, t5 |
| Starting utilization of the partition | 56% | 56.1% | h3 |
| Top channels | at most 10 um | 8.3 um | t5 |
| SLVT share | at most 28% | 0% | h5 |
| Hold-buffer share of partition cell area | under 8% (B0) | 4.8% | h5 |
| Bench, coverage, mutants at both levels | pass | pass (coverage 98%, mutants 29/30 and 19/20 at sau_head) | `make ci` |
| Full `signoff run` at both levels | SIGNOFF PASS | FAIL: sau_head 22 checks pass, rtl fails; sau_top as in `runs/` | h5, t5 |

Closed: specification, reference model, RTL of both levels (frozen), the self-checking bench (seven runs),
constraints by level and mode, both levels' flows to a routed GDS with a threshold-swap repair stage on the routed
layout, the partition's hand-off views, whole sign-off runs of both levels, flat timing, the IR-drop sum, the scan
shift simulation of every chain, the four-state reset simulation, the SLVT, hold-buffer and channel measurements,
and CI.

Open, each with its figure in `signoff/pending`: the partition's routed setup, transition, port skew, VSS drop and
pin-access markers; the RTL change at the freeze, which no routed run has taken through; the top's clock on M8
above its layer limit, its hold and removal misses and its port skew; flat timing and the IR-drop sum; the
partition's cell count above its estimate; a `make signoff` from a clean checkout; the `--record` run; revision B0.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): front-end sign-off with coverage and mutants at both levels, the partition flow through placement, the floorplan check and its failing case, early sign-off of both levels |
| `make synth-head`, `floorplan-head`, `pdn-head`, `scan-head`, `place-head`, `report-head` | the partition flow, stage by stage, each restarted when its inputs' content changes |
| `make scan-enable-head`, `cts-head`, `route-head`, `eco-head`, `final-head`, `views-head` | the partition's back end: scan-enable tree, clock tree and repair, global and detailed route, the threshold swap on the routed layout, fill and GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make check-head`, `test-check-head` | floorplan and scan targets on the placed partition, and the check seen failing on a moved pin |
| `make synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `final-top` | the top flow with the partitions as blocks, to a merged GDS |
| `make reset-xcheck`, `scan-shift`, `scan-shift-top`, `measure` | the four-state reset simulation, the scan shift simulations of the partition and of every top chain, and the SLVT, hold-buffer and channel measurements |
| `make flat-timing`, `ir-sum` | flat timing of the top with its eight partitions at every corner and mode, and the two levels' static drops added |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks |

Results go to `build/`, which is never committed.
