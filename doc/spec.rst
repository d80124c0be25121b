==============================
Band rotator specification
==============================

The band rotator turns a rasterized band through 90 degrees. The host sends the
run boundaries of each row as column numbers, and the chip returns, for every
column of the band, the line of up to 1,024 pixels that the band holds in that
column. Bands are up to 1,024 rows by 16,384 columns. The chip is built in IHP
SG13G2 with 80 pads, 12 SRAM macros and about 44,000 standard cells, and its core
runs at 85 MHz. It is one level, named ``rotator``, with the pad ring included.

This document is the plan of the chip: its units, memories, throughput, clocks,
power, resets, test, floorplan, power grid and timing budgets. What you see at
the pins and in the registers is specified in the Band rotator interface, which
is the document to verify against.

Figures marked *estimate* rest on the kit's Liberty views of the SRAM and pad
macros, which are abstract models, or on a cell area that synthesis has not yet
given. They stand until placed and routed timing, or the floorplan script, gives
the figure for this design. Apart from the figures that name the run that
measured them, nothing in this document has been measured on the design.


Data flow
=========

A band is loaded into one half of the edge buffer while the other half sorts and
sweeps the previous band. The halves swap when both jobs are done. The band
geometry (rows and width) is latched into the loading half when its band starts,
and it travels with that half to the merge, sweep, fill and output port, because
the band that is swept and the band that is loaded may differ in size.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 14 70

   * - Unit
     - Clock
     - Job
   * - Input port
     - ``ib_clk``
     - Captures ``ib_data``, ``ib_valid`` and ``ib_eor`` at the pads, writes them
       into an asynchronous FIFO of 32 entries towards the core clock, and
       returns credits on ``ib_credit``. An entry is 18 bits, the 16 data bits,
       a record bit and an end-of-row bit. The port holds each boundary word
       until the next word arrives, and an end-of-row word that follows a
       boundary goes into that boundary's entry.
   * - Record builder
     - ``clk_core``
     - Counts rows, tags each boundary with its row, and checks the column against
       the band width, one FIFO entry a cycle. A boundary that ends its row takes
       one cycle for both.
   * - Bucket pass
     - ``clk_core``
     - Appends each record to the chain of its bucket in the loading half.
   * - Merge pass
     - ``clk_core``
     - Orders the sorting half, bucket by bucket, into column order, stably.
   * - Sweep
     - ``clk_core``
     - Applies the records to the active list, one a cycle, and starts a line at
       every column end.
   * - Parity fill
     - ``clk_core``
     - Turns a snapshot of the active list into the column's line, 32 pixels a
       cycle.
   * - Output port
     - ``ob_clk_src``
     - Takes lines through an asynchronous FIFO of 16 entries, sends them as
       16-bit beats with ``ob_valid`` and ``ob_eoc``, forwards the clock on
       ``ob_clk`` and counts credits from ``ob_credit``. A FIFO entry is 34 bits,
       a line word of two beats with its end-of-line and single-beat bits.
   * - Register port
     - ``spi_sclk`` and ``clk_core``
     - SPI slave and register bank: geometry, start, status, flags, interrupt,
       soft resets and BIST control.
   * - Memory BIST
     - ``clk_core``
     - Runs March C− on all 12 macros at once through their BIST ports.

A record carries one boundary: its row and its column. Two records are packed into
each 64-bit word of the edge buffer. The record, block and link word formats are
given in the Band rotator interface, section Storage formats.

A boundary whose column equals the band width closes a run at the right edge. The
record builder accepts it and drops it, because a transition there changes no
pixel of the band. A larger column is an error, and the word is dropped.


Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 38 8 32

   * - Use
     - Macro
     - Count
     - Ports used
   * - Edge buffer, four per half
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 8
     - One read or write a cycle, with a bit mask for half-word writes
   * - Bucket table, one per half
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - Port A reads, port B writes
   * - Block links, one per half
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 2
     - One read or write a cycle

Every macro sits behind a wrapper, which ties ``A_DLY`` (and ``B_DLY``) high as the
datasheet asks and holds a capture register at the macro's read data pins.

Edge buffer
-----------

Each half holds 16,384 records in 1,024 blocks of 16 records. A block is eight
64-bit words, and its eight words are spread over the half's four macros, two
words in each. Word *w* (0 to 7) of block *k* (0 to 1,023) lives in macro
(*w* + *k*) mod 4 of the half, at macro address {*k*, *w*\ [2]}, which is 11 bits.
Record slot *s* of a block (0 to 15) is word *s* / 2, in the low half of the word
for an even slot and in the high half for an odd one.

The spread serves two access patterns. A walk along one block visits all four
macros in turn. The merge pass writes the same word of many different blocks in a
dense band (one word for each column chain), and because those blocks have
different numbers, the writes fall on different macros.

Bucket tables
-------------

A band has 256 buckets of 64 columns each, and the bucket of a record is
``column[13:6]``. The bucket table of a half holds one 32-bit entry for each
bucket.

.. list-table:: Bucket table entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - head
     - First block of the bucket's chain
   * - [19:10]
     - tail
     - Last block of the chain, which receives the next record
   * - [24:20]
     - fill
     - Records in the tail block, 1 to 16
   * - [31:25]
     -
     - Zero

The valid bit of each entry is not kept in the macro. The valid bits are held in
two arrays of 256 flops, one for the loading side and one for the sorting side.
The bucket pass sets a bucket's bit in the loading array when it writes the
bucket's first record. When a sort starts, the loading array is copied into the
sorting array and then cleared, and a core reset clears both arrays. A load
starts only after the previous band's sort has started, so every bucket reads as
empty at the start of every load, whatever the macro held before (after
power-up, after a core reset in mid-load, or after an abandoned band). The merge
pass walks only the buckets whose bit is set in the sorting array.

Block links
-----------

The link RAM of a half holds one 16-bit link word for each block: the next block
of the chain and the number of records in the block itself. The count is needed
because the last block of each column chain is usually partly filled. The link RAM
also threads the free list of the merge pass.


Bucket pass
===========

The bucket pass takes one record a cycle. Each record reads its bucket's entry
from port A of the loading half's table and its valid bit from the loading
array, writes the record
into the tail block with a half-word bit mask, and writes the updated entry
through port B. When the bucket is empty, or its tail block is full, the pass
takes the next block number from a counter, writes the old tail's link word (next
block, count 16), and makes the new block the tail. An empty bucket's new block
becomes its head as well.

The table is read and written several cycles apart, because the read data is
first captured at the macro pins. A record whose bucket is still in flight in the
pipeline must not use the stale entry from the macro. Each record compares its
bucket with those of the records ahead of it, and takes the newest entry from the
pipeline when one matches. Back-to-back records to one bucket are the normal case
(a vertical edge gives one record for every row in the same column), and they run
at one a cycle, in order.

The counter gives out at most 959 blocks (0 to 958). A record that would need
block 959 overflows the band, as described under Merge pass below.


Merge pass
==========

Within one bucket the records are in row order, because rows arrive in order. For
each bucket in turn, the merge pass walks the bucket's chain and appends every
record to one of 64 column chains, one for each column that the bucket covers.
Appending in walk order keeps rows ascending within each column, so the sort is
stable. For each column the merge keeps only the chain's head, tail and fill. It
writes each record into the column's tail block as the record arrives, as one
half-word with the bit mask, and it takes a new block from the free list when
the tail block is full or the column has none yet. When a bucket is done, its
column chains are linked in column order into one chain and handed to the sweep.

Sharing the sorting half
------------------------

Two chain readers work beside the merge in the sorting half. The bucket reader
walks the bucket chains and feeds their records to the merge, and the column
reader walks the sorted chains and feeds their records to the sweep. Each reader
reads whole words, two records at a time, and frees each block once it has read
it. A merge write always takes its macro. A reader that asks for the same macro
in that cycle tries again in the next cycle, and the column reader comes before
the bucket reader. The link RAM serves the merge first, then the column reader,
the bucket reader and the free list, in that order.

Free list
---------

Column chains use blocks of the same half. The free list holds the blocks that
the load never used and the blocks that the two readers have freed, and it has
three parts:

* the load's unused range, from the first block that the load did not use up to
  block 1,023, handed out in order by a counter,
* four stacks threaded through the link RAM, one for each value of the block
  number mod 4, which take the freed blocks,
* a ready buffer of 16 blocks, from which the merge takes its blocks.

The ready buffer is refilled with a freed block directly while it has room, else
with the next block of the unused range, else with the top of a stack, the
stacks taken in turn. A freed block that finds the ready buffer full is pushed
onto the stack of its block number mod 4. Popping a stack reads the next top from
the link RAM, which returns it three cycles after the grant, so each stack is
locked until its new top returns, and with four stacks up to four pops are in
flight. The merge of bucket *b* + 1 runs while the sweep still holds the chains
of bucket *b*.

Reserve of 65 blocks
--------------------

A bucket of *n* records held at least ceil(*n* / 16) blocks when it was loaded.
Its 64 column chains need at most floor(*n* / 16) + 64 blocks, one partly filled
block for each column at most. While the merge reads the bucket, the block that
it is reading is not yet free. The merge of one bucket therefore needs at most 65
blocks more than the bucket held. The half keeps these 65 blocks in reserve, so a
load may use at most 1,024 − 65 = 959 blocks.

When the free list is empty, the merge waits until the sweep frees blocks. This
cannot deadlock. The sweep of bucket *b* never waits for the merge of bucket *b* +
1 (it waits only for the output port). The column reader can lose a macro to a
merge write for a cycle, but a merge that waits for a block writes nothing, so the
sweep finishes and frees every block of bucket *b*. At that point the blocks in
use are those of the buckets not yet merged, at most 959, plus the at most 65
extra blocks of the bucket in merge, which is at most 1,024. The merge of any
bucket can therefore always finish.

Guaranteed band
---------------

A band whose buckets hold *n*\ :sub:`i` records needs the sum of ceil(*n*\ :sub:`i`
/ 16) blocks, and it overflows only if that sum exceeds 959. The fewest records
that fill all 959 blocks put one record in the last block of each of the 256
buckets: 703 full blocks and 256 blocks of one record, which is
703 × 16 + 256 = 11,504 records. A band of up to 11,504 records always fits,
however its records fall into buckets. The first band that can overflow has
704 × 16 + 256 = 11,520 records, so the guarantee keeps 15 records in hand. A
larger band fits when its buckets fill their blocks, up to 959 × 16 = 15,344
records.


Sweep and parity fill
=====================

The active list holds up to ``ACTIVE_DEPTH`` transition rows in ascending order
(48 in this design, as given under Size). It is cleared at the start of every
band. A record at row *r* toggles the keys *r* and *r* + 1, except that *r* + 1
is not toggled when it equals the band's row count, because a transition below
the last row changes no pixel. A toggle removes a key that is present and inserts
one that is absent. Each entry holds a 10-bit row and an empty flag. Every entry
compares itself with *r* and *r* + 1 and moves at most two places in one cycle.
The compares against *r* + 1 are 11 bits wide, so row 1,023 plus one never wraps
to row 0. This update is a one-cycle loop that broadcasts the key to every entry,
and it sets the sweep's rate of one record a cycle.

The compares that the update reads are computed one cycle ahead. When the
sweep's head takes an item, the list compares every entry with that item's row
and second key in the same cycle and registers the result: whether each entry is
below the row, and whether the list holds the row and the second key. An entry
that the record in the head moves takes its compare with it, and a key that the
record writes is compared on its own. Because a record toggles its keys, each of
the two flags is the old list's compare, flipped when the record toggles that
key. The update loop then starts at these registers, and the broadcast of the
next row to the 144 comparators of the 48 entries runs beside it. The compares
were moved because the class table of the speed grade's derivation made the loop
the worst class at 10.0 ns, with 528 failing endpoints and a worst slack of
−1.42 ns at global routing of release 1.2, most of it in the compares and the
fanout of the key. It costs 50 flops and one clock gate, which opens when the
head takes an item, at a clear and in reset (20.8% of the core cycles of the
workload, as the list's own gate). It adds no cycle of latency, so the merge
figure of the dense band is unchanged (``records_per_kcycle`` 953 at 85 MHz and
958 at 100 MHz). The synthesized list is nevertheless smaller, 96,735 µm²
against 107,472 µm² without the synthesis buffers, and takes 38
``sg13g2_buf_16`` against 141, because the compares no longer drive the update's
selects directly.

In the cycle after a record overflows the list, the two flags can be wrong,
because the overflow drops entries that the toggle does not account for. The
sweep applies no record in that cycle and clears the list, so nothing reads
them.

The sweep counts columns from 0 to the band's width minus one and produces exactly
one line for each. When the next record belongs to a later column, or the records
run out, the list is copied into the fill's snapshot, and lines are produced for
the finished column and for every empty column up to the next record or the
band's last column. An empty band still gives one blank line for each column.

The parity fill turns the snapshot into the line 32 pixels a cycle. For output
word *w*, each snapshot entry in rows 32\ *w* to 32\ *w* + 31 gives a mask of ones
from its row upward, the masks are combined by exclusive OR, and the parity of the
entries below the word is applied. A line of 1,024 rows takes 32 cycles.

The fill finds the snapshot entries of each word one cycle ahead and registers
them. A load compares the new list with word 0, and each marked word compares the
snapshot with the next word, or with word 0 after the line's last word, so the
fanout of the word counter to the 48 compares leaves the path into the marked
rows, which the class table of the speed grade's derivation showed as the worst
endpoint at 10.0 ns (+0.074 ns at global routing, with 4.1 ns of its data path in
the buffers that carry the word). It costs 48 flops and one clock gate, which
opens at a load or a marked word, and it adds no cycle of latency.

The fill masks the rows at or beyond the band's row count in the last word of
each line, because a snapshot entry sets every row above it to the end of the
word. A band of 1,000 rows whose record at row 999 toggles only that row
therefore gives 0 in rows 1,000 to 1,007 of its last beat.

A record whose toggles would leave more than ``ACTIVE_DEPTH`` entries overflows
the list. The outcome is given in the Band rotator interface, section Overflow
and errors. With a depth of 48, a column can hold up to 24 separate runs of ink.
The sweep discards the band's remaining records at one a cycle and clears the
active list in the cycle after the overflow, outside the list's update loop. The
band's end waits for that cycle, and then hands the fill an empty snapshot for
the overflowing column and every later one, so those lines are blank and the band
still gives one line for each column.

The register bank keeps the band numbers for ``OVERFLOW_BAND``. It counts the
accepted ``START`` writes and, in a second counter, the bands whose end the
sweep has taken. At a list overflow it copies the second counter, which is the
number of the band in the sweep. A core reset abandons every band in the chip, so
while it is asserted the second counter is loaded from the first. The two
counters, the copy and its read snapshot are 32 flops.


Throughput
==========

Every stage takes one record a core cycle. At 1,024 rows a line is 64 beats,
which takes 640 ns at 100 MHz. The fill needs only 32 core cycles for the same
line. A sparse column therefore waits for the output port, and a dense column is
set by the sweep at one record a core cycle. The two grades differ in where
that happens.

.. list-table:: Line time and crossing point at 1,024 rows
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 85 MHz grade
     - 100 MHz grade
   * - Core clock period
     - 11.764 ns
     - 10.0 ns
   * - One line on the output bus, in core cycles
     - 640 / 11.764 = 54.4
     - 640 / 10.0 = 64
   * - Records in a column above which the core sets the rate
     - about 54
     - about 64
   * - Time for a dense column of *n* records
     - 11.764 *n* ns
     - 10.0 *n* ns

At 85 MHz the core is the slower end of the input bus, which also runs at 100
MHz, and at 100 MHz it keeps pace with both buses. A column of more than about
64 records therefore moves 17.6% faster in time on the 100 MHz grade, and a
sparser one is set by the output bus on both. For a band of fewer rows the line
is shorter, ceil(rows / 16) beats, and the crossing point falls in proportion.

The four single-port macros of the sorting half carry the merge's writes and the
reads of both chain readers. The merge writes one half-word for each record, and
each reader reads one word for every two records, so at one record a cycle
through both the merge and the sweep the half makes two accesses a cycle, half of
what its four macros can take. In a dense band the merge writes the same slot of
many column chains in turn. Each chain ends in a block of its own, and the
(*w* + *k*) mod 4 spread sends each write to the macro that its block number
selects, so writes to one slot of different blocks are spread over the four
macros. A reader that loses a macro to a merge write retries in the next cycle.
The dense band's throughput margin is small, as the Band rotator design review
records under Weaknesses. The loading half's macros serve only the bucket pass,
at one half-word write a cycle.

The testbench measures three figures in its sustained workload run, in core
cycles or in cycles of ``ob_clk_src``. Their limits are binding. A band of *N*
records in *R* rows needs *N* + *R* bus words, and the input bus brings 1.18
words a core cycle at 85 MHz and one at 100 MHz, so the band loads at no more
than that many times *N* / (*N* + *R*) records a core cycle. The limit of 950
holds in the bands whose bound is at least 980 records per 1,000 core cycles,
which leaves room for credit that comes back four words at a time, at most once
in four ``ib_clk`` cycles. At 85 MHz those are the bands with at least five
boundaries a row, and at 100 MHz those with at least 49.

.. list-table:: Throughput figures
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Definition
     - Limit
   * - ``records_per_kcycle``
     - Records per 1,000 core cycles through the slowest of the bucket pass,
       merge pass and sweep, in every band in which every column holds at least
       64 records and whose input bus bound is at least 980, whatever its row
       count
     - at least 950
   * - ``out_busy_pct``
     - Cycles of ``ob_clk_src`` with a beat on the output bus, in percent, from the
       first to the last beat of a band of 1,024 rows with at most 8 records in
       any column, with credits always available
     - at least 95
   * - ``bist_cycles``
     - Core cycles from the BIST start written over SPI to the done flag
     - at most 30,000

The testbench cannot see the stages inside the chip, so it bounds each stage from
the pins. The bucket pass is timed by the credit returns of the input words, the
merge pass by the time from the end of the load to the first line, and the sweep
by the time between the end-of-column marks of its first and last lines. The
merge figure therefore covers the first bucket alone and includes the sweep of
its first column, so it is a lower bound of the merge pass. Taking one cycle off
for each record of that column gives a closer bound. The run also prints, as a
note outside the figure, a lower bound for the merge over every bucket: all the
band's records over the time from the end of the load to the end of the line of
the last bucket's first column, which can be swept only once every bucket has
been merged.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 40 16 28

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - Pad
     - 11.764 ns (85 MHz)
     - ``func``, ``bist``
   * - ``clk_core``
     - Pad, used as the shift clock
     - 40 ns (25 MHz)
     - ``shift``
   * - ``ib_clk``
     - Input bus pad, forwarded by the sender
     - 10 ns
     - ``func``, ``bist``
   * - ``ob_clk_src``
     - Board source pad
     - 10 ns
     - ``func``, ``bist``
   * - ``ob_clk``
     - Generated on the ``ob_clk`` port from ``ob_clk_src``
     - 10 ns
     - ``func``, ``bist``
   * - ``spi_sclk``
     - Pad
     - 50 ns (20 MHz)
     - ``func``, ``bist``

The four sources are asynchronous to one another. The ``bist`` mode is functional
timing with the BIST enable high. In ``shift``, ``test_mode`` is high and clock
multiplexers behind the clock wrapper put ``clk_core`` on every domain, so that
mode has one clock. Registers whose load enable is rarely true are clocked
through integrated clock gates (``sg13g2_slgcp_1``), and ``scan_en`` opens every
gate during shift, so that every register shifts. The section Power lists the
gate groups and their enables.

Clock trees
-----------

Every clock tree is built of ``sg13g2_buf_4``. A leaf drives at most eight
clock pins within 60 µm, about 40 fF, and the trunk has a buffer every 100 µm,
where a buffer at a branch drives both arms with an edge of about 95 ps at the
slow corner. Only the long nets from the clock pads to their trees, the macro
clock buffers and the output bus branch use ``sg13g2_buf_16``. Every clock pin
then has an edge below the limit of 150 ps at the typical corner, with room
for the routed wires (119 ps on placement wires in run cts-16).

The tree builder gives each clock gate a tree of its own, but leaves the
registers behind large gates late. The clock tree stage therefore hangs each
gate's clock input on its domain's tree where the arrival, plus the gate and the
tree below it, meets the mean arrival of the domain's free registers. Registers
that lie over 300 µm from their leaf buffer get a branch of two buffers.

.. list-table:: Clock trees at the clock tree stage (runs release-2, cts-8 and cts-16)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Drive-4 tree
     - Drive-4 tree with gates
   * - Clock tree power, typical corner (mW)
     - 33.7
     - 13.9
     - 6.0
   * - Register clock pin power, typical corner (mW)
     - 23.6
     - 23.4
     - 5.1
   * - Gated against free core registers, slow / fast corner (ns)
     - no gates
     - no gates
     - −0.013 / +0.026

The power figures are estimates of ``make clock-power`` on placement wires,
with the data held still. The gated figures take every gate open in one cycle
of ten, since no enable duty has been measured for single gates. With every gate
open the gated tree takes 20.4 mW, because each gate has a tree of its own.

Some registers are clocked far from their domain's mean arrival on purpose.
Each such set is a skew group, named in ``flow/skew_groups.tcl`` by the
instance pattern of the clock gates in front of its registers. The clock tree
stage and the scan stitching both read that file, and stitching keeps the
registers of every group off the ends of the scan chains (section Scan). If you
clock further registers more than about 0.75 ns from their domain's mean, add a
group for them.

.. list-table:: Skew groups
   :header-rows: 1
   :widths: 14 26 60

   * - Group
     - Clock gates
     - Registers and their clock
   * - ``capture``
     - ``*/u_capture*_gate.*``
     - The capture registers of every macro wrapper, clocked from their
       macro's own clock buffer, about 1.1 ns after the domain's mean at the
       slow corner (run cts-17)

Once the tree is built, the clock tree stage reads its database again with the
``shift`` constraints at the slow corner. It prints the clock arrival of each
chain's first and last flop against the mean of the ``clk_core`` registers, in
lines that begin with ``shift port registers:``. The line with the largest
figure reads ``FAIL:`` when that figure is beyond sign-off's limit for port
registers, but the stage still completes.

Every crossing uses one of three schemes: a two-flop synchronizer, a FIFO with
Gray-coded pointers, or a toggle handshake.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 32 24 44

   * - Crossing
     - From and to
     - Scheme
   * - Input words
     - ``ib_clk`` to ``clk_core``
     - Asynchronous FIFO of 32 entries of 18 bits, Gray pointers
   * - Line words
     - ``clk_core`` to ``ob_clk_src``
     - Asynchronous FIFO of 16 entries of 34 bits, Gray pointers
   * - ``ib_credit`` at the sender
     - ``ib_clk`` to the sender
     - Toggle, synchronized by the sender
   * - ``ob_credit``
     - Receiver to ``ob_clk_src``
     - Two-flop synchronizer and edge detector
   * - Register writes
     - ``spi_sclk`` to ``clk_core``
     - Holding flops and a request toggle, synchronized by two flops
   * - Register reads
     - ``clk_core`` to ``spi_sclk``
     - ``STATUS``, ``FLAGS``, ``BIST_PASS``, ``BIST_FAIL`` and
       ``OVERFLOW_BAND`` are copied into a snapshot when the core sees
       ``spi_cs_n`` fall, held stable until the frame ends. The other
       registers are read directly, because they change only by SPI writes,
       which land before the next frame can start.
   * - Port resets
     - ``clk_core`` to ``ib_clk`` and ``ob_clk_src``
     - Two-flop synchronizer, whose output clears the port's bus side on
       clock edges
   * - Output port clear, back to the core
     - ``ob_clk_src`` to ``clk_core``
     - Two-flop synchronizer
   * - Frame epoch
     - ``clk_core`` to ``spi_sclk``
     - Toggled a few core cycles after ``spi_cs_n`` rises, sampled on the next
       frame's edges, long after it has settled
   * - SPI slave's copy of the frame epoch
     - ``spi_sclk`` to ``clk_core``
     - Two-flop synchronizer, judged two cycles after the core sees
       ``spi_cs_n`` rise
   * - ``rst_n``
     - Pad to every clocked domain
     - Reset synchronizer in each domain

Power
=====

Sign-off judges power at the typical corner, with the activity of the
testbench's workload run (``+test=workload``) and the routed parasitics. In
release 1.0 the chip takes 94.0 mW (run release-2), and two thirds of that is
the clock network of the core. Release 1.1 recovers clock power in two ways.
Integrated clock gates stop the clock of registers that load in few cycles, and
the clock tree is built of smaller buffers without dummy loads. The sign-off
goal for ``power_mw`` was at most 75 mW, 20% below release 1.0, tightened to
55 mW by the derivation below and then to 48 mW from release 1.1's measured
figure. The goal is never loosened.

Release 1.0 figures
-------------------

``make power-groups`` reads sign-off's instance powers and sums them by cell
group and by unit. Clock tree cells are recognized by the names that the tree
builder and the clock tree stage give them (``clkbuf_*``, ``clkload*`` and
``clkdly_*``), and sign-off's own list of cells on clock nets adds the repair
buffers and clock multiplexers outside those names. The totals repeat
sign-off's ``power_mw``.

.. list-table:: Power by cell group, release 1.0 (run release-2)
   :header-rows: 1
   :widths: 46 14 13 13 14

   * - Group
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Clock tree buffers, all ``sg13g2_buf_16``
     - 1,762
     - 22.01
     - 11.50
     - 33.51
   * - Other clock tree cells (inverters, ``sg13g2_buf_4``, ``sg13g2_buf_8``, delay chain)
     - 251
     - 0.38
     - 0.02
     - 0.41
   * - Flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``)
     - 7,897
     - 26.22
     - 0.10
     - 26.32
   * - Edge-buffer macros
     - 8
     - 16.45
     - 0.00
     - 16.46
   * - Bucket-table and block-link macros
     - 4
     - 1.58
     - 0.00
     - 1.59
   * - Output pads (``ob_clk`` alone 12.41)
     - 22
     - 1.61
     - 11.88
     - 13.49
   * - Other cells on clock nets (repair buffers, clock multiplexers)
     - 9
     - 0.05
     - 0.08
     - 0.13
   * - Logic, data buffers, delay cells, input pads
     - 56,281
     - 0.50
     - 1.63
     - 2.14
   * - Total, with 0.03 mW of leakage
     - 66,234
     - 68.80
     - 25.21
     - 94.04

The tree's 1,762 buffers are 1,050 leaves, 648 trunk buffers, 48 balancing
loads and 16 leaves of the macros and the output bus. A flop's power is almost
all the internal power of its clock pin, about 3.2 µW at 85 MHz whether its
data changes or not, so every unit costs about the same per flop.

.. list-table:: Flops by unit, release 1.0 (run release-2)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flops
     - Power (mW)
     - Per flop (µW)
   * - Merge pass
     - 2,026
     - 6.61
     - 3.26
   * - Input port (``ib_clk`` at 100 MHz and ``clk_core``)
     - 617
     - 2.48
     - 4.01
   * - Bucket pass
     - 601
     - 2.13
     - 3.55
   * - Parity fill
     - 641
     - 2.05
     - 3.19
   * - Output port
     - 618
     - 2.02
     - 3.26
   * - Bucket reader
     - 544
     - 1.73
     - 3.18
   * - Active list
     - 528
     - 1.70
     - 3.21
   * - Column reader
     - 337
     - 1.10
     - 3.26
   * - Free list
     - 244
     - 0.75
     - 3.09
   * - Macro wrappers' capture registers
     - 672
     - 2.21
     - 3.30
   * - Half ports and half control
     - 542
     - 1.89
     - 3.49
   * - Sweep control
     - 136
     - 0.46
     - 3.41
   * - The rest (register port, BIST, record builder, SPI, clocks and resets)
     - 391
     - 1.20
     - 3.07

The output pads' power is the board's 10 pF, and the macros' is their accesses,
so the clock work leaves both about as they are.

Enables on the workload
-----------------------

``make enable-duty`` builds the top-level testbench with a counter bound into
every clock gate, runs ``+test=workload`` as sign-off's power item does, and
prints for each group of gates the share of clock cycles in which their enable
is true. A gate that belongs to no group fails the run, so the table covers
every gate of the RTL. The run covers 62,501 ``clk_core`` and 73,307 ``ib_clk``
cycles, including the BIST run and six bands. A gate passes a clock edge only
when its enable was true before the edge, so the share is also the share of
cycles in which the registers behind the gate are clocked. The figures below
come from ``make enable-duty`` at commit c5334c1, and the flops from the
synthesized netlist of run synth-2.

.. list-table:: Clock gate enables on the workload (make enable-duty, commit c5334c1)
   :header-rows: 1
   :widths: 28 14 38 20

   * - Registers
     - Gates and flops
     - Enable
     - Open in cycles (%)
   * - Merge pass column tails
     - 64 of 25
     - A record waits for the column, or the link-up visits it, or reset
     - 0.40 on average, 0.37 to 0.67
   * - Merge pass sort valid bits
     - 1 of 256
     - Sort start, or reset
     - 0.053
   * - Bucket pass valid bits
     - 16 of 16
     - A record in the last stage whose bucket is in the group, the clear at a
       sort start, or reset
     - 1.35 on average, 0.053 to 20.8
   * - Bucket pass pipeline (stages, table data, history and write registers)
     - 1 of 324
     - A record in the pipeline
     - 21.7
   * - Bucket reader buffer words
     - 8 of 51
     - A returning word is written into the word
     - 1.30
   * - Column reader buffer words
     - 4 of 51
     - A returning word is written into the word
     - 2.60
   * - Free list ready words
     - 16 of 10
     - The list has room and its write pointer points at the word
     - 1.43 on average, 0.11 to 20.9
   * - Input FIFO words (``ib_clk``)
     - 32 of 17
     - A write request to the word
     - 0.62
   * - Output FIFO words
     - 16 of 34
     - A write request to the word
     - 0.65
   * - Edge-buffer capture registers
     - 8 of 64
     - A read on either port in the cycle before
     - 21.4 in half 0, 16.5 in half 1
   * - Bucket-table capture registers, port A
     - 2 of 32
     - A read on port A in the cycle before
     - 22.3 in half 0, 2.6 in half 1
   * - Bucket-table capture registers, port B
     - 2 of 32
     - A BIST read on port B in the cycle before
     - 2.0
   * - Block-link capture registers
     - 2 of 16
     - A read in the cycle before
     - 11.4 in half 0, 8.3 in half 1
   * - Half ports' macro address and data registers
     - 2 of 214
     - The half sorts, or it loads and the bucket pass sends it a request
     - 56.3 in half 0, 3.2 in half 1
   * - Half control geometry
     - 1 of 79
     - Band start, load start or sort start
     - 0.029
   * - Active list
     - 1 of 528
     - A record applied, a clear, or reset
     - 20.8
   * - Parity fill snapshot
     - 1 of 528
     - Snapshot load
     - 0.40
   * - Parity fill marked rows
     - 1 of 32
     - A word is marked
     - 7.0
   * - Parity fill line word
     - 1 of 35
     - A word shifts in, or reset
     - 7.1
   * - Memory BIST controller and its marches
     - 1 of 118
     - From the start to the done flag, or reset
     - 32.8
   * - Register bank settings
     - 1 of 35
     - A register write, or reset
     - 0.083
   * - Register bank band numbers
     - 1 of 24
     - Band start, band end, list overflow, core reset, or reset
     - 0.062
   * - Register bank BIST results
     - 1 of 24
     - BIST start or busy, or reset
     - 32.8
   * - Register bank read snapshot
     - 1 of 42
     - Frame start, or reset
     - 0.38
   * - Total
     - 184 gates, 6,841 flops
     -
     -

Reset is low in 27 core cycles at the start of the run (0.04%), and the gates
whose enable names reset are open in them.

The same run gives the activity of the chip as a whole. The BIST runs in 32.8%
of the core cycles and an SPI frame is open in 36.2%, but only 25 cycles carry a
register write (0.040%). Half 0 loads in 22.3% of the cycles and sorts in 35.7%,
half 1 loads in 1.1% and sorts in 2.6%, and the core is idle, with no band and
no BIST, in 6.6%. Because the workload puts its dense band in half 0, that
half's port registers are clocked in 56.3% of the cycles and half 1's in only
3.2%. An enable of "half busy" would also stop the capture registers during the
BIST, which compares the captured word, so the capture gates open on a read from
either port instead.

Clock gates
-----------

Each gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. Its
latch holds the enable while the clock is high, and ``scan_en`` opens it, so
every register behind it shifts in the scan modes. Release 1.1 has 184 gates,
which clock 6,841 of the 7,912 flops (run synth-2). Each macro wrapper notes a
read on either port, functional or BIST, in one flop per port, which opens its
capture gate in the next cycle. The free list's gates open on room in the list
rather than on a write, because a write waits for the link RAM's grant and the
room comes straight from flops. For the same reason the half ports' gates open
on the half's sort and load state and the bucket pass's requests, and not on
the access enables, which pass through the port arbiter.

Several gates also open while reset is low. A register with an asynchronous
reset takes its reset value at the falling edge of the reset. A reset that is
low from time zero has no falling edge in simulation, so a register behind a
closed gate would keep its start value there. The reset term opens the gate so
that the register sees a clock edge during reset, and on silicon it costs only
the reset cycles.

The other 1,071 flops are control state, pointers, counters and pipeline
registers, in every unit and in groups of at most 40 flops. Release 1.1 leaves
them on the free clock.

The saving of a gate group is worked out as follows, at the clock frequency of
the workload:

* the flops' internal power in release 1.0 (run release-2), times the share of
  cycles in which the gate is closed,
* the same share of each flop's part of its leaf net, about 5.2 fF (from the
  leaves' switching power in run release-2),
* the leaf buffers that the flops need without gates, less those behind the
  gates in their open cycles, each an ``sg13g2_buf_4`` for up to eight flops
  (0.0366 pJ a cycle and 3.70 fF at its input),
* less the gate itself, 0.0145 pJ a cycle at its clock pin whether it is open
  or closed, 4.98 fF at its clock input, and 0.0144 pJ more in each open cycle
  (the kit's typical Liberty).

.. list-table:: Expected saving of the gate groups (*estimate*)
   :header-rows: 1
   :widths: 28 9 9 14 10 10 10 10

   * - Group
     - Gates
     - Flops
     - Open (%)
     - Flops (mW)
     - Leaves (mW)
     - Gates (mW)
     - Saving (mW)
   * - Merge pass column tails
     - 64
     - 1,600
     - 0.40
     - 5.10
     - 1.72
     - 0.12
     - 6.69
   * - Merge pass sort valid bits
     - 1
     - 256
     - 0.053
     - 0.94
     - 0.28
     - 0.00
     - 1.21
   * - Bucket pass valid bits
     - 16
     - 256
     - 1.35
     - 0.93
     - 0.27
     - 0.03
     - 1.17
   * - Bucket pass pipeline
     - 1
     - 324
     - 21.7
     - 0.87
     - 0.27
     - 0.00
     - 1.14
   * - Chain reader buffer words
     - 12
     - 612
     - 1.30 and 2.60
     - 1.90
     - 0.65
     - 0.02
     - 2.53
   * - Free list ready words
     - 16
     - 160
     - 1.43
     - 0.48
     - 0.17
     - 0.03
     - 0.62
   * - Input FIFO words (``ib_clk``)
     - 32
     - 544
     - 0.62
     - 2.14
     - 0.68
     - 0.07
     - 2.75
   * - Output FIFO words
     - 16
     - 544
     - 0.65
     - 1.72
     - 0.58
     - 0.03
     - 2.27
   * - Macro wrappers' capture registers
     - 14
     - 672
     - 2.0 to 22.3
     - 1.84
     - 0.61
     - 0.09
     - 2.36
   * - Half ports' macro address and data registers
     - 2
     - 428
     - 56.3 and 3.2
     - 1.06
     - 0.32
     - 0.00
     - 1.38
   * - Half control geometry
     - 1
     - 79
     - 0.029
     - 0.28
     - 0.09
     - 0.00
     - 0.36
   * - Active list
     - 1
     - 528
     - 20.8
     - 1.34
     - 0.45
     - 0.00
     - 1.79
   * - Parity fill snapshot
     - 1
     - 528
     - 0.40
     - 1.65
     - 0.57
     - 0.00
     - 2.21
   * - Parity fill marked rows and line word
     - 2
     - 67
     - 7.0 and 7.1
     - 0.22
     - 0.07
     - 0.00
     - 0.28
   * - Memory BIST
     - 1
     - 118
     - 32.8
     - 0.27
     - 0.09
     - 0.00
     - 0.35
   * - Register bank
     - 4
     - 125
     - 0.062 to 32.8
     - 0.41
     - 0.13
     - 0.01
     - 0.53
   * - Total
     - 184
     - 6,841
     -
     - 21.14
     - 6.93
     - 0.42
     - 27.65

The gate cost of the capture registers includes the 14 read flags, which are
clocked in every cycle (0.06 mW). The active list, the sort valid bits, the
bucket pass pipeline and the bucket valid bits were candidates in the first
derivation, estimated at 5.0 mW with one gate each. They are now gated and save
5.3 mW, because the pipeline's gate also covers the write registers (324 flops
against 292) and the valid bits have a gate for each group of 16 buckets.

Clock tree buffers
------------------

Release 1.0 let the tree builder choose its cells, and it took
``sg13g2_buf_16`` for every leaf, for the trunk buffers every 100 µm and for
271 dummy loads that even out the loads of a level. Release 1.1 builds the
leaves and the trunk of ``sg13g2_buf_4`` and places no dummy loads. A leaf
drives at most eight clock pins and up to 60 µm of wire, about 40 fF, with an
edge of 88 ps at the slow corner. The trunk keeps its buffers 100 µm apart, so
that an edge at a branch of two arms stays below 100 ps at every corner. Both
are within the clock slew limit of 150 ps. ``sg13g2_buf_16`` stays on the long
nets from the clock pads to the roots of their trees, on the macros' buffers
and on the output bus branch.

Run cts-8 built the drive-4 tree on the release 1.0 RTL and estimated its power
at the typical corner from the clock tree stage's database, with placement
wires, every clock at its period and the data held still. For release 1.0's
tree the same estimate gives 33.70 mW, against 34.0 mW that sign-off gave the
clock tree and the other cells on clock nets in run release-2.

.. list-table:: Clock tree power at the typical corner, clock tree stage (mW)
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Release 1.0
     - Run cts-8
   * - Root and trunk
     - 13.76 (638 ``sg13g2_buf_16``)
     - 4.96 (633 ``sg13g2_buf_4``, 6 ``sg13g2_buf_16``)
   * - Leaves
     - 19.05 (1,081 ``sg13g2_buf_16``)
     - 8.92 (1,085 ``sg13g2_buf_4``, 15 ``sg13g2_buf_16``)
   * - Dummy loads
     - 0.89 (271 cells)
     - none
   * - Clock tree
     - 33.70
     - 13.88

The drive-4 tree therefore saves 19.82 mW (*estimate*). The saving of the gates
above adds to it, because the gates' figures already take each leaf as an
``sg13g2_buf_4``. The gates are sinks of the tree with subtrees of their own,
so the trunk above them has fewer free sinks to reach than in run cts-8. The
estimate counts no saving for that. On the routed wires of run release-6, the
tree, the gates and the other cells on clock nets take 5.97 mW of sign-off's
power on the workload.

Expected total
--------------

.. list-table:: Expected power of release 1.1 (*estimate*)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW
   * - Release 1.0 (run release-2)
     - 94.04
   * - Clock tree of drive-4 leaves and trunk, no dummy loads (run cts-8)
     - −19.82
   * - Clock gates
     - −27.65
   * - Expected total
     - 46.6

Sign-off's power item gives 45.06 mW on the routed design of run release-3,
1.5 mW below the expected figure. The clock tree, the gates and the other
cells on clock nets take 5.7 mW there, and the flops 5.45 mW. Run release-4,
with the grid, floorplan and scan fixes that followed, gives 45.28 mW, and
run release-6, the release run of release 1.1, gives 45.31 mW.

The goal stood at 75 mW, and this derivation tightens it to 55 mW, the
expected 46.6 mW plus a margin of 8.4 mW. The margin covers what has not yet
been measured on routed wires:

* half the trunk of run cts-8 (4.96 mW), 2.5 mW, because the trunk has been
  estimated only on placement wires and is built anew around the gates,
* a quarter of the gates' saving on leaves and leaf nets (6.93 mW), 1.7 mW,
  for the subtrees below the gates, whose buffers between a gate and its leaves
  the saving leaves out, and for gated groups whose flops spread wider than a
  free leaf's cluster,
* 0.5 mW for reading the Liberty tables at one slew and load,
* 3.7 mW for what the gated tree adds that the saving leaves out: the clock
  tree stage of the gated design gives about 2,500 hold buffers against 777 in
  release 1.0, many on scan paths between registers behind different gates,
  and the capture registers of each macro now follow their macro's own buffer
  (run cts-17). The clock tree stage's own estimate of the gated tree and
  register clock pins at a duty of 0.1 for every gate, 11.6 mW (run cts-16),
  puts the chip near 48 mW, and the largest gated groups (the half ports, the
  active list, the bucket pass pipeline and the BIST) open in 20 to 56% of the
  cycles.

Goal from release 1.1
---------------------

Runs release-3 to release-6 measured 45.06 to 45.31 mW, so the margin of the
derivation above was not needed. The goal is now 48 mW, the 45.31 mW of run
release-6 plus a margin of 2.7 mW (6%). The margin covers the spread between
runs of the same design, which was 0.25 mW, and changes in the metal layers
alone, such as the metal revisions in the Band rotator integration notes
(section Metal revisions), whose few cells switch only on register reads.
Metal revision 1 measured the same 45.31 mW (runs rev1-1 and release-7). A change that needs
more than the margin is a change of the design and gets its own derivation.


Resets
======

``rst_n`` resets every domain. It is asserted at once everywhere and released
through a two-flop reset synchronizer in each clocked domain. The SPI slave has
no free-running clock, so it takes ``rst_n`` directly, with no synchronizer.
It samples ``spi_cs_n`` on each rising edge of ``spi_sclk``, as it samples
``spi_mosi``, and an edge taken while ``spi_cs_n`` is high counts for nothing.
Its edge count restarts on the first edge that finds the core's frame epoch
changed, and every edge copies the epoch. The copy reaches the register bank
through a two-flop synchronizer. Two cycles after the bank sees ``spi_cs_n``
rise, it toggles the epoch if the copy equals it, four to six core cycles after
the rise and long before the next frame can start. A frame without edges
leaves the copy unequal and the epoch as it was, so the next frame restarts the
count however many such frames came before it. The slave leaves reset when
``rst_n`` rises, but the register bank up to three core cycles later, after
its reset synchronizer, and a frame may start at once. The bank's ``spi_cs_n``
synchronizer is therefore not reset. In the bank's first cycle it shows
``spi_cs_n`` as it was one cycle before, and the 30 ns for which a frame's
``spi_cs_n`` stays low before its first edge keep the frame in view, so the
bank marks the end of a frame that ends in that time. A frame that ``rst_n``
cuts and that goes on after ``rst_n`` rises needs the same 30 ns of
``spi_cs_n`` low after the rise, unless ``spi_sclk`` no longer rises in it. Nothing that the write
hand-off samples is cleared when ``spi_cs_n`` rises, so ``spi_cs_n`` may rise
together with edge 24, and the write that the slave hands to the core (its
request toggle, address and data) is reset by ``rst_n`` alone. ``spi_cs_n``
still holds ``spi_miso`` low between frames.

The register port also has three soft resets, for the core, the input port and the
output port, and each can be used alone. No soft reset clears a flop
asynchronously where a flop on another reset samples it. Each port reset
reaches its bus domain through a two-flop synchronizer, whose output is a
synchronous clear of the port's bus side, and in the core domain it is a
synchronous clear as well. A cleared side drops what it would write and reads
and drops one FIFO entry a cycle, so no FIFO pointer is ever reset by a soft
reset, and every change that a port reset makes is a timed path. The output
port's core side stays clear until the bus side's clear has come back through
a synchronizer, so that the bus side never drops a word that the core writes
after the release.

A soft reset must never leave the two ends of a credit link disagreeing. The
input port's credit counter and the ``ib_credit`` flop are reset by ``rst_n``
alone, and the input port returns the credits of the words that it discards.
The output port's credit count, its synchronizer and its edge detector are also
reset by ``rst_n`` alone, so the output port reset neither loses credit nor
counts a false toggle, and toggles made while it is asserted are counted,
however many resets follow one another. After ``rst_n`` the edge detector takes
the synchronized level of ``ob_credit`` during its first cycles as the starting
level, and counts no toggle then.

The core reset is requested by a flop on ``clk_core``, and the core logic reset
falls one edge later. From the request's edge, ``core_quiet`` holds the core's
outputs to the register bank and the two FIFOs at 0, so that no flop on another
reset samples a core register while the reset clears it. On release
``core_quiet`` falls one edge before the core logic reset rises, while the core
logic still holds its reset values. The SRAM macros have no reset. The core
logic reset can change their inputs in the cycle in which it falls, on paths
that nothing times, but no band reads a word that it has not written, so what
they take then does not matter.

While ``test_mode`` is high, every reset net follows ``rst_n`` alone and the soft
resets are held off, so that shifting through the reset synchronizers and
control registers resets nothing.

What each reset clears, its minimum length, and when each port accepts again are
given in the Band rotator interface, section Resets.


Test
====

Scan
----

Scan uses eight chains whose lengths are within 5% of one another, stitched in
the order of placement. ``test_mode`` and ``scan_en`` have their own pads, the
eight scan inputs are ``ib_data[7:0]`` and the eight scan outputs are
``ob_data[7:0]``. Every flop of every domain is on a chain, and so are the
spare flops for metal-only changes, which count in the balance. A lockup latch
sits wherever a chain passes from one clock tree to another, and no chain ends
on the first stage of a synchronizer. Shift runs at 25 MHz on ``clk_core``.

In ``shift`` the first flop of each chain captures from its scan input and the
last one launches to its scan output, so both are port registers, which
sign-off holds near the mean clock arrival. No chain therefore starts or ends
on a register of a skew group (section Clock trees), and ``make check-scan``
fails if one does.

Memory BIST
-----------

The BIST engine runs March C− (ten operations a word) on all 12 macros in
parallel through their BIST ports, with solid data backgrounds. Each two-port
bucket table is marched through port A and then through port B. The 2,048-word
macros set the length at about 20,500 core cycles, within the limit of 30,000.
Each macro has its own sticky pass and fail bit, readable over SPI. The BIST
logic stays in place in the functional paths, and the macro address, write and
read-capture paths must close at 85 MHz with it.

The macro datasheet asks that the BIST enable change only with no access in the
cycle before and the cycle after. The BIST engine keeps that rule when a run
starts and ends. A core reset during a run drops the enable at once and does not
keep it, so the contents of every macro are undefined after such a reset. This is
harmless, because the bucket valid bits are flops that the same reset clears, so
no band reads a word that it has not written. The pass and fail bits in the
register port survive the core reset.

Reset tests
-----------

The top-level testbench tests each reset case that the requirements name. A
test is selected by the testbench's ``+test`` argument. Sign-off runs twelve
tests by name, and two of its runs go on to further tests, so the table gives
both the test and the sign-off run that includes it. Every test in the table
passes on the RTL.

.. list-table:: Reset cases and their tests
   :header-rows: 1
   :widths: 24 16 14 46

   * - Case
     - Test
     - Sign-off run
     - What the test does
   * - ``rst_n`` alone, in mid-traffic
     - ``chip_reset``
     - ``chip_reset``
     - Cuts lines and a load four times, with ``ob_credit`` high and low, then
       checks the reset values and a band after it
   * - ``rst_n`` with ``clk_core`` stopped
     - ``clock_held``
     - ``chip_reset``
     - Holds ``clk_core`` low through a 100 ns ``rst_n`` and for 300 ns after
       it, as at power-up before the core clock starts, while the output port
       gets credit. ``rst_n`` is asserted at once, so no beat may come.
   * - ``CORE_RESET`` alone, in mid-traffic
     - ``core_reset``
     - ``core_reset``
     - Cuts a load and a line, then checks the band number and the bands after
       it
   * - ``INPUT_RESET`` and ``OUTPUT_RESET`` alone, in mid-traffic
     - ``port_resets``
     - ``port_resets``
     - Each port reset alone with its credit line high and low, and two in a
       row with ``ob_credit`` toggled during each
   * - First access after ``rst_n``
     - ``first_access``
     - ``chip_reset``
     - An SPI frame at once, a word sampled on the fourth ``ib_clk`` edge, and a
       toggle of ``ob_credit`` just after the fourth ``ob_clk_src`` edge, which
       is the only credit for a line of four beats
   * - First access after ``CORE_RESET``
     - ``first_access``
     - ``chip_reset``
     - ``START``, and then ``BIST_START``, in the first frame after the
       releasing frame, each accepted
   * - First access after ``INPUT_RESET``
     - ``first_access``
     - ``chip_reset``
     - A band's first word sampled on the first ``ib_clk`` edge 150 ns after
       the releasing frame ends
   * - First access after ``OUTPUT_RESET``
     - ``first_access``
     - ``chip_reset``
     - Two one-beat lines that reach the port at eight offsets, 60 to 160 ns
       after edge 24 of the releasing frame. Each line comes whole or not at
       all, and the next band comes whole.
   * - Each reset at its minimum length, alone
     - ``reset_sweep``
     - ``reset_sweep``
     - ``rst_n`` low for 100 ns, and each soft reset asserted and released by
       two frames in a row
   * - Resets at their minimum length, together
     - ``reset_sweep``
     - ``reset_sweep``
     - All three soft resets in one write, and ``rst_n`` while all three are
       held
   * - Each cycle of a transfer between clocks
     - ``reset_sweep``
     - ``reset_sweep``
     - Nine kinds of reset, each at eight offsets 1.13 core cycles apart, across
       an SPI frame, an input word and a line beat crossing their clocks
   * - Random start state
     - ``random_start``
     - ``reset_sweep``
     - Random bands, receiver, geometry, ``IRQ_ENABLE`` and flags left set,
       then each reset alone and together at its minimum length, at a random
       offset of a transfer

The testbench starts flops and memories from random values only when the
simulator is given ``+verilator+rand+reset+2``, which the sign-off runs do not
pass. Sign-off's gate-level check runs every test from three random starts and
from all ones.


Floorplan
=========

Pad ring
--------

The 80 pads are ``sg13g2_IOPad*`` cells of 80 by 180 µm, with ``sg13g2_Corner``
cells and I/O fillers. Every input uses ``sg13g2_IOPadIn`` and every output
``sg13g2_IOPadOut16mA``. The core is fed by eight core supply pairs
(``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``) and the pad ring by seven I/O
supply pairs (``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``).

.. list-table:: Pad order
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pads
     - Order
   * - South, west to east
     - 50
     - I/O pair, ``ib_credit``, ``ib_eor``, ``ib_valid``, ``ib_data[15]`` to
       ``ib_data[10]``, ``ib_clk``, I/O pair, ``ib_data[9]`` to ``ib_data[0]``,
       I/O pair, ``ob_data[0]`` to ``ob_data[9]``, I/O pair, ``ob_clk``,
       ``ob_data[10]`` to ``ob_data[15]``, ``ob_valid``, ``ob_eoc``,
       ``ob_credit``, I/O pair
   * - West, south to north
     - 13
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
       ``test_mode``, ``scan_en``, two core pairs, one I/O pair
   * - North, west to east
     - 9
     - Two core pairs, ``clk_core``, two core pairs
   * - East, south to north
     - 8
     - ``ob_clk_src``, ``irq``, two core pairs, one I/O pair

The input bus takes the west half of the south row and the output bus the east
half, with each forwarded clock beside the middle supply pair of its bus. The
previous part's south row order was not available to this design, so the order
above is this design's own, and it must be checked against the board before the
pad list is released. The full pad list, with instance names, is in the Band
rotator integration notes, section Pad ring.

Die size
--------

The south row sets the die width. The platform places the pad ring 140 µm inside
the die edge (a 70 µm bond pad and a 70 µm seal ring offset), so the width is

   50 × 80 + 2 × 180 + 2 × 140 = 4,640 µm

plus the I/O fillers that the kit needs between a supply pad and its neighbours.
The floorplan script adds those fillers and prints the final width. Inside the
pads and the core ring, the core is about 3.9 mm wide.

The core height is the one at which the synthesized cell area plus the macro area
fills 53% of the core:

   core height = (cell area + macro area) / (0.53 × core width)

The macro area is 4.285 mm² (eight macros of 784.48 by 626.7 µm, two of 702.83 by
136.97 µm and two of 236.8 by 336.46 µm). With 0.65 mm² of cells
(*estimate*, from the first plan's cell count), the core is about 2.4 mm tall and the
die about 3.1 mm. The floorplan script derives the height from the synthesized
area and prints the derivation, and the outline is fixed at RTL freeze.

Macro placement
---------------

::

                        north pads: clk_core, core supplies
   +----------------------------------------------------------------------+
   |  E (R0)   E (R0)  |  link RAMs, clk_core path  |  E (R0)   E (R0)     |
   |  half 0 capture   |  bucket tables, record     |  half 1 capture      |
   |  registers, bank  |  builder, bucket and merge |  registers, bank     |
   |  mux, BIST        |  passes, sweep, fill, SPI  |  mux, BIST           |
   |  E (MX)   E (MX)  |  open channel to the pads  |  E (MX)   E (MX)     |
   |  input port strip (ib_clk)     |  output port strip (ob_clk_src)     |
   +----------------------------------------------------------------------+
            south pads: input bus (west half), output bus (east half)

Half 0 is the four edge buffer macros at the west end of the core and half 1 the
four at the east end, flush with the core's edges. Each end has an upper and a
lower pair. The upper pair is placed in R0 with its pins facing south, and the
lower pair in MX with its pins facing north, so all eight pin rows face the middle
band of about 1 mm. Each half's capture registers, bank multiplexer and BIST
compare sit along those pin rows.

The engines sit in the centre of the middle band. The two bucket tables (702.83 by
136.97 µm, all pins on one long edge) sit in the middle band beside the bucket
pass, with their pins facing it, because the pass reads and writes its table
every cycle. The two link RAMs sit in the gap between the upper pairs, facing
south, beside the path of ``clk_core`` from the north pad. That gap is only about
760 µm wide, so it cannot take the bucket tables as well. The gap between the
lower pairs stays open for the paths from the port strips to the middle band.

The port strip, about 150 µm tall, runs along the south edge of the core under
the lower macros. The capture flops of the input bus and the launch flops of the
output bus sit in it, above their own pads, so that the pad-to-flop paths of each
bus are short and alike. Wires to the far ends run along the middle band, and
only Metal5 crosses the macros.


Power grid
==========

The core ring and grid use TopMetal1 and TopMetal2. Metal5 straps run over the
macros to cross their vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and Metal1 rails run along the rows. A macro's ``VDD!`` pins reach only
38.8 µm from its pin edge, with ``VDDARRAY!`` over the rest, so each macro gets one
Metal5 strap inside that band. Signals route on Metal1 to Metal5.

The core is fed only from the eight core supply pairs. Static drop must stay
within 3% of the supply on each rail, and the straps, vias and pad connections
must stay within the DC current limits of the technology LEF, Metal1 rails
included. The chip is one level, so the whole 3% belongs to it. The current
limits are judged on the drop solver's network with one join for each cell's
supply terminal, since the solver's own joins to every rail node under a pin
short the rail under wide cells (run supply-1).

Every pad of the ring carries the core supplies in rails of its own, and a
strap joins each pad's rails to the core ring. Along the west and east edges
the ring runs on TopMetal1 and the TopMetal2 straps cross it. Along the north
and south edges the ring runs on TopMetal2, the same layer as the straps, and
the grid generator ends each strap 2 µm short of the outer ring. In release 1.0
the four core supply pairs of the north edge therefore reached the core only
through the pad ring's rails. The two pairs nearest the corners sent their
current along those rails to the corners, and the two in the middle supplied
0.007 to 0.022 mA each, against 1.6 to 21.2 mA at the other pads (run
release-2). From release 1.1 the power grid stage lengthens each strap of the
outer ring's net onto that ring, and joins each strap of the inner ring's net
to its ring by a TopMetal1 jumper under the outer ring, kept 2 µm from the
other net's TopMetal1 stripes. In run release-6 it joins 239 straps in this
way and leaves 8 without room for a jumper, and every north supply pad feeds
the core, 2.700 to 4.458 mA on ``VDD`` and 1.691 to 3.709 mA on ``VSS`` of the
26.4 mA that each net draws.


Timing budgets
==============

Port constraints
----------------

Every port passes through a pad cell, and so does every clock. The constraints
therefore give each port's input or output delay against its clock's edge at the
clock pin, and the pad delays of both the clock and the data lie inside the
timed paths. No virtual clock or reference register is used. The ports that no
clock times (``ib_credit``, ``ob_credit``, ``irq``, ``rst_n``, and ``spi_cs_n``
where the core takes it) are bounded by a maximum delay instead. The input and
output bus windows below are budgets for these constraints.

SRAM read
---------

Each read takes one cycle from the address flop to a capture register placed at
the macro's ``A_DOUT`` pins. The bank multiplexer, the half multiplexer and the
BIST compare all work from the capture registers in the next cycle. The
2,048-word macro sets the budget.

.. list-table:: Read budget of the 2048x64 macro at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 11.764
   * - Clock to ``A_DOUT``, slow corner Liberty
     - 9.05
   * - Clock to ``A_DOUT`` with the 5% late derate
     - 9.50
   * - Setup uncertainty, 3% of the period
     - 0.353
   * - Setup of the capture flop, a scan flop, up to
     - 0.49
   * - Left for the wire and the skew between ``A_CLK`` and the capture flop
     - about 1.4

The capture flops must therefore sit at the pin rows, on the same clock branch as
their macro.

Hold on macro inputs
--------------------

At the slow corner the macro inputs need 1.05 ns of hold on ``A_DIN`` and ``A_BM``,
0.85 ns on ``A_ADDR`` and about 0.41 ns on the controls (*estimate*, from the
Liberty views). A flop's clock to output at the slow corner covers only part of
this, so about 900 macro input nets take one or two delay cells each, 1,000 to
2,000 cells in all (*estimate*). These cells and the clock tree come on top of the
synthesized cell count, and the flow reports them apart. Their delay falls on the
address and write paths into the macros, not on the read path above, and those
paths must leave room for it.

Output bus window
-----------------

The output bus is timed against the forwarded ``ob_clk`` at the pins. Each beat
must change no earlier than 1.0 ns after a rising edge of ``ob_clk`` and be
settled 5.0 ns before the next one, at 10 pF and at every corner. The bus
launches on the rising edge of ``ob_clk_src``, and the chip forwards
``ob_clk_src`` inverted, through a chain of delay cells, so that ``ob_clk`` rises
about half a period after each launch. The receiver samples each beat on the
first rising edge of ``ob_clk`` after it changes.

Let *w* be the time from the ``ob_clk`` edge to the data change that the same
edge would give without the inversion and the chain, *Δ* the extra delay of
``ob_clk`` that the inversion and the chain bring (the input pad's falling
edge, the inverter, the delay cells and the buffers), and *δ* the deviation of
the high time of ``ob_clk_src`` from 5.0 ns. The data then change
5.0 + *w* − *Δ* ± *δ* ns after the preceding rising edge of ``ob_clk``, which
must lie between 1.0 + 0.05 and 10.0 − 5.0 − 0.3 ns (the bounds with the clock
uncertainty). Setup takes *Δ* with the early derate and hold with the late one,
so each corner needs

.. math::

   \Delta_{early} \ge 0.3 + \delta + w_{max}, \qquad
   \Delta_{late} \le 3.95 - \delta + w_{min}

*w* holds the launch flops' clock against the pad driver's, their clock to
output, the difference between the pads' rising and falling delays, the spread
of the bits along the pad row and the 5% derates. *Δ* grows from the fast to the
slow corner by about 2.1 times. The half period does not change with the corner,
which is what makes the window fit. The input pad of ``ob_clk_src`` falls 0.8 ns
(fast) to 1.2 ns (slow) slower than it rises at a 1.0 ns edge, and the
difference grows with the edge, so *Δ* depends on the board's edge rate. The
constraints time the bus with 0.9 ns edges for setup and 1.1 ns edges for hold,
and carry *δ* = 0.2 ns as uncertainty on ``ob_clk`` (0.5 ns for setup, 0.25 ns
for hold).

The chain is three ``sg13g2_dlygate4sd3_1``, one ``sg13g2_buf_1`` and one
``sg13g2_buf_4`` beside the ``ob_clk`` pad, behind the inverter. It was sized
from the clock tree stage, where three delay cells and the ``sg13g2_buf_4``
gave these slacks on placement wires (run cts-5):

.. list-table:: Output bus slack after the clock trees, three delay cells (run cts-5)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - Slow
     - −0.082
     - 0.291
   * - Fast
     - 0.267
     - 1.571

The slow corner's setup and hold bounds bind. The ``sg13g2_buf_1``, about
0.14 ns at the slow corner, moves *Δ* towards the middle of the slow corner's
room. On the routed and extracted wires the full chain gives these slacks,
and sign-off's output items pass at every corner (runs release-1 and
release-6):

.. list-table:: Output bus slack on the routed wires
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Setup, release 1.0 (ns)
     - Hold, release 1.0 (ns)
     - Setup, release 1.1 (ns)
     - Hold, release 1.1 (ns)
   * - Slow
     - 0.816
     - 0.098
     - 1.000
     - 0.081
   * - Typical
     - 0.569
     - 0.979
     - 0.678
     - 0.967
   * - Fast
     - 0.423
     - 1.511
     - 0.493
     - 1.504

Each launch flop stands in the first core row at its pad and drives the pad's
net alone. Its scan chain successor and any other load sit behind a buffer
beside the flop, because a chain wire of 1.55 mm on the ``ob_eoc`` pad net made
that bit 0.7 ns later than the others at the slow corner (run grt-5).

Two other schemes were worked through and do not fit. With the bus and
``ob_clk`` on the same edge, hold padding in the data path must lift the fast
corner's earliest change by about 1.35 ns, and the same cells then push the slow
corner's latest change about 1 ns past the setup bound (runs final-1 and cts-4).
Placing the launch flops at their pads and clocking them from one branch with
the pad driver (run cts-4) left the fast corner's hold 1.34 ns short and the
slow corner's setup 2.63 ns clear, so no padding with a ratio above 2.0 fits.
The pads' own rise and fall difference and their derates set most of *w*.

Input bus and SPI
-----------------

The input bus changes 1.0 to 4.5 ns after ``ib_clk`` at the pins and is captured
on the next rising edge, so it has a wide window. The data and ``ib_clk`` pass
through the same kind of input pad. Hold is met without padding as long as the
capture flops' clock latency beyond the ``ib_clk`` pad stays below about 0.9 ns at
the fast corner (*estimate*). This is one reason why the capture flops sit in the
port strip above their pads. A ``spi_miso`` launched
on the falling edge of ``spi_sclk`` would have only 25 − 20 = 5 ns for the clock
pad, clock to output and the output pad, which does not fit at the slow corner.
``spi_miso`` therefore changes after the rising edge, which gives it 30 ns, and a
read has one turnaround bit. ``spi_cs_n`` has the input delays of ``spi_mosi``,
20 ns at most and 0 ns at least, and the SPI slave samples it as data. Its rise
together with edge 24 is therefore a hold check at the flops that sample it, and
the flow pads that path as it pads the path of ``spi_mosi``.


Speed grade
===========

The 100 MHz grade is the same die, outline, pads, macros, function and
register map as the 85 MHz part, with ``clk_core`` at 10.0 ns in ``func`` and
``bist`` and a setup uncertainty of 0.3 ns, 3% of the period. Every other
clock, port budget and limit is unchanged. The shift clock stays at 25 MHz. One
layout serves both grades, and it must meet each grade's sign-off
configuration.

.. list-table:: Sign-off configurations of the two grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 85 MHz grade
     - 100 MHz grade
   * - Configuration
     - ``signoff/rotator.toml``
     - ``signoff/rotator_100mhz.toml``
   * - Design description
     - ``design.json``
     - ``design_100mhz.json``
   * - ``clk_core`` period and setup uncertainty
     - 11.764 ns, 0.353 ns
     - 10.0 ns, 0.3 ns
   * - ``spi_cs_n`` bound, ``irq`` and ``rst_n`` bounds
     - 31.764 ns, 11.764 ns
     - 30.0 ns, 10.0 ns
   * - Power goal at the workload
     - 48 mW
     - 53.9 mW

Each configuration names its own mode variables, and each mode's constraints
take the period, the uncertainty and the bounds that follow the period from
them. The flow implements the 100 MHz constraints, since a layout that meets
them meets the 85 MHz ones, whose only differences are a longer period and
bounds that follow it.

What limits the clock
---------------------

Release 1.2 was built again from its tag and its global route database was
timed at 10.0 ns in every mode and corner by ``make timing-classes``
(run speed-1). The script classes each failing endpoint by the units of its
launch and capture registers. At global route the flow's own wire estimates
apply, and the flow closes against them, so the fixes below are sized on these
figures. Only ``func`` and ``bist`` at the slow corner fail. Hold, and every
path in ``shift``, pass. The final database of the same build, on extracted wires, fails
at 711 endpoints with a worst slack of −0.966 ns, in the active-list loop, the
parity fill, the free list, the column state and the bucket pass.

.. list-table:: Failing setup endpoints of release 1.2 at 10.0 ns, global route, ``func`` slow (run speed-1)
   :header-rows: 1
   :widths: 24 46 12 18

   * - Class
     - Worst path, launch to capture
     - Endpoints
     - Worst slack (ns)
   * - Active-list loop
     - ``u_sweep`` ``head_next_key``, ``head_row`` to ``entry_row``, ``entry_empty``
     - 528
     - −1.422
   * - Parity fill
     - ``word`` to ``marked_toggle``, and the snapshot gate's enable
     - 53
     - −1.302
   * - Merge pass column state
     - ``scan_column`` to each column's ``head_block``, ``tail_block`` and ``column_fill``
     - 1,070
     - −1.296
   * - Memory BIST
     - The core reset's second stage to the BIST clock gate
     - 3
     - −1.277
   * - Free list
     - ``ready_read`` to the merge column tails, ``free_valid`` to the ready blocks
     - 355
     - −1.271
   * - Half ports
     - The merge pass's bucket to ``table_read_address``
     - 178
     - −1.202
   * - Record builder
     - The input FIFO's ``read_binary`` to ``record_valid``
     - 13
     - −1.177
   * - Bucket pass
     - ``match`` to ``bucket_valid``
     - 49
     - −1.016
   * - Bucket reader
     - The merge pass's ``scan_column`` to ``record_row``
     - 20
     - −0.955
   * - Active-list clock gate
     - The parity fill's ``working`` to the list's gate
     - 1
     - −0.830
   * - Sweep control
     - ``line_column`` to ``head_column``
     - 6
     - −0.265

The parity fill's worst path has the same structure outside a loop. The word
index drives the compares of all 48 snapshot entries before the gather and
decode of the word's rows. The other classes are paths of moderate depth that the
flow left unrepaired, because the repair stops where 85 MHz is met. The
edge-buffer reads are not among the failures (section SRAM read at 10.0 ns).

Causes
------

Three causes run through the classes.

The clock tree is long. The core clock enters at the north pad and reaches its
registers 3.8 to 7.2 ns later at the slow corner after the clock tree stage at
10.0 ns, through a trunk of ``sg13g2_buf_4`` with a buffer every 100 µm, about
0.2 ns a stage (run grade-1). The free registers and the clock gates get trees
that part right after the pad's buffer, so launch and capture share almost
nothing and the reconvergence credit is 0.063 ns. The 5% derates act on the
rest. For the worst loop path of run grade-1, launched at 5.167 ns and captured
at 4.509 ns, the derates cost 0.05 × (5.167 + 4.509) = 0.48 ns, and the capture
register's earlier clock costs 0.66 ns more. The active list's gate has a
subtree of nine levels below it, about 1.9 ns.

The active list's compares are inside its loop. Each of the 48 entries compares
its row with ``head_row`` and with ``head_next_key``, so each key bit drives
about 144 compare inputs. The compares feed two OR trees, the classification of
the record, the selects and the multiplexers of every entry, all in one cycle.
The timing repair buffers the broadcast with chains of ``rebuffer`` cells: run
grade-1 ended the clock tree stage with a chain of 48 ``sg13g2_buf_1`` cells
(about 5.3 ns) on the worst path, and run grade-2 with one of 30. The chains
isolate the broadcast's load rather than speed the path, since removing all
156 buffers of the chains in run grade-2 and repairing by sizing alone gave
−1.847 ns against −0.931 ns. The loop is the deepest logic of the design.

Weak drivers on long wires and broadcast fanout remain in the other classes.
The column state's writes reach 64 columns of 25 flops, the free list's
``ready_read`` drives the tails of every column, and the half ports lie at their
macros, away from the merge pass. These are the paths that the flow's repair
shortens by sizing and buffering once the clock asks for it.

Fixes
-----

.. list-table:: Fixes of the speed grade
   :header-rows: 1
   :widths: 22 48 30

   * - Fix
     - What it changes
     - Time it gains, and the run that gives it
   * - Shorter clock tree
     - A root of ``sg13g2_buf_16`` and tree levels of ``sg13g2_buf_8`` with a
       buffer every 300 µm, leaves of ``sg13g2_buf_4`` as before
     - On release 1.2's RTL, setup after the clock tree stage rises from
       −1.677 to −0.335 ns (runs grade-1 and grade-3)
   * - Active-list compares one cycle ahead
     - The compares of every entry with the next cycle's row are registered,
       so the loop starts from flops (section Active list at 100 MHz)
     - Setup after the clock tree stage rises from −0.335 to +0.206 ns, and
       at global route the grade reads +0.074 ns (runs grade-3 and grade-4)
   * - Timing repair at 10.0 ns
     - The flow repairs against the 100 MHz constraints with setup margins of
       0.2 ns after the tree, and 0.15 and 0.1 ns in the two rounds at global
       route
     - Column state, free list, half ports, record builder, bucket pass and
       reader, sweep and BIST paths, none within 0.15 ns of failing at global
       route in run grade-4
   * - Parity fill's word compares one cycle ahead
     - The compares of the 48 snapshot entries with the next word are
       registered, so ``marked_toggle`` starts from flops (section Sweep and
       parity fill)
     - The broadcast of ``word``, six buffer levels and 4.1 ns of the worst
       path at the clock tree stage in run grade-4, leaves the path. Setup at
       global route rises from +0.074 to +0.360 ns (runs grade-4 and
       grade-5)

The units are placed as in release 1.2. The loop's registers are already
together, since the active list is one unit whose entries the placer clusters,
and its broadcast is the cost, not its spread.

Clock tree at 100 MHz
---------------------

Release 1.2's tree is built for power at 85 MHz. At 10.0 ns its long trunk and
its spread cost about 1.1 ns on the loop, as above, and its 3.4 ns of spread
gives the hold repair about 2,600 buffers (run grade-1). Run grade-2 built every
level above the leaves of ``sg13g2_buf_16`` at 300 µm. The ``clk_core``
latency fell from 3.80 to 7.21 ns to 2.34 to 4.23 ns, the hold buffers from
2,575 to 1,549, and the worst setup after the tree from −1.677 to −0.617 ns. Its
clock power, 9.58 mW at 10.0 ns against 7.11 mW, adds about 2.1 mW at 85 MHz,
which would leave too little of the 85 MHz margin for the rest of the work.

The trees that run tree-1 built on one stitched database compare the choices
at 85 MHz. ``make tree-probe`` builds the clock tree stage's trees alone and
gives the core registers' arrivals at the slow corner, the hold misses before
repair and the clock tree power at the typical corner.

.. list-table:: Clock trees on one stitched database (run tree-1)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Root, tree levels, spacing
     - ``clk_core`` arrival, slow corner (ns)
     - Mean arrival (ns)
     - Hold misses before repair, slow / fast
     - Clock tree power at 85 MHz (mW)
   * - ``buf_4``, ``buf_4``, 100 µm (release 1.2)
     - 2.135 to 7.202
     - 4.980
     - 2,007 / 2,124
     - 6.16
   * - ``buf_16``, ``buf_16``, 300 µm
     - 1.792 to 4.257
     - 2.963
     - 1,080 / 1,471
     - 8.37
   * - ``buf_16``, ``buf_8``, 200 µm
     - 1.782 to 5.085
     - 3.529
     - 1,417 / 1,743
     - 7.96
   * - ``buf_16``, ``buf_8``, 300 µm
     - 1.792 to 4.586
     - 3.139
     - 1,225 / 1,631
     - 7.63
   * - ``buf_16``, ``buf_8``, 400 µm
     - 1.792 to 4.233
     - 2.995
     - 904 / 1,308
     - 7.69, but a 623 ps clock edge

The 5% derates cost a path about a twentieth of its launch and capture
arrivals together, where the two share little of the tree. For registers near the mean
that is about 0.50 ns on release 1.2's tree and 0.31 ns on the grade's, and the
spread, which falls from 5.07 to 2.79 ns, bounds how far a capture branch can
sit ahead of its launch.

The grade's tree takes a root of ``sg13g2_buf_16`` and levels of
``sg13g2_buf_8`` at 300 µm. Its mean arrival is 1.84 ns earlier than release
1.2's tree and 0.18 ns later than the ``sg13g2_buf_16`` tree's, and it adds
1.47 mW at 85 MHz against release 1.2's tree. The ``sg13g2_buf_16`` tree would
add 2.21 mW, which leaves only 0.48 mW of the 85 MHz margin for the logic. At
200 µm the tree has more levels and arrives 0.39 ns later, and at 400 µm a
spare flop gets a clock edge of 623 ps, beyond the limit of 150 ps. The power
figures are ``make clock-power`` estimates on placement wires with every gate
open in one cycle of ten, and the routed tree is measured by sign-off.

The same root and level buffers build the trees of ``ib_clk``, ``ob_clk_src``
and ``spi_sclk``. Their port registers lie further from their domain's mean
than on release 1.2's tree, up to 0.376 ns on the output bus at global route in
run grade-5 against about 0.12 ns before, within sign-off's limit of 0.5 ns
for the buses but with less margin.

Active list at 100 MHz
----------------------

The list's compares with the head's row and second key are made one cycle
ahead, when the head takes its item, and registered (section Sweep and parity
fill). The update loop then starts at 50 flops beside the list instead of at
the key's broadcast. The test of an entry against the second key, the row plus
one, is a carry-save check of *value* = *base* + 1, whose carries each come from
the bit below alone, so no incrementer lies between the head's source select
and the 48 compares. It was checked against the adder for every pair of 10-bit
rows.

.. list-table:: The active list at 10.0 ns
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.2 RTL
     - Compares ahead
   * - Active-list loop at placement, ideal clocks, ``func`` slow (run place-3)
     - 427 endpoints, −3.646 ns
     - 41 endpoints, −0.478 ns
   * - Setup after the clock tree stage, grade's tree (runs grade-3, grade-4)
     - −0.335 ns
     - +0.206 ns
   * - Clock tree stage's run time (runs grade-3, grade-4)
     - 1,257 s
     - 394 s
   * - Synthesized active list, without synthesis buffers (run place-3)
     - 107,472 µm²
     - 96,735 µm²

Latency of new stages
---------------------

The merge figure binds the dense band at 953.4 records per 1,000 cycles, and
the testbench counts it over about 4,296 cycles, so each added cycle on that
path costs about 0.22. A stage that cost the merge a cycle for each new block
(256 in that band) would take it to about 900, and one for each column to about
939. The grade adds no stage. The active list's compares are computed one cycle
ahead from the row that the sweep is about to load, so the list applies a
record in the same cycle as before. The parity fill's word compares are
computed one cycle ahead from the word that comes next, so the fill marks a
word in the same cycle as before. The throughput figures of both grades are
therefore unchanged.

SRAM read at 10.0 ns
--------------------

At 10.0 ns the read of the 2,048-word macro has no room without skew: 9.50 ns
of derated access, 0.3 ns of uncertainty and up to 0.49 ns of setup come to
10.29 ns. The clock tree stage therefore clocks each macro's capture registers
from the macro's own clock buffer, through their capture gates, which it moves
there by script (group ``capture``, section Clock trees). The capture registers
are then clocked after their macro by the macro buffer's delay and the gate,
and that skew *s* is part of the read budget.

.. list-table:: Read budget of the 2048x64 macro at 10.0 ns, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 10.0
   * - Skew from the macro's clock pin to the capture registers
     - *s*
   * - Clock to ``A_DOUT`` with the 5% late derate
     - 9.50
   * - Setup uncertainty
     - 0.3
   * - Setup of the capture flop, up to
     - 0.49
   * - Left for the wire
     - *s* − 0.29

The grade's tree clocks the edge-buffer capture registers 0.65 to 0.68 ns
after their macro, less than release 1.2's 1.1 ns because the macro's own
buffer is driven by a faster tree. In run grade-4's clock tree stage the
edge-buffer reads keep 0.435 to 0.465 ns at the slow corner, since the capture
flops' setup is below the 0.49 ns bound, and the bucket tables and block links,
which are faster macros, keep over 2.2 ns.

The skew costs the paths that start at the capture registers. The bank and
half multiplexers and the BIST compares have *s* less than a cycle, and none of
them is in the class table. On the macro inputs the macro is clocked before
the registers that launch its address and data, which helps their hold and
costs their setup. Run grade-4's clock tree stage gives the macro inputs
1.554 ns of setup at the slow corner and 0.176 ns of hold, after the hold
repair's delay cells on those inputs.

Area and power
--------------

The floorplan check holds the starting utilization at 53% within one point on
the fixed core, and release 1.1 starts at about 53.1%, so the grade's RTL
changes and sizing together may add about 80,000 µm² of synthesized cells.
The same layout must meet the 48 mW goal at 85 MHz, 2.69 mW above run
release-6's 45.31 mW. The grade's tree takes 1.47 mW of it. The rest covers
the new registers and the repair's sizing, at about 4.2 µW for each
free-running flop at 85 MHz, so the 98 new registers of the active list and
the parity fill sit behind two clock gates of their own.

.. list-table:: Area and power of the grade's changes
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.2
     - Grade
   * - Synthesized cells without synthesis buffers (runs place-3 and grade-5)
     - 741,580 µm²
     - 732,410 µm²
   * - Flops and clock gates (runs place-3 and grade-5)
     - 7,912 and 184
     - 8,010 and 186
   * - Starting utilization (run place-3)
     - 53.1%
     - 53.0%
   * - Clock tree power at 85 MHz, placement wires (run tree-1)
     - 6.16 mW
     - 7.63 mW
   * - Power on the workload at 85 MHz, sign-off (runs release-6 and grade-5)
     - 45.31 mW
     - 46.01 mW
   * - Power on the workload at 100 MHz, sign-off (run grade-5)
     -
     - 50.81 mW
   * - Enable duty of the active list's compare gate on the workload (run place-3)
     -
     - 20.8%

Run grade-5's routed design meets both power goals, 48 mW at 85 MHz with
1.99 mW to spare and 53.9 mW at 100 MHz with 3.09 mW. The release run gives
the figures that count.

Power goal of the grade
-----------------------

The core's power scales with its clock, and the pads' does not, since the
buses run at 100 MHz on both grades. Run release-6 gives 31.815 mW for the core
and 13.492 mW for the pads on the workload at 85 MHz (``make power-groups``).
At 100 MHz the core takes 31.815 × 100 / 85 = 37.43 mW, and the chip about
50.92 mW. The grade's goal is 53.9 mW, a margin of 2.98 mW (5.85%) for what
the grade adds to the clock tree and the logic, scaled to 100 MHz.

Scan and skew groups
--------------------

The port registers of ``shift`` stay within 1.2 ns of the mean clock arrival
(section Scan). The grade moves no register but the capture registers from
the domain's mean by more than about 0.75 ns, so the group ``capture`` stays the
only skew group, and ``make check-scan`` fails if a chain ends on one of its
registers. The clock tree stage prints the shift mode's port registers against
the limit (section Clock trees).

Tests of the grade
------------------

New registers are written so that a fault in their enable or data reaches a
check: the active list's precomputed compares are checked against the
recomputed compares in every cycle of the unit benches, which run at both core
periods. A mutant that survives in new code gets a unit-bench test.


Size
====

The requirements estimate the size at about 32,000 cells, and the plan's first
estimate by unit came to about 33,000. Both were made before the RTL. The
active-list depth moves the size most. ``ACTIVE_DEPTH`` is set once, at the first
synthesis, within the accepted range of 48 to 96, to the value that brings the
synthesized count nearest 32,000. At a depth of 64 the first synthesis gave
51,598 cells with its buffers counted apart (run synth-1), so the depth is 48,
the lowest accepted value. The size cannot come nearer 32,000 without cutting
function.

The planned size is therefore derived again from the RTL at a depth of 48. Flops
are counted from the registers of each unit, and logic from the structures that
the unit holds, with the factors below. The kit has no flop with a load enable,
so every register that holds its value takes a multiplexer in front of it. The
figures are synthesized cells, without hold buffers, the clock tree, and the
buffers that synthesis adds and the floorplan removes.

.. list-table:: Planning factors, in cells of the kit
   :header-rows: 1
   :widths: 70 30

   * - Structure
     - Cells
   * - Flop
     - 1
   * - Load enable on a flop
     - 2 per bit
   * - Choice among *n* sources, with decoded selects
     - 1.5 per source bit
   * - Equality compare
     - 1.5 per bit
   * - Magnitude compare, adder or counter
     - 3 per bit

.. list-table:: Planned cells per unit
   :header-rows: 1
   :widths: 20 56 12 12

   * - Unit
     - Derivation, and the reason for the change
     - Estimate
     - First plan
   * - Active list and sweep control
     - The list has 48 entries of 11 flops. Each entry compares its row with both
       keys (30 + 15 + 17), chooses its next row among four sources (60), and has
       a load enable (22) and about 10 cells of control, 165 cells in all. With
       the match trees, 48 × 165 + 130 = 8,050. The sweep's spare and head
       registers, next key and line counts add 136 flops and about 670 cells. The
       first plan counted 64 entries and the snapshot, which the fill holds.
     - 8,850
     - 11,000
   * - Parity fill with its snapshot
     - The snapshot is 528 flops with a load enable (1,584). Each entry is
       matched to the current word by a 5-bit compare and gated (650), the
       entries are gathered and decoded in 32 slots (640), and each of the 32
       rows is an OR over the slots (1,440). The prefix parity, row mask,
       counters and output registers take 113 flops and about 550 cells. The
       first plan left out the snapshot and allowed more for the fill logic.
     - 5,000
     - 5,000
   * - Merge pass with its column tails, chain readers and free list
     - The 64 column tails hold a head, tail and fill each, 1,600 flops with
       load enables (3,200) and a 64-way read (2,400). The copy of the 256 bucket
       valid bits takes 256 flops, their load (512) and a 256-way read (384).
       The other 168 flops and the control take about 700, which gives 9,050 for
       the merge pass. Each chain reader buffers 51-bit words with load enables,
       a four-way macro choice and a read choice, 8 words in the bucket reader
       (2,700) and 4 in the column reader (1,800). The free list holds 16 ready
       blocks and four stack tops in 244 flops (1,400). The first plan allowed
       about 60 cells for each column tail, whose 25 flops come to about 110 cells
       with their enable and read, and it had no row for the readers and the free
       list.
     - 14,950
     - 4,000
   * - Half ports with capture registers and bank multiplexers
     - The architecture times each read from an address flop, so each half
       registers its macro inputs in 226 flops that load from the loading or the
       sorting side, with about 1,000 cells a half for their enables and choices.
       The arbitration of the sorting half (320), the choice of each half's read
       data for both sides (770) and the half control with its geometry
       registers (90 flops and 200) bring the ports to 3,800. The wrappers
       capture 672 bits at the macro pins and compare them for the BIST (1,650).
       The first plan did not count the macro input registers.
     - 5,450
     - 4,000
   * - Input and output ports with their FIFOs
     - The input FIFO holds the sender's 32 words of credit, 17 bits each, and
       the output FIFO 16 entries of 34 bits. Their 1,088 flops each take a load
       enable and a share of the read choice, 4.5 cells per bit with the flop
       (4,900). The Gray pointers and synchronizers take 88 flops and about 240
       cells. The first plan's 2,500 also covered the port control, which leaves
       about 2 cells per stored bit.
     - 5,200
     - 2,500
   * - Bucket pass
     - The 256 bucket valid bits are flops that a decoded address sets and a
       sort start clears (256 + 800), read through a 256-way choice (384). The
       stages to the table data, the history of five entries that a record in
       flight takes its entry from, and the write registers hold 344 flops more.
       Their compares and the five-way entry choice take 285, and the entry
       update, block counter and control 175. The first plan was close. The valid
       bits in flops, which the design review added, take over half of the unit.
     - 2,250
     - 2,000
   * - Memory BIST
     - Four March engines, for the edge buffer, the links and each port of the
       bucket tables, each hold an up and down address counter with its end
       detection and a few state flops (81 flops and about 400 cells). The
       sticky pass and fail bits (24 flops and 72) and the sequencer (9 flops
       and 60) complete it. The compares sit in the wrappers, and solid
       backgrounds need no data generator, so the unit is smaller than planned.
     - 650
     - 2,000
   * - Register port
     - The register bank holds 140 flops for the geometry, control, flags,
       interrupt enables, BIST results, read snapshots and band counters. The
       write decode and enables, sticky flags, counters, legality checks and a
       read choice over about 100 bits take about 570. The SPI slave is counted
       in the last row.
     - 700
     - 1,500
   * - Record builder
     - 63 flops, the row counter and its compare, the column checks against the
       width and the load of the geometry (about 220). The first plan counted
       the clocks and resets here too.
     - 300
     - 1,000
   * - Bus port control, SPI slave, clocks and resets
     - Synthesis flattens these into the core top. The input capture and credit
       return (27 flops), the output credit count, beat choice and launch flops
       (36), the SPI slave's shift, command and write registers (55) and eight
       reset synchronizers (16) make 134 flops and about 400 cells. The first
       plan counted them in the rows of the ports, the register port and the
       record builder.
     - 550
     -
   * - Total
     -
     - about 44,000
     - about 33,000

The planned size is therefore about 44,000 cells, 10,900 more than the first
plan. Most of the difference is in the merge pass with its chain readers and free
list (+10,950), the bus FIFOs (+2,700) and the macro input registers (+1,450).
The active list at 48 entries and the BIST are smaller than first planned
(−3,500). Hold buffers and the clock tree come on top, as given under Hold on
macro inputs.

Synthesis of release 1.0's frozen RTL gave 46,420 cells, with the 4,542
synthesis buffers counted apart (run route-4). With the clock gates of release
1.1 the RTL gives 48,247 cells, with 4,670 synthesis buffers apart (run
synth-2), 10% above the estimate. The 1,827 cells more include the 184 gates,
and most of them are in the merge pass with its chain readers and free list
(1,247), where the 64 column registers are now registers of their own, each
behind a gate. The specification's limit of 64,000 synthesized cells is a
ceiling above these figures, and sign-off allows 1.5 times it.
