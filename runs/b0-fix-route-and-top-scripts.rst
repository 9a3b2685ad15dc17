==========================================================
B0: the partition's last-violation route, the top's scripts
==========================================================

B0 on h12 failed its sign-off only on 15 pins over 110 ps, on nets that B0's
full route laid longer than the ECO had timed them (record *Supply vias at
the macro edges, the top on final views, B0's last violations*). This record
covers the third run of the partition's last-violation stage, the B0 top's
scripts with a trial of its ECO on t14, B0's own project checks, and the
start of a whole ``make signoff`` from a clean checkout.

Partition: the last-violation stage, third run
==============================================

``flow/b0/route_fix.tcl`` at commit 4d13b50, on B0's routed h12
(``build/sau_head_b0/5_route.odb``), at 10 threads. The second run of the
same script had been stopped with the work before it ended; a rerun of it
was stopped by the kernel's out-of-memory killer at its fifth route
iteration, with two other detailed routes and a flat-timing session on the
47 GB machine. The third run had the machine's memory to itself apart from
one paused route. Its ECO and route stages were not rebuilt (``make -o``):
their scripts changed after they ran only in branches that the top takes
(its routing layers and an input-hold step), so the partition's databases
are those that the present scripts write.

Repair on B0's own extraction (function mode, B0's margins):

.. code-block:: text

   before       setup +14.3 ps, hold +2.6 ps; 6 pins over 110 ps at SS
                (u_softmax/_3643_/A 151.6 ps, _3632_/Y 150.8 ps, _3643_/C 128.2 ps,
                 _3642_/Y 127.4 ps, b0_long_buffer19674/A 118.6 ps, u_topk_array/_17988_/B 112.1 ps)
   sizing       drivers of every net over 100 ps sized up (OR4x1 -> OR4x2, OR3x2 -> OR3x4,
                BUFx3 -> BUFx4f/BUFx5, BUFx5 -> BUFx6f/BUFx8, ...), four slew buffers added
   slew buffers sized to their driver: BUFx2, BUFx2, BUFx2, BUFx4 (35.9 to 44.2 ps)
   hold         1 endpoint, 1 delay cell
   after        setup +14.3 ps, hold +3.3 ps, no pin over 110 ps on the extraction
   change       5 cells added, 21 resized; 60 nets take new guides

The full route along the guides took 1 h 43 min at 10 threads (peak
21.1 GB) and left, after each of its 12 iterations:

.. code-block:: text

   23,063  4,926  4,304  484  160  94  43  12  4  4  3  3   -> 2 markers at the end

The two markers are M2 metal spacing between ``scan_en_level011401`` (a
scan-enable net) and the obstruction of ``g_bank[2].u_bank/u_ram`` at
x = 17.26 um, y = 50.09 and 53.91 um. The stage stops on any marker, so it
wrote ``5_fix_rejected.odb`` and failed. The first run of the stage (without
the slew-buffer sizing) had routed the same partition with 0 markers; the
sizing changed four cells in the softmax unit, and the route around bank 2
came out differently.

Two probes on the rejected database, outside the flow:

* The marker net's wire removed, every other wire kept, detailed route:
  ``DRT-1231: Pin u_gather/staged_a[56]$_DFF_P_/SE does not have access
  point``, and the session stopped.
* No wire removed, detailed route: the same DRT-1231 on the same pin.
* The marker net's wire and those of the 30 other nets on the cells that it
  reaches removed: the same DRT-1231 on the same pin.

A route that keeps the existing wires cannot reach that pin, as in A0's
repair stages, so the markers are left to the full route. The count was
still falling at the twelfth iteration, so the stage's route now runs to 20
iterations (commit 387ecb6). That run has not been made: it takes about
1 h 45 min before the final stage, the views and the sign-off (about 30 min
more), which did not fit before this record was written.

The top
=======

The B0 top had never run. Its scripts now carry:

* A0's top routing layers in B0's detailed route and global route (signals
  M2 to M7, clock M6 to M7, 15 iterations as in A0's top route). B0's route
  had signals open to M8 and the clock to M8, which A0's top no longer
  uses.
* A delay cell at the D pin of each input-port path that the hold repair
  leaves short, as in A0's hold stage at the top.
* The last-violation stage after its route, as in the partition (6 threads),
  and the final stage on its result.
* The hand-off views: LEF, Liberty at SS, FF and TT (each corner in a
  session of its own, on the B0 partition's Liberty), SDC per mode with the
  B0 margins, and the merged GDS copied into the views folder.

Trial of the ECO on t14
-----------------------

The ECO was run on t14 with A0's partition views (h12), because B0's
partition views were not final. This is a test of the scripts, not a B0
result: the B0 top is built on the B0 partition's views.

.. code-block:: text

   func, before     setup +19.6 ps, hold -1.1 ps (10 ps uncertainty), pins over 110 ps at SS (worst 141.9 ps)
   transition       149 long nets buffered at their midpoint, 78 drivers sized up; none over 110 ps after
   threshold swap   32 cells to LVT, setup +26.3 ps
   hold repair      7 delay cells; fill_data_q[61] left at -1.141 ps, fill_data_q[48] at -0.44 ps
   input hold       18 HB1 cells at D pins of input-port paths (fill_data_q[*], fill_addr_q[4],
                    fill_valid_q), each with at least 4x its miss + 20 ps of setup; hold +3.1 ps
   after            setup +8.0 ps on the new nets' estimates, hold +3.1 ps
   change           174 added, 110 resized, 41 moved: 0.74% of 28,965 instances (limit 2%)
   clock tree       1,424 clock cells and nets, 0 changed
   shift            no change; setup +437.6 ps, hold +7.2 ps

``fill_data_q[61]`` is fed from the input port ``fill_data[61]`` through two
HB4 cells, a BUFx2 and a BUFx4 that A0 put there; the repair did not add a
third delay on that path although setup had +102.6 ps. The input-hold step
is the one that A0's hold stage at the top already has for the same case.

The trial route (4 threads) read 7,039 violations after its first iteration
and 1,027 after its second, with no wire on M8 (M2 94.6 mm, M3 91.2 mm,
M4 68.1 mm, M5 9.9 mm, M6 29.8 mm, M7 4.7 mm). It was stopped there to leave
the partition's route the memory.

The trial went on through B0's route on A0's top layers (6 threads,
46 min 33 s): 0 markers, no wire on M8 (M5 10.0 mm, M6 29.8 mm, M7 4.6 mm).
On the route's own extraction the top then read setup -6.0 ps at SS, on the
path from ``fill_data[107]`` through four HB4 cells that A0 put in for hold
(the ECO had timed it at +8.0 ps without the new wires), hold +3.8 ps, and 18
pins over 110 ps (worst 133.5 ps at ``place7151/A``). The last-violation
stage, run up to its route, sized 42 drivers and added one buffer, and left
``fill_data_q[40]/QN`` at 111.1 ps: the sizing had put an INVx8 in place of
the INVx4 that it drives. Two changes followed, both in the stage for either
level (commit 30a27c1):

* the sizing runs up to three rounds, so a driver that a sized cell loads
  more is sized in turn;
* paths within 10 ps of setup take LVT cells on B0's extraction, as in the
  ECO, before the hold repair (which keeps a setup margin of 0).

Run again up to its route, the stage swapped 10 cells to LVT and read setup
+23.8 ps, hold +3.8 ps and no pin over 110 ps, with 1 cell added and 53
resized (112 nets to route again). Its route was not run.

B0's project checks
===================

``flow/b0/b0_project.mk`` adds the checks that the requirements ask of B0 and
that ``make b0-checks`` does not make, each into its own folder under
``build/b0_project``: ``flat-timing-b0`` (every corner and mode, B0's
margins read after each mode's constraints, the top's SPEF per corner),
``ir-sum-b0``, ``scan-shift-b0`` and ``scan-shift-top-b0``,
``reset-xcheck-b0`` (the four-state reset simulation of the top and
partition netlists with the kit's cell models, on the bench of the RTL
check), and ``measure-b0`` (SLVT share of each level, hold-buffer share of
the partition). ``b0-project-checks`` runs them all and fails if one fails,
and ``make b0-signoff`` calls it.

They were run once on stand-ins: the B0 partition from the first run of the
last-violation stage (6 pins over 110 ps, not signed off) and t14 in place
of the B0 top. These figures test the checks; they are not B0's figures.

.. code-block:: text

   measure-b0         SLVT 0.00% both levels, hold buffers 4.96% of the partition's cell area: pass
   ir-sum-b0          VDD 1.931%, VSS 1.933% of 0.7 V (limit 3%): pass
   scan-shift-b0      4 chains, 0 of 256 bits wrong each: pass
   scan-shift-top-b0  36 chains: pass
   reset-xcheck-b0    2,495 checks, 0 unknown: pass
   flat-timing-b0     pass at every corner and mode; worst setup +4.1 ps (func, SS),
                      worst hold +2.7 ps (FF) with 10 ps uncertainty; 45 min at 2 threads

Each was seen to fail once: the netlist reset simulation with
``+skip_core_reset`` (2,118 unknowns) and with one partition's ``rst_n`` tied
high (1,470 unknowns); the partition scan shift with one chain flop's SE tied
low (127 of 256 bits wrong); the top scan shift on that partition (8 chains
with errors); flat timing on missing B0 netlist and SPEF, and on reports timed
without the B0 margins; the IR sum and the measurements on a missing B0 top.

A whole make signoff from a clean checkout
==========================================

``make signoff`` was started at 01:07 in a fresh clone of commit 4d13b50,
with an empty build folder outside the checkout. It ran synthesis to the end
of the partition's detailed route in 3 h 09 min (01:07 to 04:16, the route
itself 2 h 15 min, partly at low priority beside B0's route) and the
threshold swap. Its routed hold stage repeated h12's iteration counts
(22,842, 5,065, 4,465, ...) and needed about 2 h more at its third iteration,
more than was left before this record, so it was stopped there; the run has
no result. The partition's and top's A0 scripts are the same at the present
commit, so the same command in that folder, on a checkout of a later commit,
starts again at the hold stage.
