Release notes
=============

A release of Funen-CORR is one commit. At that commit ``make signoff`` builds every
level from the RTL to GDS in a clean checkout, runs the sign-off command and our own
checks on the same layouts, and writes the hand-off. The release's figures come from a
record run (``make signoff SIGNOFF_ARGS=--record``), which renews runs/signoff.csv. The
release run is ``make signoff SIGNOFF_ARGS=--release``, which applies the release bars,
checks every figure against the record and runs DRC alone once more on each level with
the kit's extra rules. Under the release bars an item that stands open fails its
level. Open items stood in signoff/pending up to release 3.1, and from release 3.2 in
tb/pending, the one list that the sign-off command then reads.

What the chip and its software see differently in each release is in the Integration
notes (Changes from release 3.0 and the sections after it). Each run is described in
its run record.

Release 3.3
-----------

Release 3.3 is commit 2fb2a50 at 125 MHz. It is release 3.2 with three faults of the
top's RTL mended, at both levels ``corr_channel125`` and ``funen_corr125``. The
partition's RTL, flow and layout are release 3.2's. The top is laid out again from
the changed RTL. Its figures come from the record run R57 at commit b9ded03, whose
design the release commit builds unchanged.

Changes
~~~~~~~

- **Pairer.** A rounded alignment offset beyond 512 samples either way flushes again
  at the end of its window and counts a timeout, where release 3.2 paired at the
  offset limited to 512, samples 1 to 11 apart, for about 2048 cycles while it
  reported aligned (specification, Pairing and alignment).
- **Resets.** Every reset enters its logic at a clock edge. The core reset and the
  link resets are sampled by two flops on ``core_clk``, the bus reset by three on
  ``reg_clk``, whose second stops the handshake one edge early. The register port's
  done synchroniser is reset by the bus reset alone, and a synchroniser of the core
  reset pin on ``reg_clk`` holds off the acknowledge from the third ``reg_clk`` edge
  of a core reset (interface note, Resets and Register port).
- **Sign-off configuration.** Each reset pin's crossing entry covers only the flops
  that sample it, and each reason is true of all that its entry passes.
- **Testbench.** ``zenith_lead`` and a third stop of ``late_link`` show the pairer's
  fault. The reset run checks the bus reset's and the core reset's stated outcomes at
  nine phases against ``reg_clk``, and a probe of the register port's request flag
  (``make check-bus-reset-capture``) shows a capture at the edge that asserts the bus
  reset. ``zenith_lead`` runs in ``make bench-runs``, beside the sign-off's twelve.
- **Documents.** The specification's Sample links, Pairing and alignment, Stream,
  Delay model and Resets and test, the interface note's resets, register port, address
  map and requests that meet, the integration notes (Changes from release 3.2), the
  design review with M-1 to M-6, this document and the README.

Release run
~~~~~~~~~~~

Run R59 built both levels from a clean checkout at 2fb2a50 with an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--release``: both levels from the RTL to filled
GDS, the sign-off command with its release bars on ``corr_channel125`` and
``funen_corr125``, DRC alone again on both levels with the kit's extra rules, the
project's checks and the hand-off. It took 66 minutes on 15 cores. The verdicts as
printed:

.. code-block:: text

   SIGNOFF PASS corr_channel125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS funen_corr125: 31 passed; not applicable: frozen, rebuilt, faults

R58 had given the same at e3aba71, before one crossing reason and the documents were
corrected. The record check passed on both levels against R57, and DRC alone with the kit's extra
rules passed on both. Every project check passed, and ``make signoff`` ended without an
error. The record run R57 (b9ded03, 61 minutes) had given the same verdicts without
the release bars. ``make -k test-own-checks`` on R57's build saw every own check fail on
its bad input (21 minutes). The project's
CI (``.ci/run`` on a clean clone with an empty home folder) passed at b9ded03 in 8
minutes, with the partition's mutants and coverage.

Release 3.2 stays buildable from fcbb49c.

Closed
~~~~~~

Release 3.3 closes the three faults of release 3.2's top: the pairer's silent offset
limit, a link reset that cleared the FIFO read side under logic outside that reset,
and a core reset that cleared the register port's done synchroniser under the bus
side's flops. It also closes three that its reviews found: the bus reset asserting at
an edge where a handshake flop could rise, the read data loading from registers that
an asynchronously asserted core reset was clearing, and an acknowledge during a core
reset for a write that the reset undid (M-4 to M-6). Every item that release 3.2
closed stays closed.

Weaknesses and items not checked or not tested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's new layout is worse than release 3.2's in setup (+0.351 against +0.745
  ns), hold (+0.023 against +0.095 ns), ``core_clk`` insertion and skew (2.911 and
  0.470 ns against 2.565 and 0.321 ns), flat timing and static drop, each within its
  limit. Its worst setup path is ``wf_ready`` through an input buffer that hold repair
  sized into a delay cell which hold does not need at sign-off. With grounded fill the
  top's setup comes to +0.229 ns, under the 0.3 ns kept for an ECO (run record of R55
  to R59).
- No simulation with the routed delays sweeps a reset across a clock period. The
  crossing check shows that each reset enters its logic at a clock edge, and the reset
  run shows the outcomes with zero delay.
- A first synchroniser stage that resolves late is never simulated, so only the
  shorter form of each stated window is exercised.
- The reset run's faults put back (run record of R55 to R59) were shown once each by
  hand, and no make target repeats them. At 8 ns the missing pin synchroniser shows
  only where ``core_rst_n`` falls 12.5 to 19.9 ns after a ``reg_clk`` edge, since the
  testbench fixes the phase of ``reg_clk`` against ``core_clk``.
- Whether a write captured at the first two edges of a bus reset is performed depends
  on whether the core has seen it, which the ports cannot show. The reset run reports
  it and does not require it (each such write was performed at 8, 9 and 10 ns).
- The reset run's ``wf_valid`` check fires before the stream monitor's own check of a
  late fall, so the monitor's change has no failing trial of its own. Without the
  probe, the reset run passes with one partition's ``smp_valid`` a cycle late; only
  the probe runs, on the RTL, catch that.
- The core reset pin's lead, at the bus side's synchroniser, over a done flag that the
  reset cuts short rests on the layout's path delays (3.15 and 2.73 ns at the slow
  corner into the two first flops). The constraints bound each path to 8 ns but do not
  hold their difference, and no check holds a later layout to it (design review M-8).
- ``reg_clk`` must run through a core reset (design review M-7). No test stops it.
- The waveform rate thresholds are measured with no lag qualifying. An edge at the last
  lag adds 12 cycles to each loop, and its thresholds have not been measured
  (specification, Stream).
- Every weakness that release 3.2 listed below stands.

Release 3.2
-----------

Release 3.2 is commit fcbb49c at 125 MHz. It is release 3.1's function (64 lags,
rate aiding, ``ID`` 0x464E4003), outlines, pins and port names at a ``core_clk`` period
of 8 ns, at both levels ``corr_channel125`` and ``funen_corr125``. Its figures come from
the record run R53 at commit 66337db, whose design the release commit builds unchanged.
The testbench is release 3.1's.

Changes
~~~~~~~

- **Power with glitches.** The workload now also runs on the routed block with the
  routed delays of both levels (specification, Power, With glitches). On release 3.1's
  layouts the partition drew 14.5 mW with its glitches, over its goal of 14.0 mW. Three
  RTL changes remove causes of glitch power, and each keeps what the dumps and the
  read-back chain carry in every cycle:

  - the lag groups load taps and sums on the sample copy's edge, so each lane's adder
    settles once a pair instead of twice (specification, Lag bank)
  - the coherent multiplier keeps its Q operands between lags, so it takes no operands
    that no stage captures (specification, Dump)
  - the read-back chain's two registers in each partition load only when the chain's
    word changes (specification, Configuration bus and read-back)

  With glitches the partition draws 13.58 mW and the block 60.59 mW. Both levels are
  held to their goals by an own check.
- **Supply grids.** Every segment and via of VDD and VSS at both levels is held to the
  kit's DC current density at the power with glitches, and the static drop is judged
  at that power. The worst ratio is 0.056, so no strap changed.
- **Metal fill.** Both levels' GDS carry Activ and metal fill by the kit's fill rules,
  from the project's own script. The sign-off reads the filled GDS and runs the kit's
  density rules at the top, and the hand-off carries it.
- **Mutants.** The RTL changes redrew the sign-off's mutants, and the partition now
  catches 26 of 30, at the bar. No test changed (run record of R48 to R54).
- **Open items** stand in tb/pending, the one list that the sign-off command reads. No
  row stands there at this release.
- **Documents.** The specification's lag bank, dump, read-back and power sections, the
  design review with GP-1, the integration notes' hand-off views, this document and a
  short README.

Release run
~~~~~~~~~~~

Run R54 built both levels from a clean checkout at fcbb49c with an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--release``: both levels from the RTL to filled
GDS, the sign-off command with its release bars on ``corr_channel125`` and
``funen_corr125``, DRC alone again on both levels with the kit's extra rules, the
project's checks and the hand-off. It took 67 minutes on 15 cores. The verdicts as
printed:

.. code-block:: text

   SIGNOFF PASS corr_channel125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS funen_corr125: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed on both levels against R53, and DRC alone with the kit's extra
rules passed on both. Every project check passed, and ``make signoff`` ended without an
error. The record run R53 (66337db, 57 minutes) had given the same verdicts without the
release bars, and ``make -k test-own-checks`` on its build saw every own check fail on
its bad input (25 minutes). The project's CI (``.ci/run`` on a clean clone with an
empty home folder) passed at 7e6de69 in 8 minutes and at 184fac2, whose later commits
change only documents, in 6 minutes, with the partition's mutants and coverage.

Release 3.1 stays buildable from d602f39.

Closed
~~~~~~

Release 3.2 closes what release 3.1 left open in its sign-off: both levels pass the
sign-off command. It also closes three weaknesses that release 3.1 listed: power
without glitches, a supply grid never held to a current density, and no metal fill or
density check. Every item that release 3.1 closed stays closed. The project's own
checks grow by the power with glitches of both levels, the grids' drop and current
density, and the timing with fill, each seen to fail on a bad input.

Weaknesses and items not checked or not tested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Eleven figures are worse than release 3.1's, each within its limit: the top's setup
  and the flat shift setup, the partition's hold, ``core_clk``'s insertion and skew,
  ``dir_fclk``'s skew, the lanes' least setup slack, the partition's clock-pin slew,
  the top's static drop, the scan shift power and drop, and the top's first global
  route, which now leaves 3 tracks on three edges of the north strip (the run record
  gives each figure and the cause).
- The partition's mutant score is at the bar, and only because of the new draw. The
  survivor in the read-back chain's gate (14) shows that no run reads two words in a
  row that differ only in bit 8. The testbench is held, so no test was added.
- The glitch figures rest on one workload at the typical corner, and on the gate-level
  simulator's filtering of pulses shorter than a cell's delay. The partition keeps
  0.42 mW of its goal.
- The fill is not seen by the sign-off's extraction. Loaded as floating shapes it
  costs the partition 0.24 ns of setup (0.417 ns left); taken as grounded, which
  overstates it, 0.44 ns (0.211 ns left, under the 0.3 ns kept for an ECO). The top is
  timed with fill only with the partitions as their timing views, which have no fill.
- The fill's densities have thin margins: TopMetal2 at the top 0.66 points over its
  minimum, Metal2 in the partition 1.1 points.
- The kit's current limits are stated for 105 C and 11 years. The block is signed off
  at 125 C. Signal and clock nets are not held to a current limit.
- The partition's density is judged at the top only. Alone it breaks the global
  TopMetal1 and TopMetal2 minimums, whose shapes over it are the top's.
- Every weakness that release 3.1 listed below stands, but glitch power and metal fill
  and density.

Release 3.1
-----------

Release 3.1 is commit d602f39, the speed grade at 125 MHz. It is release 3.0's function
(64 lags, rate aiding, ``ID`` 0x464E4003) at a ``core_clk`` period of 8 ns, at both
levels ``corr_channel125`` and ``funen_corr125``, with release 3.0's RTL, outlines,
pins and port names. Its figures come from the record run R46 at commit ebb44e8, whose
design the release commit builds unchanged. Commits after d602f39 change only
documents.

Changes
~~~~~~~

The RTL is release 3.0's. The work of this release went into the specification, the
testbench, the proofs and the top's flow:

- The specification now gives the outcome where a delay-line read meets its word's
  write in one pair, or comes before it. Only a change of ``CODE_STEP`` past the
  rate-aiding bound can cause either. The read goes first and returns the word as it
  was.
- The reference model follows the line's words through restarts, and ``max_rate``
  gained a segment that drives a restarted channel through both cases.
- Three new proofs cover the input rules that the earlier proofs assumed. They are the
  integrator's write spacing, which the delay-line read proof had assumed, the W chip's
  length in pairs, which the dump proofs had assumed, and the held estimate in the
  delay line. The W-chip proof found that a reflected W chip can last 69 pairs, not the
  70 that the specification gave (design review P-1).
- At the top, the rail via stacks under the TopMetal1 straps are two cuts wide and the
  clock trees keep their double spacing on their upper half only. The top's first
  global route is down from 338 tracks over its adjusted capacity to 1.
- The routed clock stage mends short clock nets too.
- The top's flow moves logic that legalization slides into a channel back to the
  strips.

How each was found is in the run record of R40 to R47.

Release run
~~~~~~~~~~~

Run R47 built both levels from a clean checkout at d602f39 with an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--release``. That is both levels from the RTL to
GDS, the sign-off command with its release bars on ``corr_channel125`` and
``funen_corr125``, DRC alone again on both levels with the kit's extra rules, the
project's checks and the hand-off. It took 40 minutes on 15 cores.

The record check passed on both levels against R46, with every sign-off figure within
its 2% of R46's. DRC alone with the kit's extra rules passed on both levels. The
partition failed on its mutant row alone, because the release bars fail an open item
and mutants is the one listed in signoff/pending. The top's check of levels follows the
partition's report, and the top's own mutant check (26 of 30) passed.

Every project check passed in R47, the ten proofs, the drop count saturation run, the
waveform rate runs, the running writes' landings and the channel check among them, and
the hand-off was written. ``make signoff`` ends with an error, as it must while a level
fails. ``make -k test-own-checks`` on R46's build saw every own check fail on its bad
input. The project's CI (``.ci/run`` on a clean clone with an empty home folder) passed
at commits 3a450e9 and 539fe81 in 7 and 6 minutes, with the partition's mutant row open.

Not signed off
~~~~~~~~~~~~~~

In R47 every check of the sign-off command passed on both levels but one. The
partition's mutant check caught 25 of 30 mutants, one under the bar of 26, with the
same five survivors as releases 2.0 to 3.0. The partition's verdict is therefore
SIGNOFF FAIL under the release bars, and the top's check of levels fails with it.

The row ``corr_channel125:mutants`` stands in signoff/pending with its cause:

- Proofs show that three of the survivors (7, 21 and 36) change only what no legal
  input reaches.
- The other two (4 and 16) only write the integrator's held W chip and estimate again.
  ``make prove-held-estimate`` proves that this word already holds that value whenever
  no write is pending. The only word that either can change is therefore word 0 before
  the first write since a core reset, whose value the specification leaves unknown.
- The fourth attempt on 4 and 16, ``max_rate``'s reads that meet and overtake their
  writes, reads only words written since the core reset and does not show them.
- The proof that release 3.0's row asked for next, that a kept read never meets a word
  that a restart left behind, does not hold past the bound. There the specification now
  states that such a read returns that word. The held estimate proof stands in its
  place.

So none of the five survivors changes an outcome that the specification states.

Closed
~~~~~~

The following are closed in release 3.1:

- the specification, the interface note and the integration notes at 125 MHz
- the design review with SG-1 to SG-7 and P-1 and their outcomes
- the reference model and generated cases at 10, 9 and 8 ns
- the RTL of both levels
- the testbench, with 12 runs and 22 running writes, all passing at 8 ns (40.919 Msps,
  19 s of simulation)
- coverage of both levels, and the top's mutants (26 of 30)
- constraints for both modes at both levels, with the delay line's multicycle in the
  partition's, the flat check's and the hand-off constraints
- synthesis, scan, floorplan, pins, power grid, spare cells, placement, clock trees,
  routing, the top's routed stage for clock slew, fill, GDS, views and hand-off of both
  levels
- the power goals of both levels

The project's own checks are closed too, all run by ``make signoff`` and each seen to
fail on a bad input (``make -k test-own-checks`` on R46's build):

- flat timing, the clock trees (spare flops among the sinks), lane capture, clock-path
  slew, utilization and channels, scan shift and four-state start-up
- ten proofs: the drain index, one lane and one group dumping at a time, one lag in the
  dump queue, lag 0 never waiting with the reads of a bank three cycles apart, the
  loop's edge copy, the delay line's two-cycle read, the integrator's write spacing, the
  held estimate in the delay line, the W chip's length in pairs, and the delay model's
  split adder against the plain sum
- the drop count saturation run, the waveform rate runs and the running writes'
  landings at the partitions' ports
- the delay line's reads against a copy of the RTL that writes first
- the scan shift power and IR drop of both levels

Figures beside the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures of R46 add to the README's table of targets:

- The 0.3 ns of setup slack kept for a later ECO is a goal of both sign-off
  configurations.
- The delay line's five-cycle read rests on ``make prove-delay-read`` and ``make
  prove-lag0-estimate``, which pass, and their bad inputs fail.
- The SRAMs' clock pins are at most 0.132 ns ahead of their partition's flops, and 198
  of 198 spare flops are sinks of the core clock tree.
- On the routed top every clock net with a pin over 0.135 ns of slew is mended, short
  nets included.
- Release 3.0's top layout, rebuilt as it was in R40, had 338 tracks over on 297 gcell
  edges on its first global route.
- The top's static drop on the workload counts each partition at its measured 12.92 mW
  (an estimate).
- Release 3.0's top had 0.152% (VDD) and 0.204% (VSS) of static drop in scan shift.
- Synthesis gives 29,713 cells for the partition and 8,818 for the top (specification,
  Sizes).

.. list-table:: Power in scan shift (R46, our own estimate on sign-off's scale, typical corner)
   :header-rows: 1

   * - Partition
     - Top's own logic
     - Block
     - Limit
   * - 16.49 mW
     - 9.58 mW
     - 75.54 mW
     - none, reported only

Weaknesses and items not checked or not tested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nine figures of the top are worse than release 3.0's, each within its limit. They are
  hold +0.066 ns at sign-off (+0.093), flat hold +0.067 ns (+0.088), ``ref_fclk``'s
  skew 0.102 ns (0.073) and insertion 1.641 ns (1.624), the lanes' fast offset 0.126 ns
  (0.122), least capture hold 3.771 ns (3.776) and spread 0.099 ns (0.091), and the
  static drop of 0.184% on the workload (0.102%) and 0.232% in scan shift (0.204%).
  The drop follows from the narrower rail stacks that removed the overflow at the
  array's middle and the east ports. The clock figures follow from the trees' new
  spacing rule and the short-net repair on ``ref_fclk``'s tree. A trial with four-cut
  stacks and more hold margin left overflow and added 640 hold buffers, and was not
  kept.
- The top's first global route leaves 1 track over on one gcell edge of the north strip
  beside the vertical channel's mouth, and 3 on three edges after the repair, each with
  free tracks. The router reads that area at 100% of what detailed routing can fill.
  Detailed routing ends clean. R44 had none, before the flow kept logic out of the
  channels and the strips were legalized again.
- The held estimate proof assumes that a restart comes at least five cycles after the
  last pair, which rests on the register port's spacing of channel writes. The channel
  does not check it.
- No test shows that the delay line's words survive a core reset (the model treats them
  as unknown after one), that a restart clears a waiting write, or that a read returns
  this run's W chip 2048 earlier. The ``DELAY`` arrival hypotheses of ``max_rate``'s
  second segment cover 4 pairs before to 11 after the measured arrival.
- The bounded search that shows a 69-pair W chip (``make trace-w-chip-seventy``) is
  guided through the case and takes 21 minutes, so it runs outside the own checks.
- The drop count saturation, waveform rate and running-write landing runs take
  minutes, so they run on RTL alone and not in CI. On the netlist they rest on the
  sign-off command's equivalence and gate-level runs of the twelve.
- Nothing in the design enforces the ``CODE_STEP`` bound. Past it, kept reads take
  stale words and the channel flags nothing (specification, Rate aiding).
- Metal fill and density are not checked on either level.
- The kit's SRAMs are black boxes in DRC and LVS at both levels.
- Power, and the IR drop drawn from it, come from activity simulated without cell
  delays, so glitch power is left out. The scan shift estimate treats the SRAMs as
  black boxes whose read data do not move.
- The top's sign-off times each partition through its timing view, and its IR drop and
  power take the partition's from the partition's own figure, so these are estimates.
  The flat timing check reads every partition's netlist and parasitics.
- The chip's own routes from the pad ring to the west pins are outside the block. The
  integration notes give how much skew between a lane and its clock they may add.

Rebuilding a release
--------------------

Every release builds from its own commit. ``git checkout COMMIT`` and ``make signoff``
rebuild it and judge its levels, as listed below. Release 3.1 is rebuilt the same way
from d602f39.

Release 3.0
~~~~~~~~~~~

Release 3.0 (commit a80683e, run R39) is the same function as release 3.1 with release
3.0's top layout. It is not signed off, for the same mutant score. ``git checkout
a80683e`` and ``make signoff`` rebuild it and judge ``corr_channel125`` and
``funen_corr125``.

Release 2.1
~~~~~~~~~~~

Release 2.1 (commit 63f564b, run R35) is release 2.0's layouts at 100 MHz with two
metal-only ECOs for rate aiding and ``ID`` revision 3. It is not signed off, for the
same mutant score. ``git checkout 63f564b`` and ``make signoff`` rebuild release 2.0's
databases, run the ECOs and judge ``corr_channel64-eco`` and ``funen_corr64-eco``.

Release 2.0
~~~~~~~~~~~

Release 2.0 (commit fe33708, run R33) is the 64-lag product without rate aiding. It is
not signed off, for the same mutant score. ``git checkout fe33708`` and ``make
signoff`` rebuild it and judge ``corr_channel64`` and ``funen_corr64``. Against release
1.3 it changed the waveform length (a header and 64 power words), ``ID`` (0x464E4002,
with the lag count in bits 15:8), the saturating ``DROP_COUNT`` in the RTL and both
outlines.

Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~

Release 1.3 (commit 7a7e237, run R29) is the 48-lag product and is signed off at both
levels. ``git checkout 7a7e237`` and ``make signoff`` rebuild release 1.2's database,
the partition's drop count ECO and the top's lane window ECO, and judge
``corr_channel-eco`` and ``funen_corr-eco``. Releases 1.2 (ecef8fb), 1.1 (0a2add3) and
1.0 (ccb25fb) build the same way from their commits.
