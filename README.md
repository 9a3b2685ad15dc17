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

Not signed off as a whole. The partition (run h11, `runs/closure-clock-slew-and-fill.rst`) passes `signoff run`
with SIGNOFF PASS: its repair stage on the routed layout now repairs clock pins too (no clock pin over 100 ps at SS,
h10: 183.4 ps), and a last-violation stage fixed the two misses that stage left. The top of record (run t13) was
built on the partition's previous views (h10): it meets setup (+13.5 ps at SS, t12: -9.2 ps) and hold, and with h10
it passes flat timing at every corner and mode, the IR sum and the scan shift through all 36 chains. It is not
signed off: its levels check rests on h10, whose sign-off fails on 3 slow pins, the top has not been rebuilt on
h11's views, and the partition's own layout has 74 M4.S.2 spacing errors at the west edge of three macros that the
sign-off deck found at the top and that the partition's sampled deck run misses (cause found, fix not yet made).
Revision B0's ECO on h11 keeps A0's clock tree and adds or moves 0.23% of the partition's instances; B0 was not routed
or signed off at either level. The last whole `make signoff` is still runs h7 and t8 (`runs/make-signoff.rst`).
The partition's figures come from run h11 (scripts of commit 3078d01), the top's from t13 (scripts of commit
041b54b, on h10's views). The table gives, for each target, the newest measured figure and its run.

| Target | Limit | A0, measured | Run | B0 (110 ps transition, 10 ps hold uncertainty) |
|---|---|---|---|---|
| Tile throughput (`bench_tile_cycles`) | at most 140 cycles | 130 | bench, workload run | RTL unchanged |
| Gather latency at the top's ports | at most 9 cycles | 7 | bench, latency run | RTL unchanged |
| sau_head cells | about 28,000 (estimate, replaced by the synthesis as planned size) | 37,292 after synthesis at K = 24 | RTL-freeze synthesis | |
| sau_top own cells | about 17,000 (estimate, replaced by the synthesis as planned size) | 20,716 after synthesis (20,724 with the eight partition instances) | RTL-freeze synthesis | |
| sau_head die area | at most 21,900 um2 | 21,419 um2 (93.88 x 228.15 um) | h8 floorplan | same outline |
| sau_head outline ratio | 1:2.3 to 1:2.7 | 1:2.45 (h7: 1:3.03) | h8 floorplan, `make check-head` | same outline |
| sau_top die area | at most 219,000 um2 | 214,138 um2 (828.738 x 258.39 um) | t9 floorplan | same outline |
| sau_head setup at SS, routed | WNS 0 | +15.3 ps (h10: +11.7 ps) | h11 sign-off | -4.4 ps on 4 endpoints (B0 on h9, sign-off); not routed on h11 |
| sau_head hold at FF, routed | 0 | +6.6 ps (h10: +12.0 ps) | h11 sign-off | +3.0 ps with B0's uncertainty after the ECO on h11, before its route |
| sau_head transition | 150 ps (B0: 110 ps) | 0 pins over, worst 143.8 ps; no clock pin over 100 ps (h10: 3 over 150 ps, worst 183.4 ps on a clock pin) | h11 sign-off | no clock pin over 110 ps on A0's tree (h11); signal pins left to B0's route, not run |
| sau_head router and deck markers | 0 | 0 and 0 on the deck's sampled windows; LVS passes. The layout has 74 M4.S.2 errors at three macros' west edge that no sampled window covers (found at the top) | h11 sign-off, t13 GDS probe | 0 router markers, LVS passes (B0 on h9) |
| sau_top router and deck markers | 0 | 0 router; 102 M4.S.2 deck markers, all from the partition's layout (t8: 8 M8 markers from the clock on M8) | t12 sign-off; t13 router | not built |
| sau_head static drop (partition share) | 0.5% | VDD 0.399%, VSS 0.419% | h11 sign-off | not built |
| sau_head port registers from the mean of all registers | 55.6 ps | 33.5 ps at SS, 37.0 ps at TT, 38.5 ps at FF, 0 of 565 over (h10: 40.0 ps at SS) | h11 sign-off | not built |
| sau_head clock-pin slew at TT | 60 ps | 42.5 ps (h9b: 74.4 ps on 110 pins) | h11 sign-off | not built |
| sau_top setup at SS, routed | WNS 0 | +13.5 ps (t12: -9.2 ps on 12 fill inputs) | t13 sign-off | not built |
| sau_top power | none set | 377.45 mW (TT, workload; partition 46.09 mW) | t8 | |
| sau_top hold | 0 | +3.9 ps at FF (t12: +6.4 ps; t8: -54.3 ps in shift) | t13 sign-off | 1 endpoint at -1.1 ps (func, FF) on t13, before any ECO |
| sau_top top routing layer | M7 | no wire on M8 (t8: 154 clock nets on M8) | t13 | not built |
| sau_top port registers from the mean of all registers | 55.6 ps | -15.6 to +12.4 ps at SS, 0 of 3,208 over (t11: 90.8 ps) | t13 (flow report; sign-off clocks check passes) | not built |
| sau_top clock-pin slew at TT | 60 ps | passes (t12: 43.6 ps; t11: 60.5 ps on 4 pins) | t13 sign-off | not built |
| sau_top transition | 150 ps (B0: 110 ps) | 0 pins over (t8: 2 over, worst 178.3 ps) | t13 sign-off | 126 pins over 110 ps at SS on t13, before any ECO |
| sau_top static drop (top share) | 2.5% | VDD 1.49%, VSS 1.51% (t11: VSS 2.634%) | t13 sign-off | not built |
| Static drop of both levels added | at most 3% | VDD 1.886%, VSS 1.933% | `make ir-sum`, h10 and t13 | not built |
| Flat timing across the levels | slack 0 | pass at every corner and mode: setup +7.3 ps (func, SS), hold +3.9 ps (FF) (h7 and t8: hold -58.6 ps) | `make flat-timing`, h10 and t13 | not built |
| Nets without a transition | none with more than one load | partition: pass (97 nets, each a tie or one load); top: 24 of 48 fail, the partitions' tied outputs, 2 loads of 0.98 fF each | `make untimed-nets` on h11, t13 | |
| Scan shift through every chain | pass | pass: the partition's 4 chains (h11) and the top's 36 (t13 with h10) | `make scan-shift` on h11, `scan-shift-top` on t13 | not built |
| Four-state reset simulation | no unknown control output | pass | `make reset-xcheck`, h7 and t8 | RTL unchanged |
| Top channels | at most 10 um | 8.072 um | t9 floorplan | same outline |
| SLVT share | at most 28% | 0% | h11 (`make measure`) | not built |
| Hold-buffer share of partition cell area | under 8% (B0) | 4.97% | h11 (`make measure`) | 5.20% after the ECO on h7, before its route |
| Instances added or moved by B0 | at most 2% per level | | | 0.23% on h11 (78 added, 30 moved), 0.25% on t8, before the ECO route |
| Starting utilization of the partition | 56% | 56.15% | h8 (`make check-head`) | |
| Bench, coverage, mutants at both levels | pass | pass (coverage 98%, mutants 29/30 and 19/20 at sau_head) | `make ci`, h7, t8 | RTL unchanged |
| Full `signoff run` at both levels | SIGNOFF PASS | sau_head: SIGNOFF PASS, 28 checks pass (h11); sau_top: not ended, 23 checks passed and slack failed only on its pending row, removed since; deck, mutants and levels started again on their own (t13 on h10's views) | h11, t13 | not run |

Closed: specification, reference model, RTL of both levels (frozen), the self-checking bench (seven runs),
constraints by level and mode, both levels' flows to a routed GDS with a threshold swap and repair stages on the
routed layout, the fixed outlines, the planned size, the hand-off views of both levels, `make signoff` from a clean
checkout, the flat-timing and IR-sum scripts, the scan shift simulations, the four-state reset simulation, the SLVT,
hold-buffer, channel and untimed-net checks, and CI. The partition signs off (SIGNOFF PASS, h11). At the top, setup,
hold, the constraints, the IR drop share, the clock checks, the transition limit and the layer limit pass in
`signoff run` (t13, on h10's views), and with h10 the top passes flat timing, the IR sum and the scan shift.

Open, each with its figure in `signoff/pending`: the M4.S.2 spacing errors in the partition's layout at three macros'
west edge (74 places in each partition, seen by the top's deck; the partition's grid must change); the top's levels
check and the top on h11's views; the top's untimed nets (the partitions' tied outputs with two loads); revision B0
(the ECO keeps A0's clock tree on h11, 0.23% of instances, but was neither routed nor signed off, and the B0 top is not
started); and one whole `make signoff` from a clean checkout.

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
| `make hold-head`, `hold-top`, `fix-head` | the repair stage on each level's routed layout (the partition's fixes clock-pin and signal transitions, then hold), and the partition's last-violation stage, each routing the level again along its guides |
| `make synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`, `views-top` | the top flow with the partitions as blocks (a planned clock trunk, the tree stage ending with a hold repair in shift mode), to a merged GDS, and its hand-off views |
| `make reset-xcheck`, `scan-shift`, `scan-shift-top`, `measure` | the four-state reset simulation, the scan shift simulations of the partition and of every top chain, and the SLVT, hold-buffer and channel measurements |
| `make flat-timing`, `ir-sum` | flat timing of the top with its eight partitions at every corner and mode, and the two levels' static drops added |
| `make untimed-nets` | the nets that the flow's timer leaves without a transition, on each level's final database |
| `make b0-head`, `b0-top`, `b0-worklist`, `b0-checks`, `b0-test-checks`, `b0-signoff` | revision B0 from A0's routed databases: the ECO stages, the work list on A0, the B0 checks and their failing cases, and B0's sign-off |
| `make signoff` | both levels to GDS, `signoff run` at each level, the project's own checks, then revision B0 the same way |

Results go to `build/`, which is never committed.
