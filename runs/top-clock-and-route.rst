=======================================
sau_top clock tree, route and sign-off
=======================================

Run t3 left the top at global route with 1.9 ns of clock latency at SS, setup
-417.8 ps and hold -179.5 ps. We read the clock paths of that database and of
five tree and global-route variants (run t4, a to e) before routing the top
(run t5). Every variant was built by ``make`` from the committed scripts of its
time, on the partition views of the routed partition, with 4 threads.

Where the latency came from
---------------------------

The builder hangs the partitions and the output stages' clock gates on one
macro tree and delays the register tree to meet the partitions' insertion
(502 ps at SS). Three things made that slow:

* Each delay chain was placed between two spots about 330 um apart, so one
  chain crossed the die four times, at about 180 ps a crossing at SS.
* The gated branches got a delay chain as long as the register tree's, so the
  out_stage registers came out about 450 ps behind the ungated ones (register
  arrivals spread from 1,171 to 1,652 ps at SS).
* Horizontal M6 exists only in the north and south bands, because the
  partitions own M1 to M6, and the global router sent long clock nets up and
  down over the partitions on M7 (the feed net had 93 um of pins and 340 um of
  wire, one trunk net 196 um and 596 um).

Changes
-------

``flow/sau_top/delay_chains.tcl`` gathers each chain's buffers beside its load
and then trims every chain, in order of arrival, to the partitions' register
arrival (pin arrival plus the view's insertion), removing or adding buffers of
the chain's own kind. ``repair_clock_nets -max_wire_length 120`` then splits
the long hops, and clock repeaters are sized to ``BUFx16f``. Clock nets route
on M6 to M8, and M8 crosses the partitions between the supply straps. Setup and
hold are repaired again on global-route parasitics, and setup once more on the
routed, extracted layout by threshold swap (``flow/vt_swap.tcl``).

.. code-block:: text

   variant                         tree stage                 global route, before repair
                                   offset   setup   hold      top mean SS   offset   setup    hold
   t3 (old scripts)                 145     -204.8  -56.4     1,915          156     -417.8   -179.5
   t4a  120 um repeaters            129     -237.3  +10.8     1,590          260     -788.9   -550.7
   t4b  + chains trimmed             66     -104.7  +10.0     1,442           88     -650.3   -540.5
   t4c  + chains gathered           190     -129.8  -25.9     1,746          138     -329.5   -399.1
   t4d  + trim after gathering,      36     -100.9   -2.0     1,094           30      -67.0    -24.9
        clock on M6 to M8
   t4e  + repair at global route     36     -100.9   -2.0     1,094           30      -52.0     +5.5 (after repair)

   offset: largest partition clock offset in ps at SS; times in ps; hold buffers 10,355 (t4a), 2,649 (t4b), 2,912 (t4d)

Run t5, routed
--------------

.. code-block:: text

   tree stage      18 delay buffers removed, partition offset 45.5 ps, 2,563 hold buffers
   global route    339,920 um, overflow 0; after repair setup -46.9 ps, hold +13.5 ps, 1,566 more hold buffers
   detailed route  31 min 56 s on 8 threads, 6 iterations, violations 7,653, 937, 521, 30, 28, 0
   threshold swap  extracted setup -86.0 ps, 519 cells to LVT, then +26.6 ps
   final           top mean 1,035 ps at SS and 599 ps at FF, partitions -38.0 to +17.3 ps at SS
                   setup +26.6 ps at SS, hold -17.3 ps

The routed picture is ``runs/sau_top/routed.png``. The sign-off of this layout
is in the section below.

Sign-off, run t5
----------------

``signoff run signoff/sau_top.toml -j 8`` took 34 minutes, most of it in the
DRC deck over the merged GDS. Against the previous pending list it gave SIGNOFF
FAIL, mostly because checks that had nothing to judge before now pass
(placement, grid, macros, power, equiv, rtl, gatesim, lvs, ir, corners and
parasitics). What failed:

.. code-block:: text

   structure   19 constant outputs and 34 unread inputs of the AHB-Lite port not listed
   crossings   52 crossings with no [[crossing]] entry
   routing     top_layer: 262 nets above M7, the clock on M8
   drc         M8.S.4: 1, M8.S.5: 16, clock wires beside the supply straps
   slack       hold/func/FF -0.004451 ns at score_valid; hold/shift/SS -0.053716 ns at scan_in[32];
               removal/shift/SS -0.064222 ns, rst_n to the reset synchronizer; setup +0.025424 ns
   clocks      port_skew/func/SS 0.17147 ns at the output stages' spare registers; clock slew 68.9 ps at TT
   electrical  5 pins over 150 ps, worst 0.2155 ns at wire13768/A
   levels      the partition's run says FAIL
   figures     synth_cells=20721 cell_area_um2=4736 wire_length_um=2.9253e+05 power_mw=376.45

The structure and crossing entries are now in ``signoff/sau_top.toml``, each
with its reason, and ``signoff run --only structure,crossings`` passes them on
this database. The clock on M8 breaks the top's M7 layer limit, which we found
only here. A variant with the clock on M6 and M7 and no double-spacing rule
(run t6) stopped in global route with GRT-0183 (heap underflow on a repaired
net), after reading -290.5 ps setup and -203.4 ps hold before repair, so t5
stands with the layer miss on the pending list and the scripts are those of t5.

Project checks on t5
--------------------

.. code-block:: text

   make scan-shift-top    PASS, 36 chains, 4 min 20 s (partition chains 1,386 and 1,384 flops, top 2,349, 2,349, 2,350 and 28)
   make flat-timing       FAIL, 14 min 7 s; slack in ns
                          run        setup_ws  hold_ws  setup_in  hold_out
                          func_SS     -0.0249  -0.0137   -0.0249   -0.0137
                          shift_SS     0.4526  -0.0922    2.4332   -0.0137
                          func_FF      0.2764  -0.0143    0.4817   -0.0143
                          shift_FF     0.7789  -0.0686    3.1578   -0.0143
                          func_TT      0.2020  -0.0138    0.2990   -0.0110
                          shift_TT     0.6624  -0.0810    2.8951   -0.0110
   make ir-sum            FAIL, VSS 0.900% + 2.286% = 3.186% against 3%; VDD 0.446% + 2.271% = 2.717%
   make measure           SLVT 0% of the partition's cells, hold buffers 4.80% of its cell area, channels 8.288 um
