# Axbridge SAU

The Axbridge SAU is the sparse attention top-k and gather unit of a transformer accelerator, built in ASAP7 for a
900 MHz core clock. It takes four BF16 query-key scores per cycle for each of eight attention heads, keeps the best
`TOPK_DEPTH` (24) scores of every 512-key tile, gathers the FP8 value rows of those keys from on-chip banks, and
sends each 256-bit half row with its BF16 softmax weight to the matrix engine. It is eight hardened head partitions
(`sau_head`, eight 256x128 value banks and one 128x64 row-state macro each) under a top (`sau_top`) that holds the
AHB-Lite registers, the row and tile sequencer, the score and fill distribution and the output stages.

<img src="runs/sau_top/routed.png" width="760" alt="sau_top routed (run t14, the layout that the clean make signoff at 62395d2 rebuilt byte for byte)">

The design is described in `doc/` (reStructuredText): the specification, the interface, the design review and the
integration notes. The run records are in `runs/`.

## Status

**Under the present constraints only the A0 partition is signed off. The A0 top (run r4t) had passed every
sign-off check that had finished when this was written, with its deck and mutants still running, and it misses the
project's untimed-net check; revision B0 is not built at either level.** The constraints carry the 10% of the two SRAM macros on their setup
and hold checks as well as on their delays (commit efda10e; run record *Macro checks with their 10% margin*). The
figures here come from run r4, a whole `make signoff` on dc59a2f from an empty build folder, and from r4t, r4's A0 top
taken again from its routed repair stage with the threshold-swap stage of 29c9d4f (run record *B0 route with kept
wires, and make signoff by level*, section *Run r4*):

- A0 partition (r4): SIGNOFF PASS, 27 checks; setup +14.15 ps at SS, hold +6.07 ps at FF, 45.905 mW, 0 router and
  deck markers, the figures of r2 and r3 to the last digit.
- A0 top (r4t, on r4's partition): 28 of the sign-off's checks had finished, all passed, among them slack
  (setup +48.8 ps at func SS, hold +3.1 ps at FF), electrical, parasitics, LVS, routing, IR, power, the bench, the
  gate-level simulation and RTL and netlist equivalence; the deck on its 432 windows, the mutants and the record were
  still running at the end of the working session, so the level is not signed off. On r4t and r4's partition, flat
  timing passes at every corner and mode (setup +16.8 ps at func SS, hold +3.1 ps at FF) and the IR sum passes (VDD
  1.629%, VSS 1.429% of 0.7 V); the untimed-net check fails (below).
- Revision B0: r4's partition was built to its views, and its build then failed at the abstract check, so its top,
  both sign-off runs and the B0 project checks did not run. The last-violation stage's route of its 362 touched nets
  with the other wires kept ran to 0 markers in 7 passes. After it, 17 pins stay over B0's 110 ps (worst 148.8 ps,
  in the stage's own timing; the sign-off did not run). A B0 wire had been laid 0.024 um past A0's obstruction, where
  the top may draw.

`runs/signoff.csv` holds r4's `sau_head` rows. It holds no `sau_top` rows, since no run of the present flow has
recorded them yet (r4t's run with `--record` had not ended), and no rows for the B0 levels, which the present flow
has not built. The last layout that finished and signed off at every level is release 1.0 at commit 62395d2. It was
timed with the 10% on the macros' delays only, so that their setup and hold checks at the 1,177 bank and row-state
pins of a partition were held to the Liberty's 50 ps, not the 55 ps that the specification budgets. Its figures,
recorded in `runs/signoff.csv` at that commit, stand below, marked as such, until a newer layout signs off at every
level.

The paragraphs and the table from here to the Closed list are true of release 1.0 (commit cb0dc7d and the constraints
before efda10e).

Release 1.0. Both revisions are signed off at both levels from one whole `make signoff` in a clean checkout, at commit
62395d2 (started in a fresh clone with an empty build folder, resumed across working sessions; every stage is stamped
by the content of its inputs, so the build is what that commit's scripts make; the commits after it up to cb0dc7d change
documents and run records only). It ended "make signoff: every sign-off
run and project check passed": SIGNOFF PASS for `sau_head`, `sau_top`, `sau_head_b0` and `sau_top_b0`, and every
project check of both revisions passed (run record *make signoff from a clean checkout*, section *The run on the
present scripts*). The layouts, netlists and views that it built are those of the stage-by-stage runs h12, t14, B0 on
h12 and B0 on t14 byte for byte, but for date stamps in SPEF and GDS, and its recorded sign-off figures equal theirs to
the last digit; so the figures below, named by those runs, are also the figures of the clean run. `signoff run --release` on that build passed at all four as well. The clean clone has
no locked limits beside it, so its `lock` check is not applicable there; the stage-by-stage runs compared the lock
and passed it.

Revision A0 passes `signoff run` at both levels: the partition (run h12) and the top (run t14, built from synthesis on
h12's views) each end with SIGNOFF PASS, and on that pair flat timing, the IR sum, the scan shift simulations of the
partition and of all 36 top chains, the four-state reset simulation, the untimed-net check and the measurements pass.
h12 is h11 with the macro grid's supply vias at the pin edge of three macros moved clear of the router's wire ends,
which removed the M4.S.2 markers that the top's deck had found (run record *Supply vias at the macro edges, the top on
final views, B0's last violations*).

Revision B0 passes `signoff run` at both levels; both are built from h12 and t14 with the scripts of commit 09d795b
(run record *B0: legalization by shifting, and B0's sign-off runs*). The partition (B0 on h12, sixth run of its
last-violation stage): SIGNOFF PASS, 29 checks, 0.46% of instances added or moved and A0's clock tree unchanged, setup
+18.7 ps, hold +3.3 ps with B0's 10 ps uncertainty, worst transition 102.8 ps. The last-violation stage places its
cells by shifting their row neighbours (farthest move 4.14 um, where the placer's legalizer had taken two resized
cells 18 um and left four pins at up to 161 ps), and a threshold swap on the routed database cleared the last four
pins over 110 ps without a wire change. The top on the B0 partition's views (B0 on t14: 0.80% added or moved, clock
tree unchanged): SIGNOFF PASS, 30 checks, with setup +21.3 ps and hold +3.7 ps in the sign-off's own timing (the run
before it had passed 29 checks and stopped in the deck when the machine's disk filled). On that pair B0's project
checks pass: flat timing at every corner and mode with the 10 ps hold uncertainty (setup +8.6 ps, hold +3.3 ps), the
IR sum (VDD 1.903%, VSS 1.933%), the scan shift of the partition's 4 chains and the top's 36, the four-state reset
simulation on the netlists (2,495 checks, 0 unknown), SLVT 0% at both levels and hold buffers 4.96% of the partition's
cell area.

A0's partition figures come from run h12 (scripts of commit 17c8bbb), the top's from t14 (the same scripts, on h12's
views); B0's from the runs above. The table gives, for each target, release 1.0's figure and its run: **every figure
in it is release 1.0's, and every timing figure in it was measured without the 10% on the macros' checks.**

| Target | Limit | A0, measured | Run | B0 (110 ps transition, 10 ps hold uncertainty) |
|---|---|---|---|---|
| Tile throughput (`bench_tile_cycles`) | at most 140 cycles | 130 | bench, workload run | RTL unchanged |
| Gather latency at the top's ports | at most 9 cycles | 7 | bench, latency run | RTL unchanged |
| sau_head cells | about 28,000 (estimate, replaced by the synthesis as planned size) | 37,292 after synthesis at K = 24 | RTL-freeze synthesis | |
| sau_top own cells | about 17,000 (estimate, replaced by the synthesis as planned size) | 20,716 after synthesis (20,724 with the eight partition instances) | RTL-freeze synthesis | |
| sau_head die area | at most 21,900 um2 | 21,419 um2 (93.88 x 228.15 um) | h8 floorplan | same outline |
| sau_head outline ratio | 1:2.3 to 1:2.7 | 1:2.45 (h7: 1:3.03) | h8 floorplan, `make check-head` | same outline |
| sau_top die area | at most 219,000 um2 | 214,138 um2 (828.738 x 258.39 um) | t9 floorplan | same outline |
| sau_head setup at SS, routed | WNS 0 | +15.3 ps (h10: +11.7 ps) | h12 sign-off | +18.7 ps (B0 on h12, sixth run, sign-off) |
| sau_head hold at FF, routed | 0 | +6.6 ps (h10: +12.0 ps) | h12 sign-off | +3.3 ps with B0's 10 ps uncertainty (B0 on h12, sixth run, sign-off) |
| sau_head transition | 150 ps (B0: 110 ps) | 0 pins over, worst 143.8 ps; no clock pin over 100 ps (h10: 3 over 150 ps, worst 183.4 ps on a clock pin) | h12 sign-off | 0 pins over 110 ps, worst 102.8 ps at SS; no clock pin over 110 ps (B0 on h12, sixth run, sign-off) |
| sau_head router and deck markers | 0 | 0 and 0 on the deck's sampled windows; LVS passes. The 74 supply vias per partition that stood 39 nm from wire ends at three macros' pin edge (M4.S.2, found by the top's deck) now stand 44 nm away | h12 sign-off, and the top's deck on t14 | 0 router markers; deck and LVS pass (B0 on h12, sixth run, sign-off) |
| sau_top router and deck markers | 0 | 0 router; the deck passes on its 432 of 2,158 windows (t12: 102 M4.S.2 markers from the partition's layout; t8: 8 M8 markers) | t14 sign-off | 0 router markers; routing, deck (432 of 2,158 windows) and LVS pass (B0 on t14, sign-off) |
| sau_head static drop (partition share) | 0.5% | VDD 0.399%, VSS 0.419% | h12 sign-off | VDD 0.403%, VSS 0.419% (B0 on h12, sixth run, sign-off) |
| sau_head port registers from the mean of all registers | 55.6 ps | 33.5 ps at SS, 37.0 ps at TT, 38.5 ps at FF, 0 of 565 over (h10: 40.0 ps at SS) | h12 sign-off | passes (B0 on h12, sixth run, sign-off) |
| sau_head clock-pin slew at TT | 60 ps | 42.5 ps (h9b: 74.4 ps on 110 pins) | h12 sign-off | passes (B0 on h12, sixth run, sign-off) |
| sau_top setup at SS, routed | WNS 0 | +17.0 ps (t13: +13.5 ps; t12: -9.2 ps on 12 fill inputs) | t14 sign-off | +21.3 ps (B0 on t14, sign-off; +24.2 ps on the flow's own extraction) |
| sau_top power | none set | 377.62 mW (TT, workload; each partition 46.05 mW) | t14 sign-off | 377.76 mW (B0 on t14, sign-off) |
| sau_top hold | 0 | +3.2 ps at FF (t13: +3.9 ps; t8: -54.3 ps in shift) | t14 sign-off | +3.7 ps with B0's 10 ps uncertainty (B0 on t14, sign-off; +1.7 ps on the flow's own extraction) |
| sau_top top routing layer | M7 | no wire on M8 (t8: 154 clock nets on M8) | t14 | no wire on M8 (B0 on t14) |
| sau_top port registers from the mean of all registers | 55.6 ps | -17.4 to +21.9 ps at SS, 0 of 3,208 over (t11: 90.8 ps) | t14 (flow report; sign-off clocks check passes) | the sign-off's clocks check passes, 16 items (B0 on t14) |
| sau_top clock-pin slew at TT | 60 ps | passes (t12: 43.6 ps; t11: 60.5 ps on 4 pins) | t14 sign-off | the sign-off's clocks check passes (B0 on t14) |
| sau_top transition | 150 ps (B0: 110 ps) | 0 pins over (t8: 2 over, worst 178.3 ps) | t14 sign-off | none over 110 ps: the sign-off's electrical check passes, 13 items (B0 on t14) |
| sau_top static drop (top share) | 2.5% | VDD 1.529%, VSS 1.514% (t11: VSS 2.634%) | t14 sign-off | VDD 1.500%, VSS 1.514% (B0 on t14, sign-off's ir check) |
| Static drop of both levels added | at most 3% | VDD 1.927%, VSS 1.933% | `make ir-sum`, h12 and t14 | VDD 1.903%, VSS 1.933% (`make ir-sum-b0`, B0 on h12 and t14) |
| Flat timing across the levels | slack 0 | pass at every corner and mode: setup +1.4 ps (func, SS), hold +6.6 ps (FF) (h7 and t8: hold -58.6 ps) | `make flat-timing`, h12 and t14 | pass at every corner and mode with 10 ps hold uncertainty: setup +8.6 ps (func, SS), hold +3.3 ps (FF) (`make flat-timing-b0`) |
| Nets without a transition | none with more than one load | partition: pass (97 nets, each a tie or one load); top: pass (48 nets; the 24 tied partition outputs carry 1.83 to 3.32 fF, within the 4 fF output load that the partition's own run checks its drivers with) | `make untimed-nets` on h12, t14 | |
| Scan shift through every chain | pass | pass: the partition's 4 chains (h12) and the top's 36 (t14 with h12) | `make scan-shift` on h12, `scan-shift-top` on t14 | pass: the partition's 4 chains and the top's 36 (`make scan-shift-b0`, `scan-shift-top-b0`) |
| Four-state reset simulation | no unknown control output | pass (2,495 checks, 0 unknown) | `make reset-xcheck` at commit 17c8bbb | pass on the B0 netlists (2,495 checks, 0 unknown; `make reset-xcheck-b0`) |
| Top channels | at most 10 um | 8.072 um | t14 (`make measure`) | same outline |
| SLVT share | at most 28% | 0% | h12 (`make measure`) | 0% at both levels (`make measure-b0`) |
| Hold-buffer share of partition cell area | under 8% (B0) | 4.97% | h12 (`make measure`) | 4.96% (B0 on h12, `make measure-b0`) |
| Instances added or moved by B0 | at most 2% per level | | | partition 0.46% (91 added, 129 moved, 130 resized of 47,894); top 0.80% (175 added, 56 moved, 157 resized of 28,965); clock trees, macros and pins unchanged (`make b0-checks`) |
| Starting utilization of the partition | 56% | 56.15% | h8 (`make check-head`) | |
| Bench, coverage, mutants at both levels | pass | pass (mutants 29/30 and 19/20 at sau_head, 30/30 and 19/20 at sau_top; the three survivors are unreachable from the top, run record *Bench, mutants and the project's own checks*) | h12 and t14 sign-off | RTL unchanged |
| Full `signoff run` at both levels | SIGNOFF PASS | sau_head: SIGNOFF PASS, 28 checks (h12); sau_top: SIGNOFF PASS, 29 checks (t14 on h12's views); the same figures in the clean `make signoff` at 62395d2 (27 and 28 checks, the lock not applicable there) | h12, t14, clean `make signoff` | sau_head: SIGNOFF PASS, 29 checks (B0 on h12); sau_top: SIGNOFF PASS, 30 checks (B0 on t14 on the B0 partition's views); the same figures in the clean `make signoff` at 62395d2 (28 and 29 checks) |

Closed: specification, reference model, RTL of both levels (frozen), the self-checking bench (seven runs), constraints
by level and mode, both levels' flows to a routed GDS with a threshold swap and repair stages on the routed layout,
the fixed outlines, the planned size, the hand-off views of both revisions at both levels, the `make signoff` target,
the flat-timing and IR-sum scripts, the scan shift simulations, the four-state reset simulation, the SLVT,
hold-buffer, channel and untimed-net checks, and CI. Under the present constraints the A0 partition signs off (runs
r2, r3 and r4, SIGNOFF PASS). Under the constraints before efda10e (release 1.0): revision A0 signs off at both levels (SIGNOFF PASS, h12 and t14),
and on that pair flat timing, the IR sum, the scan shift simulations, the untimed-net check and the measurements pass.
Revision B0 (the ECO, route, last-violation and threshold-swap stages on A0's routed databases) signs off at both
levels (SIGNOFF PASS, B0 on h12 and B0 on t14), and on that pair every B0 project check passes: instances added or moved, fixed macros, clock trees and pins,
hold-buffer and SLVT shares, flat timing, the IR sum, the scan shift simulations and the netlist reset simulation.
One whole `make signoff` from a clean checkout at commit 62395d2 rebuilt all four of these and ended with SIGNOFF PASS
for all four and every project check passed.

Open: the sign-off of the A0 top and of revision B0 at both levels under the present constraints, the untimed-net
check of the A0 top, and a whole `make signoff`
that ends with every level signed off and every project check passed.

- r4's `make signoff` had not ended at the end of the working session; its sign-off run of the A0 top was in the
  deck. Its list of failures (`build/signoff.failed`) held by then: the B0 partition failed to build (its abstract
  check), so the B0 top, both B0 sign-off runs and the B0 checks were not run; the A0 project checks failed on flat
  timing and on the untimed-net check. Its sign-off run of the A0 top had failed its pending check, since
  `signoff/pending` still held r2's setup row, under which nothing failed any more (removed since). The A0
  partition's run passed.
- Flat timing of r4's A0 failed at func SS: setup -3.3 ps on `fill_data[119]`, where the top's own sign-off read
  +22.6 ps. The port budgets count from the clock's mean arrival at the registers, which flat timing takes over the
  partitions' registers too, 25.9 ps later than over the top's alone. swap-top now takes input-port paths to 41 ps
  (29c9d4f); on r4t flat timing passes at every corner and mode, setup +16.8 ps at func SS, hold +3.1 ps at FF.
- The untimed-net check fails on the A0 top, in r4 and r4t alike: `head_out_weight[14]`, a tied partition output,
  carries 4.04 fF of pins and wire, over the 4.00 fF output load with which the partition's own run checks its
  driver. This is a miss of the top's layout that no stage mends yet.
- B0's partition routes within A0's abstract from cbc36e9 on: its route stages block the die outside A0's obstruction
  on M1 to M6 while they route. Not yet shown on a finished B0 partition: B0's route stage was started again with the
  blockages in r4's build folder and was in its first pass at the end of the working session.
- B0's transition limit of 110 ps is missed in r4 by 17 pins after the swap stage (worst 148.8 ps at
  `u_softmax/g_buffer[9].weight[5]/SI`), on scan and hold-buffer nets at the partition's west edge that the
  last-violation stage laid again around the kept wires; before that stage's route no pin was over 110 ps. A
  second round of the stage on its first round's extraction was tried and stopped: it moved 523 cells and had
  1,070 nets to route again, and its global route did not converge in 30 minutes. No mend is in the flow yet.
- The four sign-off runs of one `make signoff` at one commit, with `--record`, have not all run on the present flow.
  From r4's stage times a whole run would take about 6 hours on this machine (the A0 partition 2 h 22 min to its
  views; the A0 top 1 h 18 min beside B0's partition, which took 1 h 38 min to its failed check); that is not yet
  timed.

On h12's scripts (rebuilt as h12-again) and on r1's and r2's partitions the margin leaves no bank or row-state pin
failing (h12-again: setup +184.1 ps at SS, hold +3.9 ps at FF, 5 ps less than under the earlier constraints; r2:
setup +157.2 ps at SS, hold +16.6 ps at FF, `make bank-pins`).

Weaknesses that stay, with their figures: flat timing of A0 leaves +16.8 ps of setup at func SS on r4t and hold of
+3.1 ps at FF, the least margins in the design; the top's stages time port budgets over the top's registers only, so
swap-top carries the 26 ps by which flat timing's reference arrived later in r4 as a fixed allowance, not as a figure
it measures; the functional bench leaves three mutants alive, in logic that this top never drives into a state where
they act (run record *Bench, mutants and the project's own checks*); the sign-off runs the deck on a drawn sample of
windows (46 of the partition's 230, 432 of the top's 2,158), not on the whole die; and B0's stages look for 24 GB of
free memory only when they start (r4's first B0 route was stopped by the machine's out-of-memory killer beside
other runs).

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): front-end sign-off with coverage and mutants at both levels, the partition flow through placement, the floorplan check and its failing case, the routing-marker guard's failing cases, early sign-off of both levels |
| `make synth-head`, `floorplan-head`, `pdn-head`, `scan-head`, `place-head`, `report-head` | the partition flow, stage by stage, each restarted when its inputs' content changes |
| `make scan-enable-head`, `cts-head`, `route-head`, `eco-head`, `final-head`, `views-head` | the partition's back end: scan-enable tree, clock tree and repair, global and detailed route, the threshold swap on the routed layout, fill and GDS, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make check-head`, `test-check-head` | floorplan and scan targets on the placed partition, and the check seen failing on a moved pin |
| `make hold-head`, `hold-top`, `fix-head`, `swap-head` | the repair stage on each level's routed layout (the partition's fixes clock-pin and signal transitions, then hold), and the partition's last-violation stage (the partition's two route the nets that they touch and keep every other wire, the top's too); then the partition's threshold swap for the setup and transitions that the last route left, with no wire changed. The last-violation stage stops if its route leaves a routing marker (`make test-route-markers` shows the guard failing on a report with two markers and on a missing one) |
| `make synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`, `views-top` | the top flow with the partitions as blocks (a planned clock trunk, the tree stage ending with a hold repair in shift mode), to a merged GDS, and its hand-off views |
| `make swap-top` | the top's threshold swap after its routed repair stage: on the extracted wires, RVT to LVT cells along paths with less than 15 ps of setup at SS (41 ps on paths from input ports, for flat timing's later port reference), each swap kept only where hold through the cell keeps 5 ps; no wire changes |
| `make reset-xcheck`, `scan-shift`, `scan-shift-top`, `measure` | the four-state reset simulation, the scan shift simulations of the partition and of every top chain, and the SLVT, hold-buffer and channel measurements |
| `make flat-timing`, `ir-sum` | flat timing of the top with its eight partitions at every corner and mode, and the two levels' static drops added |
| `make untimed-nets` | the nets that the flow's timer leaves without a transition, on each level's final database |
| `make bank-pins`, `test-bank-pins`, `test-flat-summary` | a report of the partition's macro input pins (worst setup and hold path, failing and unchecked pins) from its views at SS and FF; `BANK_SDC` names other constraint files. The tests show the report stopping on constraints without a clock and the flat timing table failing a report without its macro pin section |
| `make b0-head`, `b0-top`, `b0-worklist`, `b0-checks`, `b0-test-checks`, `b0-project-checks`, `b0-signoff` | revision B0 from A0's routed databases: the ECO, route, last-violation and final stages with the hand-off views of both levels, the work list on A0, the B0 checks and their failing cases, B0's flat timing, IR sum, scan shift, netlist reset simulation and measurements, and B0's sign-off |
| `make signoff` | A0 at both levels to GDS, then B0 from A0's routed databases, with `signoff run --record` on all four and every project check: each level's `signoff run --record` and project checks start as soon as the levels that they read are built: A0's top, B0's partition and A0's partition's sign-off run side by side, and B0's top beside the sign-off runs of A0's top and B0's partition. A level whose build fails is listed in `build/signoff.failed`, and the sign-off runs and checks that need it are listed there as not run, while the rest go on. A sign-off run counts as passed only on `SIGNOFF PASS`; any other verdict (`SIGNOFF OPEN` too, which exits 0) is listed with its failed and open checks. The target fails at the end if the list is not empty |

Results go to `build/`, which is never committed.
