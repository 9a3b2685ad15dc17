======================================================
Port-register window at the partition (runs h10, h10b)
======================================================

The sign-off holds every register on a port path within 55.6 ps (5% of the
period) of the mean clock arrival of all the clock's registers at SS, 5,422
flop clock pins in the partition with the clock gates and macros left out.
Run h9's port registers lay 466.7 to 554.4 ps against a mean of 472.5 ps:
their spread fitted the window but the group sat 47 ps late, and the first
three attempts had balanced them round their own mean. Run h10 is the fourth
attempt, which aims at the all-register mean, carried from the tree stage to
a routed and signed-off partition. h10's stages ran at 8 threads from h9b's
placement, h10b's at 3, beside other runs.

The tree stage
--------------

``flow/port_tree.tcl`` works on the tree that the tree builder and the
existing delay chain leave. It takes the registers as the sign-off counts them
and, at each step, the cost of the port registers that lie beyond a 15 ps goal:

* the clock buffers above late port registers are tried at BUFx12f and
  BUFx16f and kept where the cost falls (22 of 43 sized up, most of them the
  long-wire repeaters that the tree's wire repair had left at BUFx3 to BUFx6f);
* a buffer below a long-wire repeater is tried on the repeater's input net,
  one stage higher (6 of 29 moved, 2 repeaters left without loads removed);
* a late register still outside goes to a nearby net of its own branch (1
  moved), and an early one gets a BUFx2 of its own (5 added).

.. code-block:: text

   Port registers after the tree: 5422 registers, mean 518.4 ps; 562 port registers 472.0 to 587.7 ps, worst 69.2 ps from the mean, 201 over 30.0 ps
   Port registers after the branch work: 5422 registers, mean 513.6 ps; 562 port registers 497.6 to 528.6 ps, worst 16.0 ps from the mean, 0 over 30.0 ps
   Port registers at global route: 5422 registers, mean 538.6 ps; 562 port registers 516.6 to 588.8 ps, worst 50.2 ps from the mean, 24 over 30.0 ps

Global route reads the south-west branch later than the placement estimate.
There the bypass put ``wire12821`` on the net of ``max_length12823``, 56.8 um
away, and that stage reads 30.9 ps on placement parasitics and 75.6 ps on
global-route parasitics, so ``u_head_ctl/desc_row`` on ``clknet_leaf_85_clk_regs``
is the worst group at 50.2 ps. Run h10b tried the same stage with bypasses
held to 30 um. No buffer was then moved (26 of the 29 candidates lie 30.1 um
or more from the new driver, and the other three did not lower the cost), the
stage reached 33.0 ps with 44 registers over 30 ps and moved 18 registers to
other nets, and global route ended with an overflow of 48 on M4 and M5. That
run was stopped at global route, and h10 keeps the bypasses.

After detailed routing (0 violations) and the threshold swap, on the extracted
parasitics at SS with the function mode's constraints:

.. code-block:: text

   Port registers routed: 5422 registers, mean 507.6 ps; 562 port registers 486.7 to 550.7 ps, worst 43.1 ps from the mean, 0 over 55.5 ps
     +43.1 ps u_head_ctl/desc_row[0]$_DFFE_PP_/CLK on clknet_leaf_85_clk_regs

Clock-pin slew at TT
--------------------

h9b's 110 clock pins over 60 ps at TT were all on seven nets, each a BUFx2 of
the old balance procedure (``port_delay``) driving 14 to 16 early port
registers over up to 21 um (worst ``port_delay_net12926``, 74.4 ps). The new
stage delays an early register with a BUFx2 of its own, so no small buffer
drives a leaf net.

The hold stage's route
----------------------

The hold stage on h10 added 107 transition cells (88 long nets buffered
halfway), 2 delay cells for hold, resized 59 cells and rerouted 277 nets. Its
ECO route, which kept the other nets' wires, stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gather/staged_a\[33\]$_DFF_P_/SE does not have access point

This is the stop that the top's hold stage and revision B0's route had met.
The stage now removes every signal wire after the incremental global route
and routes the partition again along the saved guides, as those two do.

Result
------

The first detailed route reached 0 violations in its ninth pass (23,699,
4,935, 4,275, 407, 124, 96, 32, 32, 0), 100 min, and the hold stage's route
in its twelfth (22,911, 5,065, 4,132, 412, 96, 36, 4, 3, 2, 2, 2, 0), the
stage taking 104 min. ``signoff run signoff/sau_head.toml -j 6`` on h10's
final database took 15 min:

.. code-block:: text

   PASS  clocks       port_skew/func/SS/clk: 0.040046 ns (at most 0.05555), u_out_assembly/write_pointer[1] at 0.5093, mean 0.4692
                      port_skew/func/TT/clk: 0.046255 ns; port_skew/func/FF/clk: 0.050698 ns; 0 of 565 port registers over
                      slew/func/TT: 43.639 ps (at most 60), u_gather/staged_b[1]$_DFF_P_/CLK; 0 of 5422 pins over
   FAIL  electrical   slew/func/SS: 3 pins over; worst wire12825/A 0.1834 ns (at most 0.15), u_topk_array/_13786_/A 0.1653 ns
   SIGNOFF FAIL sau_head (not signed off): 27 passed; failed: clocks, electrical

The clocks check failed only on its pending row, which is removed. The
electrical check is new on this run and has a pending row now.

.. list-table::
   :header-rows: 1

   * - Figure
     - h9b
     - h10
   * - Port registers from the all-register mean, SS / TT / FF
     - 82.9 ps, 143 over / 62.2 ps / not read
     - 40.0 / 46.3 / 50.7 ps, 0 over
   * - Clock-pin slew at TT
     - 74.4 ps on 110 pins
     - 43.6 ps, 0 over
   * - Setup at SS / hold at FF (sign-off)
     - +17.9 / +12.5 ps
     - +11.7 / +12.0 ps
   * - Pins over 150 ps at SS
     - 0, worst 129.4 ps
     - 3, worst 183.4 ps
   * - VDD / VSS drop
     - 0.407% / 0.418%
     - 0.400% / 0.418%
   * - Power at TT
     - 45.93 mW
     - 46.01 mW
   * - Cell area
     - 6,541.6 um2
     - 6,512.5 um2

The three slow pins are on two nets. ``clknet_3_2_0_clk_regs`` is a clock net
from ``clkbuf_3_2_0_clk_regs`` (29, 79) to ``wire12825`` (64, 91), 47 um
apart, that extracts at 29.7 fF of wire: the router took it a long way round,
and it read 162.4 ps after the first route and 183.4 ps after the hold stage's
full route. The repair stage never changes a clock net, so it was left. The
other is ``net9369``, whose halfway buffer (``route_long_buffer19470``) was
asked for at (52.6, 182.2) and stands at (66, 182), beside one of its three
loads, so that it still drives two loads 40 um away (where it moved has not
been traced); the stage times new nets without wires and passed it. Both
need a fix in the stage: clock nets over the limit sized or split in A0 (where
the tree may change), and the new nets timed on an estimate. Note also that
revision B0 reads the same clock net (next section), so A0's tree must meet
110 ps on its own.

Revision B0 on h10
------------------

B0's ECO now sources A0's transition repair, tells clock nets by the timer's
clock network, swaps thresholds after its fixes and stops if any clock-tree
cell or clock net changed. A0's own test looked nets up by the timer's name,
which carries an escaped divider on the gated clocks' nets, so it missed them
and B0 on h9 sized a tree buffer on ``u_gather/stage_b_clk``. On h10 the ECO
(both modes, 3 min at 4 threads) added 69 cells, resized 79 and moved 26, 0.20%
of 47,796 instances, and the guard counted 1,553 clock cells and nets, none
changed. Six clock pins stay over B0's 110 ps at SS, all on A0's tree:

.. code-block:: text

   wire12825/A                           110.0  183.4  -73.4 (VIOLATED)
   u_gather/u_stage_b_gate/u_icg/CLK     110.0  124.1  -14.1 (VIOLATED)
   wire12826/A                           110.0  123.4  -13.4 (VIOLATED)
   wire12821/A                           110.0  117.9   -7.9 (VIOLATED)

``wire12826`` and ``wire12821`` are two of the buffers that the port-register
stage moved above a long-wire repeater, so the bypass lengthens nets that B0
then may not touch. The guard's bad input (``tests/b0/clock_guard.tcl``, a
clock-net test that finds nothing and 80 fF more on one leaf) made the ECO
stop with 21 clock cells and nets changed, and only the rejected database was
written. B0's route (about 15 GB and 2 h at 4 threads) did not run on h10.

Not run
-------

The top has not been built on h10's views. ``make untimed-nets``,
``make scan-shift`` and ``make measure`` were not rerun on h10.
