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

Not signed off. The last whole `make signoff` is still runs h7 and t8 (scripts of commit 54fad51, see
`runs/make-signoff.rst`); since then each level has been rebuilt and signed off on its own. The partition (run h10,
`runs/closure-port-window.rst`) now has its port registers within 40.0 ps of the mean of all registers at SS (h9b:
82.9 ps) and its clock-pin slew at TT at 43.6 ps, so its clocks check passes, and `signoff run` passes 27 checks. Its
electrical check fails on 3 pins over 150 ps (a detoured clock net that the repair stage leaves alone, and a long-net
buffer that stands 13 um from its halfway point, beside a load), where h9b had none. The top (run t12 on h9b's partition views,
`runs/top-constraints-grid-trim.rst`) passes 23 checks with the tied partition outputs under case analysis, a denser
supply grid (VSS share 1.51%), a clock trim on the extracted wires (port registers -11.8 to +24.6 ps from the mean of
all registers) and hold met on the fill inputs; it misses setup by 9.2 ps on 12 fill inputs and has 102 M4 deck
markers inside the partitions, cause not yet found. The top has not been built on h10's views. Revision B0's ECO now
keeps the clock tree as A0 left it (0.20% of the partition's instances on h10) but cannot fix 6 clock pins over 110 ps
on A0's tree; its route did not run on h10, and the B0 top is not started.
The partition's figures come from run h10 with the scripts of commit 8507716, the top's from t12 with those of
commit 8f8e9d5 (one comment in its hold stage changed after the run). The table gives, for each target, the newest measured figure and its run.

| Target | Limit | A0, measured | Run | B0 (110 ps transition, 10 ps hold uncertainty) |
|---|---|---|---|---|
| Tile throughput (`bench_tile_cycles`) | at most 140 cycles | 130 | bench, workload run | RTL unchanged |
| Gather latency at the top's ports | at most 9 cycles | 7 | bench, latency run | RTL unchanged |
| sau_head cells | about 28,000 (estimate, replaced by the synthesis as planned size) | 37,292 after synthesis at K = 24 | RTL-freeze synthesis | |
| sau_top own cells | about 17,000 (estimate, replaced by the synthesis as planned size) | 20,716 after synthesis (20,724 with the eight partition instances) | RTL-freeze synthesis | |
| sau_head die area | at most 21,900 um2 | 21,419 um2 (93.88 x 228.15 um) | h8 floorplan | same outline |
| sau_head outline ratio | 1:2.3 to 1:2.7 | 1:2.45 (h7: 1:3.03) | h8 floorplan, `make check-head` | same outline |
| sau_top die area | at most 219,000 um2 | 214,138 um2 (828.738 x 258.39 um) | t9 floorplan | same outline |
| sau_head setup at SS, routed | WNS 0 | +11.7 ps (h9b: +17.9 ps) | h10 sign-off | -4.4 ps on 4 endpoints (B0 on h9, sign-off); not routed on h10 |
| sau_head hold at FF, routed | 0 | +12.0 ps | h10 sign-off | +7.0 ps at B0's margin after the ECO on h10, before its route |
| sau_head transition | 150 ps (B0: 110 ps) | 3 pins over, worst 183.4 ps on a clock net (h9b: 0 over, worst 129.4 ps) | h10 sign-off | 6 clock pins over 110 ps after the ECO on h10, worst 183.4 ps, all on A0's tree |
| sau_head router and deck markers | 0 | 0 and 0; LVS passes | h10 sign-off | 0 router markers, LVS passes (B0 on h9) |
| sau_top router and deck markers | 0 | 0 router; 102 M4.S.2 deck markers inside the partitions (t8: 8 M8 markers from the clock on M8) | t12 sign-off | not built |
| sau_head static drop (partition share) | 0.5% | VDD 0.400%, VSS 0.418% | h10 sign-off | not built |
| sau_head port registers from the mean of all registers | 55.6 ps | 40.0 ps at SS, 46.3 ps at TT, 50.7 ps at FF, 0 of 565 over (h9b: 82.9 ps at SS) | h10 sign-off | not built |
| sau_head clock-pin slew at TT | 60 ps | 43.6 ps (h9b: 74.4 ps on 110 pins) | h10 sign-off | not built |
| sau_top setup at SS, routed | WNS 0 | -9.2 ps on 12 fill inputs (t11: +2.6 ps) | t12 sign-off | not built |
| sau_top power | none set | 377.45 mW (TT, workload; partition 46.09 mW) | t8 | |
| sau_top hold | 0 | +6.4 ps (t11: -6.8 ps on 7 fill inputs; t8: -54.3 ps in shift) | t12 sign-off | 1 endpoint at -1.4 ps (func, FF) on t8 |
| sau_top top routing layer | M7 | no wire on M8 (t8: 154 clock nets on M8) | t12 sign-off | not built |
| sau_top port registers from the mean of all registers | 55.6 ps | -11.8 to +24.6 ps at SS, 0 of 3,208 over (t11: 90.8 ps) | t12 sign-off | not built |
| sau_top clock-pin slew at TT | 60 ps | 43.6 ps (t11: 60.5 ps on 4 pins) | t12 sign-off | not built |
| sau_top transition | 150 ps (B0: 110 ps) | 0 pins over with the clock trunk (t8: 2 over, worst 178.3 ps) | t11 sign-off | 99 pins over 110 ps at SS on t8 |
| sau_top static drop (top share) | 2.5% | VDD 1.48%, VSS 1.51% (t11: VSS 2.634%) | t12, `signoff run --only ir` | not built |
| Static drop of both levels added | at most 3% | VDD 2.733%, VSS 2.729% | `make ir-sum`, h7 and t8 | not built |
| Flat timing across the levels | slack 0 | setup +15.3 ps; hold -58.6 ps (shift, SS), -6.0 ps (func, FF) | `make flat-timing`, h7 and t8 | not built |
| Nets without a transition | none with more than one load | partition: pass (97 nets, each a tie or one load); top: 3 on t8 | `make untimed-nets` on h10, t8 | |
| Scan shift through every chain | pass | pass: the partition's 4 chains (h10) and the top's 36 (t8) | `make scan-shift` on h10, `scan-shift-top` on t8 | not built |
| Four-state reset simulation | no unknown control output | pass | `make reset-xcheck`, h7 and t8 | RTL unchanged |
| Top channels | at most 10 um | 8.072 um | t9 floorplan | same outline |
| SLVT share | at most 28% | 0% | h10 (`make measure`) | not built |
| Hold-buffer share of partition cell area | under 8% (B0) | 4.98% | h10 (`make measure`) | 5.20% after the ECO on h7, before its route |
| Instances added or moved by B0 | at most 2% per level | | | 0.20% on h10 (69 added, 26 moved), 0.25% on t8, before the ECO route |
| Starting utilization of the partition | 56% | 56.15% | h8 (`make check-head`) | |
| Bench, coverage, mutants at both levels | pass | pass (coverage 98%, mutants 29/30 and 19/20 at sau_head) | `make ci`, h7, t8 | RTL unchanged |
| Full `signoff run` at both levels | SIGNOFF PASS | sau_head: SIGNOFF OPEN, 27 checks pass, electrical open (h10); sau_top: SIGNOFF FAIL, 23 pass, slack, drc and levels open, routing and clocks failed only on their pending rows, removed since, record failed on moved figures (t12 on h9b's views) | h10, t12 | not run |

Closed: specification, reference model, RTL of both levels (frozen), the self-checking bench (seven runs),
constraints by level and mode, both levels' flows to a routed GDS with a threshold swap and a repair stage on the
routed layout (transitions against the extracted wires, then hold), the fixed outlines, the planned size, the
hand-off views of both levels, `make signoff` from a clean checkout, the flat-timing and IR-sum scripts, the scan
shift simulations, the four-state reset simulation, the SLVT, hold-buffer, channel and untimed-net checks, and CI.
At the partition, setup, hold, the clock checks (port registers and clock-pin slew), routing, the kit's deck, LVS,
the IR drop and the gate-level simulations pass in `signoff run` (h10). At the top, the constraints, the IR drop
share, the clock checks, hold and the layer limit pass in `signoff run` (t12, on h9b's views).

Open, each with its figure in `signoff/pending`: the partition's transition (3 pins over 150 ps in h10); the top's
setup on 12 fill inputs (-9.2 ps) and its M4 deck markers inside the partitions (t12); the top's levels check; the
top on h10's views; flat timing; the top's untimed nets; revision B0 (the ECO keeps A0's clock tree, but 6 clock
pins of A0's tree are over B0's 110 ps; no B0 route on h10; top not started).

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): front-end sign-off with coverage and mutants at both levels, the partition flow through placement, the floorplan check and its failing case, early sign-off of both levels |
| `make synth-head`, `floorplan-head`, `pdn-head`, `scan-head`, `place-head`, `report-head` | the partition flow, stage by stage, each restarted when its inputs' content changes |
| `make scan-enable-head`, `cts-head`, `route-head`, `eco-head`, `final-head`, `views-head` | the partition's back end: scan-enable tree, clock tree and repair, global and detailed route, the threshold swap on the routed layout, fill and GDS, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make check-head`, `test-check-head` | floorplan and scan targets on the placed partition, and the check seen failing on a moved pin |
| `make hold-head`, `hold-top` | the repair stage on each level's routed layout (the partition's fixes transitions, then hold), with an ECO route of the touched nets |
| `make synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`, `views-top` | the top flow with the partitions as blocks (a planned clock trunk, the tree stage ending with a hold repair in shift mode), to a merged GDS, and its hand-off views |
| `make reset-xcheck`, `scan-shift`, `scan-shift-top`, `measure` | the four-state reset simulation, the scan shift simulations of the partition and of every top chain, and the SLVT, hold-buffer and channel measurements |
| `make flat-timing`, `ir-sum` | flat timing of the top with its eight partitions at every corner and mode, and the two levels' static drops added |
| `make untimed-nets` | the nets that the flow's timer leaves without a transition, on each level's final database |
| `make b0-head`, `b0-top`, `b0-worklist`, `b0-checks`, `b0-test-checks`, `b0-signoff` | revision B0 from A0's routed databases: the ECO stages, the work list on A0, the B0 checks and their failing cases, and B0's sign-off |
| `make signoff` | both levels to GDS, `signoff run` at each level, the project's own checks, then revision B0 the same way |

Results go to `build/`, which is never committed.
