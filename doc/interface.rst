=========================
Band rotator interface
=========================

The band rotator takes the run boundaries of a rasterized band on its input bus
and returns the band turned through 90 degrees on its output bus, one line of
pixels for each column. You set the band geometry, start each band, read status
and flags, and run the memory BIST over an SPI register port. This document
specifies everything that you can see at the pins and in the registers. It is
meant to be complete enough to verify the chip from. How the chip works inside is
described in the Band rotator specification.


Ports
=====

Every input passes through an ``sg13g2_IOPadIn`` and every output through an
``sg13g2_IOPadOut16mA``. Each output drives a 10 pF board load. Times are at the
pins. A word or beat that is launched on one rising edge of its clock is sampled
on the next rising edge, so the input bus gives the chip at least 5.5 ns of setup
and 1.0 ns of hold, and the output bus gives you at least 5.0 ns of setup and
1.0 ns of hold against ``ob_clk``.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 16 6 11 27 40

   * - Port
     - Dir
     - Clock
     - Timing
     - Meaning
   * - ``clk_core``
     - in
     -
     - 11.764 ns period (85 MHz)
     - Core clock
   * - ``rst_n``
     - in
     - none
     - Low for at least 100 ns
     - Chip reset, active low
   * - ``ib_clk``
     - in
     -
     - 10 ns period, free running
     - Input bus clock, forwarded by the sender
   * - ``ib_data[15:0]``
     - in
     - ``ib_clk``
     - Changes 1.0 to 4.5 ns after ``ib_clk`` rises
     - Boundary column word. In test mode ``ib_data[7:0]`` are the scan inputs.
   * - ``ib_valid``
     - in
     - ``ib_clk``
     - As ``ib_data``
     - A word is present
   * - ``ib_eor``
     - in
     - ``ib_clk``
     - As ``ib_data``
     - With ``ib_valid``, the word is an end-of-row word
   * - ``ib_credit``
     - out
     - none
     - At most one toggle in four ``ib_clk`` cycles
     - Each toggle returns four words of credit to the sender
   * - ``ob_clk_src``
     - in
     -
     - 10 ns period, free running, high for 4.8 to 5.2 ns, edges of 0.9 to 1.1 ns
     - Output bus clock from the board
   * - ``ob_clk``
     - out
     -
     - ``ob_clk_src`` inverted and delayed
     - Forwarded output bus clock
   * - ``ob_data[15:0]``
     - out
     - ``ob_clk``
     - Changes 1.0 to 5.0 ns after ``ob_clk`` rises
     - Line beat. In test mode ``ob_data[7:0]`` are the scan outputs.
   * - ``ob_valid``
     - out
     - ``ob_clk``
     - As ``ob_data``
     - A beat is present
   * - ``ob_eoc``
     - out
     - ``ob_clk``
     - As ``ob_data``
     - With ``ob_valid``, the beat is the last of a line (end of column)
   * - ``ob_credit``
     - in
     - none
     - Each level held at least 30 ns
     - Each toggle grants four beats of credit to the chip
   * - ``spi_sclk``
     - in
     -
     - Period at least 50 ns, idle low
     - SPI clock
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - See SPI timing
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - See SPI timing
     - SPI data into the chip
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - See SPI timing
     - SPI data out of the chip, 0 outside read data
   * - ``irq``
     - out
     - none
     - Level
     - Interrupt, active high
   * - ``test_mode``
     - in
     - static
     - Low in normal operation
     - Scan test mode
   * - ``scan_en``
     - in
     - static
     - Low in normal operation
     - Scan shift enable, used only in test mode

The four clocks ``clk_core``, ``ib_clk``, ``ob_clk_src`` and ``spi_sclk`` are
asynchronous to one another. ``ob_clk`` runs whenever ``ob_clk_src`` runs,
resets included. It is ``ob_clk_src`` inverted, so that it rises about half a
period after the bus changes. It therefore idles high while ``ob_clk_src`` is
held low. The window on ``ob_data`` depends on the high time of ``ob_clk_src``
and on the edge rate at its pin, since the chip forwards its falling edge. Keep
the high time within 5.0 ± 0.2 ns (a duty cycle of 48 to 52%, measured at half
the I/O supply) and the edges, 10% to 90%, within 0.9 to 1.1 ns. The chip also has eight core supply pairs and seven I/O supply
pairs, listed with the pad ring in the Band rotator integration notes, section
Pad ring.


Normal operation
================

To rotate a band, you:

1. write the band's row count to ``ROWS`` and its column count to ``WIDTH``,
2. write ``START`` to ``COMMAND``,
3. send the band's rows on the input bus, within the credits that the chip
   returns on ``ib_credit``,
4. grant beats on ``ob_credit`` and receive one line for each column on the
   output bus,
5. read ``FLAGS`` when ``irq`` rises, or poll it, and clear what you have seen.

The chip has two buffers for bands. One band is loaded while the previous one is
sorted and swept, so you can start the next band as soon as ``LOAD_BUSY`` reads 0.
Bands are loaded, and their lines sent, in the order in which their ``START``
writes were accepted. The chip numbers them in that order, from 0 after
``rst_n``, modulo 256, and ``OVERFLOW_BAND`` reports a band by this number. A core
reset does not restart the numbering.


Band format
===========

A band has ``ROWS`` rows (1 to 1,024) and ``WIDTH`` columns (1 to 16,384). Both are
taken from the registers when ``START`` is accepted. Rows are sent in order, from
row 0. Each row is zero or more boundary words followed by exactly one end-of-row
word, so a blank row is a single end-of-row word.

.. list-table:: Input words
   :header-rows: 1
   :widths: 22 34 44

   * - Word
     - Bus
     - Outcome
   * - Boundary
     - ``ib_valid`` = 1, ``ib_eor`` = 0, column *c* in ``ib_data[14:0]``,
       ``ib_data[15]`` = 0
     - *c* < ``WIDTH``: a record (row, *c*) is made. *c* = ``WIDTH``: accepted and
       dropped, because it closes a run at the right edge.
   * - Bad boundary
     - *c* > ``WIDTH``, or ``ib_data[15]`` = 1
     - Dropped, and ``WIDTH_ERROR`` is set. The rest of the band is unaffected.
   * - End of row
     - ``ib_valid`` = 1, ``ib_eor`` = 1, ``ib_data`` ignored
     - Ends the row. The next word belongs to the next row.
   * - None
     - ``ib_valid`` = 0
     - Nothing is transferred.

The boundaries of a row may come in any order. Two equal boundaries in one row
cancel. The band's load ends with its ``ROWS``-th end-of-row word. Words after
that belong to the next band, and they wait in the input FIFO, and then by
credits, until the next ``START`` is accepted.

The pixel at row *r* and column *c* is the exclusive OR of all boundaries of row
*r* at columns *c*\ ' ≤ *c*, where 1 is ink. A run of ink therefore starts at its
first column and ends before the column of its closing boundary.


Lines
=====

The chip sends one line for each column of the band, columns 0 to ``WIDTH`` − 1 in
order. A line has *B* = ceil(``ROWS`` / 16) beats. Bit *i* of beat *k* is the pixel
at row 16\ *k* + *i* of that column, and bits for rows at or beyond ``ROWS`` are 0.
``ob_eoc`` is 1 on beat *B* − 1 and 0 on the others. Beats of one line, and the
lines of one band and of the next, may follow one another with or without idle
cycles. ``ob_data`` and ``ob_eoc`` have meaning only while ``ob_valid`` is 1.

Every band sends exactly ``WIDTH`` lines, except a band whose load overflowed,
which sends none. A band whose active list overflowed sends blank lines from the
overflowing column on, as described under Overflow and errors. A band that has
been started always ends with ``BAND_DONE``, unless a core reset abandons it.


Credits
=======

Input bus
---------

After ``rst_n`` you, as the sender, hold 32 words of credit, and ``ib_credit`` is
0. You may send a word only while you hold credit, and each word uses one. Each
toggle of ``ib_credit``, rising or falling, returns four words. The chip toggles
``ib_credit`` at most once in four ``ib_clk`` cycles, so you can synchronize it
with two flops in your own clock. The chip returns every word that it received
when the core has taken the word, when an input port reset discards it, or when it
arrives while the input port is in reset. An end-of-row word that follows a
boundary shares that boundary's place in the input FIFO, so its credit comes back
as soon as it arrives. The port holds the latest boundary word until the next
word arrives, and that word's credit waits with it. Credit is returned four words at a time,
so up to three words that the chip has taken or dropped can stay unreturned until
more words arrive. Words wait in the input FIFO, and their credits with them,
while no band is loading, but for end-of-row words that share an entry.

Output bus
----------

After ``rst_n`` the chip holds no credit. Each toggle of ``ob_credit``, rising or
falling, grants four beats. Hold each level for at least 30 ns. The chip sends a
beat only while it holds credit, and each beat uses one. You must never grant more
than 4,092 beats beyond those you have received.

Hold ``ob_credit`` steady from the fall of ``rst_n`` until the fourth rising edge
of ``ob_clk_src`` after ``rst_n`` rises. The chip takes the level in that window
as the starting level, so a toggle made within it grants nothing. Toggles from
then on are counted. The credit count, its synchronizer and its edge detector are
reset by ``rst_n`` alone. The output port reset therefore keeps the chip's credit,
and toggles made while it is asserted are counted, over any number of output port
resets in a row.


SPI register port
=================

Frames
------

``spi_sclk`` idles low. A frame starts when ``spi_cs_n`` falls and ends when it
rises. The chip samples ``spi_mosi`` on each rising edge of ``spi_sclk`` and
changes ``spi_miso`` just after each rising edge. Bits are sent most significant
first. Each frame carries one command byte and accesses one register.

.. list-table:: Write frame, 24 rising edges
   :header-rows: 1
   :widths: 20 50 30

   * - Rising edge
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 0 (write)
     - 0
   * - 2 to 8
     - Address bits 6 to 0
     - 0
   * - 9 to 24
     - Data bits 15 to 0
     - 0

.. list-table:: Read frame, 25 rising edges
   :header-rows: 1
   :widths: 20 30 50

   * - Rising edge
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 1 (read)
     - 0
   * - 2 to 8
     - Address bits 6 to 0
     - 0
   * - 9
     - Ignored (turnaround)
     - 0, then data bit 15 just after this edge
   * - 10 to 25
     - Ignored
     - Data bits 15 to 0, sampled by you on these edges, each driven just after
       the previous edge. 0 again after edge 25.

The write takes place after edge 24. A frame with fewer than 24 rising edges
writes nothing, and edges after the 24th of a write frame, or the 25th of a read
frame, are ignored. A write lands in the core within 6 core cycles of edge 24, and
all 16 bits land in the same core cycle. Writes land in frame order.

``STATUS``, ``FLAGS``, ``BIST_PASS``, ``BIST_FAIL`` and ``OVERFLOW_BAND`` are
read from a snapshot taken when the core sees ``spi_cs_n`` fall, within 4 core
cycles of the fall, so a read of one of them shows the state at the snapshot.
The other registers are read directly. They change only by SPI writes, which
land before the next frame can start, so they too show the state at the start of
the frame. A read frame that follows a write frame shows the write.

Timing
------

.. list-table:: SPI timing at the pins, against rising edges of ``spi_sclk``
   :header-rows: 1
   :widths: 80 20

   * - Parameter
     - Min
   * - ``spi_sclk`` period
     - 50 ns
   * - ``spi_mosi`` setup before the edge on which the chip samples it
     - 30 ns
   * - ``spi_mosi`` hold after that edge
     - 0 ns
   * - ``spi_cs_n`` falling before the first edge of a frame
     - 30 ns
   * - ``spi_cs_n`` rising after the last edge of a frame
     - 0 ns
   * - ``spi_cs_n`` high between frames
     - 100 ns
   * - ``spi_miso`` valid before the edge on which you sample it
     - 20 ns
   * - ``spi_miso`` hold after that edge
     - 0 ns

These figures follow from the 20 ns input and output delays of the port at a
50 ns period, with the data launched on one rising edge and sampled on the next.
The constraints assume an even duty cycle on ``spi_sclk``.

The chip itself needs ``spi_cs_n`` high for at least 4 core cycles (47 ns)
between frames. A write reaches the core through a two-flop synchronizer and
lands within 6 core cycles of edge 24, while the core takes the read snapshot of
the next frame no earlier than 2 core cycles after ``spi_cs_n`` falls, so the
gap lets a read frame show the write of the frame before it. The 100 ns of the
table covers this with margin for the pads and clock tree. ``spi_cs_n`` may rise
at once after edge 24 of a write frame. The chip samples ``spi_cs_n`` on each
rising edge of ``spi_sclk``, as it samples ``spi_mosi``, and clears nothing when
``spi_cs_n`` rises, so the write is taken whole. The SPI slave then holds it
until edge 24 of the next write frame, and only ``rst_n`` clears it. The core
marks the end of each frame four to six core cycles after ``spi_cs_n`` rises,
which the gap of 4 core cycles and the 30 ns before the first edge place ahead
of the next frame, and the first edge of the next frame starts a new count from
that mark. A frame
in which ``spi_sclk`` does not rise writes nothing and leaves the mark of the
frame before it, so the frame after it starts a new count as well. A frame
may start at once after ``rst_n`` rises, and it may end before the core has
left reset, as a frame of a single edge can. The core still marks its end. If
``rst_n`` rises during a frame and ``spi_sclk`` rises again in it, keep
``spi_cs_n`` low for at least 30 ns after ``rst_n`` rises, as for the start of
a frame, so that the core sees the end of that frame.


Registers
=========

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Reset values
apply after ``rst_n``. The soft resets change no setting, no flag, no BIST
result and not ``OVERFLOW_BAND``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Name
     - Use
   * - 0x00
     - ``ID``
     - Identifies the chip
   * - 0x01
     - ``CONTROL``
     - Soft resets
   * - 0x02
     - ``ROWS``
     - Rows of the next band
   * - 0x03
     - ``WIDTH``
     - Columns of the next band
   * - 0x04
     - ``COMMAND``
     - Starts a band or the BIST
   * - 0x05
     - ``STATUS``
     - Busy bits
   * - 0x06
     - ``FLAGS``
     - Sticky events and errors
   * - 0x07
     - ``IRQ_ENABLE``
     - Selects the flags that raise ``irq``
   * - 0x08
     - ``BIST_PASS``
     - Pass bit of each macro
   * - 0x09
     - ``BIST_FAIL``
     - Fail bit of each macro
   * - 0x0A
     - ``DEPTH``
     - Active-list depth
   * - 0x0B
     - ``OVERFLOW_BAND``
     - Band of the latest active-list overflow
   * - 0x0C
     - ``REVISION``
     - Metal revision
   * - 0x0D to 0x7F
     -
     - Read 0, writes ignored

ID (0x00)
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - RO
     - 0x5254
     - Constant

CONTROL (0x01)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [0]
     - RW
     - 0
     - ``CORE_RESET``. While 1, the core is held in reset.
   * - [1]
     - RW
     - 0
     - ``INPUT_RESET``. While 1, the input port is held in reset.
   * - [2]
     - RW
     - 0
     - ``OUTPUT_RESET``. While 1, the output port is held in reset.

Each soft reset is asserted by writing 1 and released by writing 0. What each
does is given under Resets. In test mode the soft resets are held off.

ROWS (0x02)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [10:0]
     - RW
     - 1024
     - Rows of the bands started after this value lands, 1 to 1,024

WIDTH (0x03)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [14:0]
     - RW
     - 16384
     - Columns of the bands started after this value lands, 1 to 16,384

``ROWS`` and ``WIDTH`` hold any value written to their bits, and read back what
was written. A value out of range is rejected only when ``START`` is written.

COMMAND (0x04)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [0]
     - WO
     - reads 0
     - ``START``. Writing 1 starts a band.
   * - [1]
     - WO
     - reads 0
     - ``BIST_START``. Writing 1 starts the memory BIST.

A ``START`` is accepted when ``LOAD_BUSY`` and ``BIST_BUSY`` are 0, ``CORE_RESET``
is 0, ``ROWS`` is 1 to 1,024 and ``WIDTH`` is 1 to 16,384. It takes ``ROWS`` and
``WIDTH`` for the new band. Otherwise it is ignored and ``START_ERROR`` is set.

A ``BIST_START`` is accepted when ``LOAD_BUSY``, ``SORT_BUSY`` and ``BIST_BUSY``
are 0 and ``CORE_RESET`` is 0. Otherwise it is ignored and ``START_ERROR`` is set.

Writing 0 to a bit does nothing.

STATUS (0x05)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [0]
     - RO
     - 0
     - ``LOAD_BUSY``: 1 from an accepted ``START`` until the band's last
       end-of-row word has been taken
   * - [1]
     - RO
     - 0
     - ``SORT_BUSY``: 1 while a loaded band waits for its turn, or is being
       merged or swept, until its last record has been read from its half,
       which is then free for the next load. The lines of the columns after
       that record come from the active list alone.
   * - [2]
     - RO
     - 0
     - ``LINE_BUSY``: 1 while lines are still being produced for some band
   * - [3]
     - RO
     - 0
     - ``BIST_BUSY``: 1 from an accepted ``BIST_START`` until ``BIST_DONE``

FLAGS (0x06)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [0]
     - RW1C
     - 0
     - ``BAND_OVERFLOW``: a load ran out of blocks
   * - [1]
     - RW1C
     - 0
     - ``LIST_OVERFLOW``: a record would have overfilled the active list
   * - [2]
     - RW1C
     - 0
     - ``WIDTH_ERROR``: a boundary beyond the band width was dropped
   * - [3]
     - RW1C
     - 0
     - ``START_ERROR``: a ``START`` or ``BIST_START`` was rejected
   * - [4]
     - RW1C
     - 0
     - ``BIST_DONE``: the BIST has finished on every macro
   * - [5]
     - RW1C
     - 0
     - ``BAND_DONE``: a band has ended

A flag is set by its event and stays set until you write 1 to its bit. Writing 0
leaves it unchanged.

IRQ_ENABLE (0x07)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [5:0]
     - RW
     - 0x0003
     - Bit *i* lets flag *i* raise ``irq``. By default the two overflows do.

BIST_PASS (0x08) and BIST_FAIL (0x09)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [11:0]
     - RO
     - 0
     - One bit for each macro, numbered as below

Both registers are cleared when a ``BIST_START`` is accepted, and by ``rst_n``. A
macro's fail bit is set at its first mismatch, and its pass bit at the end of its
test if it had none. A core reset does not clear them. A BIST stopped by a core
reset leaves them as they were at the reset, and ``BIST_DONE`` is not set.

.. list-table:: Macro numbering
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - 0 to 3
     - Edge buffer macros 0 to 3 of half 0 (west)
   * - 4 to 7
     - Edge buffer macros 0 to 3 of half 1 (east)
   * - 8, 9
     - Bucket tables of half 0 and half 1
   * - 10, 11
     - Block link RAMs of half 0 and half 1

DEPTH (0x0A)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - RO
     - 48
     - ``ACTIVE_DEPTH``, the number of transition rows the active list holds

OVERFLOW_BAND (0x0B)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [7:0]
     - RO
     - 0
     - Number of the band whose active list overflowed most recently, as
       counted under Normal operation. It is written when ``LIST_OVERFLOW`` is
       set and keeps its value until the next active-list overflow or ``rst_n``.

REVISION (0x0C)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [3:0]
     - RO
     - By release
     - Metal revision of the chip

.. list-table:: Metal revision by release
   :header-rows: 1
   :widths: 30 70

   * - Release
     - ``REVISION``
   * - 1.0 and 1.1
     - 0
   * - 1.2
     - 1
   * - 2.0
     - 1

Releases 1.0 and 1.1 have no register at 0x0C, and the address reads 0 there
as an unused one. You can therefore read 0x0C on every release to tell release
1.2 and later from the earlier ones. A write to 0x0C is ignored.

``REVISION`` gives the revision of what software sees. Release 2.0 is a speed
grade with the core clock at 100 MHz and the function and register map of
release 1.2, so it reads 1 there too. The part number, not a register, tells
you the grade.


Interrupt and status
====================

``irq`` is high when any flag is set whose bit in ``IRQ_ENABLE`` is 1. It is
driven from a flop in the core clock domain. It is a level, and it stays high
until you clear the flags that raised it or disable them. Because a clearing
write removes only the bits written as 1, you can read ``FLAGS``, handle what you
saw, and write those bits back without losing an event that came after the
snapshot.

``BAND_DONE`` is set once for each band, in band order. It is set when the band's
last line has been written into the output FIFO. For a band that sends no line,
it is set when the chip has discarded the band's records. A ``BAND_OVERFLOW``
belongs to the most recently started band, because it can only happen while that
band loads. A ``LIST_OVERFLOW`` belongs to the oldest band that has not yet
ended, and ``OVERFLOW_BAND`` gives that band's number, so you can tell it even
after later bands have ended.

The memory BIST runs March C− on all 12 macros in parallel. ``BIST_DONE`` is set
within 30,000 core cycles of the ``BIST_START`` write landing, about 20,500 in a
fault-free run.


Overflow and errors
===================

Load overflow
-------------

A half holds 1,024 blocks of 16 records, and 65 of them are kept in reserve for
the merge pass. Each bucket (64 columns, ``column[13:6]``) fills its own blocks,
so a band needs the sum, over its 256 buckets, of ceil(records in the bucket /
16) blocks. A load overflows when it would need more than 959 blocks, which is
when it would take block 959, counting from 0. A band of up to 11,504 records
never overflows. A larger band fits when its buckets fill their blocks.

On a load overflow, ``BAND_OVERFLOW`` is set and the rest of the band's records
are dropped. Its rows are still counted, so the next band starts at the right
word. The band sends no line at all, and it ends with ``BAND_DONE`` in its turn.
Its records never reach the active list, so it sets no ``LIST_OVERFLOW``. You can
split it and send the parts as new bands.

Active-list overflow
--------------------

A record at row *r* toggles the transition rows *r* and *r* + 1, but not *r* + 1
when it equals ``ROWS``. Records reach the active list in column order, and within
a column in row order. After each record's toggles are applied, both in one step,
the list must hold no more than ``DEPTH`` entries. If it would hold more,
``LIST_OVERFLOW`` is set and the band's number is written to ``OVERFLOW_BAND``.
The band's remaining records are read and discarded. The lines of earlier columns
stand, and the overflowing column and every later column of the band get a blank
line, all pixels 0. The band therefore still sends ``WIDTH`` lines, and the lines
of the next band follow them as usual, so you can count lines without knowing
where the overflow fell. The check is made record by record, so a column whose
first record inserts two entries and whose second removes two overflows at the
first record, although it would end within the depth.

Other errors
------------

``WIDTH_ERROR`` and ``START_ERROR`` are given with the input words and the
``COMMAND`` register. Neither affects a band already running.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one register, memory
or port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back records to one bucket
     - Taken one a core cycle, in order. The lines are the same as if each record
       had arrived alone.
   * - Merge pass and sweep on one edge buffer macro
     - Arbitrated inside the chip. No record is lost, and the order of records in
       every column is unchanged. Only the timing of lines can differ.
   * - A register written over SPI while the core reads it
     - All 16 bits land in one core cycle, so the core never sees a partly
       written value. ``ROWS`` and ``WIDTH`` are taken at ``START``, so a write to
       them during a band affects only bands started after it lands.
   * - ``STATUS``, ``FLAGS``, ``BIST_PASS``, ``BIST_FAIL`` or
       ``OVERFLOW_BAND`` changing during a read frame
     - The frame returns the snapshot taken at its start. The other registers
       cannot change during a frame, because only SPI writes change them.
   * - A flag event in the same core cycle as the write that clears it
     - The flag stays set.
   * - ``START`` while ``LOAD_BUSY`` is 1
     - Rejected, ``START_ERROR`` set. The band that is loading is unaffected.
   * - ``START`` while one band sorts and the next, already loaded, waits for it
     - Accepted, because ``LOAD_BUSY`` is 0. The new band's words wait in the input
       FIFO, and then by credits, until a half is free.
   * - ``BIST_START`` while a band loads or sorts
     - Rejected, ``START_ERROR`` set. The band is unaffected.
   * - ``BIST_START`` while only ``LINE_BUSY`` is 1
     - Accepted. The lines still being produced no longer use the memories, and
       they are sent unchanged.
   * - ``START`` while ``BIST_BUSY`` is 1
     - Rejected, ``START_ERROR`` set. The BIST is unaffected.
   * - ``START`` and ``BIST_START`` in one write
     - ``START`` is processed by its own rule. ``BIST_START`` is rejected and
       ``START_ERROR`` is set.
   * - ``START`` or ``BIST_START`` while ``CORE_RESET`` is 1
     - Rejected, ``START_ERROR`` set.
   * - A load overflow in one half while the other half sorts, or as the halves
       swap
     - The overflow stays with its band's half. That band sends no line and ends
       with ``BAND_DONE`` in its turn. The band sorting in the other half, and
       the next band loaded, are unaffected.


Storage formats
===============

These formats are inside the chip and cannot be seen at the pins. They are given
for the reference model and for the memory units.

.. list-table:: Record, 32 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [13:0]
     - Column
   * - [23:14]
     - Row
   * - [31:24]
     - Zero

A 64-bit word of the edge buffer holds two records: record 2\ *j* of a block in
bits [31:0] of word *j*, and record 2\ *j* + 1 in bits [63:32]. A block is 16
records in eight words, and each half of the edge buffer has 1,024 blocks. How the
words of a block are spread over the four macros of a half is given in the Band
rotator specification, section Memories.

.. list-table:: Link word, 16 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [9:0]
     - Next block of the chain
   * - [14:10]
     - Records in this block, 1 to 16
   * - [15]
     - Zero


Resets
======

The chip has one reset pin and three soft resets in ``CONTROL``. Each soft reset
can be used alone. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Reset
     - Clears
     - Keeps
     - Minimum length and first access after release
   * - ``rst_n``
     - Everything. It is asserted at once and released through a synchronizer in
       each clock domain. The SPI slave is reset directly.
     - Nothing
     - Low for at least 100 ns. SPI frames may start at once after ``rst_n``
       rises. The input port accepts words from the fourth rising edge of
       ``ib_clk``. Send no word before that edge. The output port sends from
       the fourth rising edge of ``ob_clk_src``.
   * - ``CORE_RESET``
     - Record builder, bucket pass, merge pass, sweep, fill, the state of both
       halves, the bucket valid bits, the active list and the BIST engine
     - Registers, flags, BIST results, both ports and their FIFOs, credits
     - Asserted for at least 200 ns. ``START`` and ``BIST_START`` are accepted in
       any frame after the releasing frame.
   * - ``INPUT_RESET``
     - The words in the input FIFO and the boundary word that the port holds.
       Words that arrive while it is asserted are dropped.
     - Input credit logic, which returns the credits of all dropped words, and
       the core
     - Asserted for at least 600 ns. Words are accepted from 150 ns after
       ``spi_cs_n`` rises at the end of the releasing frame.
   * - ``OUTPUT_RESET``
     - The lines in the output FIFO. The beat already on the bus completes its
       cycle, and you sample ``ob_valid`` low at a rising edge of ``ob_clk`` at
       most 6 core cycles and 4.5 cycles of ``ob_clk_src`` after edge 24 of the
       write that asserts it. Line words that the core writes meanwhile are
       accepted and discarded.
     - Output credit count and its edge detector, and the core
     - Asserted for at least 600 ns. After release the port sends what the core
       writes next, which can be the rest of a line.

The minimum length of each soft reset is always met, because two frames are at
least 1.2 µs apart. A port reset needs 600 ns, so that the port can drop a full
FIFO one entry a cycle.

While ``rst_n`` is low, ``ib_credit``, ``ob_valid``, ``spi_miso`` and ``irq`` are
0, and frames on the SPI port are ignored. Reset your own credit
counts with ``rst_n``: the sender holds 32 words and the chip holds no beats
afterwards.

Core reset
----------

A core reset abandons every band in the chip. No further line and no
``BAND_DONE`` comes for them, and the busy bits in ``STATUS`` read 0. A BIST in
progress stops without ``BIST_DONE``, and the contents of the macros are undefined
afterwards. This does not affect later bands, because the chip reads no memory
word that a band has not written. While ``CORE_RESET`` is 1, the core takes no
words from the input FIFO, so their credits are held until a band loads them.
Lines already in the output FIFO are still sent, and a line cut by the core reset
has no ``ob_eoc``. When you abandon bands, pair ``CORE_RESET`` with
``OUTPUT_RESET``, and with ``INPUT_RESET`` to discard the words of a band that was
loading. One write of 0x0007 to ``CONTROL`` asserts all three together, and a
write of 0x0000 releases them.

Input port reset
----------------

The input port reset discards the words in the input FIFO and every word that
arrives while it is asserted, and returns their credits on ``ib_credit``. The
port takes it on ``ib_clk`` edges through a synchronizer, and the core drops the
FIFO's words one a cycle. Your
own credit count is therefore unaffected. A word that arrives less than 150 ns
after the releasing frame ends may still be dropped, and its credit is then
returned too. The core is not reset. If a band was loading, the words that follow
are counted as the rest of that band, so use the input port reset alone only
between bands.

Output port reset
-----------------

The output port reset empties the output FIFO, and the core's line words are
accepted and discarded while it is asserted, and for a few core cycles after the
port has left it, so the core is never held up by it. The port takes the reset
on ``ob_clk_src`` edges through a synchronizer. The beat already on the bus
completes its cycle, and ``ob_valid`` falls with the next beat's change, so that
you sample it low at the following rising edge of ``ob_clk``, within the bound
that the Resets table gives. A line cut by the reset has no ``ob_eoc``.

After the release the port sends what the core writes next. When the core is in
the middle of a line at the release, the rest of that line is sent, ending with
its ``ob_eoc``, so you receive a partial line. The lines after it are whole lines
of the expected sequence, in order. Pair ``OUTPUT_RESET`` with ``CORE_RESET``
when you abandon bands, as described under Core reset, so that no partial line
follows the release. Credits are kept, and toggles of ``ob_credit`` while the
reset is asserted are counted, so you need not change your own count.

Reset timing in test mode
-------------------------

While ``test_mode`` is high, every reset net follows ``rst_n`` alone. The soft
resets and the clear of ``spi_miso`` by ``spi_cs_n`` are held off.


Test mode
=========

With ``test_mode`` high, every clock domain runs on ``clk_core`` and the flops form
eight scan chains. ``ib_data[7:0]`` are the scan inputs and ``ob_data[7:0]`` the
scan outputs. ``scan_en`` high shifts the chains, at up to 25 MHz (a 40 ns
period), and ``scan_en`` low captures. The functional outputs have no meaning in
test mode.

In normal operation, hold ``test_mode`` and ``scan_en`` low. Change ``test_mode``
only while ``rst_n`` is low, and release ``rst_n`` after it has settled.

The memory BIST is not a test mode. It runs in normal operation at the core clock
and is started with ``BIST_START``.
