=====================================================
B0 route with kept wires, and make signoff by level
=====================================================

Run r2 (run record *Macro checks with their 10% margin*) stopped in B0's
threshold-swap stage with 22 pins over B0's 110 ps, and ``make signoff``
stopped with it: no ``signoff run`` of any level ran, although
``runs/signoff.csv`` holds figures for all four. This record covers the
changes to ``make signoff`` and to the routed repair stages that followed, a
test of B0's kept-wire route, and runs r3 and r4.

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

Run r4
======

A clone of the repository with an empty build folder on this machine:
``make signoff`` on dc59a2f, 1 January, in which each level's sign-off run
and checks start as soon as the levels that they read are built (commit
dc59a2f), with openroad at 8 threads for the partition and the top, 4 for B0
(6 in its last-violation stage), and sign-off runs at 3 jobs.

.. code-block:: text

   A0 partition   06:29 - 08:51, from synthesis to its views (first detailed
                  route 45 min, 0 markers); setup +14.2 ps, hold +6.1 ps
   A0 top         08:51 - 10:09, from synthesis to its views (detailed route
                  0 markers in 5 passes); swap-top: 21 endpoints under 15 ps,
                  22 cells to LVT, setup -15.8 ps to +15.0 ps
                  (fill_data[94]: -15.8 ps to +45.8 ps), hold +3.1 ps
   B0 partition   08:53 - 10:31: ECO 0.17% added or moved; route of the
                  touched nets 0 markers in 7 passes; last-violation stage
                  (15 cells added, 4 resized, 154 moved, farthest 2.17 um,
                  362 nets) routed with the other wires kept: 0 markers in 7
                  passes (2,088 / 1,932 / 296 / 204 / 9 / 3 / 0), no crash;
                  then 29 pins over 110 ps (worst 184.5 ps); the swap stage
                  left 17 (worst 148.8 ps,
                  u_softmax/g_buffer[9].weight[5]/SI), setup +27.6 ps,
                  hold +8.7 ps; the build failed at its abstract check

B0's last-violation route with kept wires, which had crashed in r2 and had
not finished in r3, ran to 0 markers on the same 362 nets. The picture of
r4's B0 partition, ``runs/sau_head_b0/routed-r4.png``, is drawn by
``flow/route_image.py`` from its GDS (``make`` target
``build/sau_head_b0/reports/6_final.png``). Two faults of
B0's partition remain:

* Its abstract check failed: B0's own abstract reached x = 93.395 um on
  M1-M6 and the implant layers, where A0's ends at 93.371 um. B0's route
  stage had laid ``u_topk_array/net7072``, a net that B0's ECO touched, to
  x = 93.372 um, a point of its centre line in the DEF (A0's wires reach
  93.357 um at most). The top is laid out
  around A0's abstract, so B0 may not draw there, and the check is right to
  fail. Commit cbc36e9 blocks the die outside A0's obstruction on M1-M6 while
  B0's partition routes (``block_outside_a0`` in ``flow/b0/session.tcl``, from
  A0's abstract: here the strip from 93.371 um to the die's edge at
  93.880 um), and removes the blockages before the database is written.
* The transition limit: the nets over 110 ps lie at the partition's west
  edge (x under 7 um), scan and hold-buffer nets of ``u_softmax`` and
  ``u_head_ctl`` that the last-violation stage laid again around the kept
  wires. Before that stage's route no pin was over 110 ps on B0's extraction.

As a trial of a second round of the last-violation stage (commit cbc36e9,
taken out again in 69bb94e), its script ran once more on r4's first-round
database and extraction, in a folder of its own. Sizing to 100 ps on the
extracted wires added 40 cells and resized 10, among them scan flops at the
west edge (``u_head_ctl/sts_idle``, ``u_softmax/g_buffer[8].weight[5]``);
shifting them into place moved 523 cells (farthest 5.67 um), so that 1,070
nets were to be routed again, the clock nets of the resized flops among them.
Its incremental global route had not ended after 30 minutes and had taken the
non-default rule off 26 clock nets to relieve congestion; the trial was
stopped there. The transition misses of B0's partition are open, with r4's
figure (17 pins over 110 ps after the swap stage, worst 148.8 ps, in the
stage's own timing; the sign-off did not run on them).

B0's route stage was started again on 69bb94e (with the blockages) in r4's
build folder. Its first start had been stopped by the machine's out-of-memory
killer at 30% of the first pass, beside two sign-off runs, flat timing and the
trial above; B0's stages look for 24 GB free only when they start.

A0 top and flat timing
----------------------

r4's A0 top passed every item of the sign-off's slack check, but ``make
signoff``'s run of it failed the pending check, since ``signoff/pending`` still
held r2's setup row (``nothing fails under the pending row sau_top:slack:
remove the row``); commit 4de9fa6 removes it. Flat timing (``make
flat-timing``) failed at func SS: setup -3.3 ps, TNS -16.3 ps, on
``fill_data[119]``, ``[103]`` and ``[80]``, where the top's own stage read
+15.0 ps and the sign-off +22.6 ps. The port budget counts from the clock's
mean arrival at the registers: the top's stages and sign-off take it over the
top's registers (``g_slice[0].u_slice/head_fill_addr[7]``, 1,018.8 ps), flat
timing over the partitions' too (u_head3's
``u_softmax/g_slot[0].magnitude[22]``, 1,044.7 ps), 25.9 ps later. Commit
29c9d4f takes paths from input ports to 41 ps in swap-top (15 ps and 26 ps
for that shift), and other paths to 15 ps. The untimed-net check failed on
the top: ``head_out_weight[14]``, a tied partition output, carries 4.04 fF of
pins and wire, over the 4.00 fF output load that the partition's own run
checks its driver with. The top's other project checks passed.

r4's A0 top from its routed repair stage again (run r4t): in a clone on
4de9fa6 with a copy of r4's top build folder and r4's partition, the swap,
final and view stages on 29c9d4f's swap-top: 127 endpoints under their
target, 154 cells to LVT, 3 kept at RVT for hold, setup +41.2 ps, hold
+3.1 ps. Then, in that clone:

.. code-block:: text

   signoff run signoff/sau_top.toml -j 4 --record, started 10:49
     28 checks passed, none failed, by 11:27: slack (setup +48.8 ps at
     func SS, hold +3.1 ps at FF), electrical, parasitics, corners, lvs,
     routing, ir, power, bench, gatesim, coverage, rtl, equiv, clocks,
     constrained, sdc, exceptions, crossings, macros, grid, placement,
     structure, design, size; drc (70 of 432 windows done), mutants and
     record still running
   make flat-timing              FLAT TIMING PASS, 6 of 6 runs:
                                 func SS setup +16.8 ps, FF hold +3.1 ps
   flow/flat/ir_sum.py (r4's partition, r4t's top)
                                 VDD 1.629%, VSS 1.429% of 0.7 V; IR SUM PASS
   make untimed-nets             partition PASS (97 nets); top FAIL, 1 of 48:
                                 head_out_weight[14], 4.04 fF against 4.00 fF
   make scan-shift-top           7,076 top scan flops on the chains,
                                 32 partition chains each on its own top
                                 chain; still simulating at 11:27

State
=====

At the end of the working session (11:27):

* r4's ``make signoff`` had not ended. Its sign-off run of the A0 top was in
  the deck (167 of 432 windows), having failed the pending check. Its list
  of failures, ``build/signoff.failed``, held:

  .. code-block:: text

     sau_head_b0: failed (make -j1 b0-head)
     signoff run sau_head_b0: not run, since the level was not built
     sau_top_b0: not run, since sau_head_b0 failed or did not run
     signoff run sau_top_b0: not run, since the level was not built
     a0-project-checks: failed (make -j1 -k measure flat-timing test-flat-summary bank-pins
       test-bank-pins test-route-markers ir-sum scan-shift scan-shift-top reset-xcheck untimed-nets)
     b0-checks: not run, since sau_head_b0 sau_top_b0 failed or did not run

  In the A0 project checks, flat timing and the untimed-net check failed (above);
  the measurements (SLVT share 0.00%, hold-buffer share 4.81%, top channels
  8.072 um), the bank-pin report, the IR sum, the scan shift simulations of
  the partition and of the top, the four-state reset simulation and the
  checks' own failing cases passed.
* r4t's sign-off run was in the deck and the mutants (above).
* B0's route stage with the blockages (69bb94e) was in its first pass in r4's
  build folder.
* The A0 partition signs off (r4, SIGNOFF PASS). The A0 top is not signed
  off: no run of it has ended with SIGNOFF PASS, and the untimed-net check
  fails. Revision B0 is not built at either level.

r4's clone was moved to cbc36e9 at 10:37 and to 69bb94e at 11:05 to build
B0's partition again; the A0 levels' stages and the sign-off and check
targets that were running had read their scripts before then.
