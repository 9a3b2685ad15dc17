==================================================================
Clock-pin transition and the last violations (runs h11, t13)
==================================================================

Run h10 left three pins over the partition's 150 ps transition limit at SS,
and six clock pins of its tree over revision B0's 110 ps, which B0 may not
change. The clock pins over 100 ps at SS on h10's final database were all on
tree nets that the tree builder had left with a weak driver or a long wire:

.. code-block:: text

   wire12825/A                        183.40  clknet_3_2_0_clk_regs, 3 loads, 35.8 x 11.9 um, BUFx12f
   u_gather/u_stage_b_gate/u_icg/CLK  124.13  net12812, 1 load, 15.7 x 33.2 um, BUFx3 wire buffer
   wire12826/A                        123.45  net12823, 1 load, 6.8 x 57.5 um, BUFx12f
   wire12821/A                        117.88  net12818, 5 loads, 5.4 x 69.1 um, BUFx12f
   clkbuf_0_u_topk_array/array_clk/A  111.52  u_topk_array/array_clk, 36.6 um from an ICGx1
   clkbuf_0_u_gather/stage_b_clk/A    104.32  u_gather/stage_b_clk, 34.9 um from an ICGx1

Trying larger drivers on h10's extracted wires showed which were
wire-limited: BUFx24 in place of BUFx12f took ``wire12825/A`` only from 183.4
to 174.3 ps and ``wire12826/A`` from 123.4 to 118.4 ps, while a BUFx6f in
place of the BUFx3 took the clock gate's input from 124.1 to 91.6 ps.

The repair stage
----------------

Run h11 reran h10's repair stage on the routed layout (h10's eco database)
with three changes, at 8 threads.

* Clock pins to 95 ps. Every clock net with a pin over 95 ps at SS first has
  its driver sized up (buffers and clock gates alike, upstream first so that a
  faster input can cure a net below it). A net that gains less than 10% at
  the largest size keeps its driver and gets a repeater of the driver's size
  halfway to its slow loads. On h11 this sized 7 drivers (both ICGx1 gates to
  ICGx2, the BUFx3 wire buffer to BUFx6f) and put 4 repeaters on
  wire-limited nets. A0's own tree may change here, since B0 keeps it as A0
  leaves it.
* New nets get a wire estimate. A net that the repairs add carries no
  extracted wire, so it is given the capacitance of its half-perimeter
  (0.18 fF/um) before the hold repair times it.
* Nets stretched by legalization are split again. After the new cells are
  legalized, every net of a repair cell whose farthest load lies more than
  30 um from its driver gets one more buffer halfway to its far loads, and
  the new cells are legalized again. On h11 94 nets were split this way (3
  of them clock nets), twice as many cells as the first pass.

A0's test for a clock net now asks the timer's clock network, as revision
B0's did, so the gated clocks' nets with escaped names are no longer taken
for signal nets.

The stage's full route took 12 passes (22,842, 5,065, 4,465, 429, 120, 76,
67, 67, 3, 3, 3, 0), the last ones single-threaded on a handful of tiles, and
the stage took 164 min (h10: 104 min). On its extraction no clock pin stayed
over 100 ps at SS, but two misses were left:

.. code-block:: text

   worst slack min -2.1
   u_out_assembly/g_wait[0].stored[272]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  299.56  297.49   -2.07 (VIOLATED)
   place10418/A                          130.0  150.3  -20.3 (VIOLATED)

``place10418`` was one of the stage's own driver sizings (BUFx5 to BUFx24,
for its output), and the larger input pin slowed the 78 um net in front of
it from 105.1 ps to 150.3 ps. The hold miss is a scan path from
``u_gather/staged_b[103]``, launched on the ``stage_b`` gated clock whose
ICGx1 became an ICGx2 in the same stage, so the launch came earlier than the
hold repair had timed it.

The last-violation stage
------------------------

Both misses are fixed in a new stage on the routed layout,
``flow/sau_head/route_fix.tcl``, between the repair stage and the final
stage. It reads the repair stage's database and extraction, sizes the driver
of every net with a pin over 140 ps at SS, repairs hold to a 3 ps margin with
delay cells and routes again:

.. code-block:: text

   place10418/A                          140.0  150.3  -10.3 (VIOLATED)
   fix_upsize place10419/Y BUFx5_ASAP7_75t_R -> BUFx8_ASAP7_75t_R
   worst slack min 8.0
   Cells added: 1; cells resized: 1
   Nets rerouted: 4

A route of only the four touched nets, with every other wire kept, stopped
with the error that the repair stage had met on h10:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gather/staged_b\[122\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_topk_array/entry_key\[76\]$_DFF_P_/SE does not have access point

so the stage, like the repair stage, removes every signal wire and routes the
partition again along its saved guides. That route reached 0 violations in
its eighth pass (22,907, 4,921, 4,192, 316, 93, 6, 4, 0) and the stage took
82 min at 8 threads. On its extraction, setup is +11.4 ps, hold +6.6 ps and no
pin is over 150 ps.
The top on h10's views (run t13)
--------------------------------

t12 missed setup at SS by 9.2 ps on 12 fill inputs. Its hold stage had sized
the delay cells at their D pins for hold alone, on timing in which the nets it
had just edited carried no wires, and an HB cell is about three times slower
at SS than at FF. On t12's netlist with the extraction from before the stage,
``fill_data_q[49]`` read +1.0 ps of setup, and -11.1 ps after the stage's
route; the cell that set the miss was an HB4 from an earlier stage, with a
third HB4 added in front of it.

The hold stage now trims those cells after its input-hold rounds. Every
endpoint with less than 20 ps of setup at SS has the HB cells that drive it
alone stepped down, nearest the D pin first, through HB3, HB2, HB1, a BUFx2
and no cell, and a step is kept only while hold at FF and SS keeps the stage's
5 ps margin. The stage then reads the extraction again and steps a cell back
up where an endpoint falls under the margin. The 20 ps covers the up to 12 ps
that t12's route took from these paths. On t13 the trim stepped 76 endpoints'
cells from HB4 to HB3 and removed none; the stage added 172 cells and rerouted
498 nets.

t13 was built from synthesis on h10's partition views at 4 threads in 2 h 49
min (detailed route 71 min, hold stage 77 min, each ending at 0 router
violations), with no wire on M8 and a global-route overflow of 0.

Its sign-off, ``signoff run signoff/sau_top.toml -j 4`` on t13's final
database, ran the timing, layout, simulation and IR checks; its mutants, deck
and levels checks did not end in that run and were started again on their own
(``--only drc,mutants,levels,goals``). There the mutants check passed (2 of 2,
one survivor, in ``rtl/head/gather.sv``); the deck and levels checks
had not ended when this record was written, so t13 has no sign-off verdict.

.. code-block:: text

   PASS  electrical, clocks (16 of 16), constrained, sdc, ir, gatesim, routing, lvs, equiv, exceptions
   FAIL  slack  39 of 40 items passed: nothing fails under the pending row sau_top:slack, which is removed

Flat timing, the IR sum, the scan shift through the top's chains and the B0
work list ran on the pair h10 and t13, whose views and netlists belong
together. ``make scan-shift-top`` first stopped at compile, since t13's
netlist holds a ``DFFHQNx3`` flop that the simulation's own cell models
lacked; with models of the larger flop and clock-gate sizes added it passes
all 36 chains.

.. code-block:: text

   run        setup_ws  setup_tns   hold_ws   hold_tns  unann  unclk  result
   func_SS      0.0073     0.0000    0.0160     0.0000      0      0  PASS
   shift_SS     0.4588     0.0000    0.0160     0.0000      0      0  PASS
   func_FF      0.2849     0.0000    0.0039     0.0000      0      0  PASS
   shift_FF     0.7842     0.0000    0.0039     0.0000      0      0  PASS
   func_TT      0.1898     0.0000    0.0096     0.0000      0      0  PASS
   shift_TT     0.6672     0.0000    0.0096     0.0000      0      0  PASS
   FLAT TIMING PASS

   level       share %   VDD mV   VDD %   VSS mV   VSS %
   sau_head       0.50     2.80   0.400     2.93   0.419
   sau_top        2.50    10.40   1.486    10.60   1.514
   sum            3.00    13.20   1.886    13.53   1.933
   IR SUM PASS: both nets within 3% of 0.7 V

``make untimed-nets`` fails on t13: the 24 tied partition outputs
(``out_scale[31]``, ``out_weight[14]`` and ``[15]`` of each partition), held at 0
by case analysis, each drive two loads (0.98 fF), where the check allows one.
B0's work list reads 1 hold endpoint at -1.1 ps at FF with B0's 10 ps
uncertainty and 126 pins over 110 ps at SS on t13, and 0 hold endpoints (worst
+7.0 ps) and 97 pins over 110 ps on h10.

The deck markers inside the partitions
--------------------------------------

The 102 M4.S.2 markers of t12 come from the partition's own layout, not from
the merge. Three macros (``g_bank[5]`` and ``g_bank[7]`` value banks and the
row-state macro) stand at x = 76.592 um, and a partition M5 supply strap is
centred at x = 76.632 um down their west edge. The macro grid puts a VIA45 on
each of their M4 supply strips at x = 76.666 um, whose M4 pad spans 76.643 to
76.689 um, and the router's M4 wires to the macros' west-edge signal pins end
at x = 76.604 um, 39 nm away. Since the macros have no layout in the GDS, the
deck sees these two shapes alone. There are 74 such places in each partition,
the same in h9b's and h10's GDS. In the merged GDS every shape at a marker
belongs to the partition's cell, the partition cell holds exactly the
partition GDS's shapes and the eight copies stand unrotated at their DEF
origins. The partition's own deck run finds none because it samples 46
windows, none of which covers those places. The fix belongs in the
partition's grid (the strap offset, or macro-grid vias kept clear of the pin
edge), which rebuilds the partition from its grid stage; it has not been made,
and h11 carries the same 74 places.

Results
-------

``signoff run signoff/sau_head.toml -j 6 --record`` on h11's final database
(12 min), after the ``sau_head:electrical`` row was removed:

.. code-block:: text

   PASS  electrical   slew/func/SS: 0 pins over; worst place10418/A 0.1438 ns (at most 0.15)
   PASS  slack        36 of 36 items passed
   PASS  clocks       port_skew/func/SS/clk: 0.033515 ns (at most 0.05555); 0 of 565 port registers over
                      slew/func/TT: 42.521 ps (at most 60); 0 of 5422 pins over
   PASS  ir           drop/VDD 0.39914 %, drop/VSS 0.41871 % (at most 0.5)
   SIGNOFF PASS sau_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - h10
     - h11
   * - Pins over 150 ps at SS
     - 3, worst 183.4 ps (a clock pin)
     - 0, worst 143.8 ps (a signal pin)
   * - Clock pins over 100 ps at SS
     - 8, worst 183.4 ps
     - 0
   * - Setup at SS / hold at FF (sign-off)
     - +11.7 / +12.0 ps
     - +15.3 / +6.6 ps
   * - Port registers from the all-register mean, SS / TT / FF
     - 40.0 / 46.3 / 50.7 ps
     - 33.5 / 37.0 / 38.5 ps
   * - Clock-pin slew at TT
     - 43.6 ps
     - 42.5 ps
   * - VDD / VSS drop
     - 0.400% / 0.418%
     - 0.399% / 0.419%
   * - Power at TT / cell area
     - 46.01 mW / 6,512.5 um2
     - 46.05 mW / 6,527.9 um2
   * - Sign-off
     - OPEN, 27 pass, electrical fails
     - PASS, 28 pass

On h11, ``make measure`` (SLVT 0%, hold-buffer share 4.97%), the partition's
``untimed-nets`` (97 nets, each from a tie or with one load) and
``scan-shift`` (4 chains, with the ICGx2 model) pass.

B0's ECO on h11 (both modes, at 4 threads) added 78 cells, resized 109 and
moved 30, 0.23% of 47,894 instances, and its guard found the 1,567 clock
cells and nets of A0's tree unchanged; no clock pin is on its list of pins
over 110 ps. Its route, final stage and sign-off have not run.

Not run
-------

The top has not been built on h11's views, so the top's levels check still
rests on h10 (FAIL), and flat timing, the IR sum and the top's scan shift
have not been run with h11. B0 was neither routed nor signed off at either
level. The whole ``make signoff`` from a clean checkout was not run.
