Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
had only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second reading of the plan later added the
cases R-1 to R-5, and testing since then the cases L-1 to L-3. The floorplan change of
run R10 (a 140 um east strip, top cells kept out of the channels, both edges of a lane
on one delay, and the top's IR drop fed at the strap ends) was reviewed in the same way
and gave F-1 to F-3. The change of the lag count from 64 to 48, with the outlines
redrawn from it, was reviewed in the same way, from the requirements, the changed
specification and interface note and the floorplan scripts, and gave S-1 to S-9. The
derivative of release 2.0, which returns to 64 lags and adds spare cells to both
levels, was reviewed in the same way from the requirements and the whole plan, and gave
DV-1 to DV-3. Rate aiding on a running channel (release 2.1) was reviewed in the same
way from the requirements, the whole plan and the released specification, and gave
RA-1 to RA-5. The speed grade at 125 MHz (release 3.0) was reviewed in the same way from
the requirements, the whole plan, the released specification, RTL, constraints and
testbench and the macros' Liberty, and gave SG-1 to SG-7. SG-3 and SG-4 are the
testbench's and were closed before the testbench was held for the speed grade.
Release 3.1 changes no architecture. Its proof of the W-chip length found one more
fault in the plan, listed as P-1. Release 3.2 moves the lag groups' taps and sums to
the edge that loads the sample copy, to cut the power that glitches draw. That change
was reviewed in the same way, from the requirements, the specification and the RTL
before and after it, and gave GP-1. The review found no fault in the RTL. Old and new
lag banks gave the same dumps in the same cycles in 3.2 million cycles of simulation
side by side (518,323 dumps, 8,168 restarts, 189 core resets) and in bounded proofs of
27 and 40 cycles at 8 and 16 lags. No unbounded proof was reached. Release 3.2's other
two power changes (the coherent multiplier's operands between lags and the read-back
chain's clock gates) keep every captured value by construction and were not reviewed
apart. The mends of the pairer's offset limit and of the resets (M-1 to M-3, found by
testing and by reading the crossings) were reviewed in the same way, from the
requirements, the changed specification and interface note and the RTL before and
after them, and gave M-4 to M-6. The change that followed (M-6, with the pin's
synchroniser of M-5 taken out) was reviewed again in the same way, which gave the
second case of M-5 and corrections to the interface note and the crossing reasons.
The synchroniser then went back in, and that final form was reviewed once more in the
same way. It showed no fault in the RTL, and gave M-7, M-8 and a corrected reason for
the held request's crossing.

Each row gives the failing case, its severity, the fix (or why there is none) and what
covers it. A name in plain code type is a run of the top-level testbench (``resets``
is the run ``+test=resets``), ``make`` with a target is one of our own checks, a
sign-off check is named as the sign-off command names it, and a run record is the
record of that run among the runs. Where nothing covers a case, the row says so and
why.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 96 lags, or with a W chip under 16 P chips, two lags dump on one sample for
       16 samples of each W chip, and about 13 lag sums a W chip are lost on the
       single-port coherent memory.
     - serious
     - One dump lane retiring a lag every two cycles, a four-entry queue, the W chip
       fixed at 20 P chips, and ``LAGS`` limited to 48..64 (see R-3) by an
       elaboration check.
     - ``max_rate`` (pairs every two cycles, every lag checked), ``delay_step`` (a
       target that falls by 25 samples, with doubles spaced by 16 pairs). The
       elaboration check on ``LAGS`` is not tested, because only one count is built at a
       time (48 up to release 1.3, 64 from 2.0) and nothing elaborates a count outside
       48 to 64.
   * - DR-2
     - The zenith link starts 41 samples before the nadir link, or the nadir link
       drops out for 41 samples, and every later pair is 16 samples apart with
       nothing reported.
     - serious
     - Both links start on one register command, the offset is measured from the
       write counts, the earlier link's leading samples are dropped, and a reset,
       timeout or overflow flushes both FIFOs and realigns with a sticky slip flag,
       a lost-entry count and a slip flag in each waveform header.
     - ``late_link``, ``outage``
   * - DR-3
     - ``ref_rst_n`` alone with write pointer 10 and read pointer 9 drops the
       writer to 0 while the reader keeps 9, and the reader sees 23 entries in a
       16-entry FIFO.
     - serious
     - Each FIFO is reset as one unit: the link reset is synchronised into core_clk
       to clear the read side, the read side's reset is synchronised back to hold
       the writer, and the writer is released only after the reader. Minimum reset
       lengths cover both synchronisers.
     - ``ref_reset`` (nadir resets of 4 and 40 link cycles, and a core reset alone),
       ``resets`` (link resets at twelve phases and core resets at six phases of a link
       clock period)
   * - DR-4
     - Two full-scale coherent intervals wrap a 32-bit incoherent sum to 0, and the
       loop takes its threshold from a shoulder lag.
     - serious
     - A power shift of 0 to 15 before the add, saturation at 2^32 - 1 and a
       saturation flag in the header.
     - ``saturate``
   * - DR-5
     - The partition's pin corner sat on a delay-line macro, which blocks Metal1 to
       Metal4 in front of every pin, and put a macro at the centre of the array.
     - serious
     - Pins in a macro-free corner (east edge up to 300 um, last 150 um of the south
       edge), the second 1024x16 beside the 256x32, about 170 um short of the
       corner.
     - ``make check-floorplan`` (pin sides and the macro-free pin corner); sign-off
       checks ``routing`` and ``drc`` of the partition
   * - DR-6
     - The plan's 54% utilization and sign-off's ``utilisation_pct`` measure
       different things (about 8 points apart).
     - minor
     - The specification states its measure, and the floorplan check reports it.
     - ``make check-utilization`` (the specification's measure) and
       ``make check-floorplan``
   * - DR-7
     - The named registers alone come to about 2,550 per partition, so the first
       flop count was low.
     - minor
     - Recount at the first synthesis and re-derive chains, outline and tree.
     - run record R1
   * - DR-8
     - A bus reset during a transfer cleared the held address and data after the
       core had seen the request, and the core wrote 0 to address 0.
     - minor
     - The held address and data have no reset and load only on a captured request.
     - ``resets`` (``reg_rst_n`` in each cycle of a write handshake, then ``DELAY_NEXT``
       0 read back unchanged)
   * - DR-9
     - The reset tests lacked resets together, a random start and a reset in each
       cycle of a transfer between clocks.
     - minor
     - Added to the test plan.
     - ``resets`` (all four resets together for 120 ns, ``reg_rst_n`` and ``core_rst_n``
       in each cycle of a write handshake, core resets at six phases and link resets at
       twelve phases of a link clock period), ``random_start`` (all four resets
       together from a random state, each released at its own minimum length)
   * - DR-10
     - A delay above 2047 W chips or below zero wraps the delay-line address.
     - minor
     - The target is clamped to 8 .. 163760 samples, with a status flag.
     - ``delay_clamp``
   * - R-1
     - Writes of the two links seen in whole core cycles: nadir 15 ns after zenith
       is measured as 10 or 20 ns by the phase of the core clock, so the same
       hardware can start one sample off.
     - serious
     - The pairer averages the write-count difference over 2048 core cycles and
       rounds it to choose the offset.
     - ``late_link`` (offsets of 41 and 800 samples either way), ``workload`` (zenith
       0.3 of a sample after nadir). A sweep of the link phase across half a sample is
       not tested, because every case fixes one phase.
   * - R-2
     - Delay and rate are two writes, so an epoch between them mixes old and new; a
       missed epoch reloaded a stale delay.
     - serious
     - A ``COMMIT`` bit per channel, written after both values; the epoch takes the
       pair only if it is set, and otherwise the model goes on from its present
       delay.
     - ``registers`` (``COMMIT`` cleared by the epoch, and an epoch without ``COMMIT``
       going on from the present delay)
   * - R-3
     - At 72 lags the 64x64 coherent memory aliases lags 64 to 71 onto 0 to 7, and
       four waveforms need 288 words of a 256-word memory.
     - serious
     - ``LAGS`` limited to 48..64 with these memories, checked at elaboration.
     - Not tested. Only 48 lags (up to release 1.3) or 64 (from 2.0) are built, so the
       elaboration check never meets a count outside 48 to 64.
   * - R-4
     - A five-cycle gap in one link clock neither times out nor overflows, and every
       later pair is five samples apart with no flag.
     - serious
     - The pairer keeps averaging after alignment; a move of more than half a
       sample (plus 1/32 of guard) sets ``drift``, flushes and realigns.
     - ``registers`` (a five-cycle gap in the zenith clock sets ``drift`` with no
       timeout or overflow, and the next header carries the slip)
   * - R-5
     - The slip flag had no path to the partition that builds the header, and a
       flag read at output time would mark the wrong waveforms.
     - serious
     - ``smp_slip`` added to the sample broadcast; each waveform latches the slips
       seen while it was summed, as a flag and a count in its header. The lost-entry
       total stays in the top's ``LOST_COUNT``.
     - ``outage`` (header slip flag), ``registers`` (slip in the next header of every
       channel after the zenith gap)
   * - L-1
     - Found while testing the channel: a target that falls by 16 samples or more
       makes the reflected code double on every pair, a W chip shrinks below 64
       pairs, and two lags dump on one pair into a queue sized for one.
     - serious
     - Doubles are spaced by 16 pairs, so a W chip lasts at least 75 pairs.
     - ``delay_step`` (a target that falls by 25 samples at the highest ``CODE_STEP``,
       with W chips of 70 pairs while doubling)
   * - L-2
     - Found by the testbench: a core reset while a link clock is stopped left the
       writer's pointer as it was, because the writer's hold needed link clock edges,
       and the read side took the stale pointer for new entries.
     - serious
     - The writer's reset follows its read side's reset at once, and is released by
       the link's reset synchroniser.
     - ``outage`` (core reset during the second nadir outage; it fails on the earlier
       RTL)
   * - L-3
     - Found by the testbench: a core reset that fell while a write's done flag was in
       the register port's reg_clk synchroniser let ``reg_ack`` rise during the reset,
       and the write, already performed, was undone by the reset and not repeated
       (cycles 5 and 6 of an 11-cycle handshake).
     - serious
     - First fixed by clearing the done synchroniser with the core reset, which M-3
       replaced. A two-flop synchroniser of the core reset pin on ``reg_clk`` holds off
       the acknowledge from the third ``reg_clk`` edge after the fall. An acknowledge at
       the first two edges is for an access that the core completed before its logic
       entered reset, and a write so acknowledged is cleared by the reset, like one
       acknowledged before it. Any other access is performed after the reset.
     - ``resets`` (core reset in each reg_clk cycle of a write and of a read
       handshake, with the three outcomes in order)
   * - F-1
     - The channel check's new repeater pattern ``sg13g2_(buf|dlygate|inv)_`` does not
       match ``sg13g2_dlygate4sd3_1``, so a hold delay cell that repair puts in a
       channel would count as logic and fail the check.
     - minor
     - Delay cells match again. A hold delay cell moved into a channel must pass.
     - ``make test-check-utilization`` (a hold delay cell in the vertical channel must
       pass)
   * - F-2
     - Cells moved out of the array to the nearest strip split buses: 20 of the 32
       read-chain capture flops went to the south strip, and ``chain_in[17]`` ran
       830 um down and 2400 um back up to the register bank.
     - minor
     - Each cell goes to the strip nearest to the mean of its other pins. All 32
       flops now stand in the north strip.
     - run record R10 (R10d)
   * - F-3
     - The plan said the channels hold only buffers, while the layout and the check
       let inverters and tie cells stand there, and any inverter passed.
     - minor
     - The specification lists what may stand in a channel. Synthesis inverters count
       as logic, and one moved into a channel must fail the check.
     - ``make test-check-utilization`` (a flop and a synthesis inverter in the vertical
       channel must fail); run record R10
   * - S-1
     - At the highest ``CODE_STEP`` (2^30 + 2^26) with a double every 16 pairs, a
       reflected W chip lasts 70 pairs, while the offset tracker's text said never
       fewer than 75, and a fall of 28 samples without the spacing already gives a
       47-pair W chip against the stated 32. An assertion written from the text would
       fail on legal input.
     - moderate
     - The text gives 70 pairs, 27 samples at the highest step (32 at 2^30) and a W
       chip of 75 to 80 samples. The design stands, since 70 pairs exceed the 48-stage
       line.
     - ``delay_step`` (W chips of 70 pairs while doubling at the highest ``CODE_STEP``),
       ``max_rate`` (W chips of 75 pairs at a pair every two cycles)
   * - S-2
     - ``DLL_CFG.target`` takes 0 to 255, but the edge can only be lag 0 to 47. A
       target of 56, legal at 64 lags, makes every error negative, and the correction
       runs down until the target is clamped at 8 samples, with ``DLL_VEL`` still
       integrating.
     - moderate
     - The interface note and the specification give the range 0 to 47 and the outcome
       outside it. The RTL is left as it is.
     - ``dll`` (targets within 0 to 47). A target above 47 is not tested, because the
       range is a rule for the processor that the RTL does not enforce.
   * - S-3
     - The loop and the stream share port B, and a waveform can complete while the
       previous one streams. The plan stated neither who takes the port nor from which
       pair the new correction applies, which a bit-exact model needs.
     - moderate
     - The specification states that the loop takes port B first, the stream waits,
       and the registers are written within about 100 cycles of completion. The pair
       at which the correction takes effect is left open, and is compared per
       waveform.
     - ``dll`` (70% ready on the stream, loop registers compared per waveform). The loop
       and the stream asking for port B in one cycle is not tested.
   * - S-4
     - The RTL accepts any ``LAGS`` from 48 to 64, but the plan described the bank only
       in whole groups of eight.
     - minor
     - The specification says that the last group holds the remainder.
     - Not tested. Only 48 lags (six whole groups) and 64 lags (eight) have been
       built.
   * - S-5
     - The outline formula counted the halos to the micron, while rows are cut whole,
       so the rows held 925,643 um2 against 930,256 planned, and the routed partition
       of run R14 read 54.5% against the 54% aimed at.
     - minor
     - Each macro's blocked height is rounded up to whole rows in the floorplan script.
     - ``make check-utilization`` (partition utilization); run record R14 to R16
   * - S-6
     - The interface note described ``OFFSET`` as "[31:14] of the next word", which has
       no meaning for an 18-bit field.
     - minor
     - [17:0] offset, [31:18] read as 0.
     - ``registers`` (``OFFSET`` after a write), ``delay_clamp`` (the whole ``OFFSET``
       word at both clamps)
   * - S-7
     - At the highest ``CODE_STEP`` a W chip is 75.3 samples, so the clamp at 163,760
       samples is 2,175 W chips, beyond the 2,048 that the delay line holds. Reads then
       return overwritten estimates. This predates the change.
     - minor
     - The specification states that the processor must keep ``DELAY`` within 2046 W
       chips of the programmed code. The channel does not check it.
     - Not tested. The processor must keep ``DELAY`` within 2046 W chips, and the
       channel does not check it.
   * - S-8
     - A target that rises by 200 samples at an epoch gives 200 holds and a W chip of
       280 pairs, and 32 x 280 = 8,960 wraps a 14-bit lag sum. This predates the change.
     - minor
     - The specification states that such a sweep's sums wrap modulo 2^14, as in the
       model. A rise above 175 samples within one W chip is a processor's choice.
     - Not tested. No run raises the target by more than 175 samples within one W chip.
   * - S-9
     - The 140 um east strip is not a whole number of sites and the top's core height
       not a whole number of rows, so the top's rows end 0.32 um short of the core and
       its top 2.94 um has no row.
     - minor
     - East strip 140.16 um and north strip 101.22 um, so the top die is 2933.28 x
       2207.52 um, with a core of 2923.68 x 2199.96 um. The partitions do not move.
     - run record R14 to R16 (R15)
   * - DV-1
     - About 48 spare clusters in each partition put about 190 spare scan flops in the
       block. With their clock pins tied and on no chain, the scan check fails each
       one as a scan flop on no chain, and full scan is broken. A spare flop taken
       into use later would also need its clock wired in metal to a nearby leaf,
       unbalanced.
     - moderate
     - Each spare flop's clock pin joins the ungated ``core_clk`` before the tree
       builder, which balances it, and the flop is stitched into its level's chains
       with its test enable on ``scan_en``. Only its D and reset are tied.
     - ``make check-scan`` (the scan shift simulation through every chain, spare flops
       included) and ``make check-clocks`` (``core_clk`` insertion and skew with the
       spare flops among the sinks): in run R33 every chain shifted with its spare
       flops, and all 198 spare flops were among the sinks
   * - DV-2
     - With one W chip per coherent interval, one interval per waveform and a pair
       every two cycles, a waveform completes every W chip (140 to 160 cycles). The
       loop reads 64 words for the peak and up to 64 for the search, and the stream
       reads 65, about 193 port B reads per waveform against 145 at 48 lags, so
       buffers fill and intervals are dropped while ``wf_ready`` is high.
     - minor
     - None in the RTL, since drops are specified and counted. The specification
       derives the shortest waveform period that streams without a drop.
     - ``make check-waveform-rate`` with one channel: in run R33 no drop at 255 cycles
       a waveform (two W chips at the highest rates), drops counted at 250 cycles and
       at one W chip
   * - DV-3
     - All four channels complete a waveform every three W chips (480 cycles) at a
       pair every two cycles. A round of four 130-beat waveforms takes at least 520
       cycles against 392 at 48 lags, so release 1.3 keeps up and the derivative drops
       intervals.
     - minor
     - The specification states the sustained rate with four channels streaming, and
       the integration notes give it to the packetizer's designers. A 32-bit partition
       stream was not taken, because the mission's rate is one of samples, which is
       met, and the change would move every partition pin.
     - ``make check-waveform-rate`` with all four channels: in run R33 no drop at 636
       cycles a waveform (five W chips), drops counted at 630 cycles and at four W
       chips. In the review's case the derivative drops about 31% of intervals, not
       one in 25, because a stream waits for its loop (specification, Stream)
   * - RA-1
     - A channel runs to its next X1 epoch, at most 1.5 s away. The generators do not
       build the X1 epoch, so the processor must restart the channel there, which
       clears the loop. The plan's figures for tracking a whole pass described an
       operation that the channel cannot perform.
     - serious
     - Rate aiding works between restarts. The specification (Rate aiding) states the
       replica's delay error, 0.007 samples at the largest delay within one X1 epoch,
       and the bound on the change of ``CODE_STEP`` since the restart that keeps the
       delay line's read after its write. Tracking through an X1 epoch is not built.
     - The specification's derivation. The cases keep the bound's product *N* δ below
       4 samples (at most 3.84, in ``max_rate``'s channel 0)
   * - RA-2
     - A ``CODE_STEP`` write lands in the cycle of a pair on which the reflected code
       doubles. The first advance takes the old step and the second, a cycle later,
       the new one, so the reflected NCO mixes two values and the direct NCO does not.
     - serious
     - A pair in the cycle in which ``CODE_STEP`` loads does not double, and the double
       is made at the next pair on which one is due. The RTL change is a patch on
       release 2.0 that a metal-only ECO builds with two spare gates.
     - ``delay_step``: on release 2.0's RTL the run fails at channel 3's third
       waveform, after the write split the double; with the patch it passes
   * - RA-3
     - In a run in which the loop moves the target by whole samples, the pair from
       which the target takes a new correction is not fixed, and expected waveforms
       written before the run cannot match bit for bit.
     - moderate
     - Waveforms are compared bit for bit only where the loop does not move the
       target, as ``dll`` is generated.
     - ``dll`` with its eight running ``CODE_STEP`` writes
   * - RA-4
     - A ``CODE_STEP`` write of one epoch's share of a pass (about 1,200 LSB) changes a
       carry on its landing pair with a chance of about 3 x 10^-7, so an RTL that took
       the write a pair late would pass.
     - serious
     - The landing cases change the step by 2^22 or more, aimed so that the old and
       new steps carry differently on the landing pair. The case generator requires
       that moving each write one pair earlier or later changes the expected
       waveforms, and aims it again where it does not. For the double the carry rule
       is replaced by the requirement that a split double changes the waveforms,
       because no double within reach at the highest step met it.
     - ``max_rate``, ``dll`` and ``delay_step`` (21 writes), ``make test-case-aim``
       (the generator refuses an unmoved write), ``make check-rate-writes`` (every
       landing compared with the partition's ports)
   * - RA-5
     - The testbench already has the twelve runs that the sign-off takes, and a run at
       the largest delay needs about 400,000 cycles of holds before it tracks.
     - moderate
     - The running writes go into ``max_rate``, ``dll`` and ``delay_step``, so the
       mutant check runs them, and no long run is added.
     - The sign-off's bench, gate simulation and mutant checks on the twelve runs
   * - SG-1
     - The 1024x16's clock-to-Q at the slow corner is 7.12 to 7.42 ns, so a one-cycle
       read into the read-data register fails at 8 ns. A second read cycle would put
       the estimate at the multiplier in the sixth cycle after the W boundary, so lag 0
       would wait and the five-cycle read would fail.
     - high
     - The bank select moves in front of the one estimate register, which takes the
       read bank's output at the second edge after the read, and the read-data stage
       goes. The estimate still reaches the multiplier in the fifth cycle. The bank
       takes no access in the cycle between, and a write to it waits up to two cycles
       (``bank_settling``). Only after the proof passed did the partition's constraints
       take a multicycle of 2 (setup) and 1 (hold) from the 1024x16s. At the first
       placement at 8 ns the one-cycle read missed by 0.335 ns.
     - ``make prove-delay-read`` (no access and no write in the settling cycle, the
       capture's value and timing, every write in place within two cycles),
       ``make prove-lag0-estimate`` (lag 0 never waits, and reads of one bank at least
       three cycles apart, which the first proof assumes) and ``make
       prove-write-spacing`` (the integrator's writes three cycles apart and held, which
       the first proof also assumes) pass by k-induction, and their bad inputs (``make
       test-prove-delay-read``, ``make test-prove-lag0-read-spacing``, ``make
       test-prove-lag0-estimate``, ``make test-prove-write-spacing``) fail on the named
       assertions. All twelve
       runs pass at 8 ns. The sign-off's exceptions check passes with the multicycle
       over 32 endpoints, and the partition keeps +0.687 ns of setup (run R38).
   * - SG-2
     - ``wf_ready`` cannot be registered, because a word moves in the cycle in which
       ``wf_valid`` and ``wf_ready`` are both high, so its enable tree has the east
       input's 2.76 ns less setup.
     - moderate
     - ``wf_ready`` stays unregistered. The stream mux's registers are moved to the
       east strip after global placement, so the output slice and its enable tree sit
       beside the east ports. Before that move the upper partitions' word registers
       stood in the north strip.
     - ``max_rate`` (80% ready) passes at 8 ns; the top's sign-off setup and port
       budgets; in R38 the top's worst setup path is ``wf_ready`` into the stream's
       skid register, +0.782 ns at the slow corner
   * - SG-3
     - At 8 ns the ``reg_clk`` edges fall alternately 1.3 and 5.3 ns after a core edge.
       The testbench found a running write's cycle from the core cycles between the
       request and ``reg_ack``, whose outcomes assumed two core cycles per ``reg_clk``
       cycle, so a write was placed a cycle off or had no outcome. The sweep of the
       delay model's slot stepped by 10 ns and left slot phases without an access.
     - moderate
     - The testbench takes the core period from ``+period_ns`` and reads cases
       generated for that period. It finds the write's cycle from the ``core_clk``
       edge count at the capture edge, which holds at any period, and
       ``make check-rate-writes`` compares every write with the partition's ports
       (the bench itself must not reach inside the design). The slot sweep steps by a
       core period and counts the phases it meets. The other times that stood for
       core cycles were found and taken from the period, the late link of
       ``late_link`` among them.
     - All twelve runs, ``make check-rate-writes`` (21 writes at each period, all at
       the ports where the bench put them), the slot sweep (32 of 32 phases) and
       ``make test-bench-periods``, at 10, 9 and 8 ns on release 2.1's RTL, all
       passing (the run record of the testbench at 10, 9 and 8 ns)
   * - SG-4
     - The highest-rate runs drove the links at 20.04 ns, two core cycles only at
       10 ns, so at 8 ns a W chip at the largest step lasted about 189 cycles and the
       dump's worst case was never run.
     - moderate
     - The fast links run at 2.004 core periods at any period, and the testbench fails
       a highest-rate run unless its closest pair spacing is two cycles and 99% of the
       spacings are two.
     - ``max_rate``, ``make check-waveform-rate`` and ``make check-drop-saturation`` at
       10, 9 and 8 ns, each printing a closest spacing of two cycles;
       ``make test-bench-periods`` (links of 2.5 and 3 core periods fail)
   * - SG-5
     - From 10 to 8 ns the paths that kept 1.287 ns (partition) and 0.972 ns (top) would
       end at -0.653 and -0.968 ns, and the flow's estimate read about 11% optimistic
       against sign-off.
     - moderate
     - Setup at least 0.3 ns at the slow corner is a goal of both sign-off
       configurations. The flow repairs to 0.6 ns in the partition after the tree and
       at global route, and to 0.8 ns on both routed layouts with the nets judged
       again on extracted wires. The long paths at the first placement were fixed in
       the RTL: the delay line's read (SG-1) and the delay model's update, whose
       operands are now registered in the free cycle before it and whose adder adds
       its upper half both ways.
     - The sign-off's slack and goals checks on both levels and the flat timing check
       (R38: setup +0.687 ns in the partition, +0.782 ns at the top and +0.687 ns
       flat; hold +0.092, +0.093 and +0.088 ns at the fast corner)
   * - SG-6
     - The flat timing check times the top with the top's constraints, which see each
       partition as a block, so a multicycle inside the partition reaches neither it
       nor the top's constraints.
     - moderate
     - The multicycle is in the partition's constraints, is set again under each
       ``u_chan`` instance by the flat check (which fails unless it finds two 1024x16s
       in each), and is written into the hand-off constraints with a comment that
       names its proof.
     - ``make check-flat-timing`` (R38: func setup +0.687 ns and hold +0.088 ns,
       shift setup +4.317 ns), whose bad input with a 5 ns clock fails; the hand-off SDC of
       ``corr_channel``
   * - SG-7
     - The pair rate is set by the links, so only the power that follows the clock
       grows by 25%, about 13.1 mW a partition and 58 mW for the block. Goals of 15.0
       and 66.0 mW would pass a partition whose settings, bus, read-back and delay-line
       gates were lost (about 14.9 mW).
     - moderate
     - The goals are 14.0 and 62.0 mW, derived in the specification (Power).
     - The sign-off's power goals at both levels (R38: 12.92 and 57.55 mW on the
       workload at 125 MHz)
   * - P-1
     - Found by the W-chip proof: a double whose first advance closes a W chip, 15 holds
       that keep the flag and run the double spacing down, and a second double on the
       pair that presents the flag give a reflected W chip of 69 pairs at the highest
       ``CODE_STEP``, where the plan and S-1 said 70.
     - minor
     - The specification gives 69 pairs (138 cycles), and every figure derived from 70
       keeps a margin at 69: the 64-stage lag line, the sweep's 128 cycles, the
       delay-line reads' 3 cycles and the waveform thresholds. The dump proofs assume
       69, and the drop-count run counts from 138 cycles.
     - ``make prove-w-chip-pairs`` (69 pairs proved, a tracker with doubles 8 pairs
       apart fails); ``make trace-w-chip-seventy`` (two boundaries 69 pairs apart on
       the unchanged RTL)
   * - GP-1
     - The bad input of the lane dump proof replaced a line that the lag groups' new
       load edge removed, so ``make test-prove-lane-dump`` stopped at its patch and
       never ran the proof.
     - minor
     - The patch now removes the written flag from the tap registers' dump select.
     - ``make test-prove-lane-dump`` (the lane proof fails on it at step 84)
   * - M-1
     - Found by testing: a zenith lead of 512.5 to 523 samples, after a nadir outage of
       some 545 sample periods or a nadir start 13 us late, rounds to an offset of 513
       to 523. The pairer limited it to 512 and did nothing else, so it paired samples 1
       to 11 apart for about 2048 cycles while ``LINK_STATUS`` read aligned, and up to
       three waveforms held those pairs without a slip flag.
     - serious
     - A rounded offset beyond +-512 flushes again at the end of its window and counts
       a timeout (specification, Pairing and alignment).
     - ``zenith_lead`` (nadir outages of 544, 542 and 538 slots at 10, 9 and 8 ns) and
       the third stop of ``late_link`` (nadir 518 samples late); both fail on the
       earlier RTL
   * - M-2
     - Found by reading the crossings: a link reset cleared its FIFO read side at once,
       while the pairer and the register bank, which stay out of that reset, take the
       read side's flops at the next ``core_clk`` edge. Depending on the phase they saw
       a false overflow, took one pair from a FIFO being cleared (``LOST_COUNT`` one
       short), or entered Flush without recording the slip.
     - serious
     - The link reset's copy in core_clk is sampled by two flops, so the read side
       enters reset at a ``core_clk`` edge. The writer is reset only through the read
       side's ready.
     - sign-off ``crossings`` with each reset entry narrowed to what its reason covers
       (12 unlisted crossings on the earlier netlist, none after the fix)
   * - M-3
     - Found by reading the crossings: the core reset cleared the register port's
       reg_clk done synchroniser at once (the first fix of L-3), while ``reg_ack``, the
       request flag and ``reg_rdata``, which stay out of that reset, load on its output.
       At the next ``reg_clk`` edge ``reg_ack`` could rise with a partly loaded word, or
       beside a request that stayed open, so that a master took a second acknowledge
       for its next access.
     - serious
     - The done synchroniser is reset by the bus reset alone. A two-flop synchroniser
       of the core reset pin on ``reg_clk`` holds off the acknowledge (M-5).
     - sign-off ``crossings`` (as M-2); ``resets`` (core reset in each reg_clk cycle of
       a handshake)
   * - M-4
     - The bus reset, sampled by two flops, asserted at the edge at which a handshake
       flop could rise, so the held request (no reset) could load from a flop that was
       being cleared, and ``reg_ack`` could rise as the reset cleared it.
     - moderate
     - Three sampling flops. The second stops capture and acknowledge one edge before
       the third asserts the reset.
     - ``resets`` (register reset in each reg_clk cycle of a write handshake: no
       acknowledge from the third edge); ``make check-bus-reset-capture`` (no capture
       at the third edge, seen by a probe of the request flag)
   * - M-5
     - The fix of M-3 holds off the acknowledge by a synchroniser of the core reset
       pin. While the core reset asserted at once, the pin reached it at the slow
       corner in 2.98 ns and the reset tree reached the core's flops in 2.9 to 3.2 ns,
       so it could see a done flag that the reset cut short too late. Without that
       synchroniser, a done flag still in its own synchroniser acknowledged a write
       during the reset, which the reset then undid (the case of L-3).
     - serious
     - The synchroniser stays. Since M-6 the core logic enters reset a ``core_clk``
       cycle after the pin reaches it, so it sees the pin first.
     - ``resets`` (core reset in each reg_clk cycle of a write and of a read
       handshake); the path delays of the top's layout (record of R55 to R59)
   * - M-6
     - With the core reset asserted at once, a reset that fell just before the
       ``core_clk`` edge that completes a read could clear some of the read data's
       sources before that edge, while the done flag still rose for a fraction of a
       cycle. The done synchroniser could take it, and ``reg_ack`` rise with a partly
       cleared word.
     - serious
     - The core reset is sampled by two flops like the link resets, and the core logic
       enters reset at a ``core_clk`` edge, so the read data loads before any source
       clears.
     - sign-off ``crossings`` (the core reset pin passes only as a synchronised reset;
       the earlier netlist fails it); ``resets`` (core reset in each reg_clk cycle of a
       read handshake)
   * - M-7
     - The interface note asked only for ``core_clk`` to run through a core reset. With
       ``reg_clk`` stopped while a read's done flag was in its synchroniser, and
       started again after the reset, ``reg_ack`` rose at the second edge after the
       restart with the read data that the core had loaded after the reset.
     - moderate
     - The note requires ``reg_clk`` to run through a core reset, as the minimum of 5
       ``reg_clk`` edges already implied.
     - Nothing runs it: the reset run keeps ``reg_clk`` running, as the note requires.
   * - M-8
     - The edge counts of the reset windows, and the pin's lead over a done flag that a
       core reset cuts short, rest on path delays. The constraints bound each path from
       a reset pin to 8 ns but do not hold the difference between the pin's paths to
       the core's and the bus side's first flops.
     - minor
     - The note counts edges from the first edge that the pin's change reaches at the
       first flop. The specification gives the layout's delays (3.15 and 2.73 ns at the
       slow corner), a lead of some 7.5 ns over such a done flag.
     - the path delays of R58's layout (record of R55 to R59); no check holds later
       layouts to them
