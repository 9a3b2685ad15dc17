=====================================================
B0 route with kept wires, and make signoff by level
=====================================================

Run r2 (run record *Macro checks with their 10% margin*) stopped in B0's
threshold-swap stage with 22 pins over B0's 110 ps, and ``make signoff``
stopped with it: no ``signoff run`` of any level ran, although
``runs/signoff.csv`` holds figures for all four. This record covers the
changes to ``make signoff`` and to the routed repair stages that followed, a
test of B0's kept-wire route, and run r3.

Changes
=======

Commits 00e22f3, ae37111 and 69377aa:

* ``make signoff`` builds each level in a target of its own. A level whose
  build fails is written to ``build/signoff.failed``, the sign-off runs and
  checks that need it are written there as not run, and the rest go on. A
  ``signoff run`` counts as passed only on ``SIGNOFF PASS``: ``SIGNOFF OPEN``
  exits 0 and had been counted as passed before. Every other verdict is listed
  with its failed and open checks, and the target fails at the end if the list
  is not empty.
* B0's threshold-swap stage writes its database in every case and lists the
  pins left over 110 ps, with setup and hold, in ``reports/5_swap_left.rpt``;
  the sign-off's electrical check judges the limit.
* B0's route stage extracts its wires after writing its database, and the
  last-violation stage reads that extraction and routes only the nets that it
  touches, keeping every other wire, where r2's stage routed every net again
  (which laid the ``u_softmax`` nets longer than the stage had timed them).
* A new top stage, ``make swap-top``, between the routed repair stage and the
  final stage: RVT to LVT cells along the paths with less than 15 ps of setup
  at SS on the extracted wires, each swap kept only where hold through the cell
  keeps 5 ps. r2's top had failed setup by 8.2 ps on one fill input.
* The top's stages run at 8 threads, and B0's partition last-violation stage at
  6, so that the A0 top and the B0 partition build side by side on 15 cores.

The kept-wire route after an extraction
=======================================

r2's B0 last-violation stage extracted its wires in its own session and then
routed its 362 touched nets with the other wires kept; the router reported
thousands of nets as broken and crashed. The A0 stages that route with kept
wires read an extraction made in an earlier session. A test on r3's routed
A0 partition (``build/sau_head/5_route.odb``, the same database in both
cases) took the wires off 21 signal nets of three pins (every 500th), ran an
incremental global route and then ``detailed_route`` with the other wires
kept, at 3 threads, once with an ``extract_parasitics`` before it and once
without:

.. code-block:: tcl

   source flow/asap7_corners.tcl
   read_db $::env(TEST_DB)
   source flow/asap7_settings.tcl
   set_thread_count 3
   set block [ord::get_db_block]
   if {$::env(EXTRACT)} {
     define_process_corner -ext_model_index 0 X
     extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
   }
   set_routing_layers -signal M2-M6 -clock M4-M6
   set_global_routing_layer_adjustment M2-M6 0.25
   global_route -start_incremental
   set count 0
   foreach net [$block getNets] {
     if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 3} {
       incr count
       if {$count % 500 == 0} { odb::dbWire_destroy [$net getWire] }
       if {$count >= 20000} break
     }
   }
   global_route -end_incremental
   detailed_route -output_drc $::env(OUT)/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 3

.. code-block:: text

   router markers in the first pass at   10%   20%   30%        50%       100%
   extraction first                       0     0    794,980    794,980   (stopped at 50%)
   no extraction                          0     0    73         73        217

With the extraction first, the markers stood on nets that the test had not
touched (for example ``scan_en_level011564`` on M2). The test shows the
effect and not its cause inside the tools. The last-violation stage therefore
reads the route stage's extraction and does not extract before its route.

Run r3
======

A clone of the repository with an empty build folder: ``make final-head
views-head`` on ae37111 from synthesis, which a stopped session left in the
partition's routed repair stage and which went on from that stage (every
stage is stamped by its inputs' content); then ``make signoff`` on 69377aa
(the partition's flow has not changed since r2's 3e387fc). Openroad at 8 threads for
the partition and the top, 4 for B0 (6 in its last-violation stage); a
3-thread test (above) ran beside the partition's two routed stages.

A0 partition
------------

.. code-block:: text

   routed repair stage          34 cells added for transitions, hold repair;
                                route of the touched nets with kept wires:
                                6 passes (608 / 216 / 207 / 3 / 3 / 0), 75 min;
                                setup +13.8 ps, hold +6.2 ps (own extraction)
   last-violation stage         route with kept wires: 5 passes
                                (137 / 126 / 126 / 3 / 0), 64 min, 0 markers;
                                setup +14.2 ps, hold +6.1 ps
   threshold swap               nothing to swap: setup +14.2 ps, hold +6.1 ps,
                                0 pins over 140 ps

These equal r2's figures, as the scripts are the same. The two routed stages
took about twice r2's 36 and 26 minutes on this machine; the partition's
first detailed route took 94 minutes where r2's took 47.

``signoff run signoff/sau_head.toml -j 2`` on r3's partition, in a folder of
its own (1 h 34 min, beside the A0 top and B0 builds):

.. code-block:: text

   SIGNOFF PASS sau_head: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   setup_slack_ns=0.01415 hold_slack_ns=0.006071 power_mw=45.905
   cell_area_um2=6471.4 wire_length_um=3.5806e+05 timed_endpoints=24752

These are r2's recorded figures, and the record check passed (15 of 15
items). The deck ran on 46 of the die's 230 windows. The mutants check
passed with the two survivors that it names in ``rtl/head/bank_queue.sv`` and
``rtl/head/softmax.sv``. The clean clone has no locked limits beside it, so
its lock check is not applicable there.

B0 partition and A0 top
-----------------------

B0's ECO on r3's partition: 0.17% of instances added or moved (58 added,
24 moved, 204 resized; limit 2%), setup +27.6 ps, hold +8.8 ps, as in r2.
B0's route of its touched nets with kept wires was in its second pass
(first pass 2,587 markers) when this record was written; the last-violation
stage with its kept-wire route, the swap stage and the views had not run.
The A0 top, with the new swap stage, was in its first detailed route.

State
=====

r3 was still running when this record was written. Its A0 partition signs
off (SIGNOFF PASS, 28 checks) with r2's figures. The B0 partition, the A0 top with its new swap stage, the
B0 top, the four ``signoff run --record``\ s of ``make signoff`` and the
project checks had not finished, so it is not yet shown that B0's
last-violation stage routes its touched nets with kept wires without a crash,
nor that the B0 partition meets 110 ps.
