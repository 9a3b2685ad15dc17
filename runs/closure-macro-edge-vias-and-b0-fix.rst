=======================================================================================================
Supply vias at the macro edges, the top on final views, B0's last violations (runs h12, t14, B0 on h12)
=======================================================================================================

The top's deck found M4.S.2 markers (40 nm horizontal M4 spacing) inside
every partition in t12, and the record of h11 and t13 traced them to the
partition's macro grid: a single VIA45 on each macro supply strip under the
M5 strap that runs along the west edge of ``g_bank[5]``, ``g_bank[7]`` and
the row-state macro. Its M4 pad (76.643 to 76.689 um) faced the router's M4
wire ends into the pins of that edge (ending at 76.604 um, with no end
extension) 39 nm away. The macros are empty in the GDS, so the deck sees the
pad and the wire end as two shapes.

The fix
-------

Rebuilding the partition from its grid stage with another strap offset would
have taken about six hours. The final stage now moves those vias instead
(``flow/sau_head/macro_edge_vias.tcl``, called from
``flow/sau_head/final.tcl``). It reads the M4 wires of every net on a macro
pin, finds each supply via whose M4 pad lies on a macro's supply strip and
faces such a wire closer than 40 nm, and moves it along its strap until the
gap is 40 nm plus 4 nm. A move that would take the via's M5 pad out of its
strap or its M4 pad off the strip stops the stage. The via still joins the
same strap and strip.

.. code-block:: text

   Macro edge vias: 1808 macro supply strips on M4, 26640 M4 signal shapes on 1981 macro nets (M4 patches not read: 1270)
   Macro edge vias: moved 74 supply vias to clear 40 nm of M4 spacing by 4 nm

The router's patches cannot be read through the Tcl wire decoder, so they are
left out. In h11's DEF the 34 M4 patches near a macro all stand 67 nm or more
outside its edge, and the supply strips begin 48 nm inside it, so none faces
a moved via. A probe of h11's final database found exactly the 74 places at
39 nm before the move and none under 40 nm after it, and the GDS of h12 has
the pad at 76.648 um, 44 nm from the wire end.

Run h12 is h11's last-violation database taken through the new final stage
and the views (3 minutes at 8 threads). Its netlist, placement and signal
wiring are h11's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - h11 / t13
     - h12 / t14
   * - partition ``signoff run``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (setup +15.3 ps, hold +6.6 ps, 46.05 mW)
   * - top deck (``drc``)
     - 102 M4.S.2 markers (t12)
     - passes on its 432 of 2,158 windows
   * - top ``levels``
     - rests on h10, whose run failed
     - passes on h12's run
   * - top setup at SS, hold at FF
     - +13.5 ps, +3.9 ps
     - +17.0 ps, +3.2 ps
   * - top power (TT, workload)
     - 377.45 mW (t8)
     - 377.62 mW
   * - ``make untimed-nets`` at the top
     - 24 of 48 fail
     - pass, 48 nets
   * - ``make ir-sum``
     - VDD 1.886%, VSS 1.933%
     - VDD 1.927%, VSS 1.933%
   * - ``make scan-shift-top``
     - 36 chains pass
     - 36 chains pass

The top (t14) was built from synthesis on h12's views at 4 threads in
2 h 15 min (detailed route 51 min, hold stage about 60 min, each ending at 0
router violations). The hold stage's delay-cell trim stepped 49 endpoints'
HB cells down. The final stage's port window reads 3,208 port registers
within -17.4 to +21.9 ps of the mean of all registers.

Its first ``signoff run`` failed only on the rows ``sau_top:drc`` and
``sau_top:levels`` of the pending list, under which nothing failed any more:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2951 s
           fail pending/*: nothing fails under the pending row sau_top:drc: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row sau_top:levels: remove the row
   SIGNOFF FAIL sau_top (not signed off): 27 passed; failed: drc, levels

Both rows were removed and the sign-off ran again on the same database
(``signoff run signoff/sau_top.toml -j 6 --record``, 55 min, most of it the
deck):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          (the deck ran on 432 of the die's 2158 windows)
   PASS  levels
   SIGNOFF PASS sau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on h12 and t14 (``make flat-timing`` with one session of 2
threads at a time) passes at every corner and mode. Setup in function mode at
SS is the tightest figure of the whole design, at +1.4 ps:

.. code-block:: text

   run        setup_ws  setup_tns   hold_ws   hold_tns  setup_in   hold_in setup_out  hold_out  unann  unclk  time  result
   func_SS      0.0014     0.0000    0.0244     0.0000    0.1193    0.1340    0.2484    0.0345      0      0   402  PASS
   shift_SS     0.4376     0.0000    0.0244     0.0000    2.5404    0.0631    2.0934    0.0345      0      0   293  PASS
   func_FF      0.2812     0.0000    0.0066     0.0000    0.6404    0.0329    0.6350    0.0137      0      0   384  PASS
   shift_FF     0.7736     0.0000    0.0066     0.0000    3.2021    0.0172    2.9009    0.0137      0      0   315  PASS
   func_TT      0.1865     0.0000    0.0151     0.0000    0.4564    0.0711    0.5007    0.0219      0      0   314  PASS
   shift_TT     0.6549     0.0000    0.0151     0.0000    2.9625    0.0319    2.6011    0.0219      0      0   314  PASS
   FLAT TIMING PASS

``make measure`` on h12 and t14 reads an SLVT share of 0%, a hold-buffer share
of 4.97% and top channels of 8.072 um, and ``make scan-shift``,
``make scan-shift-top`` and ``make reset-xcheck`` pass.

Untimed nets at the top
-----------------------

The top's untimed-net check failed on the 24 tied partition outputs
(``out_scale[31]``, ``out_weight[14]`` and ``[15]`` of each partition), each
with two loads. Inside the partition each is a BUFx2 behind a TIELO, whose
transition the partition's own run checks against the 4 fF that its
constraints put on every output. The check now counts such a net as timed
when its whole load at the top, pins and extracted wire, is within that
load. On t14 the 24 nets carry 1.83 to 3.32 fF. With the partition's output
load set to 2.5 fF in a copy of its constraints, 9 of them failed, and with
no ``set_load`` the check failed at once.

B0 on h12
---------

B0's ECO on h12 made the same changes as on h11 (78 added, 109 resized, 30
moved, 0.23% of 47,894 instances; 1,567 clock cells and nets unchanged). Its
route took 1 h 45 min at 4 threads and ended with 0 violations. The first
``signoff run signoff/sau_head_b0.toml`` passed slack, hold, clocks, IR,
frozen and equivalence, and failed on transition:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_softmax/_3643_/A 0.1516 ns (at most 0.11)

The 15 pins are on four nets that B0's route laid longer than the ECO had
timed them, since that route removes every wire and routes the partition
again along its guides:

.. code-block:: text

   u_softmax/_3643_/A            151.56  OR4x1 output, 1 load, 24.6 um
   u_softmax/_3643_/C            128.22  OR4x1 output, 1 load, 26.7 um
   b0_long_buffer19674/A         118.59  BUFx3, 1 load, 35.7 um
   u_topk_array/_17988_/B        112.13  BUFx5, 24 loads, 30.5 um (10 pins over)

B0 now has a last-violation stage on its routed database
(``flow/b0/route_fix.tcl``, as A0's partition has). It extracts B0's own
route, sizes the driver of every net with a pin over 100 ps at SS, repairs
hold in function mode with B0's 10 ps uncertainty and a 3 ps margin, places
the changed cells with every other cell locked, and routes the partition
again along its guides at 10 threads.

The first run of this stage sized 21 drivers and gave four drivers with no
larger size (OAI22x1) a BUFx12f, as ``upsize_slow_drivers`` does everywhere. After
its route (0 markers, setup +12.6 ps, hold +2.7 ps with B0's uncertainty),
three of those buffers' own inputs were over the limit:

.. code-block:: text

   u_softmax/b0fix_slew_buffer19711/A    110.0  131.3  -21.3 (VIOLATED)
   u_softmax/b0fix_slew_buffer19710/A    110.0  129.4  -19.4 (VIOLATED)
   u_softmax/b0fix_slew_buffer19709/A    110.0  113.7   -3.7 (VIOLATED)

This is the hazard that B0's ECO already handles for its own buffers. The
stage now gives each such buffer the size with the lowest slew on its input
and output nets, the new output net carrying its half-perimeter wire. On the
same extraction that chose BUFx2 for three of them and BUFx4 for one, at
36 to 44 ps, and left no pin over 110 ps before the route.

The second run of the stage (with the buffers sized) had not ended its route
when this record was written, so B0 has no sign-off verdict on h12 yet.

Not run
-------

* One whole ``make signoff`` from a clean checkout. h12 and t14 come from
  stage-by-stage builds in one build folder, each stage rerun when its
  inputs' content changed.
* The B0 top. A0's work list on t14 (``flow/b0/worklist.tcl``, both modes)
  reads 2 hold endpoints at FF with B0's 10 ps uncertainty (worst -1.1 ps)
  and 99 pins over 110 ps at SS, of 28,965 instances.
* The top's views of t14 were written, but the clock latency that they
  present has not been read back into the integration notes.
