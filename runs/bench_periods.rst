Testbench at 10, 9 and 8 ns
===========================

The testbench and the case generator assumed a 10 ns core period. Before the bench is
held for the speed grade at 125 MHz, we made both take every such time from the core
period, and ran everything at 10, 9 and 8 ns on release 2.1's RTL (rtl/ with the
patches of eco/). No RTL, constraint or layout changed, so release 2.1's runs R34 and
R35 stand. The figures below come from ``make -j4 bench-periods`` at commit bf17288 (18
minutes), which also runs the sign-off command's own bench at each period on a copy of
the partition's design file (``make bench-signoff-period``). The mutant and coverage
checks came from ``make function`` on the same testbench and cases. The bad inputs
ran at the same commit.

What the first runs showed
--------------------------

With the three known times fixed (the running write's cycle, the slot sweep and the
fast links), the first runs at 9 and 8 ns found four more:

- The generator found no pair for channel 1's second ``dll`` write at 9 ns. Fewer core
  cycles can take a write when ``reg_clk`` edges fall every 2.22 or 2.5 cycles (about
  45% and 40% of them, against about half at 10 ns). The generator now moves that
  channel's first write to its next pair and searches again.
- At 8 ns no pair of ``max_rate``'s window let channel 0's new ``CODE_STEP`` carry
  differently from the old one on the landing pair. With a step 40,000 above 2^30 its
  NCOs do so only in the channel's first 600 or so pairs, and at 8 ns the bench's own
  register rewrites end after them (cycle 3674, against 3415 at 10 ns). Where the rule
  cannot be met, the write is now aimed by the generator's other rule alone, that a
  move by one pair changes the waveforms. This is listed as a weakness.
- ``registers`` at 9 and 8 ns: ``BENCH FAIL the slot sweep met 31 of 32 cycles of the
  slot period``. The sweep now adds passes until every phase is met.
- ``late_link`` at 8 ns: ``BENCH FAIL LINK_STATUS at the offset limit with the nadir
  link late: address 002 reads 00000000, expected 00000004``. The design did what the
  specification says. Its 2048-cycle alignment window reaches 670 samples at 8 ns, so
  the early link had written only 1,470 entries when it ended, short of entry 1,536
  that the offset limit pairs first, and no timeout followed. The case's 800 samples
  relied on the 838 samples of the window at 10 ns. The late link now starts at least
  100 samples past that reach: 800, 882 and 966 samples.

No run failed because of the design.

Runs
----

.. list-table::
   :header-rows: 1

   * - Check
     - 10 ns
     - 9 ns
     - 8 ns
   * - twelve runs in the simulator (``make bench-runs``)
     - pass
     - pass
     - pass
   * - twelve runs in the sign-off's bench (``make bench-signoff-period``)
     - pass, 56 s
     - pass, 49 s
     - pass, 47 s
   * - ``FIGURE channel_msps`` (workload)
     - 40.921
     - 40.923
     - 40.919
   * - ``max_rate`` pair spacing at the links: closest, share at two cycles
     - 2, 99.57% of 3242
     - 2, 99.57% of 3242
     - 2, 99.57% of 3243
   * - ``max_rate`` pair spacing at the partition ports (probe)
     - 2, 99.63%
     - 2, 99.59%
     - 2, 99.59%
   * - slot sweep: passes of trials, phases met
     - 2 of 16, 32 of 32
     - 4 of 15, 32 of 32
     - 4 of 13, 32 of 32
   * - epoch against a write: late outcome from the capture edge on
     - 3 cycles
     - 3 cycles
     - 3 cycles
   * - running writes at the ports where the bench put them
       (``make check-rate-writes``)
     - 21 of 21
     - 21 of 21
     - 21 of 21
   * - landing pair before the ``reg_ack`` edge: seen (window)
     - 2 to 4 (2 to 8)
     - 3 to 4 (2 to 8)
     - 4 to 6 (2 to 10)
   * - free cycle after the bench's own accesses (``max_rate``, ``dll``,
       ``delay_step``)
     - 3415, 1543, 17347
     - 3530, 1684, 19266
     - 3674, 1854, 21662
   * - pair at which channel 3 takes the stepped ``DELAY`` (hypothesis)
     - 6004 (8)
     - 6002 (6)
     - 6004 (8)
   * - drop saturation: ``DROP_COUNT`` at 0xFFFF, pair spacing
     - 98.914 ms, 2 and 99.60%
     - 89.022 ms, 2 and 99.60%
     - 79.131 ms, 2 and 99.60%
   * - waveform rate, eight runs (one channel no drop at 255 cycles, four at 636)
     - pass
     - pass
     - pass
   * - four-state start-up
     - pass, 277 cycles
     - pass, 280 cycles
     - pass, 288 cycles
   * - bad inputs of the period checks (``make test-bench-periods``), with
       ``test-rate-writes`` and ``test-case-aim``
     - all fail as required
     - the five fail as required
     - all fail as required

The waveform rate runs give the same cycles at every period (a waveform every 255.1
cycles for one channel and 636.0 for four, without a drop), because their links run at
2.004 core periods. The drop saturation run takes the same number of core cycles, so
it reaches 0xFFFF sooner at a shorter period.

At 10 ns the cases hold the same samples, running writes and expected waveforms as
before: only the core period word of ``param.hex`` and the header of ``writes.hex``
changed. The sign-off command's mutant check on ``corr_channel64-eco`` caught 25 of 30
with the same survivors (4, 7, 16, 21 and 36) and 18 of 20 in control logic (survivors
99 and 102), as in R34 and R35, and coverage passed.

Times in the testbench and the generator
----------------------------------------

Every time that stood for core cycles, and what became of it:

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - Now
   * - running write's cycle (bench, generator)
     - from the core cycles between the request and ``reg_ack``, 12 or 14, which
       assumed two core cycles per ``reg_clk`` cycle; issue edges at odd counts
     - 6 core cycles after the capture edge, 7 in the delay model's slot; the
       generator models both clocks to find the issue edges; ``reg_ack`` checked
       against the range the clocks allow (4 to 5, 4 to 6, 5 to 7 cycles)
   * - landing window
     - 2 to 8 cycles
     - derived for the period: 2 to 8, 2 to 8, 2 to 10
   * - case folder
     - one per run
     - one per run and period, with the period in ``param.hex``, checked by the bench
   * - slot sweep
     - two passes 10 ns apart, 16 trials
     - passes one core period apart until every phase is met, trials spanning a slot
       period
   * - fast links (bench, generator)
     - 20.04 ns
     - 2.004 core periods, with the pair spacing checked
   * - epoch against a write
     - counted from the request's first ``reg_clk`` edge (2 or 3 cycles before the
       capture at 9 ns)
     - counted from the capture edge
   * - stall behind a stopped stream (``registers``)
     - 3000 core cycles
     - 30 us
   * - spread of the ``DELAY`` override trials
     - 16 ``reg_clk`` cycles a trial
     - 32 core cycles a trial, in ``reg_clk`` cycles
   * - aiming windows
     - ``max_rate`` 3480 to 6200 cycles, ``dll`` 3380 to 6400 with 300 between a
       channel's writes, ``delay_step`` 17400 to 18400, the ``dll`` read 200 cycles
       after the last write
     - ``max_rate`` unchanged (its links follow the core), ``dll`` 33.8 to 64 us with
       3 us between, ``delay_step`` 174 to 184 us, the read 2 us after; every write
       after the bench's own accesses, as the probe run measured them
   * - spacing of running writes
     - 48 cycles
     - 480 ns
   * - arrival of the stepped ``DELAY`` (``delay_step``)
     - hypothesis 8, measured once
     - measured by the probe run at each period
   * - pair timelines
     - measured once at 10 ns
     - measured at each period (``make timelines``)
   * - ``late_link``'s late start
     - 800 samples
     - at least 100 samples past the alignment window's reach
   * - four-state bench's core clock
     - 10 ns
     - ``+period_ns``
   * - probe's ``reg_ack`` edge
     - two core cycles before the edge that saw it
     - the ``reg_clk`` edge before, counted in core cycles

Left in ns on purpose: the reset lengths (the interface note's Resets gives them in ns
or in cycles of their own clocks), ``reg_clk``, ``scan_clk`` and the link timing, and the
offsets of 0.5 to 2 ns after an edge, which stay under half of an 8 ns period. Waits that
were already in core cycles stay as they were.

Not run
-------

- The gate-level runs, the mutant check and coverage at 9 and 8 ns; they come with the
  speed grade's levels.
- The drop saturation bad input (``make test-drop-saturation``) at 9 and 8 ns, and the
  waveform rate's at 9 ns (at 8 ns it failed as required).
