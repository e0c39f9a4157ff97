R32 and R33: the derivative's record and release runs
=====================================================

R32 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit 57e7bb4
with an empty build folder, on 15 cores, in 46 minutes. It rebuilt both levels from the
RTL as R31 had built them, judged ``corr_channel64`` while the top was built, then
``funen_corr64``, ran every own check of that commit and wrote the hand-off. Its
figures equal R31's, and the sign-off command wrote them to runs/signoff.csv. R33 is
the release run of 2.0 at commit fe33708, which adds the four proofs and the record to
R32's design.

.. code-block:: text

   R32  corr_channel64
   OPEN  mutants      1 of 2 items passed, 657 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 4 set aside)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN corr_channel64 (not signed off): 28 passed; open: mutants
   R32  funen_corr64
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 727 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN funen_corr64 (not signed off): 29 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R28)
     - Release 2.0 (R32)
   * - Partition setup / hold, sign-off (ns)
     - +0.750 / +0.089
     - +1.287 / +0.054
   * - Top setup / hold, sign-off (ns)
     - +0.705 / +0.086
     - +0.972 / +0.058
   * - Flat setup func / shift, hold (ns)
     - +0.705 / +3.771, +0.086
     - +0.971 / +4.181, +0.053
   * - core_clk insertion / skew (ns)
     - 2.619 / 0.365
     - 2.487 / 0.289
   * - Lanes within (slow, fast, ns)
     - 0.196, 0.088 (by ECO)
     - 0.275, 0.114 (by the top's own stages)
   * - Worst clock-pin slew (ns)
     - 0.128
     - 0.134
   * - Power, partition / block (mW, workload)
     - 9.40 / 42.28
     - 12.07 / 53.29
   * - Power in scan shift, partition / top's own / block (mW)
     - not measured
     - 16.76 / 9.30 / 76.35
   * - Partition / top die (um2)
     - 1,333,806 / 6,475,270
     - 1,486,511 / 7,146,577
   * - Cells placed, partition / top
     - 29,636 / 12,516
     - 34,390 / 13,189
   * - Mutants, partition main / control
     - 26 / 18 of 30 / 20
     - 25 / 18 of 30 / 20
   * - Mutants, top main / control
     - 27 / 20 of 30 / 20
     - 26 / 20 of 30 / 20

Every own check passed in R32: flat timing in both modes at both corners, the clock
trees with the 198 spare flops among core_clk's sinks, the lanes at both corners,
clock-path slew, utilization (54.6%) and channels, scan shift through all 11 chains,
four-state start-up (control outputs known 277 cycles after reset), the drain index
proof, the drop count saturation run (0xFFFF at 98.914 ms, held, cleared by a write),
the waveform rate runs and the scan shift power and IR drop of both levels.

Mutant survivors
----------------

The partition's draw at 64 lags left five survivors in the main draw and two in the
control draw. The top's draw met its bar with four survivors.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Survivor
     - Change
     - Why no legal input shows it
   * - partition 4
     - ``u_delay_line.write_waiting`` stuck at 1
     - A write then goes in every cycle that no read of its bank takes, at the held W
       chip address with the held estimate, so it stores the value that the word
       already holds. Before a run's first estimate it writes a word that the run
       writes again before it reads it, because reads lag the direct path's writes:
       the reflected tracker's offset starts at 0 and grows by one sample a pair, and
       reads before lock are not kept (Delay target, Channel start).
   * - partition 16
     - ``estimate_valid`` set on a restart
     - One extra write of the held estimate at its held address, as for survivor 4.
   * - partition 7
     - ``est_held`` inverted in its clear
     - The flag is then set after each take of an estimate, with the held copy equal
       to it, and the next lag 0's arrival clears it before lag 0 reaches the head.
       ``make prove-lag0-estimate`` proves that lag 0 reaches the head one cycle after
       it arrives, always with its estimate, so the held copy is never taken.
   * - partition 21, 36
     - group 3's OR of earlier lanes' sums (bit 3 of Q, bit 6 of I) stuck at 0
     - That input is nonzero only if two lanes of one group dump on one pair.
       ``make prove-lane-dump`` proves that at most one lane of a group, and one
       group, dumps at a time.
   * - partition 99, 102 (control)
     - ``est_hold`` loads on the wrong condition; ``!found`` forced in the drain
     - covered by the same two proofs
   * - top 7
     - ``u_chan0`` ``select_keep`` stuck at 1
     - The one unkept read of a run is the discarded first sweep after lock, whose
       estimate a kept lag 0 never takes (``make prove-lag0-estimate``).
   * - top 8
     - ``u_chan1`` ``edge_index`` bit 0 inverted at every loop clock
     - ``dll_edge`` takes the index only at the twelfth loop clock after its load, so
       twelve inversions leave it unchanged (``make prove-edge-count``).
   * - top 15
     - ``u_chan2`` ``group_dump_taken[7]`` stuck at 1
     - A group's dump is taken in the cycle that it is offered unless a lower group
       holds one too. ``make prove-lane-dump`` proves that one group at most holds a
       dump, so the stuck flag only confirms a take that happens anyway, or one of a
       group that holds nothing.
   * - top 21
     - ``u_chan3`` queue entry 1 never loaded by a push
     - Outside a restart's cycle a lag enters only entry 0 (``make prove-queue-single``).

The proofs run by k-induction on smtbmc with z3 from reset, under the specification's
input rules: a pair at most every second cycle, W chips of at least 70 pairs, and
configuration writes not in adjacent cycles. Each has a patched copy of the RTL on
which its named check fails (``make test-prove-…``).

.. list-table::
   :header-rows: 1

   * - Proof
     - Invariant
     - Induction length
     - Time
   * - ``prove-lane-dump``
     - one lane of a group and one group dump at a time
     - 12 steps
     - 4 s
   * - ``prove-queue-single``
     - a lag enters only entry 0 outside a restart's cycle, one lag in the queue
     - 20 steps
     - 39 s
   * - ``prove-lag0-estimate``
     - lag 0 finds its estimate at the head, ``est_held`` never 1
     - 20 steps
     - 41 s
   * - ``prove-edge-count``
     - ``dll_edge`` loads only at the twelfth loop clock after the index
     - 8 steps
     - 1 s

The 70-pair rule is assumed as the specification states it, not proved from
``CODE_STEP`` and the double spacing.

A third attempt looked for a legal test of the partition's five survivors in probe
runs on the sign-off command's own mutated netlist (each mutant chosen in turn), with
the stream compared against the unmutated RTL's: restarts at every phase of a W chip
(150 trials, a core reset at its minimum length in every eighth), restarts while a
delay-line write waited behind a read, and runs at the highest code rate with delays
of 8 and 160 samples with the loop on and up to 2047 W chips. No survivor changed an
output. Monitors over all twelve runs found no kept read of a word that survivor 4 or
16 would rewrite, no lag 0 at the head with ``est_held`` set, and no pair on which two
lanes of one group dump. Survivors 4 and 16 did change the stream in one probe, where
``CODE_STEP`` was raised while the channel ran, so that the reflected code reached a
W boundary in the same pair as the direct code. The interface note allows settings in
use to change only while a channel is stopped, so that is no legal test. The probes
were scratch runs and are not part of the testbench. Survivors 4 and 16 rest on the reasoning in
the table. With 25 of 30 against a bar of 26, the partition's row stands in
signoff/pending, and the top's check of levels stays open with it.

At 64 lags the lag bank's 3-bit drain index addresses exactly its eight groups, so the
drain proof's bad input, an index one past the found group, wraps into range there.
Its bad-input case is now built at 48 lags, where it fails as before.
