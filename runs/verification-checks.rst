===========================================
Bench, mutants and the project's own checks
===========================================

The bench has seven runs (``test=workload``, ``latency``, ``one_bank``,
``masking``, ``rows128``, ``ahb_reset`` and ``handshake``), together about
22 to 27 s of simulation under Verilator. At ``TOPK_DEPTH`` 24 the workload
run prints ``FIGURE tile_cycles 130`` and the longest gather latency seen in
the latency run is 7 cycles.

Mutants
-------

The first mutant run at sau_head caught 28 of 30 and 18 of 20 in control
logic, above the bars, and left four survivors. Three got new bench cases:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New case
     - Result with the mutant
   * - multiply sticky bit in the FP32 update
     - ``masking``: rows whose maximum rises by under 1.0 a tile, so the
       carried denominator times the correction decides the reciprocal
     - 10 errors, ``out_scale`` one unit in the last place off
   * - reset of the reciprocal wait in the output assembly
     - ``one_bank``: ``out_ready`` low for 200 cycles with a row's last beat
       still inside the partition
     - the last beat left with the next row's reciprocal
   * - ``test_mode`` bypass of the core reset synchronizer (top)
     - ``ahb_reset``: a short ``rst_n`` pulse with ``test_mode`` high must
       not abort the job
     - the job hung until the watchdog

After these cases sau_head catches 29 of 30 and 19 of 20, sau_top 30 of 30
and 19 of 20. Coverage is 98.2% of lines and 97.8% of branches at sau_head,
99.1% and 98.7% at sau_top. Three survivors are left, and we found no input
at the unit's ports that reaches them:

* ``bank_queue``, bit 3 of ``count - 1``. That bit is 1 only for a pop of an
  empty queue or a count above 8, and neither occurs, because rank 0 reads
  straight only after the previous tile has fully drained.
* ``softmax``, the forwarding of a written-back row state into a waiting
  descriptor slot. It acts only when two tiles of one row follow each other
  with no fill between them, which the sequencer never sends. The partition
  keeps it so that its row state stays right for any descriptor order.
* ``gather``, ``next_drained`` set one cycle early. The credit rule holds the
  next tile's last beat until this tile's last read has returned its credit,
  so survivor 0 cannot be waiting that soon.

The same three survive on the partition's h12 and in the top's own mutant run
at commit 17c8bbb. Each was then applied by hand to a copy of the RTL (the
queue bit in every queue of every head, the forwarding of slot 0 in every
head, and the early ``drained`` in every head and then in ``u_head0`` and
``u_head6`` alone), and all seven bench runs passed with every copy, so the
bench cannot tell them from the RTL. Monitors on the unmutated RTL over the
seven runs and eight heads agree with the arguments above, though they are
simulation counts and not a proof:

.. list-table::
   :header-rows: 1

   * - Monitor
     - Count
   * - queue pops, and pops at a count of 0
     - 63,325 and 0 (largest count 8)
   * - ``slot_forward`` set, of 2,600 row-state write-backs
     - 0
   * - cycles where the early ``drained`` would differ
     - 2,632, none with a rank 0 offered or with the rest of ``sts_idle`` high
   * - shortest gap from a tile's last read to the next rank 0
     - 8 cycles (``one_bank``), where the mutant needs 1

The sign-off tool's own proofs of the first two stopped at 8 frames without a
verdict, since at the partition they start from free inputs. The forwarding
path in ``softmax`` is therefore logic that this top never exercises, and its
two branches stay uncovered at both levels. It is listed as a known weakness:
the RTL is frozen at A0, and the partition keeps the path for descriptor
orders that another top might send.

Four-state reset simulation
---------------------------

``make reset-xcheck`` runs sau_top's RTL in Icarus from an all-X start, with
both resets at their minimum lengths. Its first run failed:
``out_first``, ``out_last``, ``out_row_last`` and ``out_half`` stayed unknown
after both resets, because the top's output stage loaded its data entries only
when a beat arrived. The head entry is now cleared in reset, and the run
passes with 2,495 checks and no unknown value. It was seen to fail with either
reset skipped.

Scan shift simulation
---------------------

``make scan-shift`` writes the partition netlist from the furthest database,
traces each chain from ``scan_in`` to ``scan_out`` through the netlist, and
shifts a random pattern with ``scan_en`` and ``test_mode`` high. On the
clock-tree database the four chains have 1,386, 1,386, 1,386 and 1,384 flops,
all 5,542 scan flops are on a chain, and 256 of 256 bits match on each. The
kit's zero-delay flop model took a neighbour's new value behind a deeper clock
buffer, so the scan flop and clock gate come from the project's own models in
``tests/scan_shift/``. The check was seen to fail on a netlist with one chain
link cut and on one with a flop's scan enable tied low.

Not run here: the scan shift simulation of the top's own chains, and gate-level
simulation of the bench (``gatesim``), which needs the final netlists.
