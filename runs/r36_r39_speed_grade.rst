R36 to R39: the speed grade at 125 MHz and release 3.0
======================================================

Release 3.0 is release 2.1's function closed at a ``core_clk`` period of 8 ns, in
layouts built again from the RTL. rtl/ took release 2.1's two patches in first
(0cd659a), so the levels ``corr_channel125`` and ``funen_corr125`` replace the ECO
levels of release 2.1, which stays buildable from its commit 63f564b. The testbench is
held as commit e28670e left it, and all twelve runs pass at 8 ns on every RTL change
below.

First layouts at 8 ns
---------------------

The flow runs in about a minute a level here, so each idea was judged on a whole
layout and the sign-off command's timing check (``--only timing``) before it was
committed. These trial layouts were built in scratch folders and have no run number.

At the first placement of the partition (commit 4430d09 with the constraints at 8 ns)
the only failing paths were the 1024x16's read into the estimate register, the path
that the design review's SG-1 is about:

.. code-block:: text

   Startpoint: u_delay_line.g_bank[0].u_sram.u_macro
   Endpoint: u_delay_line.est_value[1]$_DFFE_PP0P_
     7.565    7.565 ^ u_delay_line.g_bank[0].u_sram.u_macro/A_DOUT[1]
                                    -0.335   slack (VIOLATED)

The macro's clock-to-Q alone is 7.53 to 7.57 ns with the 5% derate, which leaves no
room in an 8 ns cycle with 0.24 ns of uncertainty and a scan flop's 0.33 ns of setup.
Once ``make prove-delay-read`` passed, the multicycle of 2 went into the partition's
constraints (951eedd), and the placement's worst setup became +0.732 ns, on the code
generator's step into its chip count. The coherent and power sums followed at +0.74
and +0.77 ns. They met with room and were left in the RTL as they were.

The first routed partition kept +0.464 ns in the flow and +0.293 ns at sign-off, on a
path of the power sum's shift:

.. code-block:: text

   Startpoint: u_dump.u_power.square_q[0]$_DFF_PP0_
   Endpoint: u_dump.u_power.power[17]$_DFF_PP0_
     2   60.2293    0.9267    0.8479    7.3154 ^ _30926_/Y (sg13g2_o21ai_1)
     2   39.0632    0.5492    0.7511    8.0665 v _30927_/Y (sg13g2_a22oi_1)
                                        0.2926   slack (MET)

A one-fold gate drove a 230 um net with 0.93 ns of slew. The repair at global route had
seen 0.83 ns of slack there and left it alone, and sign-off extracts the slow corner
with 12% more capacitance than the flow's estimate. A setup margin of 0.6 ns at the
tree and at global route alone gave +0.298 ns at sign-off. A routed repair with 0.8 ns
in hand, as the top already had, with the nets judged again on extracted wires, gave
+0.687 ns (a9507bd).

The top's first placement at 8 ns met by only 0.035 ns, on the delay model's update
(``cycle[5]`` to ``delay[140]``): a 4:1 channel select, a 42-bit add and the clamp in
one cycle. The update's operands are now registered in the cycle before it, which is
free since a channel is updated once in 32 cycles, with an epoch commit in that cycle
passed on (1b50e99). That took the placement to +0.518 ns. After the strip moves below
the same path fell to +0.20 ns routed in the flow, and its adder now adds the upper half
both ways while the lower half's carry settles (1aa423e), which gave +0.883 ns. The
split adder was shown equal to the plain sum by a SAT proof over all operands (``sat
-prove`` in Yosys, a one-off check), and the same check failed on a copy without the
carry-in. After R39 the same property became ``make prove-delay-sum``, which passes by
k-induction and fails on a patched copy without the carry-in.

Overflow at the pin corners
---------------------------

The top's global routing left about 3,200 tracks over the adjusted capacity in release
2.0. At 8 ns (R36) the router's congestion report held 607 gcell edges with 1,933
tracks over, and 1,473 tracks on 843 edges were left after the repair, all at the
middle of the array and up the vertical channel. We counted the nets whose global
route guides run along the vertical channel through a window of it, and traced each
back through its buffers to the register that drives it:

- In R36's layout, 157 nets ran through the 40 um of the channel just above the
  crossing, against about 140 vertical tracks after the adjustment. 50 were the
  read-back chain (``cfg_rdata_in`` and ``cfg_rdata_out``), 44 the configuration bus
  on its way to the lower partitions, and most of the rest buffered pieces of the same
  nets. The chain ran ``u_chan0`` to ``u_chan3`` and on to the register bank in the
  north strip, so it crossed the middle of the array twice (``u_chan1`` to ``u_chan2``,
  and ``u_chan3`` back up).
- In a trial with the chain already reordered, 121 nets still ran through the channel
  400 um below the north strip. 34 of them were the upper partitions' ``wf_data`` and
  ``wf_last`` on their way to the stream mux. Global placement had left the stream
  mux's word registers for ``u_chan0`` and ``u_chan1`` over the array, and the
  placement stage's strip rule moved them to the nearest strip, the north one, so
  their words climbed the vertical channel and ran along the north strip to the east.

The fixes:

- The stream mux's registers go to the east strip after global placement (b7c7f7a),
  which is also where SG-2 wants the output slice. Alone this left 1,223 tracks.
- The chain runs ``u_chan2``, ``u_chan3``, ``u_chan1``, ``u_chan0`` (ce21f5a) and
  crosses once. Every partition loads or clears its held word on the same strobe and
  the chain is an OR of registers of one depth, so a read returns the same word in the
  same cycle. With both, 901 tracks were left, mostly in the north strip beside the
  register bank.
- With the delay model's split adder the top ended with about 800 fewer cells, most of
  them repair buffers of the north strip, and 174 tracks were left, at the east ports
  where the stream's output slice now sits.

.. image:: ../doc/images/funen_corr_congestion_r36.png
   :width: 480

.. image:: ../doc/images/funen_corr_congestion_r38.png
   :width: 480

The first map is R36's (b6aae04), the second R38's (c26b051), both from the router's
congestion report of the top's first global route. Yellow, orange and red mark gcell
edges 1 to 2, 3 to 5 and 6 or more tracks over. In the middle of the array (the
channels between y 700 and 1600 um) the report fell from 1,736 tracks on 460 edges to
135 on 84, each 1 or 2 over; the whole die fell from 1,933 to 415. What is left at the
middle is the configuration bus and the chain's one crossing on their way to the lower
partitions' pins. Every such edge has free tracks, and detailed routing ends clean, so
we left it; it is listed in the README.

Slew at the top
---------------

R36 failed one sign-off check besides the partition's mutants: electrical, at the top.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 62 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst max_cap3420/A 2.703 ns
       (at most 2.507), max_cap3419/X 2.669 ns (at most 2.507)

A one-fold buffer drove 770 um of the vertical channel. The repair cut wires at 800 um,
so it allowed that, and its 15% slew margin did not cover the sign-off's extraction on
such a long net. Wires are now cut at 500 um at global route and on the routed layout
(da9ed19), and the top's sign-off timing passed with +0.804 ns of setup and +0.041 ns of
hold on a trial layout.

Runs
----

- R36 (b6aae04, ``make signoff`` in the working folder): the first whole run at 8 ns.
  The partition was OPEN but for the record check, whose file still held release 2.1's
  levels. The top failed electrical (above) and levels. Its own checks ran while the
  working folder moved on, and make rebuilt the top under them from newer scripts, so
  they are not counted.
- R37 (da9ed19, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 49
  minutes): both levels OPEN (mutants; levels). Every own check passed but the channel
  check, which found a clock gate of the stream mux 13.4 um inside the horizontal
  channel's east mouth, where legalization after the tree had slid it. The first 25 um
  of that mouth is now closed to cells (c26b051). ``make -k test-own-checks`` on R37's
  build saw every own check fail on its bad input, once the flat check's bad input was
  written for any period (428f3b7).
- R38 (c26b051, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 47
  minutes): the record run. Both levels OPEN, the partition on its mutant row and the
  top on levels, and every own check passed.

.. code-block:: text

   SIGNOFF OPEN corr_channel125 (not signed off): 28 passed; open: mutants; not
     applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN funen_corr125 (not signed off): 29 passed; open: levels; not
     applicable: frozen, rebuilt, faults, record
   own checks passed

Worst paths of R38 at the slow corner (sign-off, func):

.. code-block:: text

   corr_channel125
     u_dump.u_coherent.sum_i[28]    -> u_dump.u_power.partial_high[22]   +0.687
     u_regs.code_step[4]            -> u_dir_pcode.u_step_gate.u_gate    +0.706
     u_dump.u_power.square_q[1]     -> u_dump.u_power.power[7]           +0.707
   funen_corr125
     wf_ready (input, 5.0 ns)       -> u_stream_mux.skid_valid           +0.782
     wf_ready                       -> u_stream_mux.skid_last            +0.783
     wf_ready                       -> u_stream_mux.wf_data[9]           +0.790

The top's worst path is the east input that the design review's SG-2 is about, with
0.78 ns left after its 2.76 ns share.

Before and after
----------------

Release 2.1 at 10 ns (R34) against release 3.0 at 8 ns (R38). Sign-off figures come
from the sign-off command, the rest from our own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R34, 10 ns
     - R38, 8 ns
   * - Setup, slow corner (partition, top, flat func, flat shift)
     - 0, and 0.3 ns kept
     - +1.287, +0.972, +0.971, +4.181 ns
     - +0.687, +0.782, +0.687, +4.317 ns
   * - Hold, fast corner (partition, top, flat)
     - 0
     - +0.054, +0.058, +0.053 ns
     - +0.092, +0.093, +0.088 ns
   * - core_clk insertion, skew, SRAM lead (five placements)
     - 5.1, 0.8 ns
     - 2.487, 0.289, 0.088 ns
     - 2.659, 0.445, 0.132 ns
   * - Forwarded clocks, insertion and skew (slow)
     - 2.7, 0.5 ns
     - 1.470 and 1.633, 0.087 and 0.094 ns
     - 1.573 and 1.624, 0.071 and 0.073 ns
   * - Lanes, largest offset (slow, fast), least setup and hold slack
     - 1.5 ns (aim 1.2), at least 0
     - 0.275, 0.114; 2.785, 3.748 ns
     - 0.248, 0.122; 2.888, 3.776 ns
   * - Clock-pin slew (partition, top)
     - 0.15 ns
     - 0.113, 0.134 ns
     - 0.118, 0.140 ns
   * - Partition utilization, channels
     - 54%, 40 um
     - 54.6%, 39.84 and 39.90 um
     - 54.7%, 39.84 and 39.90 um
   * - Outlines (partition, top)
     - 1,540,000 and 7,400,000 um2
     - 1,486,511 and 7,146,577 um2
     - the same
   * - Placed cells (partition, top)
     - about 82,000 stated in all
     - 34,390 and 13,189
     - 34,853 and 13,757
   * - Spares (partition, top)
     - about 1%
     - 315 (0.92%), 126 (0.96%)
     - 315 (0.90%), 126 (0.92%)
   * - Power on the workload (partition, block)
     - 12.5 and 55 mW at 10 ns; 14.0 and 62.0 mW at 8 ns
     - 12.07, 53.29 mW
     - 12.92, 57.55 mW
   * - Static IR drop, workload (partition, top)
     - 1.5% each
     - passed
     - 0.021%, 0.102%
   * - Scan shift power (partition, top's own, block) and IR (partition, top)
     - reported; 1.5%
     - 16.76, 9.30, 76.35 mW; 0.011%, 0.198%
     - 16.49, 9.73, 75.69 mW; 0.012%, 0.204%
   * - Top global-route overflow (all, middle of the array)
     - none planned
     - about 3,200 tracks
     - 415, 135 tracks (R36: 1,933 and 1,736)
   * - Channel rate
     - 40.9 Msps
     - 40.921 Msps
     - 40.919 Msps
   * - Running writes, landing before ``reg_ack``
     - 2 to 8 cycles at 10 ns, 2 to 10 at 8 ns
     - 2 to 4 cycles
     - 4 to 6 cycles
   * - Mutants (partition, top)
     - 85%
     - 25 and 26 of 30
     - 25 and 26 of 30, the same survivors in the partition
   * - Scan chains, four-state start-up
     - every chain shifts; known outputs
     - 21,760 flops on 11 chains; 277 cycles
     - 21,712 flops on 11 chains; 288 cycles

Not run or not checked: ``make prove-delay-sum`` came after R39 and was run on its own,
not in a whole run; the delay-line proof assumes the writes' spacing
and hold rather than proving them; metal fill and density were not checked; glitch
power is not counted.

Release run
-----------

R39 built commit a80683e from a clean checkout with an empty build folder and ran
``make signoff SIGNOFF_ARGS=--release`` in 44 minutes. The record check passed on both
levels against R38's figures, DRC alone with the kit's extra rules passed on both, every
own check passed and the hand-off was written. The make target failed, as it must
while an open item stands under the release bars:

.. code-block:: text

   SIGNOFF FAIL corr_channel125 (not signed off): 29 passed; failed: mutants; not
     applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL funen_corr125 (not signed off): 30 passed; failed: levels; not
     applicable: frozen, rebuilt, faults
   own checks passed
