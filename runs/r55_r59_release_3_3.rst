R55 to R59: release 3.3
=======================

Release 3.3 mends three faults of the top's RTL, each with a legal input at which the
documents stated one outcome and the design gave another. The partition's RTL is
unchanged, and so is its layout. The top was laid out again by the flow from the
changed RTL.

The faults
----------

- **The pairer's offset limit.** A zenith lead of 512.5 to 523 samples rounds to an
  offset of 513 to 523. The pairer limited it to 512 and did nothing else. Align's own
  re-flush tests only for entries discarded past 1023 + *d*, which such a lead never
  meets, and the zenith FIFO overflows before the first pair only from a lead of 524.
  Nadir entry *i* was then paired with zenith entry *i* + 512, samples 1 to 11 apart,
  until the drift check flushed about 2048 cycles later, with ``LINK_STATUS`` reading
  aligned.
- **A link reset into the read side.** ``dir_rst_n`` and ``ref_rst_n`` passed through
  synchronisers that asserted at once into the FIFO read sides, whose flops the pairer
  and the register bank take at the next ``core_clk`` edge while they stay out of that
  reset. A zero-delay simulation clears the flops together and cannot show it.
- **A core reset into the done synchroniser.** The core reset cleared the register
  port's ``reg_clk`` done synchroniser at once (the first fix of L-3), while
  ``reg_ack``, the request flag and ``reg_rdata``, which stay out of that reset, load
  on its output.

The sign-off configuration passed the two reset paths with entries whose reasons
covered only the release of each reset.

Tests before the fixes
----------------------

We first wrote the tests and saw each fail on release 3.2's design.

- ``zenith_lead`` stops the nadir clock for 544, 542 and 538 slots at 10, 9 and 8 ns,
  which leaves the zenith count 518, 519 and 518 samples ahead, and checks the flags,
  ``ALIGN_OFFSET``, the realignment and the waveforms across both flushes. A third stop
  of ``late_link`` leaves the nadir link 518 samples late. Both fail on release 3.2's
  pairer at every period: at 8 ns ``zenith_lead`` reports pairs made at an
  ``ALIGN_OFFSET`` of 512 after a window that rounds to 518, and ``late_link`` reads
  ``LINK_STATUS`` at the offset limit. ``zenith_lead`` runs in ``make bench-runs``
  and not in the sign-off's bench, which takes at most twelve runs.
- The reset crossing entries were narrowed to what their reasons cover: each link and
  bus reset into the two flops that sample it, and the core reset into its own
  synchroniser. On release 3.2's routed top (R55) the sign-off's crossing check then
  failed with 12 crossings that no entry listed: ``dir_rst_n``, ``ref_rst_n`` and
  ``reg_rst_n`` into the reset pins of their synchronisers, which asserted at once
  into the logic that each resets, and the core reset's synchroniser into the reset
  pins of the register port's done synchroniser.

While these tests stood before the fixes, the pending list held rows for the bench,
gate-level, mutant and levels checks and the top's crossings. It is gone again.

The fixes
---------

- **Pairer.** A rounded offset beyond ±512 flushes again in the cycle that takes it
  and counts a timeout, as a late start does. Zenith leads of 524 to 865 now flush at
  the window's end instead of at the FIFO's overflow.
- **Link resets.** Each link reset's copy in ``core_clk`` is sampled by two flops
  without a reset of their own, so the read side enters and leaves reset at a
  ``core_clk`` edge. The writer is reset only through its read side's ready.
- **Bus reset.** ``reg_rst_n`` is sampled by three flops on ``reg_clk``. The second
  stops capture and acknowledge one edge before the third asserts the reset, so no
  request is taken at the edge that asserts it (M-4).
- **Core reset, bus side.** The done synchroniser is reset by the bus reset alone. A
  two-flop synchroniser of the ``core_rst_n`` pin on ``reg_clk`` holds off the
  acknowledge from the third ``reg_clk`` edge after the fall.
- **Core reset, core side.** ``core_rst_n`` is sampled by two flops on ``core_clk``
  like the link resets, and the top's core logic enters reset at the second edge after
  the fall. The read data that the bus side takes has no reset, and with the reset
  asserted at once it could load at an edge from register sources that were already
  clearing while the done flag rose for a fraction of a cycle (M-6). It now loads at
  the entry edge from values that stand before it.

The first version of the bus side's fix (R55) had the pin's synchroniser beside a
core reset that still asserted at once. The path delays of that layout showed the race
that M-5 describes: at the slow corner the pin reached the synchroniser in 2.98 ns,
and the reset tree reached the core's flops in 2.9 to 3.2 ns. We took the synchroniser
out, and a second review then showed that without it a done flag already in its
synchroniser acknowledged a write during the reset, which the reset undid: the case of
L-3, and a failing trial of the reset run. With the core reset entering at an edge the
pin reaches its synchroniser a ``core_clk`` cycle before the core logic enters reset,
so the synchroniser went back in.

A last review of that final form found no fault in the RTL. It showed that the
interface note asked only for ``core_clk`` to run through a core reset, while a done
flag held in a stopped ``reg_clk`` synchroniser can be taken when the clock starts
again (M-7); that the reset windows' edge counts and the pin's lead rest on path delays
(M-8); and that the held request's crossing reason said it loaded before the request
flag, where it loads at the same edge. The note, the specification and that reason
were corrected, and R59 repeated the release run with the corrected reason. On R58's
layout, with the sign-off's parasitics, the pin reaches the bus side's first flop in
3.15 ns and the core's in 2.73 ns at the slow corner (1.08 and 0.93 ns at the fast
corner), so the bus side sees the pin some 7.5 ns before the done flag of an access
that the reset cuts short.

The crossing entries now read: every reset pin into the flops that sample it (the core
reset also into the bus side's synchroniser), and each read side's ready into its
writer. On R56's top from the RTL before the core reset's change, the final entries
fail:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 10 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.second_stage (core_clk).
           fail synchroniser/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken

Tests after the fixes
---------------------

The reset run follows the new timing. Its register reset sweep allows an acknowledge
at the first two ``reg_clk`` edges and none from the third. Its core reset sweep drops
``core_rst_n`` at nine points of the ``reg_clk`` period, in each cycle of a write and of
a read handshake, and fails on a rise of ``reg_ack`` from the third edge after the fall,
on a second rise or a runt, and unless it meets every stated outcome in order at each
point. A capture at the bus reset's third edge is cleared in the instant it is made,
so the ports cannot show it: a probe of the port's request flag
(``make check-bus-reset-capture``) fails the run on it. Each check was seen to fail on
a copy of the RTL with one fault put back, in a build folder:

.. list-table::
   :header-rows: 1

   * - Fault put back
     - Failure
   * - acknowledge not held off at the bus reset's third edge
     - ``reg_ack rose at edge 3 of a register reset in handshake cycle 3``
   * - bus side entering reset at the second edge
     - ``reg_ack rose and fell at edge 2 of a register reset in handshake cycle 4``
   * - capture not held off at the third edge
     - the port-level run passes; with the probe: ``the register port captured a
       request at reg_clk edge 3 of a bus reset``
   * - core reset asserted at once
     - ``wf_valid fell with core_rst_n, before the core logic entered reset``
   * - core reset entering at the third edge
     - ``wf_valid did not fall when the core logic entered reset``
   * - acknowledge without the pin's synchroniser
     - ``reg_ack rose at reg_clk edge 3 after core_rst_n fell`` at 8 and 10 ns, then
       ``8 core resets in a handshake broke the stated outcome`` (16 at 10 ns)

All thirteen runs pass at 8 and 10 ns on the RTL, and the cases are as the generator
writes them.

Runs
----

- R55: release 3.2's routed top with the narrowed crossing entries (crossings FAIL, 12
  unlisted, as above); the first fixed top (a06e11f), with two sampling flops on the
  bus reset and the core reset still asserted at once, laid out and judged without
  DRC, LVS and the bench, where every check that ran passed with setup +0.716 ns and
  hold +0.084 ns; and the top with the bus reset's three flops and the pin's
  synchroniser (0a236d0), routed in the flow (+0.757 ns, hold +0.101 ns), whose path
  delays showed the race of M-5.
- R56: trials of the fixed RTL. The partition's sign-off on the RTL with the core
  reset at an edge failed only where the reset run ran (bench, gate-level, mutants and
  coverage), since the run still expected the reset at once, and on the pending row of
  levels. It passed every layout and timing check with R53's figures. The top of the
  final RTL passed 20 checks without DRC, LVS, power and the bench, with R57's
  figures. The top from the RTL before the core reset's change failed the final
  crossing entries (above).
- R57 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at b9ded03, 61
  minutes on 15 cores): both levels SIGNOFF PASS, every own check
  passed, hand-off written.

  .. code-block:: text

     SIGNOFF PASS corr_channel125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS funen_corr125: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS  crossings    8 of 8 items passed, 15 s
     PASS corr_channel power with glitches 13.575 mW, goal 14.0 mW, margin 0.425 mW
     PASS funen_corr power with glitches 60.378 mW, goal 62.0 mW, margin 1.622 mW

- R58 (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout at e3aba71, 62
  minutes): the same layouts, both levels SIGNOFF PASS under the release bars with the
  record check against R57, DRC alone with the kit's extra rules passed on both, every
  own check passed, hand-off written.

  .. code-block:: text

     SIGNOFF PASS corr_channel125: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS funen_corr125: 31 passed; not applicable: frozen, rebuilt, faults

  ``make -k test-own-checks`` on R57's build then saw every own check fail on its bad
  input (21 minutes).
- R59 (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout at 2fb2a50):
  R58 again after the held request's crossing reason and the documents were corrected,
  66 minutes, with the same verdicts, record checks against R57, extra-rule DRC and own
  checks, all passing, and the hand-off written.

The partition's RTL and flow are release 3.2's, so its layout and figures are R53's
again. The top was laid out afresh, and its figures moved:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R53 (release 3.2)
     - R57 (release 3.3)
   * - setup at the slow corner, sign-off
     - +0.745 ns
     - +0.351 ns
   * - hold at the fast corner, sign-off
     - +0.095 ns
     - +0.023 ns
   * - flat setup, func and shift
     - +0.750 and +4.188 ns
     - +0.549 and +3.986 ns
   * - flat hold, func and shift
     - +0.083 and +0.081 ns
     - +0.023 and +0.023 ns
   * - ``core_clk`` insertion and skew
     - 2.565 and 0.321 ns
     - 2.911 and 0.470 ns
   * - clock-pin slew
     - 0.133 ns
     - 0.120 ns
   * - global routing, after the first route
     - 3 tracks on three edges
     - 2 tracks on two edges
   * - power on the workload, sign-off and with glitches
     - 53.08 and 60.59 mW
     - 52.90 and 60.38 mW
   * - static drop at the power with glitches
     - 0.246% and 0.249%
     - 0.265% and 0.260%
   * - cells placed, cell area
     - 13,887, 270,710 um2
     - 14,138, 271,338 um2

The worst setup path now runs from ``wf_ready`` into the stream mux's word registers.
The hold repair before routing sized the port's input buffer into a delay cell (0.67
ns at the slow corner), and the capture register is clocked 0.34 ns before the mean
arrival of the port registers, from which the port's budget counts. At sign-off that
path keeps 0.34 ns of hold at the fast corner, so the delay cell is more than hold
needs, but the setup slack stays above the 0.3 ns kept for an ECO and no ECO was
made. The worst hold, +0.023 ns, is a scan path from a spare flop into the delay
model. The clock tree's worst insertion is now at a delay-model register, and its skew is
read between an SRAM's clock pin and that register. We did not trace why the new tree
came out longer; it stays well under the limits of 5.1 and 0.8 ns.


What was not run or not shown
-----------------------------

- A first synchroniser stage that resolves late never occurs in simulation, so only the
  shorter form of each stated window is exercised.
- The faults put back above were shown once each by hand. No make target repeats them.
- At 8 ns the pin's synchroniser is missed only where ``core_rst_n`` falls 12.5 to 19.9
  ns after a ``reg_clk`` edge. The testbench fixes the phase of ``reg_clk`` against
  ``core_clk``, and 9 ns was not run with the bad copy.
- No simulation with the routed delays sweeps a reset across a clock period. The
  crossing check shows that every reset enters its logic at a clock edge, and the reset
  run shows the outcomes with zero delay.
- The pin's lead over a done flag cut short rests on the layout's path delays. The
  constraints bound each path from the pin to 8 ns but do not hold their difference.
- No test stops ``reg_clk`` during a core reset, which the interface note forbids.
