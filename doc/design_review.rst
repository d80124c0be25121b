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
     - The write request, address and data are reset by ``rst_n`` alone, and
       ``spi_cs_n`` clears nothing that the hand-off samples, since the slave
       samples it on ``spi_sclk`` (Band rotator specification, section
       Resets). The interface states the gap that the chip needs between
       frames.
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


Output bus clock scheme
=======================

The output bus now launches on the rising edge of ``ob_clk_src``, and the chip
forwards ``ob_clk_src`` inverted through a chain of delay cells, so that the
receiver samples each beat about half a period after it was launched. This
section records an independent reading of the scheme and its derivation against
the output bus requirement (5.0 ns of output delay and 1.0 ns of hold against
the forwarded clock at 10 pF, at every corner).

The reading took in the requirements, the Band rotator specification (section
Output bus window), the Band rotator interface (the rows of ``ob_clk_src`` and
``ob_clk``, the paragraph on the clocks and section Output bus), the changes to
the RTL, the functional and shift constraints and the testbench that brought
the scheme in, and the clock tree script's steps that give the output bus its
own branch, delay the forwarded clock and hang the branch at the domain's mean
arrival. The Liberty views of the kit's cells and I/O pads were read for the
chain and the pads.

The figures below come from a small OpenSTA case of the bus clocking alone,
which is not part of the repository. It holds the ``ob_clk_src`` input pad, the
clock mux, four ``sg13g2_buf_16`` as the tree, one launch flop with its output
pad, and the inverter, delay cells, ``sg13g2_buf_4`` and output pad of
``ob_clk``. It takes the functional constraints' clocks, uncertainties, 5%
derates, 1.0 ns input transition and 10 pF loads, and has no wires. *Δ* is
read from it as the difference between ``ob_clk``'s arrival at its pin with the
inversion and with the same edge, and the bounds are then taken with the *w* of
the specification's table. All figures are estimates.

The case confirms the constraints' arithmetic. With ``ob_clk`` generated with
``-invert``, a plain check runs from the launch at 0 ns to the capture at 5 ns
for setup and from the launch at 10 ns to the capture at 5 ns for hold, so no
multicycle path or other exception is needed. The uncertainty of ``ob_clk``
(0.5 ns for setup and 0.25 ns for hold) is the one applied, and it carries the
specified 0.2 ns of duty cycle on top of the requirement's 0.3 ns and 0.05 ns.
The specification's sign conventions, its bounds of 1.05 and 4.70 ns and the
four bounds in its table are right. Test mode is not harmed. In shift mode
``ob_clk`` is ``clk_core`` inverted and delayed, the shift constraints now say
so, and the scan outputs on ``ob_data[7:0]`` are still timed against
``clk_core``, which is what the tester uses.

The receiver sees the same interface as before, with each beat changing 1.0
to 5.0 ns after a rising edge of ``ob_clk`` and sampled on the next one. It
does so only while the board's source keeps conditions that the requirements do
not give. Findings O1 to O3 are about those conditions and about the size of the
chain.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - Id
     - Severity
     - Failing case
     - Fix, or open question
     - Covered by
     - Status
   * - O1
     - serious
     - *Δ* leaves out the shared clock path's falling delay. The launch takes
       the rising edge of ``ob_clk_src`` and ``ob_clk`` the falling one, and at
       the constraints' 1.0 ns board edge the Liberty view of
       ``sg13g2_IOPadIn`` gives a falling delay about 0.8 ns (fast) and 1.2 ns
       (slow) longer than its rising delay. With four delay cells, *Δ* comes
       out 1.88 ns at the fast corner (early) and 3.88 ns at the slow corner
       (late), where the table has 1.4 and 3.2 ns. The inverter and chain alone
       give 1.00 and 2.57 ns. The slow corner's hold bound of 3.62 ns is
       exceeded by 0.26 ns, so the bus misses hold at the slow corner.
     - Take *Δ* as the whole difference in ``ob_clk``'s arrival at its pin,
       with the input pad, the mux and the tree, and size the chain from it.
       Three ``sg13g2_dlygate4sd3_1`` give 1.65 ns (fast, early), 2.97 ns
       (slow, early) and 3.29 ns (slow, late). That leaves 0.32 ns on the fast
       setup bound, 0.15 ns on the slow setup bound and 0.33 ns on the slow
       hold bound.
     - Routed timing of the output bus at both corners
     - Chain cut to three delay cells and two buffers, sized from run cts-5; on routed wires the bus has 0.816 / 0.098 ns of setup and hold at the slow corner, 0.569 / 0.979 ns at the typical corner and 0.423 / 1.511 ns at the fast corner, and sign-off's output items pass (run release-1)
   * - O2
     - serious
     - The window depends on the edge rate of ``ob_clk_src``, which no document
       gives. The input pad's falling delay grows with the input transition and
       its rising delay does not, so ``ob_clk`` moves against the data. From a
       0.2 ns to a 2.0 ns edge, *Δ* grows by 1.2 ns at the fast corner and
       1.3 ns at the slow corner (table below). With the same edge, the pad was
       common to data and clock and the edge rate did not count.
     - State a transition range for ``ob_clk_src`` beside its high time, and
       time the bus at both ends of it, for example with
       ``set_input_transition -min`` and ``-max`` on ``ob_clk_src``. Three cells
       fit about 0.8 to 1.4 ns. Note that in the case, a transition set after
       the first timing update changed the reported slew but not the pad's
       delay, so the range must be set before any timing is read.
     - Routed timing at both ends of the stated range
     - The SDC times the bus with 0.9 ns edges for setup and 1.1 ns for hold, the interface states the range, and the routed bus meets both (run release-1)
   * - O3
     - serious
     - The requirements give the output clock as 100 MHz from a board source,
       with no duty cycle. The scheme needs a high time of 4.8 to 5.2 ns. With
       an ideal chain and no other margin, the slow corner alone allows at most
       about 0.44 ns of deviation (a duty cycle of 45.6 to 54.4%), from
       2.62 + *δ* ≤ *Δ*\ :sub:`early` and 1.105 *Δ*\ :sub:`early` ≤ 3.82 − *δ*.
       A source specified at 45 to 55% therefore fails with any chain.
     - Open question for the customer, who must accept the duty cycle and the
       edge rate as conditions of the output bus requirement. The interface
       states the duty cycle in the ports table and the clocks paragraph, but
       not at what level it is measured. The integration notes' clock table
       still calls ``ob_clk`` a copy of ``ob_clk_src`` and gives neither the
       duty cycle nor the inversion.
     - Interface and integration notes
     - Open, the customer must accept the duty cycle and edge rate; the interface and integration notes now state both
   * - O4
     - minor
     - The derivation names the fast corner's setup bound and the slow corner's
       hold bound as the binding pair and leaves out the slow corner's setup
       bound, which must hold with the early *Δ*. By the table's own figures,
       3.2 ns late is about 2.90 ns early, only 0.08 ns above the bound of
       2.82 ns, as tight as the fast setup bound. With the whole *Δ*, the slow
       corner's late *Δ* is about 2.1 times the fast corner's early one rather
       than 2.4, and the slow corner sets both bounds, since its early and late
       *Δ* differ by about 0.35 ns. The table gives 1.4 ns at the fast corner and the clock tree
       script's comment gives 1.3 ns.
     - Give the four bounds, setup with the early *Δ* and hold with the late
       *Δ* at each corner, in place of the ratio argument, and one figure for
       the chain.
     - Specification, section Output bus window
     - The specification gives the bounds with early and late Δ
   * - O5
     - minor
     - The stage report's line "output bus changes from ... after the ob_clk
       edge" subtracts the clock's network delay from the data arrival and
       leaves out the edge times. This held while launch and capture shared the
       edge, but now the hold path launches at 10 ns and captures at 5 ns. In
       the case it prints 7.561 to −1.392 ns at the fast corner, where the
       window is 2.56 to 3.61 ns. Its "late" and "early" labels for ``ob_clk``
       are also swapped, as the setup path's capture clock is the early one.
       The output bus is left out of repair in every stage, so this line and
       sign-off are the only places where it is judged.
     - Count from the capture edge: the data arrival less the edge and the
       clock's delay on the hold path, and the same plus 10 ns on the setup
       path.
     - Stage report of the next run
     - The stage report counts from the capture edge and labels the paths. The hand-off timing reports kept the old count until commit 60e69fd, which run release-1's reports use
   * - O6
     - minor
     - The specification takes *w* from run cts-4 and the failed schemes from
       runs final-1 and cts-4, and says that the routed figures are in the run
       records, but the runs hold no record of cts-4 and no run with the
       inverted clock yet. Run final-2 measured a latest change of 0.99 ns at
       the fast corner on routed wires (same edge, before the launch flops
       moved), against 0.83 ns in the table.
     - Record run cts-4, or cite the run that gives *w*, and bring the table
       to routed figures.
     - Run records
     - Runs cts-4 and cts-5 recorded; the specification gives the routed slacks of run release-1
   * - O7
     - minor
     - ``ob_clk`` now idles high while ``ob_clk_src`` is held low, before the
       board source starts or with ``clk_core`` stopped in test mode, where it
       idled low before. The interface does not say so. Its Output port reset
       section says that ``ob_valid`` falls at the next rising edge of
       ``ob_clk``, although it now changes between rising edges and is sampled
       low at the next one.
     - State both in the interface.
     - Interface
     - The interface states both
   * - O8
     - none
     - OpenSTA accepts ``-invert`` on a path that does not invert, and the
       converse, without a warning, and times the relation from the constraint
       alone. In the case, the same-edge netlist with ``-invert`` was timed
       against a rise at 5 ns and ``check_setup`` stayed silent.
     - No change. The clock tree script fails unless an ``sg13g2_inv_*``
       drives ``ob_clk``, and the testbench fails unless ``ob_clk`` is the
       inverse of ``ob_clk_src`` 0.2 ns after each of its edges, on RTL and on
       the netlists. Both must stay.
     - Testbench runs on RTL and netlists
     - Not run in this reading

The table gives the least margin of the four bounds with the table's *w* and
*δ* = 0.2 ns, for the edge rate of ``ob_clk_src`` at the pin.

.. list-table:: Least margin of the output bus window (ns, estimate)
   :header-rows: 1
   :widths: 30 35 35

   * - Edge of ``ob_clk_src``
     - Three delay cells
     - Four delay cells
   * - 0.2 ns
     - −0.35 (slow setup)
     - 0.02 (fast setup)
   * - 0.5 ns
     - −0.19 (slow setup)
     - 0.11 (slow hold)
   * - 1.0 ns
     - 0.15 (slow setup)
     - −0.26 (slow hold)
   * - 1.5 ns
     - −0.04 (slow hold)
     - −0.62 (slow hold)
   * - 2.0 ns
     - −0.40 (slow hold)
     - −0.99 (slow hold)

The testbench change is right. In zero-delay simulation ``ob_clk`` rises 5 ns
after each launch, so sampling on its rising edge takes each beat without a
race, and the check of the inversion catches a lost inverter. It does not check
``ob_clk`` in test mode, and it runs ``ob_clk_src`` at exactly 50%. That is
enough, because duty cycle and edge rate are matters for timing and not for
function.

No new hazard was found in the clock itself. The inverter follows the clock mux,
so it adds no glitch, and ``ob_clk`` runs through every reset as the interface
says. In the case, the slews inside the chain are 0.02 to 0.06 ns, those at the
output of ``sg13g2_buf_4`` are 0.04 to 0.09 ns and the pad's own at 10 pF are
1.7 ns (fast) and 3.7 ns (slow), as on the data pads. The pad's rise and fall
difference leaves ``ob_clk`` high for about 3.8 to 4.2 ns of each period, which
is the mirror of the same-edge scheme. The sign-off check that holds registers
on port paths within 300 ps of their clock's mean arrival is not touched,
because the inverter and chain hold no register and the launch flops keep their
own branch.

Several things were not checked. No flow run or sign-off was made, so the
scheme was not timed on a placed or routed database, where the wires, the real
tree and the spread of the 18 bits set *w*. The testbench was read but not run.
The hang of the output bus branch at the domain's mean arrival was read in its
script only. OpenSTA's reconvergence credit here comes from the rising edge at
the shared pins while the capture takes the falling one (0.04 ns fast and
0.09 ns slow in the case), and it was not compared with a stricter reading.


Clock gating and power
======================

Release 1.1 stops the clock of registers that load in few cycles through 184
gates, each a ``clock_gate`` wrapper around the kit's ``sg13g2_slgcp_1``. A
first reading covered 155 of them, 4,660 flops in all: the merge pass's column
tails, the words of both bus FIFOs, the 14 capture registers of the macro
wrappers, the words of both chain readers' buffers, the free list's ready words
and the parity fill's snapshot. A second reading covered the remaining 29 of
the 184. This section records both independent readings of the change, and the
first reading's check of the power derivation behind it, against the
requirements.

The first reading took in the requirements, the Band rotator specification
(sections Clocks and modes, Power, Resets, Test, Timing budgets and Floorplan),
the RTL change that brings in the gates, the constraints of the four modes, the
clock tree and stitching scripts, the scan shift simulation and the scan chain
check.
Each gated group was worked cycle by cycle against the load conditions of its
registers, their resets and soft resets, the BIST and scan shift and capture.
The clock arrivals and the slack of every endpoint come from the sign-off
reports of run release-2, and the delays of the gate from the kit's Liberty in
a small OpenSTA case (one gate, a leaf buffer and its flops). Two small
OpenROAD cases, placed and given a tree by the clock tree script's
``clock_tree_synthesis`` command, show how the tree builder treats the gates.
The first holds the ``ib_clk`` domain's 599 flops with the input FIFO's 544
behind 32 gates, and the second one gate of 528 flops beside 528 free flops.
Neither case is part of the repository, and their figures are estimates. One
sign-off run of the function checks (lock, design, bench, coverage and mutants)
was made on the merged RTL, and one of design, bench and mutants on a copy of
it with the gated stores declared as packed vectors. Neither run is recorded
under ``runs/``.

Enable timing holds at the slow corner with a wide margin, because every enable
comes from a few levels of logic behind flops. The tree builder clocks each
gate ahead of its registers, since it balances the subtree behind the gate
against the free registers, and the enable has that much less time. The
gate's setup is 0.177 ns at the slow corner.

.. list-table:: Longest enable cones at the slow corner (estimate)
   :header-rows: 1
   :widths: 22 38 14 12 14

   * - Gate
     - Cone
     - Gate clock ahead of its registers (ns)
     - Cone (ns)
     - Slack (ns)
   * - Merge column tail
     - Record column flops, the column multiplexer, a 6-to-64 decoder, and the
       AND with "record waits or link-up", fanned out to 64 gates
     - about 0.5
     - about 2.0
     - about 8.7
   * - Fill snapshot
     - Head column against line column (14 bits), then four terms
     - 0.86 to 0.88 (case)
     - about 1.8
     - about 8.6
   * - Input FIFO word (``ib_clk``, 10 ns)
     - Write pointer flops, a 5-bit compare and the captured valid
     - 0.46 to 0.54 (case)
     - about 1.2
     - about 7.8
   * - Free list ready word
     - The count's top bit and a 4-bit decode of the write pointer
     - about 0.5
     - about 1.0
     - about 9.7
   * - Macro capture register
     - The read flag, a flop beside the gate
     - about 0.5
     - about 0.6
     - about 10.1

The other items of the plan hold as follows.

* Every gate's ``SCE`` is the ``scan_en`` pad's own net. The shift constraints
  hold ``scan_en`` at 1, and OpenSTA then passes the clock through the kit's
  gate, so the gated registers are timed in shift. Capture (``test_mode`` high,
  ``scan_en`` low) has no constraints of its own, as in release 1.0. The gated
  registers stay in their clock domains, so the chain order and the lockup
  latches are unchanged once the stitching walk steps through the gates (P1).
* No register behind a gate has a synchronous clear. The merge's column fills
  keep their asynchronous reset, and every soft reset reaches them through a
  reset synchronizer, which asserts at once. The link-up's clearing step opens
  the column's gate, since the gate opens for every column that the link-up
  visits.
* Each enable covers its registers' load conditions. An append needs a waiting
  record and a clearing step needs the link-up, a ready push needs room, a FIFO
  write needs a request, and a chain reader's buffer word and the fill snapshot
  load exactly when their gates open.
* The BIST opens every capture gate through the read flags, and ``+test=bist``
  and ``+test=workload`` pass with the gates in the function checks' run (P4).
* Gating the input FIFO keeps the port registers of ``ib_clk`` within
  sign-off's distance of their domain's mean arrival (G4).
* The derivation's arithmetic holds. The merge's column tails give 5.10 to
  5.20 mW of flops (1,600 flops at 3.20 to 3.26 µW, closed 99.64% of the time),
  1.73 mW of leaves (200 ``sg13g2_buf_4`` and 5.2 fF a flop) and 0.12 mW of
  gates, against 5.10, 1.72 and 0.12 mW in the table, and the expected total
  is 94.04 − 11.52 − 19.44 = 63.1 mW. In the two OpenROAD cases the free
  clock cells fell from 109 to 34 and from 199 to 139, where the derivation
  takes 68 and 66 leaves away, so the trunks and balancing stay within the
  4.1 mW margin. The configuration does not yet carry the tightened goal (G3).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - serious
     - The stitching stage finds a flop's clock port by walking back through
       pads, multiplexers and buffers alone, so the first flop behind a clock
       gate stops it. Once that is mended, the scan shift simulation still
       fails, because it builds its cell models from the kit's Liberty, which
       gives the statetable clock gate no function. The clock tree script's
       walk of each tree stops at the gates too.
     - Every script that walks a clock net steps from a gate's output to its
       clock input, and the shift simulation gets a small model of its own for
       the gate.
     - The stitching stage in CI, and the scan shift simulation in ``make
       signoff``
     - Passed in runs release-3 and release-6: stitching of the gated netlist, ``make check-scan`` and the scan shift simulation of the final netlist, with its failing case on a gate tied closed
   * - P2
     - serious
     - Spare cells marked do-not-touch before ``global_connect`` leave about 900
       supply pins on no net, so sign-off's grid and drop classes fail, as the
       delay cells did in run signoff-5.
     - The supplies of the spares and their ties are connected before they are
       marked, and the stage fails on any unconnected supply pin.
     - Sign-off's grid and ir classes
     - Passed in runs release-3 and release-6: sign-off's grid (11 of 11) and ir classes; ``make spares-fails`` passes in CI (``make ci``)
   * - P3
     - serious
     - Spare scan flops with tied inputs are on no chain, so the project's scan
       checks, which want every flop of the netlist on a chain, fail.
     - The spare flops join the chains, or stay off them under one name pattern
       that the checks and the specification give with the reason.
     - ``make check-scan``, and the scan shift simulation
     - Passed in runs release-3 and release-6: ``make check-scan`` with the 30 spare flops on the chains, and the scan shift simulation
   * - P4
     - serious
     - A gate enabled by "half busy" stops the edge-buffer capture registers
       during the BIST, when no band is loaded. The BIST then compares a stale
       word, and every macro fails ``+test=bist`` and ``+test=workload``.
     - A flag for each port records every read, functional or BIST, and opens
       the port's capture gate in the next cycle.
     - ``+test=bist`` and ``+test=workload``
     - Passed in runs release-3 and release-6: ``+test=bist`` and ``+test=workload`` on the RTL and on both netlists (bench 18 of 18, gatesim 24 of 24)
   * - P5
     - minor
     - A goal of 70 mW needs the tree work (at most about 18 mW) and the gating
       (about 6 mW net) both near their best, and a miss of 1 mW would leave the
       release unsigned.
     - The goal is 75 mW, 20% below release 1.0, tightened to the derived
       figure with a margin once the derivation is done, and never loosened.
     - Sign-off's goals class
     - Passed in runs release-3 and release-6: 45.06 and 45.31 mW against the goal of 55 mW
   * - G1
     - serious
     - The gated stores are unpacked arrays whose words are written from a
       loop, each on its own gated clock: both FIFOs' storage, the merge's
       column heads and tails, both chain readers' buffers and the free list's
       ready words. Yosys keeps each as one memory with a write port for every
       word, and its ``memory_map`` refuses them ("write clock 1 is incompatible
       with other clocks"). Sign-off's mutant prover and its model of
       differences that reach no output both stop on the seven ``$mem_v2``
       cells left, so no mutant can be cleared. Four mutants that release 1.0
       cleared now count as survivors (in run release-2 a macro's BIST select
       at ``A_BIST_MEN``, bit 12 of a port's table write data and the BIST edge
       read in the edge select were set aside, and bit 0 of the merge's bucket
       was proved equivalent). The draws stand at 26 of 30 (86.7%, against
       85%) and 18 of 20 (90%, against 70%), so one more survivor in the first
       fails the class. Sign-off's rtl class reads the RTL through the same
       ``memory_map`` step, and with its steps the seven stores stay
       ``$mem_v2`` cells.
     - Declare the gated stores as packed vectors, as the fill snapshot is, so
       that every word is a plain register. With only that change, in a copy of
       the RTL, both provers ran, the same four mutants were cleared again, and
       the draws stood at 28 of 30 (93.3%) and 19 of 20 (95%).
     - Sign-off's mutants class, and its rtl class on the final netlist
     - Fixed in the RTL, where each gated word is a register of its own.
       The mutants and rtl classes pass in run release-3, with survivors 26,
       28 and 29 of the first draw and 105 of the control draw (finding G2)
       left.
   * - G2
     - minor
     - Four mutants survive sign-off's draw in run release-3. Three clock a
       capture register without a read or load an empty register, which its
       bench cannot see, and the fourth changes nothing in the design as built.
       Mutant 28 holds the ``GATE`` pin of the capture gate of
       edge macro 2 of half 1 at 1, so the gate passes every edge. Mutant 26
       holds the BIST read term of the read flag of half 0's block links at 1,
       so every BIST write to that macro opens its capture gate in the next
       cycle. The macro's outputs hold without a read, so in both the capture
       register loads its own value again and only its gated clock shows the
       change. Mutant 29 loads ready word 14 of the free list at every edge of
       its gate, which opens on room in the list and not on a push. The word is
       empty then, and the next push writes it before a pop can take it, so the
       records are unchanged but the register is not. Mutant 105 of the control
       draw loads the parity fill's marked rows at every edge of their gate,
       whose enable is the removed condition itself.
     - No change to the design or the draw. The unit benches check that every
       capture register is clocked exactly in the cycle after a read at its
       macro's own pins, or with ``scan_en``, without looking at the read flag,
       and compare the free list's ready words with a copy written only at
       pushes. Mutant 105 is equivalent in the design as built, as the
       paragraphs below the table show, and gets no failing case. Sign-off's
       draw still counts all four as survivors, because sign-off runs only the
       locked bench.
     - ``make unit-bench``, and ``make unit-bench-fails`` with mutants 26, 28
       and 29 applied to copies of the RTL
     - The memory system bench fails on 26, 28 and 29 and passes on the RTL.
       105 stands as equivalent. Sign-off's draws stand at 27 of 30 and 19 of
       20 in runs release-3 and release-6
   * - G3
     - minor
     - The specification (section Power) tightens the power goal to 67.2 mW,
       but ``signoff/rotator.toml`` still gives ``max = 75``, so a layout that
       takes 70 mW on the workload passes sign-off's goals class. P5's fix is
       written down but not applied.
     - The goal is set in the configuration at 55 mW, the derivation's
       expected 46.6 mW with a stated margin of 8.4 mW, after the derivation
       was brought to the 184 gates (specification, section Power).
     - Sign-off's goals class
     - Fixed in the configuration; the release run judges it
   * - G4
     - minor
     - The clock tree script's comment says that sign-off holds registers on
       port paths within 300 ps of their clock's mean arrival. In a design with
       macros sign-off holds 0.5 ns (run release-2, ``ib_clk``: "0.0059059 ns
       (at most 0.5)"). Against 300 ps the input FIFO's gates would fail. One
       gate and a leaf buffer put a gated word 0.44 ns (slow) and 0.18 ns
       (fast) after a free flop, and with 544 of the domain's 599 sinks behind
       gates an unbalanced tree would move the mean 0.40 and 0.17 ns away from
       the capture flops at the pads. Against 0.5 ns that passes at both
       corners. In the OpenROAD case of the domain the tree builder balanced the
       gated words, and the capture flops stood 0.09 ns from the mean.
     - Give sign-off's figure (0.5 ns with macros) in the script's comment and
       in the specification's clock tree description.
     - Sign-off's clocks class
     - Fixed: the comment gives 0.5 ns in the functional modes

The tree builder balances a gated branch by clocking the free registers later.
In the two OpenROAD cases the capture flops moved from 0.60 to 0.77 ns and the
free flops beside the 528-flop gate from 0.62 to 1.00 ns, at the slow corner.
At the fast corner that is about 0.07 ns more latency on the input bus capture
flops, which leaves them well below the 0.9 ns beyond the ``ib_clk`` pad that
the input bus hold allows (0.607 ns from the clock port in run release-2).

Several things were not checked. No flow stage ran with the gates, so no
figure here comes from a placed or routed database, and the cases had no wires
but the placement estimate and used ``sg13g2_buf_16`` in their trees, as
release 1.0 does. The covering runs of P1 to P3 and P5 were not made, and
neither was sign-off's rtl class. The packed stores of G1 were tried only in
a copy of the RTL, with the function checks alone, and the fix of G2 was not
tried. Branch coverage fell from 99.38% (run release-2) to 98.97%, because
the inner load condition of the chain readers' buffer words and of the fill
snapshot equals the gate's enable, so its other branch is never taken.

The second reading took in the 29 gates added after the first: the merge
pass's copy of the sort valid bits, the bucket pass's valid bits in 16 groups
and its pipeline, the active list, the parity fill's marked rows and line word,
the memory BIST controller with its marches, the four register groups of the
register bank, the half control's geometry and one gate for each half port's
macro address and data registers. It also took in the clock tree stage's
change that clocks each memory wrapper's capture gate from its macro's own
clock buffer (run cts-17). Each gate was worked cycle by cycle against the
load conditions of its registers, their resets and soft resets, and the BIST.
This reading found no fault that a case could show, so it adds no row to the
table. The items hold as follows.

* Every enable covers the load conditions of the registers behind it: the
  clear of the valid bits at a sort start, the BIST start and done flag, SPI
  writes and frame starts, band start and end, a list overflow, and the core
  reset bit for the band numbers. To check this beyond reading, each unit
  testbench was run on a copy of the RTL in which every gate passes every edge,
  with a check bound into 28 of the 29 groups that fails when a register
  changes across an edge whose enable was low outside reset. All five benches
  passed. The bucket pass's pipeline registers load in every cycle without
  their gate, so that group was checked by reading. Each of its registers is
  read only under a valid bit set when it last loaded, and the gate stays open
  while any stage or history entry is valid.
* Every register behind a new gate that has a reset takes it asynchronously,
  so it reaches its reset value with the gate closed and holds it after the
  release until its enable. The reset terms matter only in simulation. A
  reset that asserts close to a rising clock edge can leave a gate's latch
  undecided and pass a short pulse, but behind a gate with a reset term only
  the active list's rows have no reset, and their entries are then empty. In
  test mode the soft resets are held off and every reset net follows
  ``rst_n``. The tester holds ``rst_n`` high while it shifts, and ``scan_en``
  opens every gate then in any case.
* The enables settle early. In an OpenSTA case of the sweep and of the memory
  system, each synthesized alone with the kit's slow Liberty and buffered by
  ``repair_design`` without wires, and with each gate clocked 0.88 ns ahead of
  its registers, the longest enable cones are 1.71 ns for the active list
  (through the 14-bit column compare of ``apply``), 1.57 ns for a half port,
  1.62 ns for the bucket valid bits and 1.60 ns for the merge pass's copy,
  with at least 8.68 ns of slack. The register bank's and the BIST's enables
  come from flops through a few levels and were not put in the case. A half
  port's registers lie beside four macros, so its gate may stand further ahead
  of them than 0.88 ns, which that slack covers several times. These figures
  are estimates.
* The BIST reaches every macro through the macro's BIST port, which the macro
  selects while ``A_BIST_EN`` is high. The half ports' registers take no part,
  and their gate may close during a BIST access. The controller, its marches
  and the register bank's BIST results are clocked from the start to the done
  flag, and the capture gates open on BIST reads (P4).
* With the capture registers clocked after their macro, the read path's hold
  rests on the macro's clock-to-output, which the kit's fast Liberty gives as
  a single figure for minimum and maximum: 1.87 ns for the bucket tables,
  2.58 ns for the link RAMs and 3.29 ns for the edge macros. Less the 5% early
  derate, 0.43 ns of capture clock delay, the 50 ps hold uncertainty and at
  most 0.04 ns of flop hold, the bucket tables keep about 1.26 ns, the link
  RAMs 1.93 ns and the edge macros 2.61 ns. The capture registers are among
  the latest clock pins of ``clk_core``. In run cts-17 an edge macro's capture
  register is clocked at 7.059 ns, against the domain's mean of 5.175 ns and
  its latest pin at 7.071 ns, so the paths from it into the bank multiplexers,
  the chain readers and the BIST's compare have about 9.5 ns before the setup
  of a register at the mean. The stage's worst setup slack is 0.206 ns.

The second reading ran no flow stage and did not run the locked testbench.
Its OpenSTA case had no wires, and no global route or routed run yet shows the
capture registers on their macro's buffer. The checks bound into the unit
testbenches were made on a copy outside the repository. The benches' own
comparisons with ungated copies cover only the active list among the 29 new
groups, so a later change to another of their enables would not be caught by
them.

The free list's link writes at the end of a sort were then worked through
cycle by cycle, because a half port takes requests of the sort side only
while its half sorts, and a write still on its way when the half is released
would be dropped. The free list, the merge pass, both chain readers, the half
control and the half ports were followed through a band's end, a sort start
and a load in the cycle after it, and a core reset in each of those cycles.
No block or link is lost, written twice or written late. The Band rotator
specification, section Merge pass, requires the readers to free every block
that they have read, so when the sweep takes a band's end item all 1,024
blocks of the half must be in the free list.

.. list-table:: The last returned block of a band, from the column reader's last word request in cycle c
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - What happens
   * - c
     - The column reader is granted the last word of the band's last block.
   * - c + 1
     - The reader returns the block. The merge pass has taken no block from
       the ready buffer since the link-up of the last bucket began, at least
       64 cycles earlier, so the buffer is full and the block is pushed onto
       its stack. Had the buffer room, the block would go into it with no
       link write. No stack is locked, because a stack is locked only in the
       three cycles after it is popped, and it is popped only when the ready
       buffer has room. No other unit asks for the link port, so the push is
       granted at once. The reader can request the end token in this cycle
       at the earliest.
   * - c + 2
     - The half port drives the link write, and the macro takes it at the
       end of the cycle.
   * - c + 6
     - The end token has passed the reader's three read stages, its word
       buffer and its output register, so the sweep takes the end item in
       this cycle at the earliest. The half leaves the sort side at the end
       of the cycle.
   * - c + 7
     - No half port takes requests of the sort side. The free list asks for
       nothing, since both readers are done and its ready buffer is full. A
       sort start in this cycle empties the ready buffer and the stacks,
       drops any link read still in flight and sets the unused range again
       from the load's block count. A load that starts in this cycle in the
       half just released writes its first link words several cycles later,
       to blocks that the bucket pass hands out itself.

Every free list write of a band therefore reaches the macro at least four
cycles before its half is released. A request granted after the release
would be dropped, and a dropped stack read would leave a stale word in the
stacks, but the free list has none to make then, and none of its state
survives into the next band. A sort start rebuilds it, and the merge takes no
block before that, so a block lost at a band's end could not shrink a later
band's free list. A core reset clears the half ports' request flops at once,
so a link write registered in the cycle before it is not made, and it clears
the free list's counts, pointers, stack flags and locks. The reset abandons
the band (Band rotator interface, section Resets), and the next sort start
rebuilds the free list, so a later band is not affected.

The free list unit bench (``free_list`` in ``make unit-bench``) drives these
cases on the memory system. It runs bands that end with their last block
pushed through a link write, bands whose successor starts its sort in the cycle
after their end, bands whose successor loads into the half just released,
bands with stalls on the item stream, and a core reset in each cycle from
three cycles before a band's last free list write to three cycles after its
end, each followed by a band on the same memory. At every band end it counts
the blocks in the ready buffer, the unused range and the four stacks as
threaded through the link RAM, and it fails unless all 1,024 are there, each
once. It also checks every band's records in stable column order. Each run
prints its counts, and all pass: 53 band ends counted, 54 ends on a pushed
block with the last free list write at least five cycles before the end, 18
sort starts in the cycle after an end, 7 loads into the half just released,
and no free list request granted while no half sorted. On a free list whose
pushes write no link (``make unit-bench-fails``) it fails at the first band,
with 994 of the 1,024 blocks found.

No fix is needed. The margin rests on the end token's path through the column
reader, so a change that shortens that path, or lets the sweep take the end
item sooner, must keep the half on the sort side until the free list's last
write has passed the half port. The half control would then have to hold the
sort side until neither reader holds a block to return and the free list has
no request in flight.

The four survivors of run release-3 (finding G2) were worked cycle by cycle in
the design as built, with their clock gates in place, through reset, the BIST
and scan.

Mutants 28 and 26 show with inputs that the interface allows. Mutant 28 clocks
the capture register of edge macro 2 of half 1 in every cycle without a read of
that macro, reset included. Mutant 26 clocks the capture
register of half 0's block links in the cycle after each BIST write to that
macro, so every ``BIST_START`` shows it. The unit benches bind a check into
every macro wrapper that counts the capture gate's edges against the reads at
the macro's own pins, and the memory system bench fails on both. The gate check
that the benches had before fails on mutant 28 as well, because the gate's edges
no longer follow its wrapper's enable. Mutant 26 changes that enable itself, and
passed it.

Mutant 29 shows at a register. The gates of the free list's ready words open on
room in the list, because a push waits for the link RAM's grant, and the load
condition inside keeps each word until its push. Without that condition, word
14 takes ``ready_in`` whenever the write pointer stands at it with room and no
push, for example while a read of a stack waits for its grant. The memory system
bench's copy of the ready words, written only at pushes, fails on this in its
wide random bands.

Mutant 105 is equivalent. ``u_mark_gate`` takes ``mark`` as its enable, and the
mutant removes the same ``mark`` as the load condition of ``marked_toggle``. In
a functional cycle the gate's latch holds the value that ``mark`` had in the low
phase before the rising edge, and the load condition sees that value at the same
edge, so the register loads at every gated edge with or without the condition.
During a reset ``working`` is cleared, so ``mark`` is low and the gate stays
closed. The BIST does not use the parity fill, whose gate and register follow
``mark`` while it runs as in any other cycle. Only ``scan_en`` opens the gate
while ``mark`` is low, and then every flop of the netlist takes its scan input,
so the load condition is not used. In the capture cycles of test mode
``scan_en`` is low and the gate follows ``mark`` again, and in normal operation
the interface holds ``scan_en`` low. Sign-off's proof did not decide the mutant
in run release-3, so its draw counts it as a survivor.

The earlier fix of this finding, a load condition of its own for each capture
register, was not made, because the design is not changed to remove a mutant.
Mutant 98 of the draw on the packed copy, which held the input FIFO's own write
condition at 1, is not in the release draw. It changes a word only when a word
arrives while the FIFO is full, which the interface forbids.


Metal revision 1
================

Release 1.2 adds the ``REVISION`` register on spare cells, by a change of the
metal layers of release 1.1 alone (the Band rotator integration notes, section
Metal revisions). Two readings of the plan were made by reviewers who had no
part in it. The first read the plan of the sign-off configuration and the own
checks, before any script was written. The second read the chosen gates, nets
and layers against the requirements, the Band rotator interface and the SPI
slave's RTL, and worked cases through them on release 1.1's final netlist and
DEF, while a first version of the change script was tried on the plan. The
script was then changed for its findings M1 and M2. Run rev1-1 built and signed off the revision on release 1.1's
database, run release-7 did so again from a clean checkout, and the status
column names both. M4 waits for the next revision.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - serious
     - The plan put the changed layers in ``[frozen] layers``. The class
       compares what ``[frozen]`` names and fails on any shape that only one
       side has, so a correct change that routes on Metal2 fails on that
       layer, and the layers that must be held are never compared.
     - ``layers`` lists every routing and cut layer that the change leaves
       alone (Cont, Via3 to TopVia2, Metal4 to TopMetal2). The changed layers
       and their masks are listed in the integration notes.
     - sign-off's ``frozen`` class on the revision
     - passed in rev1-1 and release-7
   * - E2
     - serious
     - The common sign-off part set ``design``, ``[vars]`` and ``[files]``,
       and an included value cannot be set again, so a revision configuration
       that includes it and names its own files stops with SIGNOFF ERROR. Left
       so, the bench runs the release 1.1 testbench, which expects 0 at 0x0C,
       and ``rtl`` compares with the unpatched register bank.
     - The common part sets no file. ``signoff/rotator.toml`` and
       ``signoff/rotator_extra.toml`` name theirs, and
       ``signoff/rotator_rev1.toml`` names the patched design description,
       netlist, database and GDS under ``build/rotator_rev1``.
     - sign-off's ``bench``, ``gatesim``, ``equiv`` and ``rtl`` classes on the
       revision
     - passed in rev1-1 and release-7
   * - E3
     - serious
     - With ``make signoff`` signing off only the revision, the own current
       density check reads ``build/signoff/rotator/ir``, which a clean run
       lacks, or which a release 1.1 run left, so it judges the wrong currents.
       With the name ``rotator``, ``--record`` replaces release 1.1's rows in
       ``runs/signoff.csv``.
     - ``make signoff`` signs off release 1.1 with ``signoff/rotator.toml``
       and then the revision with ``signoff/rotator_rev1.toml --record`` under
       the name ``rotator_rev1``, and each own check takes the sign-off and
       build folders of the configuration that it follows.
     - the revision's own checks in ``make signoff``
     - passed in rev1-1 and release-7
   * - E4
     - minor
     - The front-end fill keeps 1.6 µm from every instance not named
       ``sg13g2_*``, vias among them, and is drawn into the GDS after the
       database. A new via near a row end removes a fill tile, so Activ and
       GatPoly change while ``frozen``'s ``base_layers``, which compares the
       database, passes.
     - ``make compare-gds`` compares release 1.1's and 1.2's final GDS on
       every layer but the five that the revision changes, fill included, and
       ``make compare-gds-fails`` shows it failing on one fill tile moved and
       on one cell moved.
     - ``make compare-gds`` in ``make signoff``
     - passed in rev1-1 and release-7
   * - M1
     - serious
     - The plan took bits 6:4 from the register bank's own decode ``_0141_``,
       which already drives eight loads, the limit of the kit's Liberty and of
       sign-off's fanout items. A ninth load fails them in every mode and
       corner.
     - Bits 6:4 come from the SPI slave's address inverters (``u_core/_364_``,
       ``_362_``, ``_377_``, two loads each), through a third NAND2 from
       cluster r06c07, and bits 3:2 from a NAND2 of ``read_address[2]`` and
       ``read_address[3]``, which then drives eight loads. The change script
       stops on a net with more than eight loads.
     - sign-off's ``electrical`` class on the revision
     - passed in rev1-1 and release-7
   * - M2
     - serious
     - ``_0141_`` has a 6 µm Metal4 jog with three Via3 cuts. Routing it again
       whole on Metal1 to Metal3 removes shapes on two layers that the
       revision must leave alone, and both ``frozen`` and the GDS comparison
       fail.
     - With M1's fix ``_0141_`` is not touched. The routing script lists the
       release 1.1 layers of every changed net and stops if one has a shape
       above Metal3.
     - sign-off's ``frozen`` class, ``make compare-gds``
     - passed in rev1-1 and release-7
   * - M3
     - minor
     - The patched testbench read 0x0C, 0x0D, 0x40 and 0x7F only. A decode
       wired without bit 1 reads 1 at 0x0E, and one without bits 6:4 reads 1
       at 0x1C to 0x7C in steps of 0x10. Both pass that bench, and only
       ``equiv`` catches them.
     - The patched testbench reads every address from 0x0D to 0x7F and
       expects 0.
     - ``+test=registers`` and sign-off's ``gatesim`` on the revision
     - passed in rev1-1 and release-7
   * - M4
     - minor
     - After revision 1 no multiplexer or NOR2 is left within 200 µm of the
       read multiplexer, and the plan did not say how a later revision raises
       ``REVISION``.
     - The integration notes give the free spares near the register bank and
       the connections that revision 2 edits.
     - the next metal revision
     -
   * - M5
     - minor
     - The first routing of the revision stopped with two shorts at the output
       pin of ``spare_r06c08_nand2``. In release 1.1 the Metal2 wire of
       ``_0166_`` runs over that pin, which then had no net, and the held wire
       leaves the router no access. Any spare's output pin can be covered so.
     - ``_0166_`` is routed again with the changed nets, on Metal1 to Metal3
       as before, which makes 16 changed nets.
     - the revision's routing stage (no violation left)
     - passed in rev1-1 and release-7

The second reading found the logic sound at every address. It evaluated the
43-cell cone of ``u_core/read_data[0]`` in release 1.1's final netlist at all
128 read addresses with 200 random settings of its nine register inputs each.
The old bit 0 can be 1 only at 0x01 to 0x03, 0x05 to 0x09 and 0x0B, never where
bits 3:2 are both one, so the revision's multiplexer gives the old bit or
(address = 0x0C) everywhere. In the SPI slave the read address is the command
register, which shifts for the last time at the eighth ``spi_sclk`` edge, and
the shift register loads the read data at the ninth, so the decode has one
period of 50 ns less the 1.5 ns uncertainty. Release 1.1 has 44.66 ns of slack
on that path at the slow corner, and the revision's detour of about 470 µm of
wire costs about 1 ns. The reading held that every new path ends at
``shift[1]`` through ``u_core/_745_`` and is longer than the path beside it,
so that hold there cannot get worse. A timing query on the revision's
extracted wires (run rev1-1) shows otherwise: the path from ``command[2]``
through ``spare_r06c09_nand2`` to the multiplexer's select is shorter than the
old decode, and the hold slack at ``shift[1]`` falls from 0.549 to 0.499 ns at
the fast corner, far above the chip's worst. Setup there falls from 44.66 to
43.94 ns at the slow corner. For antennas the kit allows a cumulative ratio of 200 on Metal1 to
Metal3, and far more where the driver's diffusion joins on the same layer, so
long Metal3 runs pass, and only a Metal2 piece of more than about 226 µm that
reaches its driver through Metal3 alone could break the rule. The change's
final stage therefore checks antennas and stops on any net over the rules.
Release 1.1's GDS holds no Activ or GatPoly fill within 200 µm of the change,
because the rows there are full of cells. The r06c08 tie-low cell keeps its
inverter, the tie nets are routed again whole, so no piece of their old wires
is left, and the r06c09 flop stays on its chain with its clock, scan and
output nets held.


Speed grade
===========

Release 2.0 raises the core clock to 100 MHz on the same die (the Band rotator
specification, section Speed grade). Three readings of the plan were made by
reviewers who had no part in it. The first read it with the requirements and
release 1.2 when the grade was set at 95 MHz, and the second read it at 100 MHz
with the first reading's findings, the final database's timing at 10.0 ns and
two of its paths. Their findings are S1 to S6 and T1 to T3. The third read the
specification's section Speed grade, with its class table, fixes, clock tree
and budgets, before the new clock tree and the active list's retimed compares
were built into the flow, and worked the cases that its findings name. Its
findings are V1 onward.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - serious
     - In ``shift`` the first and last flop of every chain are port
       registers, held to 1.2 ns from the mean clock arrival. Stitching runs
       before the clock tree and kept only capture-gated registers off chain
       ends, so a register that the grade's tree clocks more than about
       0.75 ns from the mean could end a chain and fail sign-off's clocks
       class.
     - Every skew group is named once in ``flow/skew_groups.tcl``, which
       stitching and the clock tree stage both read. Stitching keeps each
       group's registers off the chain ends, ``make check-scan`` fails on a
       chain end in any group, and the clock tree stage prints the shift
       mode's port registers against 1.2 ns.
     - ``make check-scan`` and ``make check-scan-fails`` (case
       ``scan_ends_on_capture``), in CI; the clock tree stage of run grade-3
     - passed in grade-3 (largest +0.411 ns); sign-off's clocks class not
       yet run on the grade
   * - S2
     - minor
     - New registers change the mutant draw, and a gated register whose
       extra load never reaches a pin can survive the top-level bench, as
       mutants 26, 28 and 29 did.
     - The active list's compares ahead are loaded only through their gate,
       so a fault in the enable corrupts them, and the sweep unit bench
       checks them against the live compares in every cycle, with a failing
       case.
     - sign-off's mutants class in ``make bench``; ``make unit-bench-fails``
       (case ``unit_bench_written_key_compare``)
     - passed in place-3: 27 of 30 and 19 of 20, the new code's mutant caught
   * - S3
     - minor
     - The floorplan check holds the starting utilization to 53% within one
       point, and release 1.1 starts at about 53.1%, so about 80,000 µm² of
       cells remain. A register stage on the 64 column tails would exceed it.
     - The grade's RTL changes stay within the area, and the starting
       utilization is reported after each RTL change.
     - ``make check-floorplan`` in CI
     - passed in place-3: 53.0%
   * - S4
     - minor
     - A grade configuration that includes the common part would get two
       ``clk_core`` entries, and the first that matches binds.
     - Each configuration includes its own limits, and the common part holds
       no mode and no limits.
     - ``signoff validate`` and the ``lock`` class on each configuration
     - passed: validate on all three configurations, ``lock`` on both grades
   * - S5
     - minor
     - Each added cycle on the merge path of the dense band costs about 0.22
       of ``records_per_kcycle``.
     - The grade adds no stage. The active list's compares are made a cycle
       ahead from the row that the head is about to take.
     - ``records_per_kcycle`` in both configurations' bench, in CI
     - passed in place-3: 953 and 958, unchanged
   * - S6
     - minor
     - Fixes sized on the routed database would count on a gain over global
       route that route-5 and eco-5 did not show.
     - The class table and the fixes are taken at global route, and the
       trunk is counted for ``clk_core`` alone.
     - the class table of run speed-1 and runs grade-1 to grade-4
     - passed
   * - T1
     - minor
     - The 85 MHz goal leaves 2.69 mW over run release-6's 45.31 mW. The plan
       budgeted only the tree against it, and 640 free-running flops would
       use the whole margin.
     - The tree's share is derived (1.47 mW, run tree-1), the active list's
       50 new flops sit behind a gate open in 20.8% of the cycles, and the
       power at 85 MHz is reported after each change.
     - sign-off's goals class in ``signoff/rotator.toml`` at the release run
     - 46.01 mW in grade-5's sign-off preview; the goals class at the release
       run
   * - T2
     - minor
     - ``signoff/rotator_extra.toml`` judges ``build/rotator/final.gds``,
       release 1.1's layout, which run drc-extra-2 passed, so metal revision
       1's changes to Metal1 to Metal3 would not be judged.
     - The run names the revision's build folder with ``-D build=`` and
       records the GDS that it judged.
     - an extra-rules DRC run on metal revision 1's GDS
     - open, not yet run
   * - T3
     - minor
     - CI ran only ``signoff/rotator.toml``'s bench and early checks, and
       the unit benches and the enable duty fixed the core period at
       11.764 ns.
     - CI runs both configurations' bench and early checks, and the unit
       benches and the enable duty run at 10.0 ns as well.
     - ``make ci``
     - passed in CI
   * - V1
     - minor
     - The plan left eight classes to the timing repair at 10.0 ns without a
       derivation. At global route of run grade-4 the worst endpoint is
       ``u_parity_fill/word`` to ``marked_toggle[1]`` at +0.074 ns, below the
       route margin of 0.1 ns, and run eco-5 lost 0.47 ns between global
       route and extraction. At the clock tree stage 4.1 ns of that path's
       9.23 ns are six buffer levels that carry ``word`` to the 48 entry
       compares, a broadcast that sizing cannot mend.
     - The fill's word compares are registered one cycle ahead, against word
       0 at a load or at a line's last word and against ``word`` + 1
       otherwise, so that ``marked_toggle`` starts from flops and no cycle is
       added. The plan gives each class at global route.
     - the sweep unit bench's check of the registered compares and its
       failing case; the class table of the grade's routed run
     - passed in grade-5: +0.360 ns at global route against +0.074 ns in
       grade-4, and +0.456 ns on the final database
   * - V2
     - minor
     - The Fixes table credited the chosen tree with about 0.8 ns, a figure of
       the tree of ``sg13g2_buf_16`` throughout on a loop path that the grade
       no longer has, and gave the global route stage's setup margin as
       0.2 ns where the script uses 0.15 and 0.1 ns.
     - The table gives the chosen tree's own figures from runs grade-1,
       grade-3 and grade-4 and the margins that the scripts use.
     - the specification's section Speed grade
     - corrected
   * - V3
     - minor
     - The first text of section Speed grade held a broken second copy of its
       clock tree part, with a heading that docutils rejected.
     - The copy is removed.
     - a docutils reading of ``doc/spec.rst`` without warnings
     - corrected
   * - V4
     - minor
     - Finding T1 asks for the power at 85 MHz after each change, but the
       plan gives only the tree's estimate on placement wires (1.47 mW) and
       the new gate's duty. About 1.22 mW of the 2.69 mW margin is left for the
       repair at 10.0 ns and the new registers, with no figure for either.
     - Sign-off's power at 85 MHz is taken on the grade's routed database
       before the release run.
     - sign-off's power and goals classes of ``signoff/rotator.toml`` on the
       grade's routed database
     - passed in grade-5's sign-off preview: 46.01 mW at 85 MHz and
       50.81 mW at 100 MHz
   * - V5
     - minor
     - The grade rebuilds every layer, and the kit's extra DRC rules have run
       only on the GDS of releases 1.0 and 1.1.
     - Sign-off's DRC with the extra rules runs once on the grade's GDS after
       its release run, and the record names the GDS that it judged.
     - an extra-rules DRC run on release 2.0's GDS
     - open until the release run

The third reading found sound, on run grade-4's databases, the hold at both
corners (+0.060 and +0.049 ns at global route, with 1,588 hold buffers at the
clock tree stage against 2,575 in run grade-1), the edge-buffer read (0.457 to
0.471 ns with the capture registers 0.687 to 0.694 ns after their macro, and
+1.860 ns on the worst path after them), the port registers of every mode
(at most 0.265 ns in ``shift`` and 0.362 ns on the buses in ``func``), the
scan shift at 25 MHz (+7.845 ns of setup) with ``capture`` as the only skew
group, ``bist`` timing as ``func``, and the power goals' arithmetic. It worked
the active list's compares ahead by hand through a clear, an overflow, stalls,
a band end, back-to-back records and a record that removes both keys, found
them equal to the old compares in each, and saw the sweep bench fail on four
faults put into the new logic. It noted that the bus port registers' margin
to the 0.5 ns limit falls from about 0.38 ns to 0.14 ns, because the grade's
root and level buffers build the bus clocks' trees as well. It did not check
routed or extracted timing, clock slew, power, DRC or LVS of the grade, or a
sign-off run.
