======================
Axbridge SAU interface
======================

``sau_top`` is seen through three links on ``clk`` (score, fill and one output
link per head), an AHB-Lite register slave on ``hclk``, two resets and the
scan ports. Software writes the row and tile counts and starts a job. The DMA
then fills a value tile, the score engine sends one score tile per query row,
and every head returns two half rows per survivor, each with its weight. The
values of the output fields are defined in *Axbridge SAU specification*,
sections Selection, Bank mapping and Arithmetic, and are not repeated here.

Ports
=====

A budget is the external input or output delay in the func mode, counted from
the mean clock arrival at the port registers. The minimum delay is 0. In the
shift mode every port has 1,000 ps of its 5 ns clock. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. An output bus holds the
eight heads side by side, head ``h`` at the lowest index ``h * width``, and
head ``h``'s bits leave the south edge right below partition ``h``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Edge
   * - ``clk``
     - in
     - 1
     -
     -
     - west
   * - ``rst_n``
     - in
     - 1
     - asynchronous assertion
     -
     - west
   * - ``score_valid``
     - in
     - 1
     - ``clk``
     - 400
     - north
   * - ``score_ready``
     - out
     - 1
     - ``clk``
     - 400
     - north
   * - ``score_data``
     - in
     - 512
     - ``clk``
     - 400
     - north, head ``h`` above partition ``h``
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - ``clk``
     - 550
     - north, center
   * - ``fill_addr``
     - in
     - 11
     - ``clk``
     - 550
     - north, center
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - 550
     - north, center
   * - ``out_valid``, ``out_ready``
     - out, in
     - 8
     - ``clk``
     - 450
     - south
   * - ``out_data``
     - out
     - 2,048
     - ``clk``
     - 450
     - south
   * - ``out_weight``
     - out
     - 128
     - ``clk``
     - 450
     - south
   * - ``out_half``, ``out_first``, ``out_last``, ``out_row_last``
     - out
     - 8 each
     - ``clk``
     - 450
     - south
   * - ``out_row``
     - out
     - 56
     - ``clk``
     - 450
     - south
   * - ``out_scale``
     - out
     - 256
     - ``clk``
     - 450
     - south
   * - ``hclk``
     - in
     - 1
     -
     -
     - west
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1,000
     - west
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - 1,000
     - west
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - 1,000
     - west
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - 1,000
     - west
   * - ``hsize``, ``hburst``
     - in
     - 3 each
     - ``hclk``
     - 1,000
     - west
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - 1,000
     - west
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - 1,000
     - west
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 1,000
     - west
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - ``hclk``
     - 1,000
     - west
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - constant in each mode
     -
     - west
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - shift only, ``clk`` for bits 0 to 34, ``hclk`` for bit 35
     - 1,000 of 5 ns
     - west

``scan_en`` and ``test_mode`` are both 0 in the func mode and both 1 in the
shift mode. Scan bit ``4h + c`` is chain ``c`` of partition ``h``, bits 32 to
34 are the top's ``clk`` chains and bit 35 its ``hclk`` chain.

A job
=====

A job is ``T`` value tiles. For each value tile the unit first opens a fill
phase, in which it takes exactly 2,048 fill beats, and then a score phase, in
which it takes ``R`` score tiles of 128 beats, rows 0 to ``R - 1`` in order.
The next fill phase opens only when every partition is idle, which is after
the last output beat of the value tile has left every partition. The job ends
when every partition is idle after the last tile, and ``BUSY`` clears once the
start handshake completes. An accepted ``START`` to an idle core opens the
first fill phase within 3 ``hclk`` cycles and 20 ``clk`` cycles, and ``BUSY``
clears within 8 ``hclk`` cycles and 16 ``clk`` cycles after every partition is
idle after the last tile. Note that a head whose ``out_ready`` is low can then
still hold up to two beats in the top's output stage, so ``BUSY`` can read 0
before the last beats are taken.

For example, with ``R = 3``, ``T = 2`` and ``K = 32``, a job takes
2 x 2,048 fill beats and 6 x 128 score beats, and every head sends
6 x 64 = 384 output beats. Software programs and runs it like this:

.. list-table::
   :header-rows: 1

   * - Step
     - Transfer
     - Note
   * - 1
     - read ``STATUS``
     - repeat until ``CORE_READY`` is 1 and ``BUSY`` is 0
   * - 2
     - write ``ROWS`` = 2, ``TILES`` = 1
     - the registers hold ``R - 1`` and ``T - 1``
   * - 3
     - write ``CTRL`` = 1
     - ``BUSY`` reads 1 from the next transfer on
   * - 4
     - read ``STATUS``
     - repeat until ``BUSY`` is 0, then check that ``ABORTED`` is 0

Score link
==========

A beat is taken at a rising ``clk`` edge at which ``score_valid`` and
``score_ready`` are both high. The score engine holds ``score_valid`` and
``score_data`` until the beat is taken, and may leave gaps between beats.
``score_ready`` comes from a register and never depends on ``score_valid`` in
the same cycle. The unit counts the beats, so beats ``128i`` to ``128i + 127``
of a score phase are the tile of row ``i``, and nothing on the link marks a
tile boundary.

``score_ready`` is high only in a score phase. Inside one it can fall at two
places. Between tiles the sequencer may spend up to 12 cycles a tile on
descriptors, credits and row-state access, and at the last beat of a tile it
waits for the credits (see Output stalls below). When the score engine leaves
a gap before a tile's last beat, or before the one before it while a credit is
missing, ``score_ready`` is high only every other cycle until that beat is
offered.

Fill link
=========

A beat is taken at a rising ``clk`` edge at which ``fill_valid`` and
``fill_ready`` are both high. ``fill_addr`` is ``{key, quarter}``, and the beat
is written into all eight partitions, at bank ``key[2:0]`` and address
``{key[8:3], quarter}``. ``fill_ready`` is high only in a fill phase, and only
when every partition is idle. It falls after the 2,048th beat of the value
tile. When the DMA leaves a gap before that beat, ``fill_ready`` is high only
every other cycle until it is offered.

The order of the addresses is free. A value tile is expected to write every
address once. Two beats to one address leave the later one in the bank, and an
address that no beat of the tile wrote keeps its earlier contents, which are
undefined after power-up. The banks are never cleared by a reset or a job.

Output link
===========

Each head ``h`` has its own link. A beat is taken at a rising ``clk`` edge at
which ``out_valid[h]`` and ``out_ready[h]`` are both high. Once
``out_valid[h]`` is high, it stays high and every field of head ``h`` stays
stable until the beat is taken. ``out_ready[h]`` may change in any cycle and
need not wait for ``out_valid[h]``. A head sends at most one beat per cycle.
With ``out_ready[h]`` held high, a tile's beats can still leave with gaps, for
example after the first beat and before the reciprocal of a row.

A tile gives exactly ``2K`` beats at each head, two per survivor. All beats of
a tile leave before any beat of the next tile, and tiles leave in the order in
which they were sent. Within a tile the first beat is survivor 0's half 0,
and the order of the other beats is free.

.. list-table::
   :header-rows: 1

   * - Field
     - Beats
     - Value
   * - ``out_data``
     - every beat
     - half row ``out_half`` of the survivor's value row
   * - ``out_weight``
     - every beat
     - the survivor's BF16 weight, the same on both halves
   * - ``out_half``, ``out_row``
     - every beat
     - half (0 or 1) and query row
   * - ``out_first``
     - first beat of every tile
     - 1, else 0
   * - ``out_last``
     - last beat of every tile
     - 1, else 0
   * - ``out_row_last``
     - last beat of a row's last tile
     - 1, else 0
   * - ``out_scale``
     - first beat of every tile
     - the correction ``c`` as FP32
   * - ``out_scale``
     - last beat of a row's last tile
     - the reciprocal of the row's denominator as FP32
   * - ``out_scale``
     - every other beat
     - 0

For example, with ``K = 32`` and ``T = 2``, row 5 gives these beats at every
head, here with a maximum that does not rise in the second tile:

.. list-table::
   :header-rows: 1

   * - Tile
     - Beat
     - ``out_first``
     - ``out_last``
     - ``out_row_last``
     - ``out_scale``
   * - ``t = 0``
     - 0 (survivor 0, half 0)
     - 1
     - 0
     - 0
     - 0x00000000, since the row has no maximum yet
   * - ``t = 0``
     - 1 to 62
     - 0
     - 0
     - 0
     - 0
   * - ``t = 0``
     - 63
     - 0
     - 1
     - 0
     - 0
   * - ``t = 1``
     - 0 (survivor 0, half 0)
     - 1
     - 0
     - 0
     - 0x3F800000 (1.0)
   * - ``t = 1``
     - 1 to 62
     - 0
     - 0
     - 0
     - 0
   * - ``t = 1``
     - 63
     - 0
     - 1
     - 1
     - reciprocal of ``d``

The first beat of a tile is valid at ``out_data`` at most 9 cycles after the
edge that takes the tile's last score beat, and 7 cycles nominally. The bound
holds when ``out_ready[h]`` is high, the previous tile's reads have all
issued, and survivor 0's bank is free (*Axbridge SAU specification*, section
Latency).

Output stalls
-------------

A partition issues a bank read only when it has reserved output space for it,
so a low ``out_ready[h]`` stops that head's reads and never drops a beat.
Every partition holds one credit. The last score beat of a tile spends it,
and the partition returns it when the last bank read of the tile in its
snapshot has issued. The sequencer takes the last beat of a tile only when
all eight credits are in. No bank read of a tile issues before the previous
tile's last read has issued (*Axbridge SAU specification*, section Tile
protocol).

So a stall at one head holds the whole score link, but only at a tile's last
beat. For example, with ``out_ready[2]`` low for 200 cycles from a few cycles
after tile ``n`` closes:

1. Head 2's output stage fills and holds its beat with ``out_valid[2]`` high.
   Partition 2 stops issuing reads once its output space is taken, and its
   credit stays out.
2. The other seven heads finish tile ``n`` and then have nothing to send.
3. The score link takes beats 0 to 126 of tile ``n + 1``. At beat 127
   ``score_ready`` falls and stays low.
4. When ``out_ready[2]`` rises, head 2 sends the rest of tile ``n``.
   Partition 2's last read of tile ``n`` issues, its credit returns after a few
   cycles, and the last beat of tile ``n + 1`` is taken.
5. Every head then sends tile ``n + 1``, and no beat is lost, repeated or
   interleaved with another tile.

Registers
=========

The registers are 32-bit words at ``haddr[11:0]``. ``K`` is the value of
``TOPK_DEPTH``, so ``ID`` reads 0x53410120 for ``K = 32``.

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
     - ``[0]`` ``START``, writing 1 starts a job
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``BUSY``, ``[1]`` ``CORE_READY``, ``[2]`` ``ABORTED``

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high in the address phase. ``hreadyout`` is always high and ``hresp`` always
OKAY, so every transfer completes with zero wait states. ``hburst`` and
``hprot`` are not used. Further access rules:

* Only word transfers (``hsize`` = 2) write. Writes to ``ID``, ``STATUS``,
  unused bits and unused addresses are ignored, and reads of unused bits and
  addresses, and of ``CTRL``, return 0.
* Writes to ``ROWS`` and ``TILES`` are ignored while ``BUSY`` is high.
* A ``START`` is ignored while ``BUSY`` is high or ``CORE_READY`` is low. An
  accepted ``START`` sets ``BUSY`` and clears ``ABORTED``, and a ``STATUS``
  read in the next transfer returns ``BUSY`` = 1.
* A read in the transfer right after a write to the same register returns the
  written value, as the ``STATUS`` read after a ``START`` does.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``BUSY``
     - by an accepted ``START``
     - when the core reports the job done, when ``rst_n`` resets the core,
       and by ``hresetn``
   * - ``CORE_READY``
     - once the core domain is out of reset
     - when ``rst_n`` is asserted
   * - ``ABORTED``
     - when ``rst_n`` resets the core while ``BUSY`` is high (a job whose end
       handshake is under way can instead end as done; see Resets)
     - by an accepted ``START`` and by ``hresetn``

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Survivors of one tile share a bank
     - They wait in that bank's queue and are read one quarter per cycle, so
       the tile's beats leave more slowly. Their order within the tile is
       free, and the tile still starts with survivor 0's half 0. With all
       ``K`` survivors in one bank the tile needs ``4K`` reads of that bank.
   * - A tile's reads are stuck on one bank while the next tile closes
     - The next tile issues no read before the previous tile's last read has
       issued, even from a free bank, so its half rows never overtake the
       previous tile's.
   * - Row-state write-back and row-state read in the same cycle
     - The macro has one port. The write goes first and the read follows on
       the next cycle. The two never hit the same row, because a row appears
       once per value tile and a fill phase with every partition idle lies
       between its tiles.
   * - Fill writes and gather reads on one bank
     - They never meet. ``fill_ready`` opens only in a fill phase with every
       partition idle, and ``score_ready`` only in a score phase.
   * - Two fill beats to one address
     - The later beat is kept.
   * - AHB access while ``BUSY`` is high
     - Reads are served. Writes to ``ROWS``, ``TILES`` and ``CTRL`` are
       ignored and complete OKAY.
   * - ``START`` during a job
     - Ignored, since ``BUSY`` is high. After ``hresetn`` alone, ``BUSY``
       reads 0 while the core may still run the old job. A ``START`` is then
       accepted and its job runs after the old one.
   * - AHB access while the core domain is in reset
     - Served as usual. ``CORE_READY`` reads 0, so a ``START`` is ignored.
       ``ROWS`` and ``TILES`` can be written while ``BUSY`` is 0.
   * - ``out_ready[h]`` low
     - Head ``h`` holds its beat. The credit rule then holds the last beat of
       the next tile at the score link. No beat is lost or repeated, and
       tiles never interleave.
   * - Score beats while a credit is missing
     - Every beat but the tile's last is taken. The last waits with
       ``score_ready`` low until all eight credits are in.
   * - Heads stalled at different times
     - The partitions run in lockstep, so the score link waits for the
       slowest head at each tile's last beat.

Resets
======

Both clocks must run while their resets are asserted, because every flop
outside the reset synchronizers resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion
     - Release
   * - ``rst_n``
     - 16 ``clk`` cycles and 2 ``hclk`` cycles
     - asynchronous. The links close at the next ``clk`` edge, and the other
       core flops reset at the three edges after it. A link can still take a
       beat at the first ``clk`` edge after ``rst_n`` falls. An output beat
       taken then is valid, a score beat is dropped, and a fill beat may or may
       not be written into the banks. After that edge ``score_ready``,
       ``fill_ready`` and ``out_valid`` are low until the core is ready for a
       job.
     - through ``sau_reset_sync``, two ``clk`` edges later inside
   * - ``hresetn``
     - 4 ``hclk`` cycles and 2 ``clk`` cycles
     - synchronous to ``hclk``
     - synchronous, used directly

With these minimum lengths the two clocks may have any ratio and phase; timing
is signed off at 900 MHz and 500 MHz. The fabric must see ``CORE_READY`` low
through its two synchronizer stages, or a busy job is never aborted, and the
core must see ``req`` low after ``hresetn``, or an old job's ``ack`` could end
a new ``START``.

.. list-table::
   :header-rows: 1

   * - Case
     - Seen at the ports
     - First access after release
   * - ``rst_n`` alone
     - After the first ``clk`` edge in reset, ``score_ready``, ``fill_ready``
       and ``out_valid`` are low and every tile, read and output beat in
       flight is dropped. ``CORE_READY`` reads 0. A busy job ends with
       ``BUSY`` = 0 and ``ABORTED`` = 1. A job that has already ended in the
       core when ``rst_n`` comes (its end handshake under way) can end as
       done, with ``ABORTED`` = 0, or as aborted.
     - ``score_ready`` and ``fill_ready`` stay low until a new ``START`` opens
       a fill phase. ``CORE_READY`` reads 1 again after the release.
   * - ``hresetn`` alone
     - The registers and the fabric side of the handshake return to their
       reset values, and ``BUSY`` reads 0. A job already running in the core
       runs to its end with the ``R`` and ``T`` of its ``START``, but is not
       reported done. If the reset comes before the core has begun the job
       (within its three-cycle check of ``req``), no job runs.
     - An address phase at the first ``hclk`` edge with ``hresetn`` high is
       served. A write then takes effect and a read returns the current
       values.
   * - Both together
     - Everything returns to its reset values.
     - The unit is idle. A ``START`` is taken once ``CORE_READY`` reads 1.

While ``hresetn`` is low the slave takes no transfer, and a write whose data
phase falls in reset is lost. After the first ``clk`` edge with ``rst_n`` low,
no link takes a beat.

Partition boundary
==================

The top drives the eight partitions with the same descriptors and score
beats in lockstep. Every partition port is registered on both sides of the
boundary except ``out_ready``, which the partition uses directly. Budgets are
the delay outside the partition, in the func mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget (ps)
     - Edge
   * - ``score_valid``, ``score_data``
     - in
     - 1, 64
     - 400
     - north
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 1, 11, 128
     - 400
     - north
   * - ``out_valid``, ``out_data``, ``out_weight``, ``out_half``,
       ``out_row``, ``out_first``, ``out_last``, ``out_row_last``,
       ``out_scale``
     - out
     - 1, 256, 16, 1, 7, 1, 1, 1, 32
     - 400
     - south
   * - ``out_ready``
     - in
     - 1
     - 400
     - south
   * - ``ctl_valid``, ``ctl_row``, ``ctl_first``, ``ctl_last``
     - in
     - 1, 7, 1, 1
     - 400
     - west
   * - ``sts_credit``, ``sts_idle``
     - out
     - 1 each
     - 400
     - west
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     -
     - west
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - constant in each mode
     - west
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - 1,000 in shift
     - west

``rst_n`` at a partition is the top's synchronized reset, used as a
synchronous reset. It is registered like every input, so the partition's reset
acts one edge late: a fill beat at the first ``clk`` edge with ``rst_n`` low is
still written, and inputs at the first ``clk`` edge with ``rst_n`` high are
ignored.

A tile starts with a descriptor, ``ctl_valid`` high for one cycle with the
row and the first and last flags, at least one cycle before the tile's first
beat and no earlier than the cycle of the previous tile's last beat. Two tiles
of one row may follow each other without a fill between them. The partition
then counts 128 beats of ``score_valid`` and takes four scores every cycle in
which ``score_valid`` is high. It has no ready of its
own. ``sts_credit`` pulses for one cycle when the last bank read of the tile
in the snapshot has issued, and the top adds it to that partition's credit.
``sts_idle`` is high when the partition holds no tile, no queued or staged
read, no output beat and no pending row-state access. The top opens a fill
phase only with every ``sts_idle`` high.
