bench-5: the surviving reset mutant caught, and the named reset tests
=====================================================================

Run bench-5 is ``signoff run signoff/rotator.toml --only
lock,design,bench,mutants,coverage`` with signoff 1.6d at commit fa17d1f,
against the same run at commit d2390af before the testbench changed. Both end
as a partial run passes them::

  SIGNOFF PARTIAL rotator (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Before the change, one mutant of the control draw survived::

  note: survivor 98 (control): rtl/reset_synchronizer.sv:14: u_core.u_clock_reset.u_core_output_reset.second_stage is never reset

This mutant delays the reset of the output FIFO's write side by one
``clk_core`` edge. With the core clock running, the core is in reset as soon as
``rst_n`` falls and writes nothing in that cycle, and a soft reset's landing is
not visible to within a core cycle, so no run could see it. The new test
``clock_held``, which the ``chip_reset`` run now includes, holds ``clk_core`` low
through a 100 ns ``rst_n`` and for 300 ns after it while the output port gets
credit. The interface asserts ``rst_n`` at once, so the output FIFO must be
empty. Under the mutant the write pointer of the five line words sent before
the reset survives, and the port sends them again::

  [419.987 us] clock_held: clk_core held low, rst_n low for 100 ns, clk_core held 300 ns more
  BENCH FAIL [420.199 us] clock_held: unexpected beat 0000 (ob_eoc 0)

The same change added the tests ``first_access`` (also in the ``chip_reset``
run) and ``random_start`` (in the ``reset_sweep`` run), which the Band rotator
specification lists under Reset tests. It also starts the bench with
``spi_cs_n`` low, because with ``+verilator+rand+reset+2`` the SPI frame logic
kept its random start, and the first read after ``rst_n`` failed in every test
at six of eight seeds. With that argument, all twelve runs now pass at seeds 2
and 3, and the runs ``registers``, ``core_reset`` and ``chip_reset`` and the
three new tests at seeds 2 to 5 and 8 to 11.

.. list-table::
   :header-rows: 1

   * - Figure
     - d2390af
     - fa17d1f
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all modules (bar 26 of 30)
     - 30 of 30 (23 failed, 7 hung)
     - 30 of 30 (23 failed, 7 hung)
   * - Mutants caught, control logic (bar 14 of 20)
     - 19 of 20, mutant 98 survived
     - 20 of 20, mutant 98 caught by ``test=chip_reset``
   * - Lines covered
     - 99.907% (1,070 of 1,071)
     - 99.907% (1,070 of 1,071)
   * - Branches covered
     - 99.378% (479 of 482)
     - 99.378% (479 of 482)
   * - ``records_per_kcycle`` (limit 950)
     - 951
     - 953
   * - ``out_busy_pct`` (limit 95)
     - 100
     - 100
   * - ``bist_cycles`` (limit 30,000)
     - 20,495
     - 20,495
   * - RTL simulation time of all runs
     - 8.3 s
     - 7.9 s

The design did not change, yet ``records_per_kcycle`` moved from 951 to 953.
The bench's first reset now comes later, which changes its random draws and
the clock phases of the workload run, and the merge figure, which the bench
times from ``ib_credit`` toggles, went from 951.2 to 953.4. The figure thus
varies by about two records per 1,000 cycles with the phases alone, close to
its margin over the limit.

``make unit-bench`` built and passed all five unit benches in 2 min 10 s from a
clean folder, and ``make unit-bench-fails`` failed the register port bench on
its faulty register bank as expected. The excerpt is in
``runs/bench-5/summary.txt``.

What was not run: sign-off's gate-level simulation and every check beyond the
five above. The uncovered line and branches are the same as before
(``rtl/memory_bist.sv:121``, ``rtl/merge_pass.sv:222``,
``rtl/reset_synchronizer.sv:25``).
