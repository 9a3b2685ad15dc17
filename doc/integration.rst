===============================
Axbridge SAU integration notes
===============================

The SAU is delivered as one hard macro, ``sau_top``, with a die of
828.738 x 258.39 um. It holds eight copies of the hardened head partition
``sau_head`` in one row, with the AHB-Lite slave, the sequencer and the port
stages around them, and the accelerator places one ``sau_top`` per attention
core. Signals of the top use M1 to M7 and its supply comes in on M8 and M9.
The behaviour at the pins is given in *Axbridge SAU interface*, and the
floorplan, power and budgets in *Axbridge SAU specification*, sections
Floorplan and clocking, Power and Timing budgets.

Two revisions are handed over at both levels. A0 is the design as built by
the flow, and B0 is an ECO on the routed A0 databases that meets a tighter
hold margin and transition limit (section Revision B0 below).

Status
======

The constraints now give the two SRAM macros their 10% on their setup and
hold checks as well as on their delays (run record *Macro checks with their
10% margin*). Neither revision has been signed off under them yet; every
figure in these notes was timed with the 10% on the macros' delays only, which
held their checks to the Liberty's 50 ps.

Release 1.0, under those earlier constraints: both revisions pass ``signoff
run`` at both levels, and every project check passes, in one whole ``make
signoff`` from a clean checkout at commit 62395d2 (run record *make signoff
from a clean checkout*, section *The run on the present scripts*). Every
figure in these notes names the run it comes from, and the runs differ as
follows.

.. list-table::
   :header-rows: 1

   * - Runs
     - What they are
     - Outline
   * - h12, t14
     - Revision A0, built stage by stage with the committed scripts:
       SIGNOFF PASS at both levels (t14 on h12's views).
     - the outlines in this document
   * - B0 on h12, B0 on t14
     - Revision B0, the ECO stages on h12 and t14, built stage by stage:
       SIGNOFF PASS at both levels (B0 on t14 on the B0 partition's views).
     - same as A0
   * - ``make signoff`` at 62395d2
     - The whole target in a clean checkout. It rebuilt h12, t14, B0 on h12
       and B0 on t14 byte for byte but for date stamps in SPEF and GDS, and
       its four sign-off runs recorded their figures to the last digit.
     - same as above
   * - r1
     - The whole ``make signoff`` under the present constraints, from an
       empty build folder; not signed off (run record *Macro checks with
       their 10% margin*).
     - same as above
   * - r2
     - The whole ``make signoff`` under the present constraints, from an
       empty build folder, with the channel between banks 2 and 3 kept open
       at global placement: the A0 partition signs off (SIGNOFF PASS); the
       other levels have not yet (run record *Macro checks with their 10%
       margin*).
     - same as above
   * - r3
     - The partition's stages and then ``make signoff`` from an empty build
       folder, after the change to ``make signoff`` and to B0's
       last-violation route: the A0 partition again with r2's figures; the
       other levels had not finished (run record *B0 route with kept wires,
       and make signoff by level*).
     - same as above
   * - r4, r4t
     - The whole ``make signoff`` from an empty build folder on dc59a2f, and
       r4's A0 top again from its routed repair stage with the swap stage of
       29c9d4f (r4t): the A0 partition signs off; the A0 top passed the
       28 sign-off checks that had finished, with its deck still running, and
       misses the untimed-net check;
       revision B0 was not built (run record *B0 route with kept wires, and
       make signoff by level*).
     - same as above
   * - h7, t8
     - The whole ``make signoff`` before the fixed outlines. Both levels
       ended SIGNOFF OPEN.
     - the earlier outlines (partition 84.92 x 255.15 um, top
       759.294 x 285.39 um)
   * - Trials
     - Single stages run on earlier databases to try a change, for example
       the top's clock trunk on t8's placement. Their figures stop at the
       stage named.
     - as the database they read

Outlines
========

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Area limit
   * - ``sau_head``
     - 93.88 x 228.15 (21,419 um2)
     - 92.80 x 227.07, 1:2.45
     - 21,900 um2
   * - ``sau_top``
     - 828.738 x 258.39 (214,138 um2)
     - 827.658 x 257.31
     - 219,000 um2

Both outlines are fixed numbers in the floorplan scripts, so a new synthesis
moves utilization and never the outline. The top's floorplan stops with an
error if the partition abstract is not 93.88 x 228.15 um.

The eight partitions stand in one row, all in R0, on a pitch of 101.952 um,
and partition ``h`` has its lower left corner at (20.16 + 101.952h, 14.976) um.
The pitch is a multiple of 0.576 um and the row sits on a 0.192 um step in y,
so the partitions' edge pins meet the top's M3 to M7 tracks. The channels
between partitions are 8.072 um wide (the limit is 10 um) and hold only wires
and repeaters. West of the row is a 20.16 um column for the AHB slave, the
sequencer and the west pins. The north band (15.264 um) holds the score
registers and the fill broadcast, and the south band (14.976 um) holds each
head's output stage right below its partition.

Inside a partition the eight value banks stand in four columns with two bank
channels of 12.96 um between them (channel B measures 12.93 um after the tool
snaps the core to its sites). These channels belong to the partition and are
not routing channels of the top.

Pins
====

Every signal pin of both levels is on the die edge. North and south pins are
on M5 and west pins on M4. The positions below were read from the pin
databases of h8 and t9, which have the fixed outlines.

``sau_top``
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (t9)
   * - North
     - M5
     - ``score_data``, head ``h``'s 64 bits each right above the partition's
       own ``score_data`` pin
     - x = 55.9 to 797.8 um
   * - North, center
     - M5
     - ``score_valid``, ``score_ready``, ``fill_valid``, ``fill_ready``,
       ``fill_addr``, ``fill_data``, in a 60 um window at the middle of the
       edge
     - x = 407.5 to 421.2 um
   * - South
     - M5
     - ``out_*`` of head ``h``, each bit right below the partition pin that
       feeds its output stage
     - x = 21.3 to 809.3 um
   * - West
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - y = 16.4 to 124.9 um
   * - West
     - M4
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - y = 135.1 to 135.4 um
   * - West
     - M4
     - AHB-Lite (``hsel`` to ``hresp``)
     - y = 165.0 to 257.6 um

Head ``h``'s bits of a per-head bus are bits ``w * h`` to ``w * h + w - 1``,
where ``w`` is the width of one head's field (for example ``out_weight[31:16]``
for head 1). Because every output and score bit stands over its partition, the
accelerator's score engine and matrix engine see the eight heads side by side
along the north and south edges, in head order from west to east.

``sau_head``
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (h8)
   * - North
     - M5
     - ``fill_data[63:0]``, then ``fill_valid``, ``fill_addr``,
       ``score_valid`` and ``score_data[63:0]`` in the middle, then
       ``fill_data[127:64]``
     - x = 1.2 to 92.7 um, score at 35.7 to 64.0 um
   * - South
     - M5
     - ``out_data``, ``out_weight``, ``out_scale``, ``out_row``, the flags,
       ``out_valid`` and ``out_ready``, west of the row-state macro
     - x = 1.1 to 75.5 um
   * - West, south band
     - M4
     - ``scan_en``, ``test_mode``, chains 2 and 3, then ``ctl_*``,
       ``sts_credit``, ``sts_idle``, ``rst_n`` and ``clk`` at the top of the
       band
     - y = 1.3 to 31.8 um (``clk`` at 31.8 um)
   * - West, north band
     - M4
     - ``scan_in`` and ``scan_out`` of chains 0 and 1
     - y = 206 to 210 um

Partition supply pins are on M6, and the top's on M9.

Clocks and latency
==================

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 5.0 ns (200 MHz)
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 5.0 ns

Each level's port budgets count from the mean clock arrival at its own port
registers, so the clock latency that a level presents is part of its
interface. The views give it as the clock pin's minimum and maximum
clock-tree path.

The partition presents its ``clk`` insertion to the top. The top drives each
partition's ``clk`` pin so that the pin arrival plus that insertion equals the
mean arrival at the top's own port registers, and the port registers on both
sides of the boundary then see the same clock. The top's clock trunk does this
by trimming the delay chain of every register group to the mean partition pin
arrival plus the partition's insertion, measured at SS on placement
parasitics at the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - Partition ``clk`` insertion, view minimum to maximum
     - 363.7 to 570.5 ps
     - 203.3 to 313.5 ps
     - h12's views
   * - Partition insertion used by the top (mean of the two)
     - 465.0 ps
     - 255.2 ps
     - h12's views, as read by t14
   * - Arrival at the partitions' ``clk`` pins
     - 521.6 to 540.2 ps
     - 321.9 to 338.3 ps
     - t14, final extraction
   * - Top register mean that the partitions are balanced to
     - 963.8 ps
     - 561.3 ps
     - t14, final extraction
   * - Partition offset (pin arrival plus insertion, less that mean)
     - +22.8 to +41.4 ps
     - +15.9 to +32.3 ps
     - t14, final extraction

At TT the partition's view gives 264.8 to 407.3 ps (h12).

The top in turn presents its own insertion to the accelerator. Its views of
t8 give ``clk`` at 500.2 to 1,182.0 ps at SS, 308.3 to 350.2 ps at FF and
380.1 to 874.4 ps at TT, and ``hclk`` at 64.0 to 68.0 ps at SS, 37.5 to
40.5 ps at FF and 47.2 to 50.6 ps at TT. The accelerator must launch and
capture the SAU's links against the top's port-register mean, which was
1,096 ps at SS in t8, and not against the ``clk`` port. The constraints set
no source latency at ``clk`` or ``hclk``.

The top's figures above come from t8's views, written before the views
dropped the flow's derates. The views of t14 have been written but their
clock paths have not been read back for this table, so the top's figures will
change. The partition's figures are from h12's views.

Port budgets
============

A budget is the input or output delay outside the level in the func mode,
counted from the mean clock arrival at that level's port registers. Minimum
delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF, at both levels. The port registers of each level must lie within
55.6 ps of their mean at SS, which is the sign-off's port-skew window.

.. list-table::
   :header-rows: 1

   * - ``sau_top`` ports
     - Clock
     - func
     - shift
   * - Score (``score_*``)
     - ``clk``
     - 400 ps
     - 1,000 ps
   * - Fill (``fill_*``)
     - ``clk``
     - 550 ps
     - 1,000 ps
   * - Output (``out_*``)
     - ``clk``
     - 450 ps
     - 1,000 ps
   * - AHB-Lite and ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, and ``hclk`` for bit 35
     - 1,000 ps, held by case analysis
     - 1,000 ps
   * - ``rst_n``
     - ``clk``
     - at most 1,111 ps to the reset synchronizer, no hold check
     - 1,000 ps

The handshake signal that runs against a link takes that link's budget
(``score_ready`` 400 ps, ``fill_ready`` 550 ps, ``out_ready`` 450 ps).

.. list-table::
   :header-rows: 1

   * - ``sau_head`` ports
     - Outside the partition, func
     - Left inside, func
     - shift
   * - Registered inputs and outputs
     - 400 ps
     - 678 ps
     - 1,000 ps
   * - ``out_ready``, used directly inside
     - 400 ps
     - 678 ps to the output register
     - 1,000 ps
   * - ``rst_n`` (the top's synchronized reset)
     - 400 ps
     - 678 ps
     - 1,000 ps

These are the budgets in the partition's constraints and sign-off
configuration. Each side of a boundary path gets 400 ps of the 1,078 ps left
after setup uncertainty, and the other 278 ps cover the skew between the two
levels' trees and the wire across the band. The top's side needs only a
flop's clock to output and under 50 um of wire, because its port registers
stand in the bands right beside the partition edge.

Resets
======

Both clocks must run while their resets are asserted, because every flop
outside the reset synchronizers resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - at any time, asynchronous to ``clk``
     - through the core reset synchronizer, two ``clk`` edges later inside
     - 16 ``clk`` cycles and 2 ``hclk`` cycles
   * - ``hresetn``
     - synchronous to ``hclk``
     - synchronous to ``hclk``, used directly
     - 4 ``hclk`` cycles and 2 ``clk`` cycles

A link can still take a beat at the first ``clk`` edge with ``rst_n`` low
(*Axbridge SAU interface*, section Resets). After that edge ``score_ready``,
``fill_ready`` and every ``out_valid`` are low, so no link takes a beat. While
``hresetn`` is low the slave takes no transfer. In the shift mode
``test_mode`` bypasses the reset synchronizer, and ``rst_n`` is then a
synchronous input timed like the other test pins.

A partition's ``rst_n`` is never driven from the unit's port. It is the top's
synchronized reset and acts as a synchronous reset inside the partition, one
edge late, since the partition registers it like every input.

Scan
====

The unit has 36 scan chains, each with its own ``scan_in`` and ``scan_out``
bit on the west edge. Bit ``4h + c`` is chain ``c`` of partition ``h``, bits
32 to 34 are the top's chains on ``clk``, and bit 35 is the top's chain on
``hclk``. A partition chain runs from its top port straight to the partition
and back, so every chain holds one clock domain. Every ``scan_out`` passes an
AND gate with ``scan_en`` beside its pin, so it is low in the func mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops
   * - ``sau_head``
     - 4 (``scan_in[3:0]``), chains 0 and 1 in the north band, 2 and 3 in the
       south band
     - ``clk``
     - 1,386, 1,386, 1,386 and 1,384 (an earlier partition run, before
       constant folding)
   * - ``sau_top``
     - 3 on ``clk`` (bits 32 to 34), 1 on ``hclk`` (bit 35)
     - ``clk``, ``hclk``
     - 7,076 in all in t8 (2,349, 2,349, 2,350 and 28 in t5)

Shift runs at 200 MHz at most with ``scan_en`` and ``test_mode`` high, which
also turns every clock gate on and bypasses the reset synchronizers. The
reset synchronizers and the first stage of each synchronizer are on no chain.
The ASAP7 scan flop has only an inverting output, so a chain of odd length
returns its input inverted. Chains are stitched by location after global
placement, so their lengths change with every placement, and the chain report
of ``make scan-shift`` and ``make scan-shift-top`` gives the lengths of the
netlist it traced. Both simulations passed on h7 and t8 through the
partition's 4 chains and all 36 of the top, and neither has run on the fixed
outlines.

Power and IR drop
=================

The 3% static drop per rail at 0.7 V is split between the levels, since their
drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Fed at
     - Measured VDD, VSS
   * - ``sau_head``
     - 0.5%
     - 3.5 mV
     - its M6 power pins
     - 0.399%, 0.419% (h12; h7: 0.461%, 0.429%)
   * - ``sau_top``
     - 2.5%
     - 17.5 mV
     - bump points on M9
     - 1.529%, 1.514% (t14 with the denser grid; t8: 2.276%, 2.295%)
   * - Sum
     - 3.0%
     - 21 mV
     -
     - 1.927%, 1.933% (``make ir-sum`` on h12 and t14)

The top's share is analysed with a feed pattern that is an assumption about
the accelerator's package:

* bump pads of 16 um on a 50 um pitch per rail over the whole unit, the VSS
  lattice offset by half a pitch from the VDD one
* each pad feeding the unit as points every 4 um along every M9 strap under
  it

If the accelerator feeds the unit differently, for example with a coarser
pitch or one point per pad, the top's drop must be analysed again. The feed
points in the top's sign-off configuration are generated from the routed top
(``make final-top`` writes them to ``build/sau_top/reports``). The list now
committed was made on t8's 759.294 x 285.39 um die and must be made again on
the fixed outline.

The unit drew 377.45 mW at TT on the bench's workload in t8, 46.09 mW of it
in each partition. The specification's estimate was about 255 mW.

Hand-off views
==============

Every view is built by ``make``, and ``make signoff`` builds them all from a
clean checkout. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - A0
     - B0
   * - Folder
     - ``build/sau_head/views`` (``make views-head``),
       ``build/sau_top/views`` (``make views-top``)
     - ``build/sau_head_b0/views`` (``make b0-head``),
       ``build/sau_top_b0/views`` (``make b0-top``)
   * - GDS
     - ``sau_head.gds``, ``sau_top.gds`` with the partitions merged
     - ``build/sau_head_b0/6_final.gds`` and ``build/sau_top_b0/6_final.gds``,
       the top merged with the B0 partition and copied as ``sau_top.gds``
       into its views folder
   * - LEF
     - ``sau_head.lef``, ``sau_top.lef``
     - the same names
   * - Netlist
     - ``sau_head.v``, ``sau_top.v``, after routing, with scan, without taps
       and fill
     - the same names
   * - Liberty
     - ``sau_head_slow``, ``_fast``, ``_typical``, and ``sau_top_ss``,
       ``_ff``, ``_tt``
     - the same names, the top's models reading the B0 partition's Liberty
   * - SPEF
     - one per corner, named like the Liberty
     - one per corner at both levels, at the top both under ``slow``,
       ``fast`` and ``typical`` (B0's final stage) and under ``ss``, ``ff``
       and ``tt`` (the views script)
   * - SDC
     - ``sau_head_func``, ``_shift``, ``sau_top_func``, ``_shift``
     - the same names, each with the B0 margins appended

The Liberty of each corner is written in a session of its own, because with
several corners loaded every view took the slow corner's clock to output. It
is written from constraints without ``set_driving_cell``, because
``write_timing_model`` would count the driver into every arc, the clock
port's too, and the next level would read hold optimistically. The script
stops if a driving cell is left. The Liberty also carries nominal delays
without the flow's derates, so that the next level applies its own on-chip
variation to the arcs as flat timing does to each cell. A derated view had
given the top 10.7 to 17.4 ps more hold slack than flat timing on the
partitions' outputs (h7 and t8).

ASAP7 has one set of extraction rules, so every corner's SPEF is the same
extraction under that corner's name. For flat timing each partition's SPEF is
read under its instance. The SDC views are the signed-off constraint files
themselves, joined when a mode has several. They count port delays from the
port registers' mean arrival with ``at_mean_arrival``, a procedure that the
sign-off tool installs, so they can be read only where that tool is
installed. The LEF abstracts block every
layer that the level uses over the whole outline. The SRAM macros have no
layout in the PDK, so they are empty cells of their LEF size in every GDS.

Both revisions' views come from the same scripts (``flow/sau_head/views.tcl``
and ``flow/sau_top/views.tcl``), pointed at B0's database, B0's partition
views and constraints with the B0 margins by ``flow/b0/b0.mk``.

Revision B0
===========

B0 is an ECO on the routed A0 partition and top, and it must meet hold with
10 ps of uncertainty (A0: 5 ps) and transition with 110 ps (A0: 150 ps). The
two margins are read after each mode's A0 constraints, and nothing else in
the constraints changes. At each level the ECO runs in the func mode, then
the shift mode; B0's route then lays every signal net again along its A0
guides, on A0's layers (the partition M2 to M6, the top M2 to M7 with its
clock on M6 and M7); a last-violation stage sizes the drivers of nets that
this route made slow, on B0's own extraction, repairs hold, and routes again;
a threshold swap gives the driver of any net that this route left over the
limit a faster threshold voltage, which changes no wire; the final stage
adds fill and writes the database, netlist and parasitics. The top uses the
B0 partition's views.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is held
   * - Only sizes, buffers and delay cells change
     - Transitions are repaired by sizing, then buffering, and hold by delay
       cells placed beside their sinks. The ECO's legalization locks every
       cell that the ECO did not touch; the last-violation stage's places
       each added or resized cell where the least movement in all makes
       room, pushing its row neighbours aside, with macros, clock-tree cells
       and taps fixed.
   * - At most 2% of instances added or moved per level
     - The ECO stops above 2%, and ``make b0-checks`` counts against A0's
       final database (2% of 37,292 is 746 cells a partition, 2% of 20,716
       is 414 at the top, on the synthesized counts).
   * - Macros, clock tree and pins stay where A0 put them
     - ``make b0-checks`` compares every macro, every cell that drives a
       clock net and every pin shape with A0, and the sign-off's frozen table
       holds ports, pins, pin order, outline, clock tree and logic.
   * - Hold buffers under 8% of standard-cell area per partition
     - ``make b0-checks`` measures the share on the B0 partition.
   * - Setup at the A0 figures
     - Hold repair runs with a setup margin of 0, so it takes no path below
       zero setup slack.
   * - Equivalent to A0
     - The sign-off proves B0 against A0's final netlist at each level.

B0 leaves the RTL, outlines, pin map, port budgets, clock tree, power grid,
bump feed, scan chain order and reset scheme exactly as in A0, so everything
in these notes apart from the two margins holds for both revisions. The clock
latencies of B0 differ from A0's only by the loads that the ECO puts on the
tree, and this has not been measured.

On h12 the partition's B0 (ECO, route, the last-violation stage and the
threshold swap) added 91 cells, resized 130 and moved 129 (0.46% of 47,894
instances) with A0's clock tree, macros and pins unchanged; it passes
``signoff run`` with setup +18.7 ps, hold +3.3 ps at FF with the 10 ps
uncertainty, and no pin over 110 ps (worst 102.8 ps). The B0 top, built on
t14 with the B0 partition's views, added 175 cells, resized 157 and moved
56 (0.80% of 28,965) with the same parts unchanged; it passes ``signoff run``
with setup +21.3 ps and hold +3.7 ps at FF with the 10 ps uncertainty. On that
pair flat timing passes at every corner and mode with B0's margins (setup
+8.6 ps in function mode at SS, hold +3.3 ps at FF), and the two levels'
static drops add to 1.903% (VDD) and 1.933% (VSS) of 0.7 V (run record *B0:
legalization by shifting, and B0's sign-off runs*).

B0's partition abstract is A0's. B0's own abstract has the same size and pins
and its obstructions within A0's (they end 12 nm short of A0's on the right
edge), and the top is laid out around A0's, so A0's is the hand-off view of
both revisions; the B0 flow checks this before it copies it.

Known misses
============

Revision A0 passes ``signoff run`` at both levels (the partition's run h12 and
the top's t14, built on h12's views), and flat timing, the IR sum, the scan
shift simulations and the untimed-net check pass on that pair. Flat timing
leaves +1.4 ps of setup in function mode at SS, the least margin anywhere in
the design. Revision B0 passes ``signoff run`` at both levels (above). One
whole ``make signoff`` from a clean checkout at commit 62395d2 gave the same
four passes and every project check passed. All of this was timed without
the macros' 10% on their setup and hold checks; under the present
constraints, which carry it, neither revision is signed off yet, and that is
the one open item. The list of pending items is empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Figure
     - State
   * - One whole ``make signoff`` from a clean checkout
     - SIGNOFF PASS for both revisions at both levels and every project check
     - SIGNOFF PASS for ``sau_head``, ``sau_top``, ``sau_head_b0`` and
       ``sau_top_b0``, and every project check passed, at commit 62395d2
     - Closed. The run takes about 15 hours without stops and was resumed
       across working sessions; every stage is stamped by its inputs'
       content.
   * - Deck coverage
     - the kit's deck with no marker
     - the sign-off runs the deck on a drawn sample of 10 um windows, as it
       does for any die of over 36 of them: 46 of the partition's 230 and
       432 of the top's 2,158 (h12, t14, B0 on h12, B0 on t14 and the clean
       run); ``--seed`` draws others
     - Passes on the windows run, and on a second draw of 46 windows of
       each partition (run record *make signoff from a clean checkout*);
       the windows not drawn were not run.

The functional bench leaves three mutants alive, all in logic that this top
never drives into a state where they act (the queue count of a bank queue,
the row-state forwarding in the softmax unit, and one early cycle of the
gather's drained flag). The forwarding path is logic that this top never
exercises, and its two branches stay uncovered.

Estimates
=========

The value banks and row-state macros have typical views only. Their delays
and their setup and hold checks carry a 10% derate at every corner, and every figure that rests on them is
an estimate, including the partition's Liberty arcs through the banks and the
hold margins at the bank pins. Their power is taken as 2.0 mW per
``fakeram_256x128`` and 0.6 mW per ``fakeram7_128x64``, so the power and IR
drop figures are estimates too.
