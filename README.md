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
`runs/make-signoff.rst`). Since then the partition has been rebuilt on its fixed outline and signed off stage by stage
(runs h9 and h9b, `runs/closure-routed-repair.rst`): its repair stage on the routed layout now fixes transitions against
the extracted wires, and `signoff run` on h9b passes every check but two. The clocks check stays open on the port-register
window and on a clock-pin slew at TT, and the electrical failure of that run is only the stale pending row, removed since.
The port-register window turned out to count from the mean of all registers, which none of the first three attempts
aimed at; a fourth that does is inside the window at global route (50.2 ps) and has not been routed. The top (run t11, on the partition views of h9) routes with the clock trunk to 0 violations and no
wire on M8; after its hold stage and a full route along the guides, setup is +2.6 ps and hold -6.8 ps on the fill
inputs, and that route put 68 um on M8, which the stage's script no longer allows. The top has no sign-off yet. Revision B0's ECO on h9 changed 0.23% of the partition's instances and routed to 0 markers, and its
sign-off fails on three causes that the run record names (a gated clock sized as a signal, long nets only sized, a
4.4 ps setup loss); the B0 top is not started.
The partition's figures come from run h9b with the scripts of commit 49571f3. The table gives, for each target, the
newest measured figure and its run.

| Target | Limit | A0, measured | Run | B0 (110 ps transition, 10 ps hold uncertainty) |
|---|---|---|---|---|
| Tile throughput (`bench_tile_cycles`) | at most 140 cycles | 130 | bench, workload run | RTL unchanged |
| Gather latency at the top's ports | at most 9 cycles | 7 | bench, latency run | RTL unchanged |
| sau_head cells | about 28,000 (estimate, replaced by the synthesis as planned size) | 37,292 after synthesis at K = 24 | RTL-freeze synthesis | |
| sau_top own cells | about 17,000 (estimate, replaced by the synthesis as planned size) | 20,716 after synthesis (20,724 with the eight partition instances) | RTL-freeze synthesis | |
| sau_head die area | at most 21,900 um2 | 21,419 um2 (93.88 x 228.15 um) | h8 floorplan | same outline |
| sau_head outline ratio | 1:2.3 to 1:2.7 | 1:2.45 (h7: 1:3.03) | h8 floorplan, `make check-head` | same outline |
| sau_top die area | at most 219,000 um2 | 214,138 um2 (828.738 x 258.39 um) | t9 floorplan | same outline |
| sau_head setup at SS, routed | WNS 0 | +17.9 ps | h9b sign-off | -4.4 ps on 4 endpoints (B0 on h9, sign-off) |
| sau_head hold at FF, routed | 0 | +12.5 ps | h9b sign-off | no hold violation at B0's margin on h9 (+7.3 ps before its route) |
| sau_head transition | 150 ps (B0: 110 ps) | 0 pins over, worst 129.4 ps (h9 with `repair_design`: 37 over, worst 259.7 ps) | h9b sign-off | on h9: 78 violations over 110 ps before the ECO, 48 pins over at SS after its route, worst 159.8 ps (B0 on h9, sign-off) |
| sau_head router and deck markers | 0 | 0 and 0; LVS passes | h9b sign-off | 0 router markers, LVS passes (B0 on h9) |
| sau_top router and deck markers | 0 | 0 router; 8 M8 spacing markers from the clock on M8; LVS passes (t11 with the trunk: 0 router violations before its hold stage, deck not run) | t8, t11 | not built |
| sau_head static drop (partition share) | 0.5% | VDD 0.407%, VSS 0.418% | h9b sign-off | not built |
| sau_head port registers from the mean of all registers | 55.6 ps | 82.9 ps at SS, 143 of 565 over (fourth attempt: 50.2 ps at global route, see `signoff/pending`) | h9b sign-off | not built |
| sau_head clock-pin slew at TT | 60 ps | 74.4 ps on 110 of 5,422 pins | h9b sign-off | not built |
| sau_top setup at SS, routed | WNS 0 | +13.8 ps (t11 with the clock trunk, routed: +30.1 ps after the threshold swap, before its hold stage) | t8, t11 | not built |
| sau_top power | none set | 377.45 mW (TT, workload; partition 46.09 mW) | t8 | |
| sau_top hold | 0 | -54.3 ps (shift, SS, one scan input); t11 routed: -39.2 ps on the fill and score inputs, -2.8 ps left by the hold stage before its route | t8, t11 | 1 endpoint at -1.4 ps (func, FF) on t8 |
| sau_top top routing layer | M7 | 154 clock nets on M8 (t11 with the trunk: no wire on M8 after detailed routing) | t8, t11 | not built |
| sau_top port registers from the mean of all registers | 55.6 ps | 90.8 ps at SS, 295 of 3,208 over (t8: 123.6 ps) | t11 sign-off | not built |
| sau_top clock-pin slew at TT | 60 ps | 60.5 ps on 4 pins (t8: 68.3 ps on 16) | t11 sign-off | not built |
| sau_top transition | 150 ps (B0: 110 ps) | 0 pins over with the clock trunk (t8: 2 over, worst 178.3 ps) | t11 sign-off | 99 pins over 110 ps at SS on t8 |
| sau_top static drop (top share) | 2.5% | VSS 2.634% at partition 6 (t8: VDD 2.276%, VSS 2.295%) | t11 sign-off | not built |
| Static drop of both levels added | at most 3% | VDD 2.733%, VSS 2.729% | `make ir-sum`, h7 and t8 | not built |
| Flat timing across the levels | slack 0 | setup +15.3 ps; hold -58.6 ps (shift, SS), -6.0 ps (func, FF) | `make flat-timing`, h7 and t8 | not built |
| Nets without a transition | none with more than one load | partition: pass (97 nets, each a tie or one load); top: 3 on t8 | `make untimed-nets` on h9b, t8 | |
| Scan shift through every chain | pass | pass: the partition's 4 chains (h9b) and the top's 36 (t8) | `make scan-shift` on h9b, `scan-shift-top` on t8 | not built |
| Four-state reset simulation | no unknown control output | pass | `make reset-xcheck`, h7 and t8 | RTL unchanged |
| Top channels | at most 10 um | 8.072 um | t9 floorplan | same outline |
| SLVT share | at most 28% | 0% | h9b (`make measure`) | not built |
| Hold-buffer share of partition cell area | under 8% (B0) | 5.37% | h9b (`make measure`) | 5.20% after the ECO on h7, before its route |
| Instances added or moved by B0 | at most 2% per level | | | 0.23% on h9 (73 added, 39 moved), 0.25% on t8, before the ECO route |
| Starting utilization of the partition | 56% | 56.15% | h8 (`make check-head`) | |
| Bench, coverage, mutants at both levels | pass | pass (coverage 98%, mutants 29/30 and 19/20 at sau_head) | `make ci`, h7, t8 | RTL unchanged |
| Full `signoff run` at both levels | SIGNOFF PASS | sau_head: SIGNOFF FAIL, 25 checks pass, clocks open, electrical failed only on its stale pending row (h9b); sau_top: SIGNOFF OPEN, 22 pass, routing, drc, slack, clocks, electrical and levels open (t8) | h9b, t8 | not run |

Closed: specification, reference model, RTL of both levels (frozen), the self-checking bench (seven runs),
constraints by level and mode, both levels' flows to a routed GDS with a threshold swap and a repair stage on the
routed layout (transitions against the extracted wires, then hold), the fixed outlines, the planned size, the
hand-off views of both levels, `make signoff` from a clean checkout, the flat-timing and IR-sum scripts, the scan
shift simulations, the four-state reset simulation, the SLVT, hold-buffer, channel and untimed-net checks, and CI.
At the partition, setup, hold, transitions, routing, the kit's deck, LVS, the IR drop and the gate-level
simulations pass in `signoff run` (h9b).

Open, each with its figure in `signoff/pending`: the partition's port registers against the mean of all registers
(three attempts missed; a fourth, against the right reference, is inside the window at global route, not yet
routed) and its clock-pin slew at TT; the top's layer limit and deck markers (the trunk keeps the first route off
M8, t11's hold stage put 68 um there, fixed in the script since), its port-register skew and clock-pin slew, its
hold on the fill inputs (-6.8 ps on 7 endpoints in t11); the top's levels check; flat timing; the top's untimed
nets; the top's VSS drop share (2.634% against 2.5% in t11) and 24 output-stage spare registers that the partitions'
tied outputs leave unconstrained (t11 sign-off, no pending row yet); revision B0 (partition routed, sign-off failing on
frozen, electrical and slack; top not started). The top's transition is met with the trunk.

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
