==================================
Macro checks with their 10% margin
==================================

The value banks and the row-state macro have typical views only, and the
specification (sections Timing budgets, and Clocks and modes) gives them 10%
on their timing: a bank input's budget of 963 ps counts the macro's setup as
55 ps, and B0's bank-pin hold estimate counts its hold requirement in the same
way. Up to commit cb0dc7d the constraints of both levels and both modes set
that 10% with ``set_timing_derate -cell_delay`` alone. That derates the
macros' delay arcs (clock to ``rd_out``) and leaves their check arcs, so every
setup and hold check at ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` of the
eight banks and at the row-state macro's inputs was timed against the
Liberty's 50 ps. Every figure of h12, t14, B0 on h12 and B0 on t14, and of the
clean ``make signoff`` at 62395d2, was timed so.

The constraints
===============

Commit efda10e adds to ``constraints/sau_head_func.sdc``,
``sau_head_shift.sdc``, ``sau_top_func.sdc`` and ``sau_top_shift.sdc``::

   set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
   set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

OpenSTA takes a hold check with the early factor, so the early factor is
1.10 as well: with 0.90 the hold requirement would shrink by 10%. A small
OpenSTA session (``sta``, the kit's ``fakeram_256x128`` Liberty, a 1,111 ps
clock, an input port into ``we_in`` with 500 ps of input delay, 0 for hold)
gave:

.. code-block:: text

   derates on the macro                        setup slack    hold slack
   the two -cell_delay lines only              561.0 ps       -50.0 ps
   plus -cell_check 1.10 early and late        556.0 ps       -55.0 ps

B0's margins, the hand-off SDC views (each a copy of the mode's constraint
files) and flat timing (which reads the top's constraints on the flat
netlist) take the lines from these files. The partition's Liberty views are
written without derates, as before, and the top derates them itself.

Flat timing now reports the macro input pins in a section of their own (worst
setup and hold path, pins with negative slack, pins without a check), which
its summary requires, and ``make bank-pins`` reports the same for one
partition from its views.

Run r1: the whole flow again
============================

The build folder of the earlier runs was not on this machine, so the routed
databases of h12 and t14 could not be timed again at once. ``make signoff``
was started from an empty build folder in a fresh clone of efda10e
(28 Dec 00:11, openroad at 8 threads for the partition), and beside it, at a
lower priority, the A0 partition's flow on cb0dc7d, whose scripts rebuild h12
(named h12-again below), to time h12 with and without the margin.

Synthesis is the same in both (the netlists differ only in source paths).
Timing-driven global placement reads the macros' check arcs, so from there on
the two layouts differ, a little at first:

.. code-block:: text

                                  r1 (margin on the checks)      h12-again (h12's scripts)
   global placement, final        4,163 overflow gcells           4,164
   tree and repair                setup -2.0 ps, hold +16.1 ps    setup -3.9 ps, hold +19.2 ps
   global route and repair        setup -143.4 ps, TNS -13.9 ns   setup -63.4 ps, TNS -8.8 ns
                                  hold -13.9 ps                   hold +19.3 ps
   detailed route                 2 h 21 min, 1 violation left    0 violations
   extracted, then swap to LVT    setup -146.5 to -52.1 ps,       setup -51.7 to +8.2 ps,
                                  hold -7.7 ps, 1,237 cells       hold -1.0 ps, 1,068 cells

The worst setup paths of r1 at global route ran from ``u_gather/land_bank[5]``
through a net that the router had detoured (``u_gather/_2523_``, 58.9 fF,
490.8 ps of transition at SS), which the routed repair stage's transition
repair takes up, and from ``out_ready`` into the output assembly's
``out_data`` registers. After the swap the latter were left, 40 endpoints
down to -52.1 ps:

.. code-block:: text

   out_ready (in)                             934.3   400.0 ps after the mean register's clock
   u_out_assembly/hold16799/Y  BUFx2          1000.8
   u_out_assembly/_2839_/Y     NOR2x2         1018.2
   u_out_assembly/hold19143/Y  HB4xp67        1113.9   95.7 ps of delay cell
   ... 12 cells ...
   u_out_assembly/out_data[243]$_DFF_P_/D     1568.9   required 1516.8, slack -52.1 ps

The two delay cells were put there by the tree stage's hold repair, on
placement parasitics. At FF the output registers behind ``out_ready`` are
clocked about 90 ps after the mean register (``wait_count[0]`` at 339.0 ps,
the mean register at 248.3 ps), so ``out_ready``, whose minimum input delay
is 0 from that mean, needs delay to hold there; the routed path still has
28.4 ps of hold through the HB4xp67. A cell's threshold can't buy that back,
and the delay cells are closed to every repair but hold repair.

The change (commit ea3f9c7): the routed repair stage sizes for setup before
its threshold swap, with the delay cells allowed (``repair_timing -setup
-setup_margin 5 -sequence "sizedown,sizeup,swap"``), and its hold repair
then restores hold with setup as the limit. The same sizing, tried on r1's
swapped database with its extraction: 2 cells resized (1 down, 1 up), setup
-52.1 to +9.1 ps, hold at ``u_out_assembly/wait_count[0]`` +4.2 ps; the one
hold failure left, -7.7 ps at a scan input of ``u_softmax/g_buffer[18]``,
was there before and is the hold repair's to clear. r1's make was stopped in
the routed repair stage and resumed on ea3f9c7 from that stage, every earlier
stage being up to date by content.

On ea3f9c7 the routed repair stage of r1 gave:

.. code-block:: text

   start              setup -52.1 ps, hold -7.7 ps, TNS -802.4 ps (the swap's extraction)
   transitions        97 cells added
   setup by sizing    40 endpoints failing; 2 cells resized (1 down, 1 up): setup +9.1 ps
   threshold swap     1 cell to LVT: setup +17.4 ps
   hold repair        2 endpoints, 2 delay cells
   route              23,147 violations after the first pass, 675 after the fourth

The stage's route, twelve passes as in the first detailed route, took
3 h 31 min (06:14 to 09:45) and left 29 violations (metal spacing, end of line
and cut spacing beside the clock nets of ``u_softmax``'s buffer, one at
``bank_rdata[35]``, and one short to VDD). Its own timing on a new
extraction, in the same session:

.. code-block:: text

   after the route    setup -18.3 ps, hold -7.2 ps (the stage's extraction)
   transitions        pins over the stage's 130 ps, worst route_long_buffer19439/A
                      at 305 ps and hold18917/Y (HB4xp67, on a scan input) at 211.8 ps

A new session on the stage's database, its SPEF and the flow's constraints
reads setup -1.7 ps (``u_softmax/current_reference_sum[24]``, a path from
``u_softmax/head_slot``) and the same hold of -7.2 ps. A new session that
reads the stage's database and extracts it again, as the stage does, reads
-1.7 ps too, so the stage's -18.3 ps comes from the state of its own session
(which had timed the nets on the previous stage's extraction and the
repairs' own estimates before the route),
not from its database or its extraction; which nets kept the old values was
not traced. The last-violation and swap stages each start from a new session.

Threshold swap after the last-violation stage
=============================================

The last-violation stage mends the router's markers, transitions and hold
and routes again, but leaves setup where it finds it. Commit 2d8a9f2 adds a
stage after it (``make swap-head``, ``flow/sau_head/route_swap.tcl``) on that
stage's wires and extraction, under the flow's constraints with a 140 ps
transition limit: an RVT cell on a path with less than 5 ps of setup, or the
driver of a net over 140 ps, goes to LVT where every path through it keeps
15 ps of hold. Clock nets and SLVT are left alone; the final stage reads the
stage's database. A swap keeps the cell's footprint and pins, so no wire
changes. Tried on r1's routed repair database with its extraction (the same
state one stage earlier, before any last-violation repair):

.. code-block:: text

   before     setup -1.7 ps, hold -7.2 ps
   swap       64 cells to LVT
   after      setup +7.3 ps, hold -7.2 ps; 21 pins still over 140 ps

The threshold alone does not cure the long wires: their drivers are the
last-violation stage's to size.

r1's last-violation stage began on 2d8a9f2 from a new session on the routed
repair database: setup -1.7 ps, hold -7.2 ps; 11 drivers sized up (BUFx6f to
BUFx24 and the like) for transitions, 3 hold buffers (hold +4.5 ps), 16 cells
added, 9 resized, 48 nets rerouted; its route then began again.

Macro input pins before and after the margin
============================================

``make bank-pins`` (the partition's views, one corner a session, the func
constraints named by ``BANK_SDC``) on h12-again's views, under the func
constraints of cb0dc7d (the check arcs at the Liberty's values) and of the
present commit:

.. code-block:: text

   h12-again views               setup at SS          hold at FF
   constraints of cb0dc7d        +189.1 ps            +8.9 ps
   present constraints           +184.1 ps            +3.9 ps
   pins with negative slack      0 of 1,177 in both   0 of 1,177 in both

The worst setup path runs from ``u_gather/idle`` into bank 1, the worst hold
path from ``u_gather/g_queue[1].u_queue/head_data[2]`` into bank 1's
``addr_in[4]``, where the library hold time reads 55.00 ps under the present
constraints. 17 pins have no check in either: ``wd_in[47]`` to ``wd_in[63]``
of the row-state macro, which the RTL ties to zero (the word's top 17 bits). At SS hold is
+88.4 and +83.4 ps, at FF setup +586.7 and +581.7 ps. h12 itself is not on
this machine; h12-again is its scripts on the same synthesis, and was not
compared with it file by file.

The same report in a session on r1's routed repair database (its SPEF, both
corners loaded in one session, so a preliminary reading): setup +185.2 and
+180.2 ps, hold +29.3 and +24.3 ps, again no pin negative.

``make test-bank-pins`` on h12-again's views stopped the report as it must,
with constraints that define no clock ("no macro input pin has a setup
check"). ``make test-flat-summary`` was seen to fail a synthetic report set
without the macro pin section (``func_SS FAIL: no section 'Macro input
pins'``); it runs on real flat reports once a top is built under the present
constraints.

r1's partition to its views and sign-off
=========================================

The last-violation stage on 2d8a9f2, after the start given above, routed
every signal net again (12 iterations, 15:13 to 18:10):

.. code-block:: text

   iteration          0       3      6     8     10    11    12
   markers            23,557  1,016  263   182   86    37    25
   after the route    setup -0.4 ps, hold +6.3 ps (the stage's session); 3 pins over 150 ps

The threshold-swap stage then moved 56 cells to LVT: setup -0.4 to +17.2 ps,
hold +6.3 ps, 3 pins still over 140 ps. Final, GDS and views followed.
``make bank-pins`` on those views: setup +185.7 ps at SS, hold +24.3 ps at FF
(``u_softmax/u_update/denominator_new[7]`` into the row-state macro, library
hold time 55.00), no pin failing. ``make signoff`` was stopped there, before
the top, since the partition has markers.

``signoff run signoff/sau_head.toml`` on that build (its own output folder):
**SIGNOFF FAIL**, 23 checks passed, five failed:

.. code-block:: text

   slack, corners     pass: setup +18.1 ps, hold +6.7 ps, 46.14 mW
   routing, lvs, drc  fail: the 25 router markers, all between x 21.7 and 28.1 um,
                      y 53.4 and 64.8 um (4 shorts, 2 V4 spacing in the deck)
   clocks             fail: port skew 56.9 ps at SS (limit 55.55), 5 of 565 port
                      registers, u_gather/request[7] and its neighbours on
                      clknet_leaf_74_clk_regs
   electrical         fail: u_gather/route_long_buffer19458/A at 153.3 ps (limit 150)

Causes, read from the layout and the paths:

* The markers lie in the channel between banks 2 and 3 (x 17.3 to 30.2 um),
  where the cells cover 84.3% of the area from y 52 to 66 um, among 21 clock
  gates and the gated clock nets of the softmax buffer and the gather stage;
  the same box in h12-again is as full (83.0%) and routed clean. r1's first
  route left 1 marker there and its routed repair stage 29.
* The late port registers: at global route their worst offset was already
  46.3 ps (the tree stage had left 20.1 ps on placement parasitics); the
  routed wires took the leaf to 58.4 ps in the flow's own reading.
* The slow pin ends a 36 um wire over banks 3 and 6, which abut, so no cell
  can stand along it. The last-violation stage had put a BUFx12f after the
  hold delay cell that drove it (no larger size of that cell); the swap took
  the buffer to LVT (157.4 to 153.3 ps). In a session on the swapped
  database, a BUFx24 in LVT on the same wire read 147.3 ps, and in RVT
  149.6 ps: the wire sets the transition.

Trials on r1's databases (sessions of their own, nothing written back):

* A route that keeps every wire, on the routed repair database (29 markers):
  258 markers after its first iteration and the same after the next two, in
  which the router leaves routed nets alone; stopped. The same with the wires
  of the 1,811 nets near the markers destroyed: 7,310 after the first
  iteration; stopped. The same on the last-violation database (25 markers):
  DRT-1231 (``u_softmax/g_buffer[20].weight[8]/D`` without an access point) at
  the end of its first iteration. A clean-up route on kept wires is no way
  out on this block.
* Port registers: the tree stage's register move (goal 45 ps, 20 um, at most
  20 loads a net) on the swapped database: 5 registers moved, worst offset
  58.4 to 54.0 ps, hold -9.1 ps before any repair, setup +16.0 ps.

The last-violation stage now moves such port registers on the routed wires
(goal 45 ps, nets within 30 um) before its other repairs, takes a BUFx24 in
LVT for each buffer that its transition repair adds, gives those nets and
the moved registers' clock nets new guides, routes with 20 iterations as
B0's last-violation stage does, and stops with an error if a marker is left
(``flow/route_markers.tcl``, shown failing by ``make test-route-markers``).
Its input, r1's routed repair database, is unchanged, so the stage runs
again from there. The stage's edits, tried up to its route on that input
(a copy of the script that stops there):

.. code-block:: text

   port registers     worst 59.6 ps from the mean, 18 over 45 ps (this reading)
   moves              13 registers, 7 clock nets, clock slew there 33.8 ps
   after              worst 56.0 ps, 5 over 45 ps: 4 on clknet_leaf_84_clk_regs
                      (u_out_assembly's free_slots and space_available), with
                      no earlier net within 30 um; the sign-off's own clock
                      arrivals put them 51.9 ps from its mean (542.3 against
                      490.4 ps at SS), under its 55.55 ps
   transitions        11 drivers sized, 9 BUFx24 in LVT added; one pin left over
                      140 ps, wire12916/A at 148.8 ps (a clock repeater's input,
                      which this repair leaves alone; under 150 ps at the sign-off)
   hold repair        6 delay cells: hold -13.9 to +5.4 ps; setup -1.7 ps (the
                      swap stage's to mend, as before)

The last-violation stage of 2d3959f on r1
=========================================

``make signoff`` resumed r1 on f7257c5 (the scripts of 2d3959f; f7257c5
changed a comment only) at 20:48 on 28 December, at the last-violation stage,
from the routed repair database. Its edits were those of the trial above: 13
port registers moved (worst 59.6 to 56.0 ps from the mean in its reading), 15
cells added, 9 resized, hold -7.2 to +5.4 ps, setup -1.7 ps. Its route of
every signal net, 20 passes, took 3 h 50 min:

.. code-block:: text

   pass      0       1      2      3      4    5    6    7    8    9   10
   markers   23,330  6,148  5,193  1,139  609  490  411  288  143  137  92
   pass      11  12  13  14  15  16  17  18  19  20
   markers   79  40  25  18  11  11  9   5   5   5

Passes 11 to 16 and 18 to 20 were the router's "guides tiles" passes, 17 an
optimization pass. The stage stopped on its marker guard ("5 routing markers
left"), kept the route as ``5_fix_rejected.odb``, and ``make signoff``
stopped there. The five markers, each against a fixed shape:

.. code-block:: text

   M3 spacing   net7752 to VDD                               x 22.68, y 58.0 um
   M3 short     net13072 to VDD                              x 22.59, y 58.0 um
   M3 spacing   u_softmax/g_buffer[14].u_buffer_gate/clock_balance12987 to VSS
                                                             x 22.49, y 46.4 um
   M2 spacing   u_softmax/_0591_ to bank 2's obstruction     x 17.26, y 47.3 and 51.6 um

The supply wires at x 22.5 to 22.7 um are the M3 pads of the via stacks from
the M2 rails to the M5 straps, one every 0.54 um. In h12-again's three routes
(first, routed repair, last violation) the passes after a stall were "stubborn
tiles" passes, and they took the last 32, 3 and 4 markers to 0; r1's stage
ended at its limit of 20 passes without one.

A session of its own on the rejected database (its own extraction, the
flow's constraints, no swap yet):

.. code-block:: text

   setup, hold        +0.5 ps, +4.1 ps
   port registers     worst 53.5 ps from the mean (56.0 before the route), the
                      same 4 of clknet_leaf_84_clk_regs and space_available
   over 150 ps        u_softmax/route_slew_buffer19484/A 156.5, fix_slew_buffer19578/A 155.0,
                      hold18917/Y 154.9, u_softmax/_3635_/Y 154.4, wire12916/A 153.4

The full route moved these pins: ``u_softmax/_3635_`` (an OAI22x1, which has
no larger size) drives 20 um to a buffer, and its net read 134.1 ps on the
stage's input (wire 5.4 fF) and 154.4 ps after the route (6.8 fF), so under
the stage's 140 ps it was left alone. The hold cell ``hold18917`` (HB4xp67)
drives the BUFx24 that the stage put after it, legalized 11 um away; the
stage timed that new net without a wire, and routed it reads 4.1 fF and
154.9 ps. ``wire12916/A``, the end of a 35 um clock wire from a BUFx5 in LVT,
read 148.8 ps before and 153.4 ps after; the stage leaves clock nets alone.

Commit f53d04f and the commit after it change the last-violation stages:

* Both (the partition's, and B0's at both levels) route to the router's own
  end, 64 passes, stopping at the first pass without a marker, as in
  h12-again's routes.
* The partition's stage repairs clock pins to 95 ps, as the repair stage
  does for B0, which holds every pin to 110 ps and may not touch the clock
  tree: the driver of a slow clock net is sized up, or a repeater goes
  halfway to its slow loads.

Tried on the same input up to the route (copies of the script that stop
there):

.. code-block:: text

   clock pins         wire12917 BUFx5 to BUFx24 in LVT, 148.8 to 118.7 ps at
                      wire12916/A; a BUFx24 repeater planned halfway, at x 47.2,
                      y 97.7 um over banks 3 and 6, was legalized at x 64.9,
                      y 98.0 um, beside its load, so the 35 um wire and its
                      118.7 ps stay on the repeater's input (under A0's 150 ps,
                      over B0's 110; not timed after the route)
   port registers     worst 57.1 ps from the mean before the route (56.0 without
                      the clock repair; on the rejected route the same registers
                      read 2.5 ps less after it than before)
   branch buffers     the tree stage's buffer sizing above the late registers
                      (BUFx12f and BUFx16f): 1 of 10 resized, 0.1 ps gained; not
                      kept

Two other changes were tried and not kept. A repair to 130 ps instead of
140 ps before the route buffered ``u_softmax/_3635_``'s net, and putting each
slow-wire buffer at its driver was to keep the weak drivers' wires short;
but the channel between banks 2 and 3 has no room: the legalizer took the
buffer after ``hold18917`` from its driver at x 18.3, y 46.2 um to x 13.2,
y 32.7 um (about 15 um from the driver, against about 12 um without the
move), and the one after ``u_softmax/_3635_`` 22 um, next to the load whose
wire it was to shorten (that trial, with all four changes and its placement:
15 cells added, 13 resized, largest move 26.1 um; hold -13.9 to +6.6 ps with
2 delay cells). The slow pins of r1's route lie in that channel, as
do its markers; the cells there cover 84% of the area. A cure at that spot
is in the placement (the density of the channel), upstream of every routed
stage. A first look at it: global placement of r1's partition from its scan
database, with the flow's arguments (4 threads, sessions of their own), with
and without a soft placement blockage of maximum density 60 over the channel
(``create_blockage``, x 17.26 to 30.22 um, y 35.86 to 119.86 um):

.. code-block:: text

                                        without      with the blockage
   channel between banks 2 and 3        55.7%        35.9%   (cell area, after global placement)
   the markers' box, y 52 to 66 um      62.0%        37.1%
   channel between banks 0 and 1        57.0%        60.5%
   channel between banks 6 and 7        50.6%        51.7%

The placer honours the blockage. The later stages (tree, repair, route) took
that box from 62.0% to 84.3% in r1; nothing after global placement was run
with the blockage.

B0's stages on r1's earlier partition
=====================================

To see B0's stages under the present constraints ahead of A0's sign-off,
``make b0-head`` ran in a folder of its own on a copy of r1's A0 partition as
built on 2d8a9f2 (the database whose ``signoff run`` failed above), beside the
last-violation stage. Its ECO, in function mode: 90 long nets buffered, 121
drivers sized, 41 slew buffers and 41 cells to LVT, setup +17.2 ps, then 6
hold cells; in shift mode one more long-net buffer. 0.41% of instances added
or moved (limit 2%), clock tree unchanged, hold +3.7 ps with B0's margins.
Its route of every net then ran far behind A0's routes:

.. code-block:: text

   pass      0       1       2      3      4      5      6      7      8
   markers   27,399  10,019  8,537  4,729  4,435  4,209  4,169  4,077  3,955

36 of the 90 long-net buffers were planned between x 17.3 and 30.2 um, the
column between banks 2 and 3 that holds the crowded spot above. The route's
count after pass 8 was 3,955; the route was stopped in its pass 9 at the end
of the working session, and its markers were not read.

Run r2: the channel kept open at placement
==========================================

r1's build folder was lost with its machine, so r1 could not go on from its
routed repair database. The cure for the channel between banks 2 and 3 went
into placement instead, and ``make signoff`` started again from an empty
build folder in a fresh clone (run r2, 29 December, 14:35, openroad at 8
threads for the partition).

The placement change (commit 0536b0a, then 3e387fc): a partial placement
blockage of maximum density 60% over the channel, x 17.26 to 30.22 um,
y 35.86 to 119.86 um, taken from the bank instances' edges, for global
placement only. On 0536b0a the blockage stayed in the database, and the
detailed placer, which reads any blockage that is not soft as closed to
cells, stopped with DPL-0036 on the cells that global placement had left
there. From 3e387fc the script takes the blockage away after global
placement, and r2 went on from that stage. Cell area in the boxes of the
trial above (tap cells counted, macros not):

.. code-block:: text

                                        global placement   tree and repair   last-violation stage
   channel between banks 2 and 3        36.0%              45.3%             46.0%
   the markers' box of r1, y 52 to 66   37.0%              48.2%             48.9%   (r1: 84.3%)
   channel between banks 0 and 1        60.8%              67.2%             67.4%
   channel between banks 6 and 7        51.6%              59.9%             60.9%

The readings at global placement are the trial's within 0.3 points.

The routed stages: route only what they touch
----------------------------------------------

Up to commit 3e387fc the routed repair and last-violation stages destroyed
every signal wire and routed the whole partition again along its guides,
since a route that kept the other wires had stopped with DRT-1231 (a pin
without an access point) on nets that the stage had not touched. That took
3 h 31 min and 3 h 50 min in r1. Commit d04187f routes only the touched nets
(new guides from the incremental global route) and keeps every other wire
(``flow/eco_route.tcl``). Where the router stops with DRT-1231, the pin's net
loses its wire too and the route starts again, up to eight times; any other
error stops the stage. The router's own end of 64 passes stays, and the
last-violation stage's marker guard with it. In r2 neither stage met
DRT-1231. Commit 409a3ac makes B0's route and last-violation stages route in
the same way.

The partition in r2
-------------------

.. code-block:: text

                                  r2                                r1
   tree and repair                setup -1.6 ps, hold +17.2 ps      setup -2.0 ps, hold +16.1 ps
   global route and repair        setup -38.3 ps, TNS -2.07 ns,     setup -143.4 ps, TNS -13.9 ns,
                                  hold +16.7 ps, 0 overflow         hold -13.9 ps
   detailed route                 47 min, 6 passes: 19,775 /        2 h 21 min, 1 marker left
                                  4,338 / 3,580 / 152 / 3 / 0
   extracted, then swap to LVT    setup -40.6 to +15.0 ps,          setup -146.5 to -52.1 ps,
                                  hold +2.7 ps, 804 cells           hold -7.7 ps, 1,237 cells
   routed repair stage            34 transition cells, 13 resized,  97 transition cells; 3 h 31 min,
                                  2 hold cells; 115 nets routed,    29 markers left
                                  6 passes (642 / 216 / 207 / 3 /
                                  3 / 0), 36 min in all;
                                  setup +13.8 ps, hold +6.2 ps
   last-violation stage           3 port registers moved (worst     13 moved, 15 added, 9 resized;
                                  48.3 to 39.0 ps from the mean),   3 h 50 min, 5 markers, rejected
                                  nothing added or resized; 3 nets
                                  routed, 5 passes (137 / 126 /
                                  126 / 3 / 0), 26 min in all;
                                  setup +14.2 ps, hold +6.1 ps
   swap                           0 cells, 0 pins over 140 ps       56 cells

The partition went from an empty build folder to its views in 2 h 40 min,
the placement stage's restart included. In the last-violation stage's
route, which touched 3 nets, the router read 137 markers after its first
pass: the kept wires read back with markers of their own, as B0's routes
had found on earlier layouts, and the router cleared them in its later
passes.

``signoff run signoff/sau_head.toml`` on r2's partition (a folder of its
own, before its pending rows were taken away): every check passed but the
record (wire length 358,063 um against release 1.0's 366,240, over 2%) and
the pending rows themselves, under which nothing failed:

.. code-block:: text

   slack, corners     setup +14.2 ps at SS, hold +6.1 ps at FF, 45.90 mW
   routing, lvs, drc  0 router markers; LVS passes; the deck passes on its 46 windows
   clocks             port registers 35.7 ps from the mean at SS (limit 55.55),
                      clock pin slew 32.0 ps at TT
   electrical         worst 128.8 ps at u_softmax/_3557_/C (limit 150)
   ir                 0.42% of drop

With the rows taken away, ``signoff run signoff/sau_head.toml --record`` on
the same build: **SIGNOFF PASS**, 27 checks passed (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), and ``runs/signoff.csv``
holds r2's partition figures. ``make bank-pins`` on its views: setup
+157.2 ps at SS (``g_bank[4]``, from ``u_drain/surv_rank[5]``), hold +16.6 ps
at FF, no pin failing, the same 17 row-state ``wd_in`` pins without a check
as above.

The top and B0 in r2
--------------------

``make signoff`` went on from the partition's views to the A0 top and the B0
partition side by side (openroad at 4 threads each):

.. code-block:: text

   A0 top                         global route: setup +21.4 ps, hold +7.8 ps;
                                  detailed route 58 min, 5 passes (7,122 / 873 /
                                  395 / 4 / 0); extracted, then swap to LVT:
                                  setup -74.7 to +19.0 ps, hold -49.5 ps, 139 cells;
                                  routed repair stage: 445 cells added (243 hold
                                  buffers, 56 input-hold cells), 1,014 nets routed
                                  along new guides with the other wires kept
                                  (commit 0be49fc), 440 markers after its first pass
   B0 partition, ECO              0.17% of instances added or moved (58 added,
                                  24 moved, 204 resized; limit 2%), clock tree
                                  unchanged, setup +27.6 ps, hold +8.8 ps
   B0 partition, route            609 nets, other wires kept: 48 min, 7 passes
                                  (2,848 / 272 / 218 / 4 / 1 / 1 / 0)
   B0 partition, last violations  15 cells added, 4 resized, 154 cells moved by
                                  the shift legalization (farthest 2.17 um), 362
                                  nets to route

B0's last-violation stage on 409a3ac routed those 362 nets with the other
wires kept. The router found thousands of nets whose pins its guides did not
reach ("pin not visited", then 8,743 "checkConnectivity break" lines, scan
enable and fill nets among them) and crashed with a segmentation fault in
its first pass. The partition's two stages and B0's route stage, on the same
code, had not met this. Its cause was not traced. Commit 5a7795b takes B0's last-violation
stage back to routing every signal net along its guides, as it did when B0
last signed off, and that route was running at the end of the working
session. It reached 0 markers in 6 passes (20,424 / 4,500 / 3,796 / 154 /
3 / 0). The stage's own reading after it: setup +20.3 ps, hold +8.5 ps. B0's
threshold-swap stage then stopped on its guard with 22 pins over B0's 110 ps
(setup +26.8 ps, hold +8.5 ps), most of them in ``u_softmax``, the worst
``u_softmax/_3477_/B`` at 155.5 ps and ``u_softmax/_3473_/Y`` at 153.0 ps:
the full reroute lays those nets longer than the stage's repair timed them.

The A0 top's routed repair stage routed its 1,014 touched nets with the other
wires kept to 0 markers in 4 passes (440 / 194 / 196 / 0; its first pass
over 20 minutes at 4 threads). On its own extraction: setup -18.2 ps
(TNS -21.9 ps), hold +3.1 ps, port registers -24.9 to +35.0 ps from the mean.
The final stage's report read setup -0.7 ps. The top reached its views.
``signoff run signoff/sau_top.toml`` on them without the deck and the
front-end checks (``--only``, a folder of its own): 15 checks passed, slack
failed: setup -8.2 ps at SS in function mode on 1 of 15,896 endpoints,
``fill_data[94]`` to ``fill_data_q[94]``, a fill input whose path holds the
delay cells that the stage puts in for hold at FF; routing, LVS, clocks and
electrical passed.

State
=====

Under the present constraints the A0 partition is signed off (run r2,
SIGNOFF PASS, 27 checks, its figures in ``runs/signoff.csv``), with no bank
or row-state pin failing. r2's A0 top reached its views and fails setup by
8.2 ps on one fill input in a sign-off run without the deck; r2's B0 partition stopped in its swap stage with 22 pins over
110 ps;
the B0 top, the four ``signoff run --record``\ s of ``make signoff``, flat
timing, the IR sum and the other project checks have not run under the
present constraints. Every stage is stamped by its inputs' content, so
``make signoff`` goes on from where r2 stopped.
