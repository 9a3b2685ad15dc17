======================================================
Repair on the routed layout and the first new sign-off
======================================================

This record takes run h9 (the partition on the fixed outline) from its routed
database to a final database, its views and a whole ``signoff run``, and takes
the top through a routed run on those views (t11). It also records what the
sign-off showed about the port-register window, which changes the target of
the clock work at both levels. The partition's stages ran at 8 threads and the
top's at 4, beside other runs on the same machine.

Partition hold stage (run h9)
-----------------------------

The hold stage (``flow/sau_head/route_hold.tcl``) read h9's database after the
threshold swap with its extracted parasitics. It now repairs transitions
before hold, because global route repairs them on placement parasitics and
nets that the router detoured come out slow: after the threshold swap h9 had
118 pins over 150 ps at SS, worst 452.0 ps at ``u_gather/_2619_/A``.

The first version used ``repair_design`` against a 130 ps limit. It found 80
violations, added 40 buffers and resized 26 cells; hold needed one delay cell.
The ECO route rerouted the 136 touched nets and reached 0 violations in its
seventh pass (1,437, 295, 265, 43, 32, 31, 31, 0), 94.5 min for the stage.
After a new extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the threshold swap
     - After the hold stage
   * - Setup WNS at SS
     - +15.5 ps
     - +1.1 ps
   * - Hold WNS
     - -0.0 ps
     - +12.3 ps
   * - Pins over 150 ps at SS
     - 118, worst 452.0 ps
     - 37, worst 259.7 ps
   * - Router markers
     - 0
     - 0

``repair_design`` was the wrong tool here. A routed database read with SPEF
has no wire estimate, so the resizer times every net that it splits from a
wire-load model, and it passed nets that still routed at 260 ps. The nets left
over are short in placement and long in wire: ``net10173`` (``place10177``, a
BUFx2, to two loads 43 um away) extracts at 5.7 kohm and 30.6 fF, because the
router took it on M2 and M3 through the congested head of channel B. The stage
now buffers every failing net whose loads lie more than 20 um from its driver
halfway along, and sizes the drivers of the rest one step at a time against
the extracted wire (``flow/slew_repair.tcl``, shared with revision B0). Run h9b
applies it to h9's database; see below.

Sign-off of h9
--------------

``signoff run signoff/sau_head.toml -j 4`` on h9's final database took 29.9
min and ended SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   PASS lock, placement, size, grid, design, crossings, equiv, lvs, parasitics,
        slack (36 of 36), corners, coverage, bench, power, routing, exceptions,
        constrained, sdc, macros, ir, rtl, gatesim, drc, mutants, goals
   FAIL structure  constant_output: out_scale[31], out_weight[14], out_weight[15]
   FAIL record     synth_cells 37283 (recorded 38102), wire_length_um 3.6978e+05 (recorded 3.5588e+05)
   OPEN electrical slew/func/SS: 37 pins over, worst u_drain/snapshot_order[251]$_DFF_P_/SI 0.2597 ns
   OPEN clocks     port_skew/func/SS/clk: 0.081866 ns (at most 0.05555),
                   u_out_assembly/write_pointer[1]$_SDFFE_PN0P_/CLK at 0.5544, mean 0.4725;
                   134 of 565 port registers over (TT: 0.061496 ns, 78 over)
   figures: setup_slack_ns=0.001066 hold_slack_ns=0.012259 power_mw=45.93 cell_area_um2=6528.4

Setup, hold, routing, the kit's deck, LVS, the IR drop and the gate-level
simulations pass on the new outline. The three constant outputs are the sign
bits and the weight's top exponent bit: a weight is E(x) of an x at most 0, so
at most 1.0, and ``out_scale`` is never negative (specification, Weights and
correction). Synthesis now folds them to ties, and they are listed under
``[[allow]]`` in both partition configurations with that reason. The record
check fails because the figures moved with the new synthesis and outline; the
next recorded run renews them.

The port-register window
------------------------

The clocks check measures each port register against the mean clock arrival
of every register of the clock, not against the port registers' own mean. In
h9's sign-off at SS the 5,422 register clock pins have a mean of 472.5 ps
(401.2 to 578.3 ps), and the 562 port registers lie between 466.7 and 554.4 ps
with their own mean at 519.4 ps. Their spread of 88 ps would fit the 111 ps
window, but they sit 47 ps late. Both earlier attempts balanced the port
registers round their own mean, which cannot pass however narrow the spread.
The tree stage shows the same offset before routing (the port registers'
mean 540.4 ps against 518.4 ps for all registers on h9's placement).

``flow/port_balance.tcl`` was changed on a copy to balance round the mean of
all registers. Its only means of shifting a group, moving the group's leaf
buffer to an earlier net of the same branch within 40 um, moved 20 leaf
buffers in three passes, found no earlier net within reach 46 times, and left
the port registers at 503.7 to 587.2 ps with their mean at 540.8 ps (all
registers 518.3 ps), so it cannot move the population by 22 ps. That change is kept in
the copy only and the pending row carries the finding.

Transition repair against the extracted wires (run h9b)
-------------------------------------------------------

Run h9b is h9 from its threshold-swap database through the new repair stage.
67 failing nets had their loads more than 20 um from the driver and got a
BUFx6f halfway; 53 drivers were sized up, 14 of them with a BUFx12f after the
largest size; hold then needed 2 delay cells. Legalization moved the 130 new
and resized cells by at most 18.8 um, the ECO route took the 219 touched nets
to 0 violations in seven passes (1,532, 369, 316, 57, 5, 5, 0), and the stage
ran 52.8 min at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure, after the stage's own extraction
     - h9 (``repair_design``)
     - h9b (split and size)
   * - Setup WNS at SS
     - +1.1 ps
     - +17.9 ps
   * - Hold WNS
     - +12.3 ps
     - +12.5 ps
   * - Pins over 130 ps (the stage's target)
     - 70
     - 0
   * - Pins over 150 ps at SS
     - 37, worst 259.7 ps
     - 0
   * - Router markers
     - 0
     - 0

``signoff run signoff/sau_head.toml -j 4 --record`` on h9b's final database
took 20.4 min:

.. code-block:: text

   SIGNOFF FAIL sau_head (not signed off): 25 passed; failed: electrical; open: clocks
   FAIL electrical  pending/*: nothing fails under the pending row sau_head:electrical: remove the row
   OPEN clocks      port_skew/func/SS/clk: 0.082881 ns (at most 0.05555), write_pointer[1] at 0.5548,
                    mean 0.4719; 143 of 565 port registers over
                    slew/func/TT: 74.406 ps (at most 60), u_out_assembly/out_data[66]$_DFF_P_/CLK;
                    110 of 5422 pins over
   figures: synth_cells=37283 die_area_um2=21419 cell_area_um2=6541.6 power_mw=45.934
            setup_slack_ns=0.017942 hold_slack_ns=0.012492

Every electrical item passes, and the only failure is the pending row that
said they would not, which is now removed. The structure check passes with
the constant outputs listed, and the figures are recorded in
``runs/signoff.csv``. What is left at the partition is the clocks check: the
port-register window and a clock-pin slew at TT of 74.4 ps against 60 ps on
110 leaf pins (also in h9, not read before this run). The port registers on h9b are where they were on
h9 (502.4 to 594.7 ps against an all-register mean of 509.0 ps in the flow's
own session, 85.7 ps at worst).

Third attempt at the partition's port registers
-----------------------------------------------

The third attempt traced the routed arrivals against the tree stage's
estimate group by group on h9. The estimate error has a standard deviation of
6.8 ps and comes from the upper tree, not from the leaves: a few long-wire
repeaters that ``repair_clock_nets`` adds (``net12823`` routed 51.5 um for a
30.7 um span, ``net12825`` 86 um for 51 um) and the north band's leaves behind
the bank taps (``clknet_3_5_0``, 124 um routed) come out 20 to 33 ps late.
Global-route parasitics predict the routed arrivals within a standard
deviation of 4.2 ps, so the attempt trimmed the port registers on them: early
groups got a BUFx2, drivers were sized for one target and late groups had the
buffers above them sized up. At global route the port registers then lay
within 16.8 ps of their own mean (585.8 to 618.8 ps), against 46.8 ps for h9,
but setup fell to -97.7 ps (h9 -52.2 ps), with about 14 trim buffers and
several larger drivers in the congested north band, and hold to -44.1 ps on a
scan path behind another weak repeater. It balanced round the port registers'
own mean and moved them later, so against sign-off's reference it would have
missed by more. It was not detail-routed and is not adopted.

Fourth attempt, against the mean of all registers
-------------------------------------------------

The fourth attempt measures as sign-off does (5,422 flop clock pins, clock
gates and macros left out) and replaces the tree stage's port balance with
four steps: the long-wire repeaters above late groups are sized up (23 clock
buffers to BUFx12f or BUFx16f), six buffers move up one level past a
repeater (two repeaters are left without loads and removed), one register
moves to a nearby clock net, and five early groups get a BUFx2. On h9's
placement, at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - h9
     - Fourth attempt
   * - Tree
     - Port registers, worst from the all-register mean
     - 66.2 ps (526.0 to 587.7 ps, mean 521.5 ps)
     - 16.0 ps (497.6 to 528.6 ps, mean 513.6 ps)
   * - After the tree repair
     - Setup / hold
     - -5.3 / +18.0 ps
     - -3.9 / +19.2 ps
   * - Global route
     - Port registers, worst from the all-register mean
     - 81.7 ps, 226 of 562 over 55.6 ps
     - 50.2 ps, none over 55.6 ps, 24 over 30 ps
   * - Global route, after repair
     - Setup WNS / TNS, hold
     - -52.2 / -3,554 ps, +18.8 ps
     - -63.4 / -8,841 ps, +19.3 ps

The h9 figures at the tree stage and at global route were computed from
the third attempt's dumps of h9's databases. The five worst registers at
global route sit on one south-west leaf behind a repeater that the attempt
moved onto a 57 um net, which global route reads 30 ps later than the tree
stage did. The setup loss is what the target costs: input budgets count from
the mean, and the port registers now capture about 47 ps earlier than in h9.
A variant with bypasses capped at 50 um congested global route (50 extra
iterations, worst 90.2 ps, setup -89.2 ps) and was dropped. The attempt was
not detail-routed or signed off, and FF, TT and the clock-pin slew at TT were
not read. It is the first attempt inside the window at global route, with
5 ps to spare; the next step keeps only the resizes in the south band and
takes it through routing.

Top on the clock trunk (runs t10 and t11)
-----------------------------------------

Run t10 took the top from synthesis on the abstract of h9's tree database, as
a trial of the trunk through detailed routing, and t11 then ran the same
scripts on h9's final views. Both routed without a violation, with no clock
net above M7:

.. list-table::
   :header-rows: 1

   * - Figure
     - t10 (h9 tree abstract)
     - t11 (h9 final views)
   * - Tree-stage hold buffers
     - not read
     - 2,070
   * - Global route, setup / hold after repair
     - +20.2 / +1.7 ps
     - +21.0 / +13.2 ps
   * - Clock nets above M7 at global route
     - 0 of 755
     - 0 of 712
   * - Detailed route
     - 0 violations, 34.5 min
     - 0 violations (6,895, 1,030, 426, 3, 0), 37.0 min
   * - Setup at SS, extracted, before / after the threshold swap
     - -15.3 / +19.6 ps (37 cells)
     - -47.8 / +30.1 ps (59 cells)
   * - Hold, extracted
     - -35.8 ps
     - -39.2 ps

The hold misses after routing are on the fill and score inputs
(``fill_data_q``, ``fill_addr_q``, ``head_score_data``), whose hold budgets
count from the reference register's arrival. The repair stage found 307
endpoints on t10 and 454 on t11, added 300 and 388 delay cells, and stopped
with -8.6 and -2.8 ps left (``fill_data_q[101]`` and ``fill_addr_q[3]``, its
target being +5 ps): at those the inserted cells no longer moved the slack,
and t10 spent its last 80 cells on one endpoint. Its ECO route kept the
other nets' wires and ran at 4 threads through the whole top, about 20 min a
pass (t10 293 and 194 markers after two passes, then stopped for t11). On t11
it read 255 and 169 markers and then stopped in its third pass after 71 min:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[0\].u_slice/u_out_stage/out_data\[217\]$_SDFF_PN0_/SI does not have access point

This is the stop that revision B0's partition route met on h7: an old wire
that ends on a pin at a worker's edge, away from the pin's access points. The
top's stage now removes every signal wire after the incremental global route
and routes the whole top again along the saved guides, as B0's route does, and
t11's stage was restarted from its threshold-swap database with it. That route
reached 0 violations in its fifth pass (7,128, 1,020, 427, 10, 0), about 50 min
at 4 threads. After the stage's own extraction:

.. code-block:: text

   worst slack max 2.6
   worst slack min -6.8
   fill_addr_q[3]$_DFF_P_/D    628.02  621.24   -6.79 (VIOLATED)
   fill_data_q[102]$_DFF_P_/D  639.00  635.56   -3.45 (VIOLATED)
   fill_addr_q[9]$_DFF_P_/D    625.86  622.58   -3.28 (VIOLATED)
   Total wire length on LAYER M8 = 68 um.

Setup holds at +2.6 ps. Hold still misses on the fill inputs, where the repair
had already stopped adding cells that helped, so those paths need their
delay elsewhere (the input budgets, or delay on the port trunk that the repair
leaves alone); that is open. The stage's detailed route still allowed M8 for
signals and the clock, a setting left from before the trunk, and put 68 um of
wire there. Both its layer ranges now end at M7 as in the first route, so t11's
hold-stage database breaks the top's layer limit and is not the one to sign
off; the next run of the stage starts from the corrected script.

``signoff run signoff/sau_top.toml -j 6`` on that top (final database and
views made from it, partition views and GDS of h9) was still running when
this record was last written. Of the checks it had finished, lock, size,
structure, design, placement, equiv, parasitics, corners, grid, bench,
macros, power, coverage and rtl passed, and three did not:

.. code-block:: text

   FAIL crossings   unlisted/func: 48 crossings with no [[crossing]] entry: u_head0.out_scale[31]
                    (asynchronous) to g_slice[0].u_slice.u_out_stage.spare_data[31] (clk), ...
   FAIL electrical  pending/*: nothing fails under the pending row sau_top:electrical: remove the row
   OPEN slack       hold/func/FF: -0.006787 ns, fill_addr[3] to fill_addr_q[3]$_DFF_P_/D; 7 of 15877 endpoints miss

The 48 crossings are the partition outputs that synthesis now ties to 0, which
the partition's timing view gives no clock. They are listed as static in both
top configurations with that reason, and ``--only crossings`` then passed (7 of
7). Every electrical item passes with the trunk, so the ``sau_top:electrical``
row is removed. The hold miss is the one the stage left. Of the checks that
finished later, exceptions and sdc passed and four did not:

.. code-block:: text

   FAIL ir          drop/VSS: 2.6339 % (at most 2.5), 18.4 mV at u_head6 (678.798, 126.729)
   OPEN clocks      port_skew/func/SS/clk: 0.090755 ns (at most 0.05555), g_slice[1].u_slice/head_score_data[2]
                    at 1.06, mean 0.9695; 295 of 3208 port registers over
                    slew/func/TT: 60.453 ps (at most 60), g_slice[6] head_fill_data[112] CLK; 4 of 7096 pins over
   FAIL constrained endpoints/func: 24 endpoints are unconstrained: g_slice[0].u_slice/u_out_stage/spare_data[31] D, ...
   OPEN routing     top_layer: 31 nets above M7, clock nets on M8 (the hold stage's route)

The 24 unconstrained endpoints are the output stages' spare registers that the
tied partition outputs feed (bits 31, 57 and 58 of each), which the timer
leaves without an arrival; the top's constraints or the partition's view must
give them one. The M8 nets come from the hold stage's layer setting fixed
above. The top's share of the VSS drop rose from 2.295% (t8) to 2.634% on the
new outline, at partition 6, which has not been looked into. The port
registers' window counts from the mean of all the top's registers, as at the
partition, and the trunk's trim balanced them round their own mean.
The ir and constrained failures have no pending row yet. They are listed in
the README and go on the pending list with the top's next sign-off, on h9b's
views.

Revision B0 on h9
-----------------

``make b0-head`` ran B0's ECO on h9's final database (before h9b existed), one
pass a mode, with B0's 110 ps transition limit and 10 ps hold uncertainty on
A0's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Pass
     - Slew violations found
     - Added
     - Resized
     - Moved
     - Added or moved
   * - Function
     - 78 (44 buffers in 78 nets, 16 resized, 46 drivers sized after)
     - 71
     - 44
     - 35
     - 0.22%
   * - Shift, cumulative
     - 11 (11 drivers sized)
     - 73
     - 53
     - 39
     - 0.23% (limit 2%)

Neither mode had a hold endpoint under B0's margin (+7.3 ps at FF after the
function pass, on A0's wires), so no delay cell was added. Setup after the
passes read +8.6 ps in function. The ECO timed its new nets without wires,
so 38 pins still read over 110 ps on the old annotation after the shift pass:
4 signal pins, worst 115.4 ps at ``u_softmax/_4762_/Y`` and the new buffer it
drives, 2 outputs of the tree's port delay buffers and 32 register clock pins
of the output assembly at up to 114.5 ps. The clock pins are on the frozen
tree, so B0 cannot size their drivers, and
whether B0's limit covers them is for its sign-off to say.

The full route of every net along its guides took 2 h 2 min at 4 threads on
a machine shared with the top's runs and ended with no marker (22,981, 5,133,
4,380, 449, 155, 36, 2, 1, 1, 0), so B0's partition route runs to the end for
the first time, with no wire above M6. ``signoff run
signoff/sau_head_b0.toml -j 6`` on it, with h9's final database as the frozen
start:

.. code-block:: text

   FAIL frozen      clock_tree: 6 changes: b0_slew_buffer19933 (added), b0_slew_buffer19936 (added),
                    clkbuf_4_11__f_u_gather.stage_b_clk (was BUFx12f_ASAP7_75t_R ..., is BUFx24_ASAP7_75t_R ...), ...
   FAIL electrical  slew/func/SS: 48 pins over; worst u_gather/staged_b[111]$_DFF_P_/D 0.1598 ns (at most 0.11)
   FAIL slack       setup/func/SS: -0.004392 ns, u_score_ingress/cand_order[29] QN to u_drain/snapshot_key[15] D;
                    4 of 12057 endpoints miss
   PASS lock, placement, grid, size, structure, design, equiv, crossings, lvs, coverage,
        parasitics, corners, bench, routing, macros (and the checks below, as far as read)

The whole run ended ``SIGNOFF FAIL sau_head_b0``: 25 checks passed, and frozen,
slack, electrical, clocks (A0's port-register window and clock-pin slew, 93 of
565 port registers over) and record (no B0 figures recorded yet) failed.
Hold passed at +7.8 ps. Three causes come out of it. B0's driver sizing took the gated clock of the
gather's stage B for a signal net, because it tells clock nets by the
database's signal type, which the gated branches do not carry, so it sized
two tree buffers and buffered two tree nets; it must ask the timer whether a
pin is in a clock network. The 48 pins over 110 ps after the route are the
long-wire nets that A0's h9b stage splits halfway; B0 only sizes drivers, so
it needs the same split. Setup lost 4.4 ps on four snapshot paths, which a
threshold swap after the ECO would recover, as it does in A0.
