R34 and R35: rate aiding and release 2.1
========================================

Release 2.1 lets the processor write ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF``
while a channel runs (specification, Rate aiding). The testbench gained 21 running
writes in its existing runs: 12 in ``max_rate`` (all three registers in all four
channels while they dump), 8 in ``dll`` (W boundaries, dumps and plain pairs) and one
in ``delay_step`` (a ``CODE_STEP`` write in the cycle of a pair on which a double is
due). The bench finds each write's landing pair from the register port and the pair
timeline, and ``make check-rate-writes`` compares every landing with the partitions'
ports.

Cases on release 2.0's RTL
--------------------------

Before any fix, the sign-off command's bench ran the twelve runs on release 2.0's RTL
(``signoff run signoff/corr_channel64.toml --only lock,design,bench`` at commit
ae8b6c0, whose rtl/ is release 2.0's). Three of its 15 items failed:

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 48 s
     fail run/test=resets: BENCH FAIL ID after a nadir reset: address 000 reads
       464e4002, expected 464e4003
     fail run/test=registers: BENCH FAIL ID 464e4002: revision 2, expected 3
     fail run/test=delay_step: BENCH FAIL segment 0 channel 3 waveform 2 word 2
       (hypothesis 15 of 16, outcomes 0): expected 0000001e, got 0000001b, after:
       WRITE 0 channel 3 CODE_STEP = 43a00000 in cycle 17407: landing pair 6053 in
       cycle 17409, a pair in the write's cycle ...

The first two expect release 2.1's ``ID`` and show only that the revision changed.
``max_rate`` and ``dll`` passed with their running writes. ``delay_step`` failed
because its ``CODE_STEP`` write came in the cycle of a pair on which the reflected
code doubled. The first advance of the double took the old step and the second, a
cycle later, the new one, so the reflected NCO mixed two values while the direct NCO
took one (design review, RA-2). The reflected code's phase then parted from the
model's, and channel 3's third waveform differed in its lag powers.

Fix
---

The reflected tracker no longer doubles on a pair that comes in the cycle in which
``CODE_STEP`` loads. The double is made at the next pair on which one is due, so both
advances of every double take one value (eco/rate_write.patch, with ``chan_regs``
giving the tracker the write strobe). ``ID``'s revision goes to 3
(eco/id_revision.patch). rtl/ stays at release 2.0, from which make rebuilds the base
layouts, and make applies the patches to a copy for the ECO levels' syntheses,
equivalence and testbench. With both patches every run passes, and the workload gives
40.921 Msps.

Both changes are metal-only ECOs on release 2.0's routed databases, each a scripted
stage that names its spares, checks that they are still tied and open, rewires them,
destroys the wires of the touched nets and routes them again with every cell locked.

.. list-table:: Spares used
   :header-rows: 1

   * - Level
     - Spare
     - Cluster and distance
     - Use
   * - partition
     - ``spare_8_3_nand2``
     - ``spare_8_3``, 29.0 um from the doubling gate and its loads
     - NAND of the double and the inverted ``CODE_STEP`` write strobe
   * - partition
     - ``spare_8_3_inv``
     - ``spare_8_3``
     - the new double, driving the four loads of the old one; the gate that synthesis
       built again for the spacing count reads the NAND
   * - top
     - ``spare_north_5_mux2``
     - ``spare_north_5``, 71 um from bit 0's register and the ``ID`` select
     - bit 0 of the read word, 1 on an access of ``ID``, so ``ID`` reads 0x464E4003

R34
---

R34 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit
ae8b6c0 with an empty build folder, on 15 cores, in 53 minutes. It rebuilt release
2.0's routed databases of both levels, ran both ECO stages to GDS, judged
``corr_channel64-eco`` while the top's ECO was built, then ``funen_corr64-eco``, and
ran every own check and the hand-off. The sign-off command wrote its figures to
runs/signoff.csv. A first R34 at commit 409f7a5, whose ECO stages searched for the
nearest free spares instead of naming them, gave the same verdicts and figures but
was cut off by a restart of the machine during the own checks, and its record was
lost. The stages now name the spares that the search had found.

.. code-block:: text

   R34  corr_channel64-eco
   PASS  frozen       5 of 5 items passed, 165 s
   OPEN  mutants      1 of 2 items passed, 673 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
           equivalent, 4 set aside)
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN corr_channel64-eco (not signed off): 29 passed; open: mutants
   R34  funen_corr64-eco
   PASS  frozen       5 of 5 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 592 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN funen_corr64-eco (not signed off): 30 passed; open: levels

Every sign-off figure of both levels equals release 2.0's in R32 (setup, hold, power,
area, wire length within its last digit), except the synthesized cell counts of the
patched RTL (29,512 against 29,603 in the partition, 8,520 against 8,527 in the top),
which the ECO levels use only for equivalence. The ECO stages' own timing gave the
paths through the new gates these slacks:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - partition, through ``spare_8_3_inv`` (``cfg_addr_q[8]`` to ``u_tracker.offset[4]``)
     - +2.879
     - +0.354
   * - top, ``ID`` bit 0 (``u_reg_port.access_address[2]`` to ``u_reg_bank.access_rdata[0]``)
     - +3.059
     - +0.490
   * - level, worst path, sign-off
     - partition +1.287, top +0.972
     - partition +0.054, top +0.058

Every own check passed in R34, with release 2.0's figures: flat timing +0.971 ns
(func) and +4.181 ns (shift) of setup and +0.053 ns of hold; ``core_clk`` insertion
2.487 ns and skew 0.289 ns; lanes within 0.275 ns (slow) and 0.114 ns (fast);
clock-pin slew 0.113 ns in the partition and 0.134 ns in the top; utilization 54.6%;
channels 39.84 and 39.90 um; scan shift through all 11 chains; control outputs known
277 cycles after reset; the five proofs; the drop count saturation and waveform rate
runs; scan shift power 16.76 mW a partition and 76.35 mW for the block, with 0.011%
and 0.198% of static IR drop. ``make check-rate-writes`` found all 21 landings at the
partitions' ports where the bench put them, 2 to 4 core cycles before the ``reg_clk``
edge at which ``reg_ack`` rose (the specification allows 2 to 8):

.. code-block:: text

   delay_step.log: channel 3 004 at the ports in cycle 17407, landing pair 6053,
     a pair in the cycle, reg_ack 3 cycles after the landing pair; the bench agrees
   landing pair 2 to 4 core cycles before the reg_clk edge at which reg_ack rises

R35
---

R35 is the release run of 2.1: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout at commit 63f564b, which adds R34's record and a change to make's defaults
for a bare shell, with an empty build folder, on 15 cores, in 52 minutes. The
release bars fail every open item and leave the kit's extra DRC rules out above
10,000 cells, so make ran DRC alone on both levels again with them.

.. code-block:: text

   R35  corr_channel64-eco
   PASS  frozen       5 of 5 items passed, 160 s
   FAIL  mutants      1 of 2 items passed, 527 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 525 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL corr_channel64-eco (not signed off): 30 passed; failed: mutants
   R35  funen_corr64-eco
   PASS  mutants      2 of 2 items passed, 603 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL funen_corr64-eco (not signed off): 31 passed; failed: levels
   DRC alone with the extra rules
   PASS  drc          3 of 3 items passed, 908 s   (corr_channel64-eco)
   PASS  drc          3 of 3 items passed, 757 s   (funen_corr64-eco)

The record check found every recorded figure equal to R34's at both levels. Every own check
passed, and ``make test-own-checks`` on R35's build saw each fail on its bad input.

Frozen check
------------

Both levels are judged with ``[frozen]`` from release 2.0's routed database, keeping
the base layers, pins, pin order, outline and ports. No item is excepted, since no
spare's change touches what these items compare, and the check fails an exception
that matches no change.

.. list-table:: Frozen figures (R34, equal in R35)
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Moved
     - Resized
     - Nets rerouted
   * - ``corr_channel64-eco``
     - 0
     - 0
     - 0
     - 0
     - 9
   * - ``funen_corr64-eco``
     - 0
     - 0
     - 0
     - 0
     - 4

The partition's nine are the seven nets that the stage rewired (the old double
``_01930_``, the write strobe ``_03281_``, the comparator's net ``_00998_``, the new
``eco_doubling_n`` and ``eco_doubling``, and the cluster's two tie nets) and two that
the router moved aside to reach them (``_06079_`` and the clock net
``clknet_2_0_0__00183_``). The top's four are bit 0's former next-state net
``_05281_``, now into the MUX, the MUX's output ``id_revision_next`` to the register,
the buffered ``ID`` select ``net1654`` and the cluster's high tie net. The sign-off
command proved both ECO netlists equal to the patched RTL (``equiv``, 6 of 6 items at
each level), and its ``rtl`` check passed on both (7 of 7 and 6 of 6 items).

Mutants
-------

The sign-off command drew its mutants from the patched RTL. The draws and their
outcomes are release 2.0's (run record of R32 and R33).

.. list-table::
   :header-rows: 1

   * - Level
     - Main draw
     - Control draw
     - Survivors
   * - ``corr_channel64-eco``
     - 25 of 30 (bar 26)
     - 18 of 20
     - main 4, 7, 16, 21, 36; control 99, 102
   * - ``funen_corr64-eco``
     - 26 of 30 (bar 26)
     - 20 of 20
     - main 7, 8, 15, 21

Each survivor's cause is that of release 2.0, given in the record of R32 and R33: 4
(``u_delay_line.write_waiting`` stuck at 1) and 16 (``estimate_valid`` set on a
restart) only rewrite a delay-line word with the value that it holds, or one that the
run writes again before it reads it; 7 (``est_held`` inverted in its clear) is undone
before lag 0 reaches the head (``make prove-lag0-estimate``); 21 and 36 (group 3's
lane OR) matter only if two lanes of one group dump on one pair (``make
prove-lane-dump``); the top's 7, 8, 15 and 21 rest on ``prove-lag0-estimate``,
``prove-edge-count``, ``prove-lane-dump`` and ``prove-queue-single``. The proofs now
leave the reflected tracker's ``CODE_STEP`` write free in every cycle and still hold.

The running writes came from the specification, and none was aimed at a survivor.
They did not show 4 or 16. A running change of ``CODE_STEP`` moves the replica's
delay away from the offset by *N* δ samples at most, and within the specification's
bound the delay line's read still comes after the write of its estimate, so a
rewritten word is never read before the run writes it again. A scratch probe of
release 2.0 that raised ``CODE_STEP`` past that bound did show both (record of R32
and R33), which is no legal input. With 25 of 30 against 26, the partition's row stays
in signoff/pending under its new key, ``corr_channel64-eco:mutants``.

Not run or not checked
----------------------

- Metal fill and density, at both levels, as in release 2.0.
- The drop count saturation, waveform rate and landing runs ran on the patched RTL,
  not on the ECO netlists. Those rest on the sign-off command's equivalence and its
  gate-level runs of the twelve.
- The ECO stages' timing of the new paths is their own estimate. The sign-off
  command times the whole level.
- The proofs assume W chips of at least 70 pairs. That follows from the double
  spacing and is not proved, and the bound on ``CODE_STEP``'s change is a rule for
  software that the design does not enforce.
