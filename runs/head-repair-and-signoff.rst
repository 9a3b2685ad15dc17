=====================================
sau_head repair, route and sign-off
=====================================

Run h4 left three misses that came from the flow, not from the floorplan: a
tie cell that drove 263 pins at 773 ps, setup -73.5 ps after extraction, and no
repair on the routed layout. Run h5 reran the partition from global placement
with these changes:

* One tie cell a pin (``repair_tie_fanout`` after global placement). The
  constant addends of the ``exp_base_change`` instances stay behind the kept
  hierarchy, so synthesis leaves them unfolded. 274 TIELO and 44 TIEHI cells
  went in.
* 60 ps of setup margin at the tree stage and 20 ps of hold margin at the tree
  and at global route, since global route read 96 ps worse than the tree
  stage's estimate in h4.
* ``repair_design -slew_margin 30`` at global route, aiming at B0's 110 ps.
* The detailed route ends after iteration 12. h4 had its last four markers at
  iteration 4 and spent 60 more iterations on them.
* A threshold swap on the routed, extracted layout (``flow/vt_swap.tcl``):
  cells on paths within 15 ps of failing go from RVT to LVT, which needs no
  placement or routing change. Tried on the h4 database first, it took setup
  from -73.5 ps to +15.0 ps with 2,194 cells.

.. code-block:: text

   stage            result (SS setup, FF hold)
   tree and repair  -7.6 ps, hold -28.9 ps at one scan input, 170 hold buffers
   global route     -123.6 ps before repair; repair_design put 4,863 buffers in 2,367 nets, then -300.0 ps, hold +9.8 ps
   detailed route   40 min 26 s on 8 threads, violations 20,929, 4,172, 3,685, 189, 9, then 4
   extracted        -241.3 ps
   threshold swap   3,902 cells to LVT in 8 rounds, -28.5 ps, TNS -99.3 ps, hold +7.6 ps

The slew repair at global route cost 180 ps of setup and still left 51 pins
over the limit, so the margin was a mistake at this stage. The 51 pins are the
``weight[14]`` inputs of the softmax weight buffer and their driver, which is
the work of B0's transition ECO. The next run keeps the stock margin there.

The first sign-off of h5 found 11,215 M2 minimum-area markers, 4,396 corner
spacing markers and GDS shapes missing from the database. The threshold swap
had written its database after ``extract_parasitics``, which drops the
router's patches. Extraction now runs in a session of its own
(``flow/sau_head/eco_extract.tcl``), and the swap session writes a database
with the patches intact. After that fix the kit's DRC deck and LVS pass.

Sign-off, run h5
----------------

``signoff run signoff/sau_head.toml -j 6`` took 15 minutes and gave SIGNOFF
FAIL: 22 checks passed, rtl failed, and routing, ir, slack, clocks,
electrical and record are open with their rows in ``signoff/pending``.

.. code-block:: text

   rtl         random: 4 differences from the RTL in 64 random runs of 20000 cycles, at cycle 0,
               u_out_assembly.out_scale[30], out_scale[31], out_weight[14], out_weight[15]
   slack       setup/func/SS: -0.028493 ns, out_ready to u_out_assembly/out_data[59]; 6 of 12194 endpoints
   electrical  slew/func/SS: 51 pins over; worst u_softmax/g_buffer[6].weight[14] D 0.3683 ns
   routing     rules/Metal_Spacing/M4: 4 at the bank read-data pins, y = 136.344 um
   clocks      port_skew/func/SS/clk: 0.10212 ns (at most 0.05555), 44 of 568 port registers
   ir          drop/VSS: 0.89986 % (at most 0.5); VDD 0.446 %
   figures     synth_cells=37942 cell_area_um2=6818 wire_length_um=3.5527e+05 power_mw=45.962
               setup_slack_ns=-0.028493 hold_slack_ns=0.007615

The rtl failure is in the RTL, not the layout. Weight and scale are at most
1.0, so their top bits are always 0, synthesis keeps those register bits as
constants, and the RTL's unreset registers hold anything before their first
load. The output register now resets weight and scale with the flags. That
change was run through the bench, coverage and mutants at the partition
(5 of 5 checks passed) and through the top's bench, but not through the
flow, so every layout figure here comes from the RTL before it.

Gate-level simulation, equivalence, crossings, LVS, the DRC deck, power and
mutants passed on this database. Power is 46.0 mW at the workload, with
typical-only macro views.
