==================================================================
Top: tied outputs, supply grid and a clock trim on extracted wires
==================================================================

Run t12 rebuilt the top from synthesis on the partition views of h9b at 4
threads, to take up the items that t11's sign-off left: 24 unconstrained
endpoints, the VSS drop share, the port-register window, the fill inputs'
hold and the hold stage's wire on M8. It ran before h10 existed, so its
partition views are h9b's.

Tied partition outputs
----------------------

The partition's synthesis ties ``out_scale[31]``, ``out_weight[14]`` and
``out_weight[15]`` to 0 (a weight is at most 1.0 and the scale is never
negative), so its timing view has no arc to them, and the output stages'
spare registers behind them (bits 31, 57 and 58 of each stage) had no
arrival. Both top constraint files now hold those partition pins at 0 by case
analysis, with that reason. ``check_setup`` on t11's database then reported 36
unconstrained endpoints instead of 60, the 36 being scan inputs under the
existing false path, and the constrained, exceptions, sdc and crossings checks
passed. The static crossing entries stay as they were.

Supply grid
-----------

The drop analysis takes each partition's current in at the middle of its M6
pins, and the top's M7 straps (10.8 um pitch) fell 0.3 to 6.7 um from that
point depending on the partition, 4.1 and 6.7 um at partition 6, which added
about 5 mV. The M7 pitch is now a tenth of the partition pitch (10.195 um) with
a VDD and VSS pair centred on every partition, and M8 and M9 have twice the
straps (10.8 and 12.5 um pitch). The M9 straps of the first grid stay, so the
bump feed points still land on a strap. Trials on the grid database, with the
partitions at 45.93 mW, gave a VSS share of 2.47% with the old grid, 2.14% with
M7 aligned, 1.54% with the denser M8 and M9 alone and 1.13% with both.

Clock on the extracted wires
----------------------------

At the tree stage and at global route the port registers lay within the
window (-26.3 to +24.8 ps and -36 to +17 ps from the all-register mean), but
on extracted wires the north band's M6 trunk is slower among the score and
fill buses, and its groups arrive 30 to 100 ps after the partitions'
registers. Only the extracted wires can be trusted for this, so the hold
stage now sizes up the leaf drivers of clock pins over 65 ps at SS, trims
every group chain against the partitions' register arrival (early chains get
a BUFx4, late ones have chain buffers swapped to LVT), reads the constraints
again and runs a threshold swap:

.. code-block:: text

   Port window as routed: 7066 registers, mean 1038.0 ps; 3208 port registers -50.6 to +89.1 ps from it, 498 over 55.6 ps
   Routed trim 0: clock_north1_register    11 buffers of 33.6 ps,  295 sinks at 1117.7 ps against 1019.4 ps 10 to LVT
   Routed trim 1: clock_north3_register    10 buffers of 26.2 ps,  410 sinks at 1025.4 ps against 1019.2 ps 0 to LVT

Fill inputs' hold
-----------------

The fill inputs' budgets count from a reference register, and 5% derate on
about 560 ps of clock latency at FF asks about 105 ps of data delay on each
fill path. The repair again stopped on one endpoint (``fill_data_q[76]`` at
-13.9 ps in a first run of the stage), so a step after it puts a delay cell,
sized for the miss at FF, at the D pin of every input-port endpoint still
under 5 ps where setup has room. It added 78 cells in one round.

Result
------

The detailed route reached 0 violations in 51 min (6,768, 965, 364, 1, 0), and
the hold stage's full route in its fifth pass (6,793, 952, 423, 1, 0).
``signoff run signoff/sau_top.toml -j 4`` took 77 min:

.. list-table::
   :header-rows: 1

   * - Figure
     - t11
     - t12
   * - Unconstrained endpoints
     - 24
     - 0
   * - VSS drop share
     - 2.634%
     - 1.51% (VDD 1.48%)
   * - Port registers from the all-register mean, SS
     - 90.8 ps, 295 over
     - -11.8 to +24.6 ps, 0 over (TT +34.8, FF +37.3)
   * - Clock-pin slew at TT
     - 60.45 ps on 4 pins
     - 43.6 ps
   * - Hold, function mode, FF
     - -6.8 ps on 7 fill inputs
     - +6.4 ps
   * - Setup, function mode, SS
     - +2.6 ps (flow)
     - -9.2 ps on 12 of 15,896 endpoints
   * - Wire on M8
     - 68 um
     - 0

The sign-off ended SIGNOFF FAIL with 23 checks passing. Routing and clocks
failed only on their pending rows, which are removed. Slack is open on the
setup miss: with the north capture about 70 ps earlier after the trim, the
fill paths' delay cells (about 330 ps at SS) leave 12 fill inputs short, for
example ``fill_data[49]`` to ``fill_data_q[49]`` at -9.2 ps with +30.8 ps of
hold to spare, so a smaller delay cell on such paths would meet both. The
deck (run on 432 of 2,158 windows) found 102 M4.S.2 markers, all at
x = 76.60 and 76.64 um inside each partition where the top draws no M4,
while the partition's own deck run finds none; the cause is not found yet.
The record check failed on moved figures, levels stays open, and the ir
figure of the whole run is not valid, because the clone that ran it had no
partition sign-off and counted the partitions at zero power; the 1.51% above
is from ``--only ir`` rerun with h9b's partition run in place.

Some stage databases of t12 were kept across a comment-only edit of
``flow/sau_top/clock_balance.tcl`` by restamping rather than rerunning, so the
run is not a clean rebuild. ``views-top``, ``make untimed-nets``,
``make flat-timing``, ``scan-shift-top`` and ``make ir-sum`` were not run on it.
