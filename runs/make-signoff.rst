=========================================
make signoff from a clean checkout
=========================================

``make signoff`` builds both levels from the committed files to GDS, runs
``signoff run`` with ``--record`` on each level and then the project's own
checks (``measure``, ``flat-timing``, ``ir-sum``, ``scan-shift``,
``scan-shift-top``, ``reset-xcheck``). Each run below started in a fresh clone
of the repository with an empty ``build/`` folder, on the 15-core machine,
openroad pinned at 8 threads for the partition and 4 for the top (8 in the
top's detailed route).

Changes since runs h5 and t5
----------------------------

Run h6 and t7 (commit bd7a3b8) carry:

* The RTL change at the freeze (commit 079f185): the partition resets its
  output weight and scale with the output flags.
* Port nets keep the port's name before each database is written. A buffer
  that repair put ahead of an output port had left the old net named like the
  port, so a netlist written from the placed partition shorted ``scan_out[1]``
  to an internal net; the scan shift simulation failed to compile on it.
* Plain ``repair_design`` at the partition's global route (the 30% slew margin
  of h5 cost 176 ps of setup), and a 25% slew margin at the tree stage instead,
  where setup repair still follows.

Run h7 and t8 (commit 54fad51) add:

* A port-register clock balance at the partition's tree stage: a late group of
  registers on port paths has the buffer that drives its clock net moved to an
  earlier net of its own branch, and an early group gets a BUFx2 ahead of it.
* The partition's macro grid halo halved to 0.27 um. With 0.54 um the VSS rail
  just above each macro row lost its strap vias: above bank 0 it had none for
  17 um, which was the 0.90% VSS drop of h5.
* The two bank rows stand 0.54 um apart. Abutting, the upper bank's lowest
  read-data pin lay 24 nm above the lower bank, and the M4 wire to it broke
  spacing to that bank in h4 and h5.
* At the top, a hold repair with the shift-mode constraints after the tree
  (``flow/sau_top/cts_shift.tcl``).

Run h6 and t7
-------------

Started at 14:57 from commit bd7a3b8. The partition went through every stage:

.. code-block:: text

   tree and repair   setup +26.6 ps, hold +19.3 ps at placement parasitics; 3,103 slew buffers, 504 hold buffers
   global route      0 overflow; setup -34.2 ps, hold +20.0 ps after 166 hold buffers
   detailed route    36 min 12 s, 4 violations left (the bank read-data pins)
   extracted         setup -19.8 ps, hold +15.8 ps
   threshold swap    317 cells to LVT in 3 rounds: setup +16.4 ps, hold +15.7 ps

The top's tree put 2,475 hold buffers in, global route ended at setup -21.5 ps
and hold +15.0 ps with 0 overflow, and the detailed route finished in 44 min 32 s
with 0 violations. The route session then stopped at its last line: it called
the port-net renaming procedure, which that session had never loaded, so the
routed database was not written and ``make signoff`` exited after 123 minutes.
The call is gone from the top's route script (commit 3c843a8; the router adds
no nets). h6's partition was not signed off; its figures above come from the
flow's own reports.

Run h7 and t8
-------------

Started at 15:25 from commit 54fad51, beside h6 and t7. The partition:

.. code-block:: text

   port balance      565 port registers from 469-679 ps to 551-649 ps at SS (24 buffers moved, 55 delay buffers)
   tree and repair   setup -1.1 ps, hold +13.3 ps at placement parasitics; 3,052 slew buffers, 433 hold buffers
   global route      0 overflow; setup -62.7 ps, hold +16.0 ps after 323 hold buffers
   detailed route    44 min 44 s, 0 violations
   extracted         setup -40.3 ps, hold +10.5 ps
   threshold swap    286 cells to LVT in 1 round: setup +15.3 ps, hold +10.5 ps

The top's detailed route had the same fault as t7's. Once the cause was known,
the clone was moved to commit 3c843a8 and a second ``make signoff`` resumed at
the top's detailed route, every earlier stage being up to date by content (the
first route process was meant to be stopped then, but was not; see below). Before its sign-off step the clone was moved to commit bac990c, which
changes only ``signoff/pending`` after the partition's sign-off below.

Partition sign-off, run h7
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sau_head.toml -j 6 --out`` (a folder of its own, no
``--record``) took 20 min 41 s beside the top's route, and gave SIGNOFF FAIL:
21 checks passed. rtl, routing, ir and slack failed only because their rows in
``signoff/pending`` had nothing left to cover. Open with their rows: clocks,
electrical, record (not a ``--record`` run).

.. code-block:: text

   slack       setup/func/SS +15.3 ps, hold +10.5 ps (FF); every slack item passes
   rtl         64 random runs of 20000 cycles: no difference from the RTL
   routing     0 router markers; drc: the kit's deck, 258 rules, 0 markers; lvs passes
   ir          drop/VDD 0.461%, drop/VSS 0.429% (at most 0.5)
   power       46.09 mW (TT, workload); cell area 6,655 um2, 49,110 placed cells, 38,102 after synthesis
   clocks      port_skew/func/SS 94.8 ps (at most 55.6), 75 of 568 port registers, worst beat_data[53]
   electrical  slew/func/SS 54 pins over 150 ps, worst 362.7 ps at u_softmax accumulate_weight[14]

The 54 pins are the ``weight[14]`` and ``weight[15]`` inputs of the softmax
weight buffer and their two AND3x1 drivers. Both nets are constant through tie
cells into kept hierarchy, so OpenSTA in the flow propagates the constant,
reports no transition on them and the resizer never repairs them, while the
sign-off reads 362.7 ps. That is the work of B0's transition ECO.

The port-register balance did not hold through routing: at the tree the
registers spread 98 ps at SS (551 to 649 ps), and at sign-off 75 of 568 were
over the 55.6 ps window.

The top, run t8:

.. code-block:: text

   tree and repair   2,830 hold buffers; partitions within 43.0 ps of the top's mean; setup -84.7 ps, hold -0.1 ps
   shift-mode hold   1,796 hold buffers (see below); then setup +342.0 ps, hold +15.0 ps in shift mode
   global route      0 overflow; setup -672.5 ps before repair, then 255 buffers and 36 hold buffers: -7.0 ps, hold +11.9 ps
   detailed route    about 48 min, 0 violations
   extracted         setup +0.8 ps, hold +6.2 ps
   threshold swap    65 cells to LVT: setup +15.1 ps, hold +3.6 ps; design area 178,504 um2 with the partitions

The shift-mode hold session estimated clock wires with the platform's
51 ohm/um rather than on M6 as the tree stage does, read the clock about
500 ps late at the registers and put 1,796 hold buffers on input paths that
did not need them. Setup repair at global route recovered what they cost. The
session now sets the tree stage's clock wire (commit e94a6a3, not yet run).

The first ``make signoff`` of this run had left its detailed-route process
running: the command meant to stop it matched no process, so it ran beside
the resumed route to its own failing end, both on 8 threads, and both wrote
``build/sau_top/logs/5_route.log``. The routed database is the resumed
route's; the log holds lines of both.

A sign-off of t8's timing, clocks, electrical and routing checks alone
(``--only``, a folder of its own, 5 min 23 s) ran beside the partition's
sign-off in ``make signoff``:

.. code-block:: text

   slack       setup +13.8 ps; every removal and functional hold item passes; hold/shift -54.3 ps (SS)
               at scan_in[32] into g_slice[0]'s output stage, 1 of 15,937 endpoints
   routing     154 nets above M7 (the clock on M8), against 262 in t5
   clocks      port_skew/func/SS 123.6 ps (21 of 3,208 port registers), against 171.5 ps (149) in t5;
               clock-pin slew at TT 68.3 ps on 16 pins (limit 60)
   electrical  2 pins over 150 ps at SS, worst 178.3 ps at the clock repeater input wire13758/A

Sign-off and the project's checks in make signoff
-------------------------------------------------

The resumed ``make signoff`` ran from 17:03 to 19:00 (117 min: the top's
detailed route, threshold swap, fill and GDS, both levels' ``signoff run
--record``, then the project's checks). With the first invocation's 139 min
before it (of which the last 41 min ran beside the resumed route), the run
took about 3 h 35 min from the clean checkout. ``runs/signoff.csv`` holds
both levels' figures from it.

.. code-block:: text

   sau_head  SIGNOFF OPEN: 25 checks pass; clocks and electrical open (figures as in the partition's run above)
   sau_top   SIGNOFF OPEN: 22 checks pass; routing (154 nets above M7), drc (8 M8 spacing markers: M8.S.4 1,
             M8.S.5 7), slack (hold/shift -54.3 ps at scan_in[32]), clocks (port skew 123.6 ps, slew 68.3 ps at TT),
             electrical (2 pins, 178.3 ps) and levels (the partition's run is OPEN) open.
             setup +13.8 ps; ir VDD 2.276%, VSS 2.295% (at most 2.5); power 377.45 mW; lvs passes
   measure           SLVT 0.00% (at most 28%), hold-buffer share of the partition 5.21% (under 8%), top channels 8.396 um
   flat-timing       FAIL, 4 of 6 runs: setup +15.3 ps (func SS); hold -58.6 ps (shift SS), -41.9 ps (shift FF),
                     -47.4 ps (shift TT), -6.0 ps (func FF, out of the partitions); func SS and TT pass
   ir-sum            FAIL: its own consistency test (2.271% from the printed 0.0159 V against the printed 2.28%)
   scan-shift        PASS, the partition's 4 chains
   scan-shift-top    PASS, 7,076 top scan flops and the 32 partition chains, each on its own top chain
   reset-xcheck      PASS

The IR sum compares each drop in volts with the log's percentage, and held
them to 0.006 points. The log prints the drop to three digits, so 15.9 mV
can stand for 15.95 mV, which is the 2.28% printed. The test now allows half
a unit of each printed figure's last digit, and still fails when the printed
percentage is moved to 2.31%. Rerun on the same reports it gives:

.. code-block:: text

   level       share %   VDD mV   VDD %   VSS mV   VSS %
   sau_head       0.50     3.23   0.461     3.00   0.429
   sau_top        2.50    15.90   2.271    16.10   2.300
   sum            3.00    19.13   2.733    19.10   2.729
   IR SUM PASS: both nets within 3% of 0.7 V

The scan_in[32] hold miss is the same path in the top's own sign-off and in
flat timing. It reads positive at global route in shift mode and fails only
on the routed layout, where no hold repair runs; B0's hold ECO covers it.

Trials on earlier databases
---------------------------

These were run in scratch folders on databases of h5, t5 and t6, not as
whole runs:

* Clock on M6 and M7 only (t6's tree, global route without the router's
  resistance weighting): no GRT-0183 and 0 overflow, but setup -515.1 ps and
  hold -369.9 ps before repair, from the clock's detours over the partitions.
  The heap underflow is a known failure of this router's 3D maze stage with
  resistance weighting. The clock needs a trunk planned in the channels.
* Shift-mode hold repair on t5's global route: 2 endpoints, the reset
  synchronizer's removal at -44.0 ps, mended by 2 buffers.
* Port-register balance on h5's placement: 475-605 ps to 533-569 ps at SS; on
  t7's placement at the top: 1,046-1,311 ps to 1,116-1,273 ps (now in
  ``flow/port_balance.tcl``, not yet in a whole run at the top). Moving the
  clock gate above a late group was tried and dropped: it moved every
  register behind the gate.
* Macro grid halo of 0.27 um on h5's pins database: the VSS rail above bank 0
  gains its strap vias (14 vias where there were 2), with the same 218
  warnings from the grid generator as before.

The run on the present scripts
------------------------------

``make signoff`` was started in a fresh clone of commit 4d13b50 with an empty
build folder outside the checkout, on the 15-core machine, and resumed on
later commits of main; its last resumption ran at commit 62395d2 and ended
with::

   make signoff: every sign-off run and project check passed

Every stage is stamped by the content of its scripts and inputs, not by file
dates, so a resumption redoes each stage whose inputs changed and goes on from
the last stage that ended. The A0 and B0 flow scripts did not change between
4d13b50 and 62395d2 except for the B0 hand-off abstract rule (commit d96f627,
below), whose stage and the B0 top's GDS after it were redone. At 62395d2
every file in the build folder is what the scripts of that commit make from
the committed files. The stages take longer than one working session, and a
session's end stops them, which is why the run is in eight parts.

.. code-block:: text

   stage                                        ran                   threads  result
   A0 partition, synthesis to detailed route    26 Dec 01:07 - 04:16  8        as in h12
   A0 partition, routed hold stage              26 Dec 15:49 - 18:11  8        h12's route iteration counts, 0 markers
   A0 partition, last-violation stage           26 Dec 18:11 - 19:41  8        0 markers, same counts as h12
   A0 partition, final, GDS, views              26 Dec 19:41 - 19:45  8        the same as h12 (below)
   B0 partition, ECO in both modes              26 Dec 19:45 - 19:49  4        shift-mode log the same as B0 on h12's
   A0 top, synthesis to global route            26 Dec 19:45 - 20:01  4        beside the B0 partition's ECO and route
   A0 top, detailed route and ECO               26 Dec 20:01 - 21:05  4        0 markers (t14: 0)
   A0 top, routed hold stage to views           26 Dec 21:38 - 22:49  4        the same as t14 (below)
   B0 partition, route of the touched nets      26 Dec 21:38 - 23:50  4        the same violation counts per iteration as B0 on h12's sixth run
   B0 partition, last-violation stage           26 Dec 23:51 - 27 Dec 01:30  10  as B0 on h12's sixth run
   B0 partition, swap, final, GDS, views        27 Dec 01:30 - 01:35  4        2 cells swapped; setup +17.4 ps, hold +3.3 ps, 0 pins over 110 ps
   B0 top, ECO in both modes and route          27 Dec 01:35 - 02:41  4        0 markers, beside the sign-off runs
   B0 partition, hand-off abstract copy         27 Dec 03:19 - 03:20  1        redone after d96f627: A0's abstract, 548 pins, size equal
   A0 partition, signoff run --record           27 Dec 03:20 - 03:34  8 jobs   SIGNOFF PASS (below)
   B0 top, last-violation stage                 27 Dec 03:20 - 04:14  4        log the same as B0 on t14's but for run times
   B0 top, swap, final, GDS, views              27 Dec 04:14 - 04:18  4        setup +24.2 ps, hold +1.7 ps, 0 pins over 110 ps (flow's extraction)
   A0 top, signoff run --record                 27 Dec 03:34 - 04:21  8 jobs   SIGNOFF PASS (below)
   B0 partition, signoff run --record           27 Dec 04:21 - 04:35  8 jobs   SIGNOFF PASS (below)
   B0 top, signoff run --record                 27 Dec 04:35 - 05:46  6 jobs   SIGNOFF PASS (below)
   A0 and B0 project checks                     27 Dec 04:35 - 05:54  1 to 2   every check passed (below)

The sign-off runs of A0's partition, A0's top and B0's partition had also
ended with SIGNOFF PASS in the seventh part (27 Dec 01:35 - 03:04) with the
same figures; the target does not keep a verdict, so the eighth part ran
them again.

The A0 partition's final DEF, netlist, abstract, constraints by mode and
Liberty at all three corners are byte for byte those of h12 (compared with
``md5sum``); its SPEF files differ from h12's only in the ``*DATE`` line, and
its GDS only in the library and structure dates (compared record by record
with the dates left out). The make rebuilt h12 exactly at the same thread
counts. The same holds for A0's top against t14, for B0's partition against
B0 on h12's sixth run, and for B0's top against B0 on t14: final DEF,
netlist, abstract, Liberty at SS, TT and FF and constraints by mode byte for
byte, SPEF at every corner but for ``*DATE``, and the final and hand-off GDS
the same in all 19,548,950 records but for their dates. B0's hand-off
abstract of the partition is A0's, byte for byte, in both builds.

One file was not the same before the fix: B0's hand-off abstract of the
partition, ``build/sau_head_b0/views/sau_head.lef``, which the B0 top is
built and signed off against. It should be A0's abstract, copied once B0's
own is found to have the same size and pins and obstructions within A0's (a
B0 rule whose check prints ``b0_abstract PASS``). But the B0 views session
runs A0's views script, which writes B0's own abstract to the same file; from
a clean build the session ran after the copy and left B0's own abstract,
whose obstructions end 12 nm short of A0's (93.539 against 93.551 um), the
difference that B0's top sign-off rejects in its ``macros`` check. The
stage-by-stage build had run the two in the other order. Commit d96f627
makes the copy wait for the views session, has that session remove the file
it wrote, and redoes the copy by a stamp of the check's script. The resumed
run redid the copy and then the B0 top's GDS, whose stamp covers that
abstract; the B0 top does not read it before its GDS stage.

Sign-off verdicts of the run (eighth part, ``signoff run --record``):

.. code-block:: text

   SIGNOFF PASS sau_head: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.015251 hold_slack_ns=0.006595 power_mw=46.053 cell_area_um2=6527.9 synth_cells=37283

   SIGNOFF PASS sau_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.016956 hold_slack_ns=0.003168 power_mw=377.62 synth_cells=20716 die_area_um2=2.1414e+05
   drc: the kit's deck, 3 of 3 items, 2,836 s

   SIGNOFF PASS sau_head_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.018734 hold_slack_ns=0.00334 power_mw=46.059 synth_cells=47885 cell_area_um2=6543.7

   SIGNOFF PASS sau_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   setup_slack_ns=0.021251 hold_slack_ns=0.003672 power_mw=377.76 synth_cells=28957 cell_area_um2=4622
   drc: the kit's deck, 3 of 3 items on 432 of 2,158 windows, 4,230 s

The ``lock`` check is not applicable in the clean clone, which has no locked
limits beside it (the tool says that it compared nothing), so the runs count
27, 28, 28 and 29 checks where the stage-by-stage runs of h12, t14, B0 on h12
and B0 on t14 counted 28, 29, 29 and 30 with the lock compared. The recorded
figures are theirs to the last digit, so ``runs/signoff.csv`` is unchanged by
them (``git status`` in the clone was clean after the run).

Project checks of the run (eighth part):

.. code-block:: text

   A0 (h12 and t14 rebuilt)
   slvt_share_sau_head 0.00% 28% PASS
   hold_buffer_share_sau_head 4.97% 8% PASS
   top_channel_width 8.072um 10um PASS
   flat timing: func SS setup +1.4 ps, FF hold +6.6 ps; FLAT TIMING PASS (6 of 6 corner and mode runs)
   IR sum: VDD 1.927%, VSS 1.933% of 0.7 V; IR SUM PASS
   scan shift, partition: 4 chains, 5,422 flops, 0 of 256 bits wrong each; SCAN PASS
   scan shift, top: 36 chains, 0 with errors; SCAN PASS
   four-state reset simulation: 2,495 checks, 0 unknown; XCHECK PASS
   untimed nets: partition 97, top 48, each from a tie cell with one load of at most
   2.0 fF, or a partition output loaded within the partition's output load; PASS

   B0 (B0 on h12 and B0 on t14 rebuilt)
   b0_changes sau_head instances 47894 added 91 removed 0 resized 130 moved 129 added_or_moved 0.46% limit 2% PASS
   b0_changes sau_top instances 28965 added 175 removed 0 resized 157 moved 56 added_or_moved 0.80% limit 2% PASS
   b0_fixed sau_head macros 9 clock_cells 783 pins 548 changed 0 PASS
   b0_fixed sau_top macros 8 clock_cells 711 pins 3364 changed 0 PASS
   hold_buffer_share_sau_head 4.96% 8% PASS
   slvt_share_sau_head 0.00%, slvt_share_sau_top 0.00% (28%) PASS
   IR sum: VDD 1.903%, VSS 1.933% of 0.7 V; IR SUM PASS
   scan shift: the partition's 4 chains and the top's 36; SCAN PASS
   four-state reset simulation on the B0 netlists: 2,495 checks, 0 unknown; XCHECK PASS
   flat timing with 10 ps hold uncertainty: func SS setup +8.6 ps, FF hold +3.3 ps; FLAT TIMING PASS
   the B0 checks' own failing inputs: 3% of cells moved, a moved macro, clock buffer
   and pin, 12.80% delay cells, a changed abstract pin, a wider obstruction and a
   sized clock buffer each made their check fail, as they must

After the run, ``signoff run --release`` (the release bars, under which
nothing may be open) ran on the same build folder, 27 Dec 06:06 - 07:37, on
the partitions at 4 jobs each and then the tops at 7 jobs each:

.. code-block:: text

   SIGNOFF PASS sau_head: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sau_head_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sau_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS sau_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
   drc: 1,458 s, 1,521 s, 3,278 s and 3,758 s, on the same windows as above

Without ``--record`` the ``record`` check compares the run's figures with
``runs/signoff.csv`` and passed on all four (15 and 16 items), so the figures
of the rows there are those of this build.

The deck runs on a drawn sample of 10 um windows (46 of the partition's 230,
432 of the top's 2,158). As a review of other windows, ``signoff run --only
drc --seed N`` drew another 46 on each partition in the same build, 27 Dec
07:49 - 07:59: ``drc`` passed on ``sau_head`` (seed 2, 3 of 3 items) and on
``sau_head_b0`` (seed 3, 3 of 3 items), and 432 other windows on the A0 top,
27 Dec 07:49 - 08:40: ``drc`` passed on ``sau_top`` (seed 2, 3 of 3 items,
3,062 s). Such a run is partial and no
sign-off; it is recorded here as a wider look at the layout, and the windows
that no draw took were not run.

The times are of 26 and 27 December. The run was stopped twice in the A0
partition's hold stage (once by the machine's out-of-memory killer beside
other runs, once when the disk filled) and started again from it each time,
and it was stopped at the end of each working session and resumed on the
present commit of main. The target was changed on the way so that A0's top
and B0's partition build side by side, and B0's top beside the sign-off runs,
which shortens the whole run by about the length of B0's partition. The
stages of the table add up to about 19 hours; their longest chain (A0's
partition, B0's partition, B0's top and its sign-off), which is the run's
length without stops, is about 15 hours, most of it in the two partitions'
routed repair stages.

The make logs of the eight parts are not committed (logs are not); the
verdict lines and figures above are copied from them.
