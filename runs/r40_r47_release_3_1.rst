R40 to R47: release 3.1
=======================

Release 3.1 is release 3.0's function, outlines, pins and port names at 8 ns. The
work answered what release 3.0 left open: what the delay line's read returns where it
meets its word's write, the input rules that the proofs assumed, the top's global-route
overflow and short clock nets. The testbench may change again from this release on.

Delay-line reads that meet their writes
---------------------------------------

The specification now states what a kept read returns when the reflected code closes
a W chip in the same pair as the direct code, or before it, which happens only past
the Rate aiding bound (W-chip integrator and delay line, Rate aiding). The read goes
first and returns the word as it was: this run's estimate of the W chip 2048 earlier,
or the value that the runs before a restart left. A word that nothing has written since
the last core reset is unknown. This is what the RTL already did, and no RTL changed.

The reference model now keeps each channel's words across its restarts, reads a word
before the same pair's write of it, and marks every word unknown at power-up and after
a core reset. The case generator fails where a kept read would meet an unknown word.
``max_rate`` gained a second segment: channel 3 restarts alone at a ``CODE_STEP`` of
2^25 and a target of 16 samples, on the words of the first segment. A running raise to
2^30 leaves the replica half a sample behind, so the reads of W chips 0 to 2 meet their
writes. A ``DELAY`` of 8 samples at an epoch then makes eight doubles, which take the
reflected code 7.5 samples past the direct one, and the reads of W chips 3 to 8
overtake their writes. The generator requires both kinds of read, on words of the first
segment that differ from the run's own estimates, for each of the 16 arrival
hypotheses, and a model that wrote first must change the waveforms. A copy of the RTL
whose write goes first fails the run (``make test-line-reads``):

.. code-block:: text

   BENCH FAIL segment 1 channel 3 waveform 0 word 1 (hypothesis 15 of 16, outcomes 0):
     expected 0000000d, got 00000022

In the first segment, channel 0's new ``CODE_STEP`` now carries differently from the
old one on its landing pair at 8 ns as well (0x3E609C40 on pair 795), with a step out
to the specification's error bound of 7 samples. The twelve runs took 19.0 s of
simulation together, ``max_rate`` 1.43 s of it.

``make function`` at d9e96ae gave the partition's mutants 25 of 30 again, with the same
five survivors. Survivors 4 (``write_waiting`` stuck at 1) and 16 (``estimate_valid``
set on a restart) only write the integrator's held W chip and estimate again, and the
new segment cannot show them, because every word it reads was written after the last
core reset. This was the fourth attempt on them. The proof that the pending row of
3.0 asked for, that a kept read never meets a word that a restart left behind, does not
hold past the bound, where the specification now states that such a read returns that
word. ``make prove-held-estimate`` stands in its place (below).

Proofs of the input rules
-------------------------

- ``make prove-write-spacing`` proves on the W-chip integrator, driven by the direct
  code NCO and P-code generator behind the pair accept, that writes come at least three
  cycles apart and hold their W chip and estimate for the two cycles after, across
  restarts and core resets. The delay-line read proof now assumes that proved rule. It
  closes at depth 10 in 1.6 s. A W chip loaded a cycle late fails ``write_held``, and a
  flag kept over pairs fails ``writes_apart``.
- ``make prove-held-estimate`` runs the direct path and the delay line with one shadow
  word. From the first write after a core reset, the word at the integrator's held W
  chip holds the held estimate whenever no write is pending, so another write of that
  pair changes no word that has been written. It assumes that a restart comes at least
  five cycles after the last pair taken, which the register port's spacing of channel
  writes gives. Four cycles were enough, and with three a bounded run found the word
  stale after a restart cleared a waiting write. A restart that clears the held W chip
  and a write that waits only one cycle both fail ``held_in_line``.
- ``make prove-w-chip-pairs`` proves on both code NCOs, both generators and the tracker
  that direct boundaries come at least 75 pairs apart and reflected ones at least 69,
  with ``CODE_STEP`` free up to 2^30 + 2^26 in every cycle and the target free. It
  closes at depth 2 in 2 s with a budget of phase against advances in the harness.
  Doubles 8 pairs apart fail ``reflected_pairs`` at step 352.

The 70 pairs that the specification gave cannot be proved. A double whose first advance
closes a W chip, 15 holds that keep the flag and run the spacing down, and a second
double on the pair that presents it give a W chip of 69 pairs at the highest step.
``make trace-w-chip-seventy`` finds it on the unchanged RTL at step 744 (boundaries at
pairs 116 and 185, 21 minutes, outside the own checks). Every figure derived from 70
pairs keeps a margin at 69, and the design review lists it as P-1. The dump proofs now
assume 69 pairs and still pass, and the drop-count run counts from 138 cycles.

The top's overflow
------------------

The overflow that R38 reported, 415 tracks, was the count after the repair's
incremental route, which overwrote the first route's report. The global route stage
now writes the two reports to files of their own (424b110). On R40, which is release
3.0's top rebuilt as it was, the first route left 338 tracks on 297 gcell edges. We
counted the nets through each hot window from the route guides and traced each through
its buffers:

- The middle of the array (123 tracks). Below the crossing, the vertical channel must
  carry 98 nets past the lower partitions' pins: 45 of the configuration bus, 32 of the
  read-back chain's crossing from ``u_chan3`` to ``u_chan1``, 12 scan nets, resets and
  clocks. It had 95 tracks. Its two TopMetal1 straps dropped a via stack of the strap's
  full 4 um to the rails on every other row, which closed about a fifth of Metal2 and
  Metal4 there.
- The east ports (91 tracks). The stream mux's select logic meets at y 890 to 1000 um,
  and the columns under the straps had 9 to 13 tracks against 23 or 24 elsewhere, for
  the same reason.
- The north strip (119 tracks). Beside the vertical channel's mouth 285 nets cross
  x = 1418 um. 30 of them were clock nets with the double-spacing rule, which the tree
  builder had given all 707 nets above the registers.

The rail stacks are now two cuts wide (3210322), which took the first route to 55
tracks (R41: middle none, east 9, north 46). The clock trees now give the rule to the
upper half of their levels only (0ab3504), and R44's first route and the repair's
route both ended with no gcell edge over its adjusted capacity.

.. image:: ../doc/images/funen_corr_congestion_r40.png
   :width: 480

.. image:: ../doc/images/funen_corr_congestion_r41.png
   :width: 480

.. image:: ../doc/images/funen_corr_congestion_r46.png
   :width: 480

R40 (release 3.0's top), R41 (narrow rail stacks) and R46 (the record run), from the
router's report of the first global route; R44 had no edge over, and its map is blank.
Yellow, orange and red mark edges 1 to 2, 3 to 5 and 6 or more tracks over. R46's one
edge, 1 track over, lies in the north strip at x 1318 um, beside the vertical channel's
mouth; the strips' second legalization around the OR gate (below) moved the cells there
enough to add it.

Two attempts were not kept. The configuration bus run straight down on TopMetal1 over
the upper partitions took R41's 55 tracks only to 53, because the bus was not what
filled the north strip, and over the partitions the straps leave two or three free
columns in 50 um. Stacks four cuts wide with 0.13 ns of hold margin at global route
left 1 track over (4 after the repair) and added 640 hold buffers, for 0.737 ns of
setup in the flow; the stacks stayed at two cuts.

The narrow stacks cost static drop. The top's worst drop rose from 0.102% (R38) to
0.184% (R46), at clock buffers in the vertical channel, against its share of 1.5%.

Short clock nets
----------------

The routed clock stage now measures every clock net with a pin over 0.135 ns, short
ones included, in up to three rounds on the routed layout. A long net keeps a repeater
halfway, as strong as its driver and at least a buf_8. A short net has its driver
upsized. Where the driver is already the largest, the pins that are over get a buffer
of the driver's strength at their centre, and the other pins a second one, so that
every branch gains the same stage. On R42 the buf_16 of ``clknet_1_0_0__00208_``
(``ref_fclk``'s tree) drove five inv_16 inputs within 161 um at up to 0.138 ns. With one
buffer for the pins that were over, ``ref_fclk``'s skew rose to 0.187 ns (R42). With
both, the five pins read 0.069 to 0.081 ns and the skew 0.081 ns (R43). A trial at an
aim of 0.11 ns found two faults that were then fixed: the stage stopped on its own
repeater in the second round, and a buf_8 behind a buf_16 slowed four pins from 0.13
to 0.19 ns. The project's clock-slew check is unchanged.

Logic in a channel
------------------

R45, the first record run, ended with one own check failing:

.. code-block:: text

   ok   vertical channel 39.84 um, limit 40
   ok   horizontal channel 39.90 um, limit 40
   FAIL _07304_ (sg13g2_or2_1) stands in a channel
   1 cells with logic and 599 buffers in the channels

The OR gate drives the clock gate of the stream mux's channel 3. It stood in the east
strip at (2940.0, 1141.6) after placement, and the tree's legalization slid it to
(2911.2, 1137.8), 29 um west, past the 25 um of the horizontal channel's mouth that the
floorplan closes. From placement to the routed clock stage the top's flow now moves a
logic cell found in a channel back to the strip at the nearer end after each
legalization, and legalizes the strips again with the channels closed and the buffers
in them held (ebb44e8). On R45's layout the gate moved back at the tree stage and again
at global route, and the check passed with 603 buffers in the channels.

Runs
----

- R40 to R44 (top only, in a working folder): the overflow and clock-stage work above.
  R44 passed the sign-off command's timing, clock, electrical, routing, antenna, power
  and IR checks (setup +0.825 ns, hold +0.070 ns).
- R45 (eadf75c, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 41
  minutes): R44's layouts. Both levels OPEN (mutants; levels), and every own check
  passed but the channel check (above).
- R46 (ebb44e8, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 37
  minutes): the record run. Both levels OPEN, the partition on its mutant row and the
  top on levels, and every own check passed. The OR gate was moved back at the tree
  stage and at global route. ``make -k test-own-checks`` on its build
  saw every own check fail on its bad input (23 minutes), the write-first delay line
  among them.

.. code-block:: text

   SIGNOFF OPEN corr_channel125 (not signed off): 28 passed; open: mutants; not
     applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN funen_corr125 (not signed off): 29 passed; open: levels; not
     applicable: frozen, rebuilt, faults, record
   own checks passed

- R47 (d602f39, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, 40
  minutes): the release run of 3.1. The record check passed on both levels against
  R46, DRC alone with the kit's extra rules passed on both, every own check passed and
  the hand-off was written.

.. code-block:: text

   SIGNOFF FAIL corr_channel125 (not signed off): 29 passed; failed: mutants; not
     applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL funen_corr125 (not signed off): 30 passed; failed: levels; not
     applicable: frozen, rebuilt, faults

Worst paths of R46 at the sign-off (func):

.. code-block:: text

   corr_channel125, setup, slow
     u_dump.u_coherent.sum_i[28]        -> u_dump.u_power.partial_high[22]   +0.687
   funen_corr125, setup, slow
     wf_ready (input, 5.0 ns)           -> u_stream_mux.wf_data[23]          +0.805
   funen_corr125, hold, fast
     u_delay_model.cycle[0]             -> u_delay_model.delay[82] (SCD)     +0.066

The top's worst hold is a scan data input in the delay model, which the flow's hold
repair at global route (0.1 ns in hand) left at +0.074 ns on the routed layout.

Before and after
----------------

Release 3.0 (R38) against release 3.1 (R46). Sign-off figures come from the sign-off
command, the rest from our own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R38
     - R46
   * - Setup, slow corner (partition, top, flat func, flat shift)
     - 0, and 0.3 ns kept
     - +0.687, +0.782, +0.687, +4.317 ns
     - +0.687, +0.805, +0.687, +4.342 ns
   * - Hold, fast corner (partition, top, flat)
     - 0
     - +0.092, +0.093, +0.088 ns
     - +0.092, +0.066, +0.067 ns
   * - core_clk insertion, skew, SRAM lead (five placements)
     - 5.1, 0.8 ns
     - 2.659, 0.445, 0.132 ns
     - 2.506, 0.301, 0.132 ns
   * - Forwarded clocks, insertion and skew (slow)
     - 2.7, 0.5 ns
     - 1.573 and 1.624, 0.071 and 0.073 ns
     - 1.578 and 1.641, 0.070 and 0.102 ns
   * - Lanes, largest offset (slow, fast), spread, least setup and hold slack
     - 1.5 ns (aim 1.2), 0.5 ns, at least 0
     - 0.248, 0.122; 0.091; 2.888, 3.776 ns
     - 0.246, 0.126; 0.099; 2.904, 3.771 ns
   * - Clock-pin slew (partition, top)
     - 0.15 ns
     - 0.118, 0.140 ns
     - 0.118, 0.136 ns
   * - Partition utilization, channels
     - 54%, 40 um, buffers only
     - 54.7%, 39.84 and 39.90 um
     - the same; 603 buffers and no logic in the channels
   * - Placed cells (partition, top), spares
     - about 1% spares
     - 34,853 and 13,757; 315 (0.90%), 126 (0.92%)
     - 34,853 and 13,617; 315 (0.90%), 126 (0.93%)
   * - Power on the workload (partition, block)
     - 14.0 and 62.0 mW
     - 12.92, 57.55 mW
     - 12.92, 57.43 mW
   * - Static IR drop, workload (partition, top)
     - 1.5% each
     - 0.021%, 0.102%
     - 0.021%, 0.184%
   * - Scan shift power (partition, top's own, block) and IR (partition, top)
     - reported; 1.5%
     - 16.49, 9.73, 75.69 mW; 0.012%, 0.204%
     - 16.49, 9.58, 75.54 mW; 0.012%, 0.232%
   * - Top global-route overflow, first route and after the repair
     - none
     - 338 and 415 tracks (the first count from R40, which rebuilt R38's top)
     - 1 and 3 tracks
   * - Channel rate, running writes' landings
     - 40.9 Msps; 2 to 10 cycles before ``reg_ack``
     - 40.919 Msps; 21 writes, 4 to 6 cycles
     - 40.919 Msps; 22 writes, 4 to 6 cycles
   * - Mutants (partition, top)
     - 85%
     - 25 and 26 of 30
     - 25 and 26 of 30, the same survivors in the partition
   * - Scan chains, four-state start-up
     - every chain shifts; known outputs
     - 11 chains, 21,712 flops; 288 cycles
     - the same

Nine figures of the top are worse than R38's, each within its limit: hold at sign-off
and flat, ``ref_fclk``'s insertion and skew, the lanes' fast offset, spread and least
hold, and the static drop on the workload and in scan shift. The drop follows from the
narrower rail stacks. ``ref_fclk``'s skew follows from the short-net repair on its tree,
which R43 had brought to 0.081 ns on R41's layout, and the trees' new spacing rule on
R44 changed the hold and clock figures by the rest. We did not chase them further in
this release; they are listed in the README.

Not run or not checked
----------------------

- The overflow of 1 track (3 after the repair) is left: it lies in the north strip
  beside the vertical channel's mouth, which the router reads at 100% of what detailed
  routing can fill. R44's layout had none there, before the strips were legalized
  again around the OR gate.
- No test shows that the delay line's words survive a core reset, that a restart clears
  a waiting write, or that a read returns this run's W chip 2048 earlier.
- The held estimate proof's five-cycle gap between the last pair and a restart is an
  assumption that rests on the register port's write spacing.
- ``make trace-w-chip-seventy`` is a guided bounded search of 21 minutes and stays out
  of the own checks. It was run once, at 3c525a5.
- The routed clock stage's upsizing branch ran only in a trial at a lower aim; R46's
  layout used the split.
- Metal fill, density and the items that the README lists as weaknesses were not
  checked in these runs.
