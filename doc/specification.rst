==========================
Axbridge SAU specification
==========================

The sparse attention unit (SAU) takes query-key scores for eight attention
heads, keeps the best ``K`` scores of every 512-key tile, gathers the FP8 value
rows of those keys from on-chip banks, and sends each value half row with its
softmax weight to the matrix engine. It is built in ASAP7 for a 900 MHz core
clock as eight copies of one hardened head partition (``sau_head``,
instances ``u_head0`` to ``u_head7``) under a top (``sau_top``). Each partition
holds eight ``fakeram_256x128`` value banks and one ``fakeram7_128x64``
row-state macro, 72 macros in all.

``K`` is the RTL parameter ``TOPK_DEPTH``, set to 24 after the first synthesis
from the allowed range of 24 to 48 (see *Sizing* below). Every rule in this
document holds for any ``K`` in that range.

This document is the reference for the RTL, the reference model and the
testbench. What is seen at the ports and registers, and the outcome wherever
requests meet on one resource, is collected in *Axbridge SAU interface*.

Operation
=========

Jobs, value tiles and score tiles
---------------------------------

Software writes the row count ``R`` (1 to 128) and the value-tile count ``T``
(1 to 256) and then starts a job. A job is ``T`` value tiles. For each value
tile ``t``:

1. The DMA writes the value tile through the fill port. A value tile is 512
   keys of 64 FP8 elements, sent as exactly 2,048 beats of 128 bits (one
   quarter row each). The same beat is written into all eight partitions.
2. The score engine then sends ``R`` score tiles, one per query row
   ``r = 0 .. R-1``. A score tile is 128 beats on the 512-bit score bus. Beat
   ``b`` carries, for each head ``h``, the scores of keys ``4b`` to ``4b+3``
   in ``score_data[64h+63:64h]``, key ``4b+i`` in bits ``[64h+16i+15:64h+16i]``.

Query row ``r`` therefore spans ``T`` score tiles, one per value tile. Its
running maximum ``m`` and FP32 denominator ``d`` are kept between its tiles in
the row-state macro, at address ``r``. Score tile ``(t, r)`` is the *first
tile* of its row when ``t = 0`` and the *last tile* when ``t = T-1``.

Per partition, each score tile yields exactly ``K`` survivors. Each survivor
produces two output beats (half rows), so each tile produces ``2K`` beats.

Selection
---------

Scores are BF16. At ingress every score is made canonical:

* any NaN becomes minus infinity (``0xFF80``), so a NaN acts as a masked key;
* minus zero (``0x8000``) becomes plus zero (``0x0000``).

All later steps see only canonical scores. Canonical scores are ordered by
their *order key*, a 16-bit unsigned number:

.. code-block:: text

   order(c) = c[15] ? ~c : (c | 16'h8000)

Minus infinity has the smallest order key (``0x007F``). Subnormal scores keep
their place in this order, although the arithmetic below treats them as zero.

Candidates are compared by ``(order, key)``: the larger order key wins, and
for equal order keys the lower key index wins. The survivors of a tile are the
``K`` best of its 512 keys in this order, and survivor rank 0 is the best.
Masked keys (minus infinity) are candidates like any other, so every tile has
exactly ``K`` survivors even when fewer than ``K`` keys are finite.

The top-k array holds up to ``K`` entries sorted in this order. Its last entry
is the threshold. A score passes the ingress filter when the array holds the
score's own tile and is full, and the score's order key is strictly greater
than the threshold's. Otherwise the threshold counts as minus infinity and the
score passes. A score that passes may still be dropped by the merge. This
filter drops only scores that could never be selected, because within a tile
the threshold never falls and later keys have higher indices, so an equal
score always loses the tie.

When the last beat of a tile is merged, the result is written into the
snapshot instead of the array, and the array is cleared, so the next tile can
start on the next cycle.

Bank mapping
------------

Key ``k`` (0 to 511) lives in bank ``k[2:0]``. Quarter ``q`` (0 to 3) of its
row is at bank address ``{k[8:3], q}``. A fill beat with
``fill_addr = {k, q}`` writes ``fill_data`` there. Half row ``h`` (0 or 1) of
key ``k`` is

.. code-block:: text

   out_data[127:0]   = bank[k[2:0]][{k[8:3], 2h}]
   out_data[255:128] = bank[k[2:0]][{k[8:3], 2h+1}]

A bank reads one quarter per cycle, so a survivor takes four reads of its
bank. Survivors that share a bank wait for it, so gather time depends on the
keys.

Arithmetic
==========

Every value below is defined exactly, so that the model and the RTL agree bit
for bit. Integer divisions are floors (arithmetic shifts right).

Fixed-point score
-----------------

For a canonical BF16 score ``v`` that is not minus infinity, ``fx(v)`` is a
24-bit two's complement number with 8 fraction bits:

* zero and subnormal ``v`` give ``fx(v) = 0``;
* otherwise the magnitude ``floor(|v| * 256)`` is computed exactly and
  limited to ``2^23 - 1``, then given the sign of ``v``. Plus infinity gives
  ``2^23 - 1``.

``fx`` never decreases as ``v`` rises, so ``s <= m`` gives ``fx(s) <= fx(m)``.

Exponential
-----------

``E(x)`` maps a difference ``x = fx(a) - fx(b) <= 0`` to a BF16 number close
to ``exp(x / 256)``:

.. code-block:: text

   y = (x * 23637) >>> 14            -- x / 256 * log2(e), 8 fraction bits
   n = y >>> 8                       -- integer part, n <= 0
   f = y & 255                       -- fraction, 0 to 255
   mant = (f * (21504 + 44 * f) + 32768) >> 16     -- 0 to 127
   E(x) = (n < -126) ? 16'h0000 : {1'b0, 8'(n + 127), 7'(mant)}

``E(0)`` is 1.0 (``0x3F80``). Where ``E(x)`` is not 0, its relative error
against ``exp`` is at most 0.91% (below 2^-6). ``mant`` never reaches 128, so
no exponent carry occurs.

Weights and correction
----------------------

At tile close, with ``s0`` the score of survivor 0 and ``m_old`` the row's
maximum before the tile (minus infinity on the first tile of a row):

.. code-block:: text

   m_new = the larger of m_old and s0 in the order above
   w_i   = (s_i is minus infinity) ? 0 : E(fx(s_i) - fx(m_new))
   c     = (m_old is minus infinity) ? 0 : E(fx(m_old) - fx(m_new))

``w_i`` is the BF16 weight of survivor ``i``. A masked survivor has weight 0.
If ``m_new`` is minus infinity every survivor is masked. ``c`` is the
correction factor. It is 1.0 when the maximum did not rise, and 0 while the
row has no maximum yet. For survivor 0, ``fx(s0) - fx(m_new)`` equals
``min(0, fx(s0) - fx(m_old))``, which the RTL uses to start its weight before
``m_new`` is known.

Denominator
-----------

The tile's weights are summed exactly in fixed point with 24 fraction bits.
A weight adds ``floor(w_i * 2^24)``, so a weight below 2^-24 adds nothing.
The sum ``S`` is below 2^30 for ``K <= 48``. The RTL keeps it in a
signed-digit (carry-free) accumulator, as in *A Binary Floating-Point Adder
with the Signed-Digit Number Arithmetic* (S. Wei), section 3.2, adding one
weight per cycle, and converts it once at tile end. The redundant form does not
change the value, so the model simply adds integers.

At tile end, with ``d_old`` the row's denominator before the tile (0 on the
first tile of a row):

.. code-block:: text

   S32   = S * 2^-24 rounded to FP32, nearest-even
   p     = d_old * c rounded to FP32, nearest-even
   d_new = p + S32 rounded to FP32, nearest-even

All FP32 values here are zero or positive and normal. Each result is rounded
first, as if the exponent range were unbounded, and becomes +0 if it is still
below the smallest normal (2^-126) after rounding. ``c`` is taken as the exact value of its
BF16 bits.

Outputs of the softmax
----------------------

Each output beat carries the weight of its survivor in ``out_weight``. The
first beat of every tile carries ``c`` in ``out_scale`` as FP32
(``{c, 16'h0000}``). The last beat of the last tile of a row carries the
reciprocal ``1 / d_new`` rounded to FP32, nearest-even, or 0 when
``d_new`` is 0. ``out_scale`` is 0 on every other beat. A fully masked row
therefore sends weights of 0, corrections of 0 and a reciprocal of 0.

The row state written back at tile end is ``{16'h0, d_new, m_new}`` in bits
``[63:48]``, ``[47:16]`` and ``[15:0]`` of the row-state word.

Output order
------------

All beats of a tile leave before any beat of the next tile, so tiles never
interleave. The first beat of a tile is survivor 0's half row 0 and carries
``out_first``. The last beat carries ``out_last``, and also ``out_row_last``
on the last tile of a row. The order of the other beats within a tile is free.
``out_half`` tells the half, and ``out_row`` the query row.

Pipeline
========

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``score_ingress``
     - canonical form, order key, beat count, filter, sort of four (one stage)
   * - Top-k array
     - ``topk_array``
     - ``K`` entries of {order key 16, key 9, valid}, merge up to four a cycle,
       threshold = entry ``K-1``, snapshot at tile close
   * - Drain
     - ``drain``
     - one survivor a cycle from the snapshot, best first
   * - Bank queues
     - ``bank_queue`` (8)
     - request FIFO per bank
   * - Gather
     - ``gather``
     - read scheduling, quarter staging, half-row assembly
   * - Softmax
     - ``softmax``
     - maximum, exponential, weight buffer, accumulator, FP32 update,
       reciprocal, row-state access
   * - Output
     - ``out_assembly``
     - output queue, valid/ready, sideband
   * - Fill
     - ``fill_write``
     - fill beats to bank writes
   * - Control
     - ``head_ctl``
     - tile descriptors, credits, row-state ordering

Tile protocol between top and partition
---------------------------------------

The sequencer sends a tile descriptor (``ctl_valid`` for one cycle, with
``ctl_row``, ``ctl_first`` and ``ctl_last``) at least one cycle before the
tile's first beat and no earlier than the cycle of the previous tile's last
beat. The partition counts 128 beats (``score_valid``) per tile.
A partition has no per-beat ready: once a tile starts, the array takes four
scores every cycle that ``score_valid`` is high.

A partition has one tile slot besides its array, the snapshot. The snapshot is
free once every bank read of its tile has issued. ``sts_credit`` pulses for one
cycle when the snapshot becomes free. The sequencer holds one credit per
partition, one after reset, and sends the last beat of a tile only when every
partition has a credit, which that beat spends. All other beats flow freely, so
a new tile starts right after a tile closes. No bank read of a tile issues
before the previous tile's last read has issued.

``sts_idle`` is high when the partition holds no tile, no queued or staged
read, no output beat and no pending row-state access.

Latency
-------

Gather latency is counted at ``sau_top``'s ports, from the clock edge that
takes the last beat of a tile (U0) to the edge after which the first half row
of the tile is valid at ``out_data``. It must be at most 9 cycles when the
output is ready, the previous tile's reads have all issued and survivor 0's
bank is free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Data
     - Weight
   * - U0
     - top score register
     -
   * - U1
     - partition input register
     -
   * - U2
     - ingress register
     -
   * - U3
     - merge into the snapshot
     -
   * - U4
     - read of quarter 0, address from snapshot entry 0
     - ``min(0, fx(s0) - fx(m_old))``
   * - U5
     - read of quarter 1, quarter 0 staged
     - exponential
   * - U6
     - partition output register
     - weight
   * - U7
     - top output stage, valid at the port
     -

This takes 7 cycles, leaving 2 in hand. Inside the partition, from U1 to U6,
the bound is 7 cycles, 5 nominally.

Throughput
----------

A tile takes 128 beats and the next can start at once. With random keys the
busiest of eight banks holds about nine of 32 survivors, so the gather needs
about 70 cycles for 64 half rows, inside 128. The sequencer may spend at most
12 cycles a tile on descriptors, credits and row-state access, so that a tile
takes at most 140 cycles per partition between value-tile fills.

Row state
---------

At a descriptor that is not a row's first tile, the row state of ``ctl_row``
is read into the *next-tile* registers. When survivor 0 of a tile leaves the
snapshot, the next-tile registers move to the *current-tile* registers, so the
next row's read never overwrites the state of the tile still draining. A
descriptor can arrive before the previous tile's survivor 0 has left, so its
read waits until the next-tile registers have moved. The current tile's end
(sum, ``d_new``, reciprocal and write-back) completes within 128 cycles of its
survivor 0, before the next tile's survivor 0 can leave. At tile end the current tile's
state is written back. The macro has one port: a write and a read in the same
cycle are served write first, and the read follows on the next cycle.

Top
===

``sau_top`` holds the AHB-Lite register slave on ``hclk``, the start handshake
between ``hclk`` and ``clk``, the row and tile sequencer, the 512-bit score
distribution, the fill broadcast, and a two-entry output stage per partition
with a registered ready. The sequencer drives the eight partitions in lockstep.
It opens ``score_ready`` only in a score phase, subject to the credit rule
above, and ``fill_ready`` only in a fill phase with every partition idle.
Signals to the far partitions are pipelined, never multicycle.

Registers
---------

Word registers at ``haddr[11:0]``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x534101KK``
     - ``[31:16]`` 0x5341, ``[15:8]`` version 1, ``[7:0]`` ``K``
   * - 0x004
     - ``ROWS``
     - RW
     - 0
     - ``[6:0]`` ``R - 1``
   * - 0x008
     - ``TILES``
     - RW
     - 0
     - ``[7:0]`` ``T - 1``
   * - 0x00C
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` ``START``: writing 1 starts a job
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``BUSY``, ``[1]`` ``CORE_READY``, ``[2]`` ``ABORTED``

Every transfer completes with zero wait states and an OKAY response. Reads of
unused bits and addresses return 0, and writes there are ignored. Only word
transfers (``hsize = 2``) write. Writes to ``ROWS`` and ``TILES`` while
``BUSY`` is high are ignored. A ``START`` is ignored while ``BUSY`` is high or
``CORE_READY`` is low. An accepted ``START`` sets ``BUSY`` at once, so a
``STATUS`` read in the next transfer returns 1, and clears ``ABORTED``.
``BUSY`` clears when the core reports the job done, or with ``ABORTED`` set
when the core is reset (see Resets for a job whose end handshake is under
way).

Start handshake
---------------

The start is a four-phase handshake of ``req`` (hclk to clk) and ``ack`` (clk
to hclk), each through a two-stage synchronizer:

1. An accepted ``START`` sets ``BUSY``. The fabric raises ``req`` once its
   synchronized ``ack`` is low.
2. The core, idle and having seen ``req`` low since its reset, sees ``req``
   high and copies ``R`` and ``T``. If ``req`` is still high three cycles
   later it runs the job, else it drops the copy and stays idle.
3. When the job has ended (every partition idle after the last tile, while
   the top's output stages can still hold up to two beats a head), the core
   raises ``ack``, unless ``req`` fell during the job.
4. The fabric sees ``ack`` high, lowers ``req``. The core sees ``req`` low and
   lowers ``ack``. The fabric sees ``ack`` low and clears ``BUSY``.

``ROWS`` and ``TILES`` cannot change while ``BUSY`` is high, so the copy in
step 2 is stable. The three-cycle check covers a fabric reset that clears
``ROWS``, ``TILES`` and ``req`` on the same edge.

``CORE_READY`` is high while the core domain is out of reset. It is the core's
synchronized reset, passed to ``hclk`` through a two-stage synchronizer. The
synchronizers of ``req``, ``ack`` and ``CORE_READY`` are cleared by neither
reset, so each shows the other side's state within two cycles of its own clock
and is valid in the first cycle after a reset of its own domain.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Form
   * - ``rst_n``
     - ``clk``: sequencer, score and fill registers, output stages, partitions
     - 16 ``clk`` cycles and 2 ``hclk`` cycles
     - asserted asynchronously, released through ``sau_reset_sync``
   * - ``hresetn``
     - ``hclk``: AHB slave, registers, fabric side of the handshake
     - 4 ``hclk`` cycles and 2 ``clk`` cycles
     - synchronous to ``hclk``, used directly

With these minimum lengths the two clocks may have any ratio and phase; timing
is signed off at 900 MHz and 500 MHz. The fabric must see ``CORE_READY`` low
through its two synchronizer stages, or a busy job is never aborted and
``BUSY`` stays 1, and the core must see ``req`` low after ``hresetn``, or an
old job's ``ack`` could end a new ``START``.

All flip-flops outside the reset synchronizers reset synchronously. The reset
synchronizers are bypassed while ``test_mode`` is high. The partition's output
register resets its flags, weight and scale, so everything that leaves a
partition after reset is known except the half-row data and ``out_row``, which
count only with ``out_valid``.

``rst_n`` alone
  The whole core domain returns to idle: tiles, queued reads and output beats
  in flight are dropped. ``score_ready``, ``fill_ready`` and ``out_valid``
  are low from the first ``clk`` edge after ``rst_n`` falls until the core is
  ready for a job. They are gated by the first register of the reset tree, so
  they close before the registers behind them enter reset. The
  fabric sees ``CORE_READY`` fall. If a job was busy, it clears ``BUSY``, sets
  ``ABORTED`` and lowers ``req``. A job that has already ended in the core
  when ``rst_n`` comes (its end handshake under way) can end as done, with
  ``ABORTED`` = 0, or as aborted. After release the core waits for a new
  ``START``, having first seen ``req`` low.

``hresetn`` alone
  The registers and the fabric side of the handshake return to reset values,
  and the first transfer after release is served. A job in progress in the
  core runs to its end, because the score engine and the DMA are mid-stream,
  but it is not reported as done, since ``req`` fell. A new ``START`` is taken
  at once. It waits for ``ack`` low and runs after the current job.

Both together
  Everything returns to reset values and the unit is idle after both have
  been released.

No port accepts a transfer while the logic behind it is in reset.

Sizing
======

The requirements estimate about 28,000 cells for a partition, 17,000 for the
top's own logic and 241,000 for the unit, and we first took the top-k merge as
half of a partition. The first synthesis at ``K`` = 32 came out 1.47 times the
partition estimate, so ``K`` was set to 24, the lowest value allowed and the
nearest to the estimate (run record *sau_head first synthesis and K*). The
RTL-freeze synthesis at ``TOPK_DEPTH`` 24 replaces the estimates as the
planned size:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned size (cells after synthesis)
   * - ``sau_head``
     - 28,000
     - 37,292
   * - ``sau_top``, own logic
     - 17,000
     - 20,716
   * - Unit
     - 241,000
     - 8 x 37,292 + 20,716 = 319,052

The partition's count includes its nine macros and its clock gates. The top's
count leaves out the eight partition instances (20,724 with them). Synthesis
folds constants across the ports of kept modules (Yosys hierarchical
optimization, ORFS ``SYNTH_OPT_HIER``). Run h7 was synthesized without it and
had 38,102 partition cells.

The partition's cells by unit are listed below, each unit with its own clock
gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Use of ``K``
   * - Top-k array
     - ``topk_array``
     - 10,025
     - ``K`` entries and 4K comparisons
   * - Score ingress
     - ``score_ingress``
     - 1,993
     - one copy of the candidate order keys per eight entries
   * - Drain
     - ``drain``
     - 2,037
     - snapshot of ``K`` entries
   * - Gather
     - ``gather``
     - 2,642
     - job count of a tile (2K) only
   * - Bank queues
     - ``bank_queue`` (8)
     - 4,536
     - none
   * - Output assembly
     - ``out_assembly``
     - 3,368
     - none
   * - Softmax
     - ``softmax`` and its sub-blocks
     - 12,043
     - weight buffer of ``K`` entries
   * - Control
     - ``head_ctl``
     - 48
     - none
   * - Fill
     - ``fill_write``
     - 20
     - none
   * - Input registers
     - ``sau_head``
     - 572
     - none
   * - Value banks
     - ``sau_bank_ram`` (8)
     - 8
     - none
   * - Partition
     -
     - 37,292
     -

The softmax is the largest unit:

.. list-table::
   :header-rows: 1

   * - Sub-block
     - Module
     - Cells
   * - Weight buffer, descriptor slots, tile registers and control
     - ``softmax``
     - 3,671
   * - Products with log2(e) (maximum, slot, survivor)
     - ``exp_base_change`` (3)
     - 2,277
   * - Exponentials (weight and correction)
     - ``weight_exp`` (2)
     - 1,554
   * - Denominator update
     - ``fp32_update``
     - 2,518
   * - Signed-digit accumulator
     - ``sd_accumulator``
     - 1,045
   * - Reciprocal
     - ``fp32_reciprocal``
     - 641
   * - Fixed-point scores
     - ``score_fixed`` (2)
     - 318
   * - Row-state wrapper and macro
     - ``sau_rowstate_ram``
     - 19

Only part of the partition grows with ``K``. The top-k array and the drain's
snapshot hold ``K`` entries each and come to 12,062 cells, a third of the
partition rather than half. Elsewhere ``K`` reaches
three small groups: the ingress keeps a copy of its four candidate order keys
for every eight array entries, the softmax buffers ``K`` weights of 16 bits,
and the gather counts 2K jobs a tile in a counter of fixed width.

The other units are the same for any ``K``. The softmax takes one survivor a
cycle through one exponent path, and its denominator update and reciprocal run
once a tile and once a row, so none of them is repeated per survivor. The
gather's eight queues and its two quarter-staging registers are sized by the
number of banks and the row width, and the output assembly by the half row.
Everything outside the array and the drain comes to 25,230 cells, and 24 is
the smallest ``K`` allowed, so no legal ``K`` brings the partition near
28,000.

The top's own logic does not depend on ``K`` apart from the ``ID`` register.
Its eight two-entry output stages, each holding two 315-bit beats, take 16,096
cells (2,012 each). The head slices' score, fill, descriptor and reset
registers take 3,528 cells, and the AHB slave, start handshake, sequencer and
distribution registers the remaining 1,092.

Ports
=====

Top
---

Every per-head output bus is the eight heads' fields side by side, head ``h``
at the lowest index ``h * width``. ``N`` scan chains are brought out, 36 in
all: ``[4h+3:4h]`` are partition ``h``'s four chains, ``[34:32]`` the top's
``clk`` chains and ``[35]`` its ``hclk`` chain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock (900 MHz) and its reset, active low
   * - ``score_valid``, ``score_ready``
     - in, out
     - 1
     - score beat handshake
   * - ``score_data``
     - in
     - 512
     - head ``h`` in ``[64h+63:64h]``, four BF16 scores
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill beat handshake
   * - ``fill_addr``
     - in
     - 11
     - ``{key, quarter}``
   * - ``fill_data``
     - in
     - 128
     - one quarter row
   * - ``out_valid``, ``out_ready``
     - out, in
     - 8
     - one handshake per head
   * - ``out_data``
     - out
     - 2048
     - 256-bit half row per head
   * - ``out_weight``
     - out
     - 128
     - BF16 weight per head
   * - ``out_half``, ``out_first``, ``out_last``, ``out_row_last``
     - out
     - 8
     - per head
   * - ``out_row``
     - out
     - 56
     - 7-bit query row per head
   * - ``out_scale``
     - out
     - 256
     - FP32 correction or reciprocal per head
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - fabric clock (500 MHz) and its synchronous reset, active low
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - AHB-Lite
   * - ``haddr``
     - in
     - 12
     - AHB-Lite
   * - ``htrans``
     - in
     - 2
     - AHB-Lite
   * - ``hsize``, ``hburst``
     - in
     - 3
     - AHB-Lite
   * - ``hprot``
     - in
     - 4
     - AHB-Lite
   * - ``hwdata``, ``hrdata``
     - in, out
     - 32
     - AHB-Lite
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - AHB-Lite
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 0 and 0 in function, 1 and 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan chains

Partition
---------

``sau_head`` has the same signal names for one head. Every input is registered
inside the partition and every output leaves a register, except ``out_ready``,
which the partition uses directly. ``rst_n`` is a synchronous reset at this
level, driven by the top's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``score_valid``, ``score_data[63:0]``, ``fill_valid``,
       ``fill_addr[10:0]``, ``fill_data[127:0]``
   * - South
     - ``out_valid``, ``out_ready``, ``out_data[255:0]``, ``out_weight[15:0]``,
       ``out_half``, ``out_row[6:0]``, ``out_first``, ``out_last``,
       ``out_row_last``, ``out_scale[31:0]``
   * - West
     - ``clk``, ``rst_n``, ``ctl_valid``, ``ctl_row[6:0]``, ``ctl_first``,
       ``ctl_last``, ``sts_credit``, ``sts_idle``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``

``scan_out`` is tied low in the RTL. Scan chains are inserted after synthesis.

Memories and wrappers
=====================

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Holds
     - Notes
   * - ``sau_bank_ram``
     - ``fakeram_256x128``
     - value bank, one quarter row per access
   * - ``sau_rowstate_ram``
     - ``fakeram7_128x64``
     - row state ``{16'h0, d, m}``
   * - ``sau_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``SE`` tied to ``scan_en``
   * - ``sau_sync``
     - two flip-flops
     - first stage off the scan chains
   * - ``sau_reset_sync``
     - two flip-flops with asynchronous reset
     - bypassed by ``test_mode``, off the scan chains

Both macros are single port, with pins ``clk``, ``ce_in``, ``we_in``,
``addr_in``, ``wd_in`` and ``rd_out``. A read returns data after the clock
edge that takes ``ce_in`` high with ``we_in`` low, and ``rd_out`` is not
defined after a cycle without ``ce_in``, so a reader captures it in the next
cycle. A write replaces the word. The project's simulation models in
``rtl/models/`` follow this, because the kit's ``fakeram_256x128`` model ORs a
write into the old word and ``fakeram7_128x64`` has no model. Fill writes and
gather reads never meet, because the sequencer runs them in separate phases.

Floorplan and clocking
======================

Partition outline
-----------------

The partition outline was fixed at RTL freeze from the macros and the cells of
the RTL-freeze synthesis at ``TOPK_DEPTH`` 24. It is a fixed number in the
floorplan script, so a later synthesis moves the utilization and never the
outline. Utilization here is standard-cell area over the core area less the
macro area. The macro sizes are the LEF sizes, and flops count at the size of
the scan flops that replace them before placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - Value banks
     - 8 x 16.72 x 84
     - 11,236
   * - Row-state macro
     - 16.72 x 21.6
     - 361
   * - Standard cells
     - RTL-freeze synthesis
     - 5,317
   * - Free area at 56%
     - 5,317 / 0.56
     - 9,495
   * - Core
     - 11,597 + 9,495
     - 21,092

The width is set by the banks. Four columns of 16.72 um and two bank channels
of 12.96 um give 4 x 16.72 + 2 x 12.96 = 92.80 um, and the height follows as
21,092 / 92.80 = 227.3 um. We round it down to 841 rows of 0.27 um, so the
core is 92.80 x 227.07 um (1:2.45) and the starting utilization is 56.1%. With
a 0.54 um margin on every side the die is 93.88 x 228.15 um, or 21,419 um2.
The die area must stay at or below 21,900 um2, and the core's ratio within
1:2.3 to 1:2.7. Note that the tool snaps the core to 1,718 sites (92.772 um),
and column 3 sits flush with the core's east edge, so channel B measures
12.93 um.

The channels are that wide for the shape of the outline. Run h7 had 8.48 um
channels and an outline of 84.92 x 255.15 um, 1:3.0, much taller than the
requirements' 1:2.5. Channels of 12.96 um bring it to 1:2.45 and give the read
buses room where they converge on the output assembly.

The height splits into three regions. The middle holds two rows of banks
0.54 um apart, 2 x 84 + 0.54 = 168.54 um, which leaves 58.53 um for the bands.
The gap keeps the router's M4 wire to the upper bank's lowest read-data pin
clear of the lower bank, because with abutted rows it broke spacing in runs h4
and h5. The north and south bands are filled to the same density, 77.5% of
their rows, with the row-state macro and its keep-out counted out of the south
band. That gives a north band of 23.22 um and a south band of 35.31 um. The
channels hold their own cells at a lower density and take what the placer
spreads into them.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
     - Cells (um2)
     - Density
   * - North band
     - 92.80 x 23.22
     - input registers, ingress, top-k array
     - 1,597
     - 77.5%
   * - Channels A and B
     - 2 x 12.96 x 168.54
     - snapshot and drain at the north ends, bank queues, gather staging,
       fill writes
     - 1,446
     - about 34%
   * - South band
     - 92.80 x 35.31, less the row-state macro
     - softmax, weight buffer, output assembly, ``head_ctl``
     - 2,274
     - 77.5%
   * - Partition
     - 92.80 x 227.07
     -
     - 5,317
     - 56.1%

The band and channel densities include a reserve for B0's hold repair. Every
flop of the top-k array and the snapshot also takes the room of one
``BUFx2_ASAP7_75t_R``, 88 um2 in all, because both are shift chains of short
flop-to-flop paths.

Banks face each other in pairs across the channels, because the macros have
every signal pin on one long edge (M4). From the west, column 0 is mirrored
(MY) and faces channel A, column 1 (R0) faces channel A from the east,
column 2 (MY) faces channel B, and column 3 (R0) faces channel B from the
east. Columns 1 and 2 stand back to back in the center.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - North
     - bank 0
     - bank 1
     - bank 4
     - bank 5
   * - South
     - bank 2
     - bank 3
     - bank 6
     - bank 7

Channel A therefore serves banks 0 to 3 and channel B banks 4 to 7. The
grouping follows the gather, which stages quarter 0 in one register per
channel, fed by banks 0 to 3 and by banks 4 to 7, and takes quarter 1 from the
same groups. Each channel selects among its own four banks, so two 256-bit
buses reach the output assembly. Grouping the banks by row instead (banks 0,
1, 4 and 5 on channel A) would stretch both selects across the center. The
fill bus runs down both channels. The row-state macro stands in the south-east
corner, flush with both core edges, with its pins facing west into the south
band.

Score pins sit in the middle of the north edge above the ingress, with the
fill pins on both sides of them, because every fill bit runs down both
channels to the banks' write data. Output pins are on the south edge, west of
the row-state macro. Control, clock and reset pins are on the west edge of the
south band, the clock at its top, nearest the middle of the partition. Scan
chains 0 and 1 start and end on the west edge of the north band, and chains 2
and 3 on that of the south band. Partition signals use M1 to M6.

Top outline
-----------

The eight partitions stand in a row, ``u_head0`` at the west, all in R0, so
every partition has its score and fill pins north, its outputs south and its
control west, like the unit. The top outline was fixed at RTL freeze from the
partition outline, and the floorplan stops with an error if the partition
abstract is not 93.88 x 228.15 um.

Partitions are placed on a grid of 0.576 um in x and 0.192 um in y, common
multiples of the M3, M5 and M7 pitches and of the M4 and M6 pitches, so that
their edge pins meet the top's tracks. The pitch is 101.952 um, the first
multiple of 0.576 um that leaves 8 um between partitions, so the plain
channels are 8.072 um wide (the limit is 10 um) and hold only wires and
repeaters.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
   * - West column
     - 20.16 x 258.39
     - AHB slave, start handshake, sequencer, AHB, clock, reset and scan pins
   * - North band
     - 807.544 x 15.264
     - score register (U0) above each partition, fill broadcast pipeline,
       control pipeline registers
   * - Partition row
     - 8 x 93.88 + 7 x 8.072 = 807.544 wide, 228.15 tall
     - ``u_head0`` to ``u_head7``
   * - South band
     - 807.544 x 14.976
     - two-entry output stage of each head, right below its partition

Partition ``h`` has its lower left corner at (20.16 + 101.952h, 14.976) um.
The core is 827.658 x 257.31 um, and with a 0.54 um margin the die is
828.738 x 258.39 um, or 214,138 um2, ending about 1 um east of ``u_head7``.
The die area must stay at or below 219,000 um2.

The north band is set by routing more than by cells. The 140-bit fill
broadcast runs along it on M6 (0.064 um pitch), which takes about 9 um of
tracks. The south band holds 8 x 2 x 315 = 5,040 output stage bits, about
2,400 um2 of cells after synthesis, and the 317 output pins of each head leave
straight down from the stage. Signals of the top use M1 to M7.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (port)
     - func
     - shift
     - Reaches
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 5.0 ns (200 MHz)
     - partitions, north and south bands, sequencer
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 5.0 ns
     - AHB slave and fabric side of the handshake, west column only

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1

The top's ``clk`` tree is balanced to the insertion delay of each partition's
``clk`` pin, as its timing view gives it, so that the port registers on both
sides of the boundary see the same mean arrival.

Inside a partition the macros' clock pins are hung on the register tree about
60 ps ahead of the flops that drive them. Every bank input needs 55 ps of hold
at every corner (the Liberty's 50 ps with the macros' 10%), and there are
8 x 138 + 73 = 1,177 such pins a partition (``ce_in``, ``we_in``, ``addr_in``
and ``wd_in``).
With the early macro clock they pass without buffers. At FF, with a driving
flop's clock to output of about 35 ps (estimate) and B0's 10 ps of hold
uncertainty, the slack is 60 + 35 - 55 - 10 = 30 ps before the cells' and
nets' derates. The cost
is on setup at SS, where a path into a bank has
1,111 - 33 - 60 - 55 = 963 ps for its flop and logic (55 ps is the macro's
setup with its 10% derate). The read side gains the same 60 ps.

Power
=====

Each partition has M1 and M2 rails along its rows, M5 straps (vertical) and
M6 straps (horizontal), and its power pins on M6. The M5 straps run over the
macros and join their M4 supply pins. The top adds stacks through M7 onto the
partitions' M6 pins, M8 and M9 straps over the whole unit, and the same M1 to
M6 grid for its own cells. The pitches are set in the power grid scripts to
meet the shares below. The top's M7 pitch is a tenth of the partition pitch,
with a VDD and VSS pair centred on every partition, so that each partition's
M6 pins see the same straps.

The 3% static drop per rail is split between the levels, because their drops
add. ``signoff ir`` runs at the typical corner, 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.7 V
     - Fed at
   * - Partition
     - 0.5%
     - 3.5 mV
     - its M6 power pins
   * - Top
     - 2.5%
     - 17.5 mV
     - bump points on M9
   * - Sum
     - 3.0%
     - 21 mV
     -

For analysis each ``fakeram_256x128`` draws 2.0 mW and the
``fakeram7_128x64`` 0.6 mW, so the macros of a partition take
8 x 2.0 + 0.6 = 16.6 mW. With about 13.4 mW of cells (estimate, replaced by
the workload's activity) a partition draws about 30 mW, 43 mA at 0.7 V, or
1.4 W/mm2 over its 0.0214 mm2. Its grid may therefore have about
3.5 mV / 43 mA = 80 mOhm from the pins to the worst cell. The unit draws
about 8 x 30 + 15 = 255 mW (the top's own 15 mW is an estimate), 364 mA over
0.2141 mm2, or 1.2 W/mm2.

The top is fed at bump pads on a 50 um pitch per rail. The 828.738 x 258.39 um
die holds 16 x 5 = 80 pads a rail, or about 4.6 mA a pad. Each pad feeds the
unit as points along every M9 strap under it, not as one point per pad,
because M9 is thin and a single point would crowd a pad's current into one
strap. This feed pattern is an assumption for the analysis, and the
integration notes state it.

Scan and clock gating
=====================

Every flop is on a scan chain except the reset synchronizers and the first
stage of each ``sau_sync``, and no chain ends on a first stage. A partition
has four chains. The top has three chains on ``clk`` and one on ``hclk``, so
each chain holds one clock domain, and every partition chain goes to its own
top port. That gives 8 x 4 + 3 + 1 = 36 scan inputs and 36 scan outputs,
numbered as in section Ports. Chains are stitched by location after
placement and balanced within each level.

The ASAP7 scan flop (``SDFHx1_ASAP7_75t_R``) has only an inverting output and
no reset, so every stage inverts. A chain of ``L`` flops therefore returns its
input after ``L`` shifts, inverted when ``L`` is odd, and the scan shift
simulation expects exactly that. Reset synchronizers keep their asynchronous
reset and stay off the chains. ``test_mode`` bypasses them, so that ``rst_n``
reaches the core flops directly during test.

Clock gates are ``sau_clock_gate`` (``ICGx1_ASAP7_75t_R`` with ``SE`` tied to
``scan_en``), so every gate passes the clock in shift. They stop the top-k
array and the snapshot when idle, the quarter staging when no read lands, and
the output and softmax registers without a load.

Timing budgets
==============

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derates early and late on cells and nets. The macros have typical views only
and carry 10% on their delay arcs and on their setup and hold checks, so both
check requirements grow by 10%. Setup uncertainty is 33 ps. Hold uncertainty is 5 ps for A0
and 10 ps for B0. Maximum transition on signal nets is 150 ps for A0 and
110 ps for B0. At most 28% of cells are SLVT, with RVT first in the flow.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay, func
   * - Score
     - ``clk``
     - 400 ps
   * - Fill
     - ``clk``
     - 550 ps
   * - Output
     - ``clk``
     - 450 ps
   * - AHB-Lite
     - ``hclk``
     - 1,000 ps
   * - Scan
     - its chain's clock
     - 1,000 ps in shift

The handshake signal that runs against a link takes that link's budget. The
minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 4 fF.

Ports of the partition
----------------------

Every partition port is registered on both sides of the boundary except
``out_ready``, and the top's registers stand in the bands right beside the
edge that each port leaves from (U0 to U1 and U6 to U7). A boundary path has
1,111 - 33 = 1,078 ps. We give each side 400 ps (36% of the period), which
leaves 278 ps for the skew between the top's and the partition's trees and for
the wire across the band. The top's side needs only a flop's clock to output
(about 90 ps at SS, an estimate) and under 50 um of wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the partition, func
     - Left inside
   * - Registered inputs and outputs
     - 400 ps
     - 678 ps
   * - ``out_ready``
     - 400 ps
     - 678 ps to the output register
   * - Scan, in shift
     - 1,000 ps
     - 3,967 ps

``out_ready`` leaves the registered ready of the top's output stage right
below the partition and is used directly inside, so its 678 ps hold the
partition's own output logic. These budgets are held in the partition's own
sign-off configuration.

One-cycle loops
---------------

These paths must close in one ``clk`` cycle at SS, 1,078 ps less the launching
flop and the capture setup:

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
   * - Threshold merge
     - array entries, 4K compares of (order key, key), a rank per entry, a
       shift of up to four places, back into the entries. The new last entry is
       the register that the ingress comparators read in the next cycle.
   * - Denominator
     - the signed-digit accumulator and its carry-free adder
   * - Queue head to bank
     - queue head, bank select and address, into the bank's ``ce_in`` and
       ``addr_in``. The early macro clock leaves 963 ps for the
       flop and the logic.
   * - Output handshake
     - ``out_ready`` to the partition's output register and read reservation
   * - Score, fill and top output stage
     - each valid/ready pair into its register, with the port budget outside

The start handshake between ``hclk`` and ``clk`` crosses through two-stage
synchronizers, and the core reads ``ROWS`` and ``TILES`` while they are held
stable by ``BUSY``. Each crossing path is bounded by the period of the
receiving clock, ignoring clock latency, and has no hold check, because its
exact arrival does not change the outcome. Signals to the far partitions are
pipelined, never multicycle.

RTL freeze
==========

The RTL is frozen at commit 079f185. From there on, an RTL change needs a
reason from a report, a review or a failing test, and its commit message gives
that reason. The last change before the freeze reset the partition's output
weight and scale, which the sign-off's comparison of the routed partition with
the RTL called for. The routed runs h5 and t5 were made on the RTL just before
that change.

Revision B0
===========

B0 is an ECO on the routed A0 partition and top. It must meet hold with 10 ps
of uncertainty and transition with 110 ps, while macros, the clock tree and
every pin stay where A0 put them. A0 is signed off on its own limits, and the
margins below only make B0's fixes small enough to fit.

.. list-table::
   :header-rows: 1

   * - B0 rule
     - Arithmetic
     - What A0 does
   * - At most 2% of instances added or moved
     - 2% x 37,292 = 746 a partition, 2% x 20,716 = 414 at the top, on the
       synthesized counts
     - repairs hold with a margin that covers B0, so that B0 repairs little
   * - Hold at 10 ps uncertainty
     - 10 - 5 = 5 ps more than A0, plus up to 6 ps that flat timing reads
       worse than the partition alone (estimate), gives 11 ps
     - repairs hold to 15 ps above its own limit, 4 ps of it for the spread
       between the flow's figure and sign-off's, and allows the HB delay cells
   * - Transition at 110 ps
     - 110 ps less 10 ps of margin
     - repairs signal transitions to 100 ps, although it signs off at 150 ps
   * - Hold buffers under 8% of standard-cell area
     - 8% x 5,317 = 425 um2 a partition at the starting cell area, A0 and B0
       together, about 5,800 ``HB2xp67`` cells of 0.073 um2
     - clocks the macros 60 ps early, so no bank pin needs a hold buffer
   * - Room to place the fixes
     - 746 cells of about 0.073 um2 need about 54 um2
     - reserves one buffer's room for every flop of the top-k array and the
       snapshot (88 um2), and keeps the channels at about 34% beside the bank
       pins
   * - Setup at the A0 figures
     - 1.111 ns and 33 ps at SS
     - places hold buffers only on paths with setup slack
   * - Equivalent to A0
     - proved on the netlists
     - keeps its ECO scripts ready while closure runs

Most of A0's hold endpoints are short flop-to-flop paths, the top-k shift
chain and the scan stitching. Repaired to just above 5 ps they would all fail
again at 10 ps, far more than 746 instances, which is why the margin is set
in A0.
