==============================
Band rotator design review
==============================

Before design work started, the plan of the band rotator was reviewed against the
requirements by reviewers who had no part in writing it. They worked concrete
cases through the plan, recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was then fixed, and no requirement was
eased. A later change to the architecture gets the same review.

The table lists every finding with the check that covers it. Testbench runs are
named by their ``+test`` argument. The status column records whether the covering
run or report has passed. All twelve testbench runs pass on the RTL. A blank
status means that the covering flow run or report has not been recorded here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - serious
     - In a dense band (64 rows, a boundary in every column), the merge writes
       the same slot of 64 column chains, and with the macro chosen by word
       alone all 64 writes fall on one single-port macro, which gives about 800
       records per 1,000 cycles against a limit of 950.
     - Word *w* of block *k* lives in macro (*w* + *k*) mod 4, and the merge
       writes each record as a half-word with the bit mask as it arrives. Merge
       writes win a macro, and the two chain readers retry in the next cycle.
       This replaces the plan's fix, in which the merge held one record for each
       column tail, wrote whole words and had a write queue for each macro. The
       margin is thin (see Weaknesses).
     - ``+test=dense``, and ``records_per_kcycle`` in ``+test=workload``
     - Passed, 951 to 953 against a limit of 950 (runs signoff-4 and bench-5)
   * - R2
     - serious
     - A record in row 1,023 toggles row 1,024, which wraps to row 0 in a 10-bit
       key and inverts every line from that column on.
     - Each entry holds a 10-bit row and an empty flag, the compares against
       *r* + 1 are 11 bits wide, and *r* + 1 is not toggled when it equals the
       band's row count.
     - ``+test=geometry``, ink in the last row at 1,024 rows and at fewer
     - Passed
   * - R3
     - serious
     - After power-up, a core reset in mid-load or an abandoned band, a bucket
       table entry can read valid with a random tail, so the load writes into a
       random block and the merge walks a random chain that may never end.
     - The valid bits are flops, one array for the loading side and one for
       the sorting side. The loading array is copied across and cleared at each
       sort start, and a core reset clears both.
     - ``+test=core_reset``, a band after reset from random memory and after a
       core reset in mid-load
     - Passed
   * - R4
     - serious
     - A band whose first record is in column 100 gets no lines for columns 0 to
       99 or after its last record, and an empty band gets none.
     - The sweep counts every column from 0 to the width minus one and sends
       exactly one line for each.
     - ``+test=geometry``, leading and trailing empty columns and an empty band
     - Passed
   * - R5
     - serious
     - The active list is never cleared, so a run that closes at the right edge
       leaves pixels set in every line of the next band.
     - The list is cleared at each band start, and a boundary equal to the width
       is accepted and dropped.
     - ``+test=geometry``, two bands with a run to the right edge
     - Passed
   * - R6
     - serious
     - One set of geometry registers serves both the band being swept and the
       band being loaded, so a shorter next band cuts the lines of the band
       before it.
     - The geometry is latched into the loading half at its start and travels
       with that half.
     - ``+test=geometry`` and ``+test=random``, back-to-back bands of different
       height and width
     - Passed
   * - R7
     - serious
     - After a soft reset of one port, the output port's edge detector starts at
       0 and counts a false toggle when ``ob_credit`` is high, and the input port
       drops words whose credits never return.
     - The output credit count and its edge detector are reset by ``rst_n``
       alone and take the synchronized pin level as their starting level after
       it, so the output port reset leaves them running. The input port returns
       the credits of the words it discards.
     - ``+test=port_resets``, each port's reset alone in mid-traffic, with the
       credit line high and low
     - Passed
   * - R8
     - serious
     - The SPI domain's reset synchronizer needs ``spi_sclk`` edges, which come
       only during a frame, so the first access after reset is misread.
     - The SPI slave is reset directly by ``rst_n`` and while ``spi_cs_n`` is
       high.
     - ``+test=chip_reset``, an SPI access as the first thing after each reset
     - Passed
   * - R9
     - serious
     - Scan shift passes zeros through the reset synchronizers and soft reset
       bits, which reset domains in mid-shift and clear the chains.
     - In test mode every reset net follows ``rst_n`` alone and the soft resets
       are held off. No chain ends on the first stage of a synchronizer.
     - Scan shift simulation through every chain on the final netlist
     - Shift simulation passes on the stitched placed netlist (run stitch-1), not yet on the final netlist
   * - R10
     - serious
     - A die of 4.4 mm holds only 47 south pads, because the pad ring sits
       140 µm inside the die edge and 50 pads need 4,640 µm plus fillers.
     - The die is 4,640 µm wide plus fillers, and as tall as the core plus about
       0.7 mm.
     - Floorplan script, and the placed-design check in CI
     - Passed in run place-2, die 4,790.40 µm wide
   * - R11
     - serious
     - The two bucket tables (703 by 137 µm) and the link RAMs do not fit with
       pin channels in the 760 µm gap between the upper macro pairs, and the
       tables would face the back of another macro and block the clock's path.
     - The bucket tables sit in the middle band beside the bucket pass, with
       their pins facing it. The link RAMs sit alone in the upper gap, facing
       south.
     - Floorplan script, and the placed-design check in CI
     - Passed in run place-2, shown in the placed picture
   * - R12
     - serious
     - With a reserve of 130 blocks a band of 10,480 records can overflow, and
       with a smaller reserve the merge can run out of blocks, because the plan
       does not say that it waits.
     - The reserve is 65 blocks. The merge waits on an empty free list, which
       cannot deadlock because the sweep never waits for the next merge. The
       guaranteed band of 11,504 records is specified.
     - ``+test=capacity``, exactly full, one block over, and every bucket with
       one record in each column
     - Passed
   * - R13
     - minor
     - The SRAM read budget leaves out the capture flop's setup, and the input
       hold is given as 0.85 ns where ``A_DIN`` and ``A_BM`` need 1.05 ns at the
       slow corner.
     - The budget leaves about 1.4 ns after the setup, the hold is 1.05 ns, and
       hold and clock tree buffers are counted apart from the synthesized cells.
     - Placed and routed timing reports of the macro paths at both corners
     - Macro paths meet setup and hold at both corners after global route (run grt-3), not yet on extracted wires
   * - R14
     - minor
     - The 10 pF board load is above every output pad's Liberty limit, the delay
       is given for one pad type only, and the output bus window has only about
       0.5 ns of margin once the fast corner's hold padding is added.
     - Every output uses ``sg13g2_IOPadOut16mA``, its pad pin is listed with the
       board load as the reason in the sign-off configuration, and the window is
       budgeted at both corners.
     - Placed and routed timing of the output bus in every mode at both corners
     - Missed, hold short by 0.75 ns slow and 1.14 ns fast at sign-off (run
       signoff-1); no padding fits both corners
   * - R15
     - minor
     - A macro's ``VDD!`` pins reach only 38.8 µm from its pin edge, so a regular
       Metal5 strap pitch can miss them.
     - Each macro gets a strap inside that band.
     - Placed and routed power grid reports, with the sign-off grid and macro
       checks
     - Strap placement checked by the grid stage, sign-off grid check not run yet
   * - R16
     - minor
     - With ``ACTIVE_DEPTH`` entries held, a column whose first record inserts
       two entries and whose second removes two raises an overflow, although it
       ends within the depth.
     - No change. Overflow is defined at the record whose toggles would exceed
       the depth, the reference model uses the same rule, and the host splits
       the band.
     - ``+test=depth``, at exactly the depth and one past it
     - Passed
   * - R17
     - serious
     - If an output port reset also resets the ``ob_credit`` edge detector, the
       detector reloads the pin level at release and the toggles made during
       the reset are lost. With 24 beats held when the reset comes and 40
       granted during it, the chip keeps 24 while 64 are granted, and a second
       reset during the grant of the other 24 leaves it none, so the output
       stops until ``rst_n``.
     - No change. The credit count, synchronizer and edge detector of the output
       port, and the credit counter and ``ib_credit`` flop of the input port, are
       reset by ``rst_n`` alone, so toggles during a port reset are counted.
     - ``+test=port_resets``, two input and output port resets in a row with
       ``ob_credit`` toggled during each, after which the next band must get
       exactly the beats granted and stop
     - Passed
   * - R18
     - serious
     - A full-width band overflows its active list at column 5,000 while the next
       band waits in the other half. With no lines after the overflow, the next
       band's first line follows line 4,999, and a host that counts lines takes
       it for the failed band's. ``irq`` and a register read come too late to
       mark the break.
     - The overflowing column and every later one get a blank line, so every
       swept band sends exactly ``WIDTH`` lines. ``OVERFLOW_BAND`` gives the
       number of the failed band. This costs about 100 cells in the register
       bank and one flop in the sweep.
     - ``+test=depth``, this band and the one behind it, and ``+test=core_reset``
       for the band number after a core reset
     - Passed
   * - R19
     - serious
     - In a band of 1,000 rows a record at row 999, column 0 toggles row 999
       alone, and the fill's mask of ones from that row upward sets rows 999 to
       1,023 of the line, although rows from 1,000 on must read 0.
     - No change. The fill masks the rows at or beyond the row count in the
       last word of each line.
     - ``+test=geometry``, exactly this band and bands of 48 and 45 rows, checked
       against the pixel rule worked from the boundaries alone
     - Passed
   * - R20
     - serious
     - If the rise of ``spi_cs_n`` resets the write that the SPI slave hands to
       the core, a frame whose ``spi_cs_n`` rises 0 to 20 ns after the last
       edge, as its input delay allows, loses the write before the core has
       taken it.
     - No change. Only the frame logic is reset by ``spi_cs_n``, and the write
       request, address and data by ``rst_n`` alone. The interface states the
       gap that the chip needs between frames.
     - ``+test=registers``, writes with ``spi_cs_n`` rising 0, 5, 10 and 20 ns
       after the last edge at eight phases of ``clk_core``, each read back
     - Passed
   * - R21
     - serious
     - A free list threaded through the single-port link RAM alone gives one
       block for each dependent link read. In the dense band of 64 rows by 192
       columns (12,288 records in 768 blocks), with two cycles between dependent
       reads and a cycle for each block opening, the merge reaches about 941
       records per 1,000 cycles against the limit of 950.
     - No change. The merge takes its blocks from a ready buffer of 16, filled
       from the load's unused range at one a cycle, from blocks just freed, and
       from four stacks whose pops overlap.
     - ``+test=workload``, the merge figure for the first bucket and a note that
       bounds the merge over all three buckets from the pins
     - Passed, 951 for the first bucket and at least 950 over all buckets
   * - R22
     - minor
     - The plan does not say whether the end-of-row mark rides on a boundary
       word or is a word of its own, so a blank row, and a band whose first or
       last row is blank, have no defined encoding.
     - The interface defines an end-of-row word of its own, with ``ib_data``
       ignored, and a blank row as one end-of-row word.
     - ``+test=geometry``, rows 4 and 6 inked with row 5 blank, and a band whose
       first and last rows are blank, with column numbers in the ``ib_data`` of
       every end-of-row word
     - Passed


Weaknesses
==========

The dense band clears its throughput limit by a thin margin. Runs
``+test=dense`` and ``+test=workload`` measure ``records_per_kcycle`` from the
pins at 951 to 953, against a limit of 950, which leaves 0.1% to 0.3% in hand.
The testbench's clock phases alone move the figure by about two (runs
signoff-4 and bench-5, on the same RTL). The figure
depends on the arbitration of the sorting half's macros, in which a merge write
wins and a chain reader retries in the next cycle, and on the free list that
feeds the merge its blocks. A change to either, to the read latency of the
macros, or to the order in which a dense band's blocks are used can move it below
the limit, so the figure must be measured again after any such change. The
merge figure covers the first bucket alone. The same run prints a lower bound for
the merge over all three buckets, 950.1 to 950.9 records per 1,000 cycles, which also
holds the sweep of the first two buckets and so sits close to the limit too.

Up to run signoff-4, one mutant of the sign-off draw survived in control
logic. It leaves the second stage of the core clock's output reset synchronizer
without its reset, so that the write side of the output FIFO enters reset one
``clk_core`` edge late. With the core clock running, the pins cannot show this,
because the core is in reset too when ``rst_n`` falls, and the interface leaves
the landing of a soft-reset write open by several core cycles. Test
``clock_held`` holds ``clk_core`` still through ``rst_n`` and for 300 ns after
it, and the output port, which leaves reset on its own clock, then sends the
line words that the uncleared write pointer still shows. The test rests on the
interface's rule that ``rst_n`` is asserted at once, and catches the mutant in
run bench-5. The interface does not state in so many words that ``clk_core``
may stop during ``rst_n``.

The routed design misses setup at the slow corner by a small margin. Up to run
signoff-2 the flow estimated wires at the platform's nominal figures, and
after detailed routing a few hundred single-load nets on drive-1 gates came
out much slower than estimated, which gave −1.310 ns at sign-off. The flow now
estimates at sign-off's slow and fast capacitance and buffers long nets before
routing (run route-5), and the miss is −0.054 ns on three read-data flops of
one edge-buffer macro, behind the macro's 9.5 ns access time (run signoff-3).
The ECO stage still routes every signal net again after its repair, because
incremental routing of a few changed nets fails on the stored wires at macro
pins (runs eco-1 and eco-4), so each repair moves the last few paths
somewhere else.

The Activ and GatPoly densities clear the kit's global limits by a few tenths
of a point (run final-1), and the band of rows only clears the local limits
because the final stage fills with the widest fill cells, which carry the most
Activ, and an own metal fill runs after the kit's (run signoff-3). Any change
to the floorplan or the fill must measure them again.

The two edge-buffer macros of each pair stood side by side in the first
floorplan, and the kit's extra DRC rules found 3,208 Metal1 spacing and 8 well
spacing markers on their seams (run signoff-1). They now stand 5 µm apart. The
extra rules are left out of sign-off from run signoff-2 on, as a release run
leaves them out above 10,000 cells, so no run has yet shown the seams clean.
