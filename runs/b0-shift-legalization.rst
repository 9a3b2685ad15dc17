===================================================
B0: legalization by shifting, and B0's sign-off runs
===================================================

The partition's last-violation stage (record *B0: the partition's
last-violation route, the top's scripts*) clears, on B0's own extraction, the
pins that B0's route leaves over 110 ps. This record covers its fourth run
(20 route iterations), the cause of the four pins that the fourth run's route
still left over the limit, the legalization that replaces the placer's
legalizer in that stage, and the runs of both B0 levels on it.

Partition: the fourth run of the last-violation stage
=====================================================

``flow/b0/route_fix.tcl`` at commit 30a27c1 (20 route iterations, up to
three sizing rounds, the threshold swap before hold), on B0's routed h12, at
10 threads; the ECO and route stages not rebuilt (``make -o``, as in the
third run).

.. code-block:: text

   before        setup +14.3 ps, hold +2.6 ps on B0's extraction
   repair        13 cells added (12 slew buffers in the softmax unit, BUFx2 to BUFx12f,
                 and 1 delay cell), 21 resized, 0 swapped to LVT
   after         setup +14.3 ps, hold +3.3 ps, no pin over 110 ps on the extraction
   route         23,510  5,236  4,360  489  16  2  2  0   -> 0 markers after 8 iterations,
                 wire on M2 to M6 only
   final         setup +13.9 ps, hold +3.1 ps on the new extraction; 4 pins over 110 ps at SS:
                 u_softmax/_3632_/D 160.7 ps, _3631_/Y 160.0 ps, _3632_/C 133.1 ps, _3630_/Y 132.5 ps

The stage reports the transitions after its route and does not stop on them,
so it wrote its database, and the final stage and the views followed.

Cause
-----

The sizing took ``u_softmax/_3632_`` and ``_3642_`` from OR4x1 to OR4x2,
which are wider. With every other cell locked, the placer's legalizer put
them on the nearest free sites that it found: ``_3632_`` went 17.9 um, from
(18.1, 50.6) to (27.9, 42.5) um, and ``_3642_`` 16.2 um. Their drivers,
OAI22x1 cells that have no larger size, then drove 7.0 and 8.9 fF where they
had driven 3.2 and 2.5 fF, which is the 133 to 161 ps above. The rows there
are about 90% used, with gaps of 1 to 6 sites.

Two attempts within the placer's legalizer, each read before its route:

* Every edited cell that the first legalization took more than 2 um set back,
  and the unedited cells within 6 um of those made free: 230 cells moved, the
  farthest 11.29 um (a BUFx3 and three softmax cells 10.8 to 11.1 um, several
  of A0's delay cells 7 to 10 um). A trial on the two OR4x2 cells alone had
  moved 10 neighbours by 9 um in all, none by more than 3.8 um.
* The cells within 6 um of every edited cell made free: 249 cells moved, the
  same farthest.

That legalizer places each cell in turn on the nearest free sites rather than
at the least movement in all, so freeing neighbours lets it move them far
too. Neither run was routed.

Legalization by shifting
========================

``flow/b0/shift_legalize.tcl`` (commit 21d4216) places each edited cell, the
widest first, where it costs the least movement in all: its own distance
from where the ECO put it, plus the distances by which the cells beside it
in that row segment are pushed left or right into the free sites next to
them. Macros, cells that drive a clock net, fixed and locked cells and cells
without logic (taps) are walls that do not move. The search looks within 40
sites and 3 rows, then 150 sites and 12 rows, then 400 sites and 40 rows; a
cell that finds no place goes to the placer's legalizer with everything else
locked, and the placement check runs either way.

The first version looked only within 40 sites and 3 rows. In its run, three
BUFx12f slew buffers (18 sites wide) found no place within that window, and
the placer's legalizer took them 10.1, 20.4 and 21.9 um away; the run was
stopped before its route and the wider windows added.

On the same repair (13 added, 21 resized):

.. code-block:: text

   legalizer                      cells moved   farthest    left to the placer
   placer, rest locked (run 4)    34 edited     17.9 um     all
   placer, 6 um windows (run 5)   230           11.29 um    all
   shifting (run 6)               113           4.14 um     0

In run 6 the three BUFx12f buffers moved 3.2, 3.5 and 4.1 um (to rows 10 to
14 rows from where the ECO put them), the OR4x2 cells 0.81 um and 0, and no
other cell more than 1.21 um. 331 nets take new guides.

Partition: the sixth run and the threshold swap
===============================================

The last-violation stage at commit 21d4216 (shifting legalization), on the
same B0 route of h12, at 10 threads, with the ECO and route stages not
rebuilt (``make -o``, as in the third and fourth runs). The repair before
the route is that of the fourth run (13 added, 21 resized, setup +14.3 ps,
hold 2.6 -> 3.3 ps). The full route along the guides, 1 h 43 min, left after
each iteration:

.. code-block:: text

   23,718  4,991  4,170  422  85  51  28  28  0   -> 0 markers after 9 iterations,
                                                    wire on M2 to M6 only

On the new extraction the stage read setup +17.9 ps and hold +3.3 ps, and
four pins over 110 ps, none of them in the softmax unit:

.. code-block:: text

   u_gather/_3302_/B1   115.7 ps      u_gather/_3394_/B1   112.8 ps
   u_gather/_3954_/B1   115.6 ps      u_gather/_3986_/B1   112.8 ps

They are the loads of two nets driven by BUFx3 cells (``place10998`` and
``place10996``) that the route laid longer than the route before it: every
pin had been under 100 ps on the extraction that the stage sized on. A full
route lays every net again, so a further sizing and route could leave other
nets over the limit in the same way.

RVT, LVT and SLVT cells share outline and pins, so a threshold swap changes
no wire. ``flow/b0/swap_fix.tcl`` (commit 8b5937b), a stage of its own on
the routed database at either level, gives the driver of each net over the
limit the next faster threshold voltage (RVT to LVT, then LVT to SLVT, clock
nets left alone), re-times in a new session, and stops if a pin stays over
the limit or setup or hold fails. On this run:

.. code-block:: text

   before    setup +17.4 ps, hold +3.3 ps, 4 pins over 110 ps (a new session on the same
             database; the last-violation stage's session read +17.9 ps, a difference not traced)
   swap      u_gather/place10998 BUFx3 RVT -> LVT, u_gather/place10996 BUFx3 RVT -> LVT
   after     setup +17.4 ps, hold +3.3 ps, 0 pins over 110 ps

The first version of the stage extracted the database itself, and the
extraction drops the router's patches from the database that the stage then
wrote (as the final stage's comment says of A0). ``signoff run`` on that
database failed on routing (Corner_Spacing on M2 to M5, 7,257 in all, and
12 end-of-line keep-outs) and on the deck (V1.M2.EN.2 15,547, M3.S.6 1,578,
M2.S.6 384, V1.S.3 7), and passed every other check. The stage now reads the
last-violation stage's extraction of the same database, which that stage
writes after the database; a swap changes no wire, so the extraction holds.

Partition sign-off
------------------

``signoff run signoff/sau_head_b0.toml -j 6 --record`` on the final stage's
database of the sixth run with the corrected swap stage (commit 2ab7bc7):

.. code-block:: text

   SIGNOFF PASS sau_head_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack        setup +18.7 ps (SS); hold +3.34 ps at FF, +10.2 ps at TT, +18.8 ps at SS,
                the same in both modes, with B0's 10 ps uncertainty
   electrical   0 pins over 110 ps in either mode; worst wire13732/A 102.8 ps (SS),
                u_softmax/_3534_/A2 89.5 ps (TT), 87.3 ps (FF)
   ir           VDD 0.403%, VSS 0.419% (at most 0.5%)
   frozen       6 of 6; equiv 6 of 6 against A0's final netlist
   routing      6 of 6; drc 3 of 3 on the deck's sampled windows; lvs 7 of 7
   power        46.06 mW; cell area 6,543.7 um2; wire 365,261 um (M2 to M6)

The project's B0 checks on the same database (``make b0-checks``'s partition
half and ``make scan-shift-b0``):

.. code-block:: text

   b0_changes sau_head instances 47894 added 91 removed 0 resized 130 moved 129 added_or_moved 0.46% limit 2%: PASS
   b0_fixed sau_head macros 9 clock_cells 783 pins 548 changed 0: PASS
   hold_buffer_share_sau_head 4.96% (under 8%): PASS
   scan shift: 4 chains (1,356, 1,356, 1,356 and 1,354 flops), 0 of 256 bits wrong each: PASS

Against the ECO alone (78 added, 109 resized, 30 moved), the last-violation
stage and the swap added 13 cells and moved 99 more, most of them by the
shifting legalization.

The top on the B0 partition
===========================

The top's ECO reads the B0 partition's Liberty (SS and FF). Run on the
views of the partition's fourth run, its ECO placed three long-net buffers
in another order (so with other names) than on the sixth run's views, whose
arcs differ by a few picoseconds, so the top was built again from its ECO on
the sixth run's views. The partition's views written after the swap stage
was corrected are byte-identical at SS and FF to those that this ECO read.
Scripts of commit 2ab7bc7 (the ECO and route stages as at 30a27c1), route
and last-violation stage at 6 threads.

.. code-block:: text

   ECO, func      setup +19.6 ps, hold -1.1 ps before; 32 cells to LVT (setup +26.3 ps);
                  18 HB1 delay cells at D pins of input-port paths; 493 nets to route
   ECO, shift     no change; setup +437.6 ps, hold +7.2 ps
   change         174 added, 110 resized, 41 moved: 0.74% of 28,965 instances;
                  clock tree 1,424 cells and nets, 0 changed
   route          6,973  1,052  510  6  0 -> 0 markers after 5 iterations (43 min)
   B0's extraction  setup -8.1 ps, hold +2.8 ps
   last-violation   10 cells to LVT (setup +21.8 ps), 1 added, 55 resized;
                    shifting legalization: 17 cells moved, farthest 0.81 um; 114 nets take new guides
   route          6,964  1,029  533  11  0 -> 0 markers after 5 iterations (48 min)
   after          setup +24.2 ps, hold +1.7 ps, no pin over 110 ps
   swap stage     0 cells swapped

The project's checks on the final database:

.. code-block:: text

   b0_changes sau_top instances 28965 added 175 removed 0 resized 157 moved 56 added_or_moved 0.80% limit 2%: PASS
   b0_fixed sau_top macros 8 clock_cells 711 pins 3364 changed 0: PASS

Top sign-off
------------

The first ``signoff run signoff/sau_top_b0.toml`` failed ``macros`` on
``lef/sau_head``: the B0 partition's own abstract has every obstruction end
at x = 93.539 um, 12 nm short of A0's 93.551 um (the partition's rightmost
routed shape), and the top had been laid out around A0's abstract. Sizes and
pins were equal. Since B0 keeps the outline, the pins and the top's layout,
the partition's hand-off abstract is now A0's, after
``flow/b0/abstract_check.py`` has found B0's own with the same size and pins
and every obstruction within A0's (it fails on a moved pin and on a wider
obstruction, both in ``make b0-test-checks``). The final stage was not run
again for this: its script changed only in the name under which it writes
B0's own abstract, and the file it had written was renamed to match.
The run had passed 13 checks before it was stopped.

The top's scan shift and netlist reset simulations first stopped at
compilation: the top ECO had sized nine scan flops to SDFHx2, which the
simulations' own flop models did not cover. Models for SDFHx2 to SDFHx4 (the
SDFHx1 model under each) were added.

B0's project checks on the pair
===============================

Each target was run on its own on the B0 partition (sixth run) and the B0
top above; ``make b0-project-checks``, which runs the same targets in turn,
was not run as one command.

.. code-block:: text

   make b0-checks          both levels PASS (figures above); hold buffers 4.96% of the partition's cell area
   make b0-test-checks     every case fails as it should, the abstract check's two cases included
   make measure-b0         SLVT 0.00% at both levels (at most 28%), hold buffers 4.96% (under 8%): PASS
   make ir-sum-b0          VDD 0.403% + 1.500% = 1.903%, VSS 0.419% + 1.514% = 1.933% (at most 3%): PASS
   make scan-shift-b0      4 chains, 0 of 256 bits wrong each: PASS
   make scan-shift-top-b0  36 chains clean, the 32 partition chains each on its own top chain: PASS
   make reset-xcheck-b0    2,495 checks, 0 unknown: PASS
   make flat-timing-b0     B0's margins after each mode's constraints, 2 jobs at 2 threads (about 13 min):

   run        setup_ws  setup_tns   hold_ws   hold_tns   result
   func_SS      0.0086     0.0000    0.0199     0.0000   PASS
   shift_SS     0.4417     0.0000    0.0199     0.0000   PASS
   func_FF      0.2702     0.0000    0.0033     0.0000   PASS
   shift_FF     0.7752     0.0000    0.0033     0.0000   PASS
   func_TT      0.1822     0.0000    0.0102     0.0000   PASS
   shift_TT     0.6574     0.0000    0.0102     0.0000   PASS

Before and after
================

.. code-block:: text

                                  partition (B0 on h12)              top (B0 on t14)
   A0 work list on the routed A0  (not repeated here)                2 hold endpoints (-1.1 ps), 99 pins over 110 ps
   after the ECO and B0's route   15 pins over 110 ps (worst 151.6)  setup -8.1 ps on B0's extraction
   after the last-violation stage 4 pins over 110 ps (worst 115.7)   setup +24.2 ps, hold +1.7 ps, none over 110 ps
   after the swap                 none over 110 ps (worst 102.8)     no swap needed
   added or moved                 0.46%                              0.80%
   sign-off                       SIGNOFF PASS, 29 checks            SIGNOFF PASS, 30 checks

A whole make signoff
====================

The ``make signoff`` started from a clean checkout in an earlier session was
started again at its partition's routed hold stage (the A0 scripts are
unchanged since). It was at that stage's fifth route iteration when the
machine's out-of-memory killer stopped it, beside the B0 top's sign-off run
and B0's flat timing; it was started once more at the same stage. It has no
result in this record.

The second top sign-off
-----------------------

``signoff run signoff/sau_top_b0.toml -j 6 --record`` on the rebuilt GDS and
A0's abstract as the partition's view passed 29 checks (``macros``,
``levels`` and ``goals`` among them) and ended ``drc`` in ERROR after
4,052 s: ``deck.drc stopped early: no output`` on one window. The machine's
disk had filled (132 GB used, 124 MB free) with this run, the whole ``make
signoff`` (stopped by it as well) and a CI clone beside earlier work folders;
those folders were removed. The run wrote no report and no figures.

The third top sign-off
----------------------

The same command ran again on the same files, unchanged in the build folder,
with 88 GB of disk free. It ended SIGNOFF PASS with 30 checks (not
applicable: antenna, rebuilt, faults, record) and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  macros       7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3357 s
           note: the deck ran on 432 of the die's 2158 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS sau_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.021251 hold_slack_ns=0.003672 power_mw=377.76
            synth_cells=28957 die_area_um2=2.1414e+05 wire_length_um=2.9835e+05

Revision B0 therefore passes ``signoff run`` at both levels: the partition
with 29 checks, the top with 30 (the top's ``levels`` check, which does not
apply to the partition, is the difference).
