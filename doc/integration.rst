Integration notes
=================

Funen-CORR is delivered as a hard block, ``funen_corr``, which holds the channel
partition ``corr_channel`` four times. The chip places ``funen_corr`` as one macro. The
partition's own views come with it, for flat timing and for LVS of the block's inside.
Ports, their timing, the resets and the register map are in the interface note.

Every figure below is from run R29 (commit 7a7e237, release 1.3), ``make signoff`` with
the release bars from a clean checkout. Release 1.2 added clock gating to both levels
for power (specification, Power) and kept the outlines, partition placements and pins
of release 1.1 (specification, Sizes). Release 1.3 makes ``DROP_COUNT`` saturate at
0xFFFF (interface note) by an ECO on release 1.2's routed partition, which added 23
cells beside the counter and kept every released cell, pin and clock buffer, so the
partition's abstract is release 1.2's and only its netlist, timing views, parasitics
and GDS are new. The top is delivered as it leaves its lane window ECO, which added two
delay cells to each link lane of the routed top of release 1.2 and changed nothing
else (specification, Lane window), with the ECO's partition in its four places. Figures that rest on the partition's
abstract or timing view instead of its own layout are marked as estimates.

Views
-----

``make hand-off`` writes the views of both levels into build/hand-off/, one folder a
level. ``make signoff`` builds both levels again, runs the sign-off command and our own
checks, and then the hand-off, which takes the lane capture report from those checks
(``make hand-off`` alone stops if that report is missing). Every view below was made
by R29, the partition's from its database after the drop count ECO and the top's
from its database after the lane window ECO.

.. list-table:: Hand-off views (R29)
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Made from
   * - layout
     - ``NAME.gds``
     - the routed DEF, streamed with the kit's standard-cell and SRAM layouts. The top
       takes each partition whole from the partition's own GDS.
   * - abstract
     - ``NAME.lef``
     - the routed database. The partition's pin antenna areas are checked against its
       routed nets, and its TopMetal1 blockage is taken out between the supply straps,
       so that the top can route over it. The top's abstract blocks every layer over the
       whole outline.
   * - timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - the routed database with the parasitics below, one session for each corner,
       with the func constraints less their driving cells. The arcs include the
       block's own clock trees. The top's view times each partition through the
       partition's own timing view.
   * - netlist
     - ``NAME.v``, ``NAME_pg.v``
     - the routed database. ``NAME.v`` holds filler cells and antenna diodes and no
       supply connections; ``NAME_pg.v`` holds the supply connections, without filler
       cells and diodes, for LVS.
   * - parasitics
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - extraction of the routed layout in the session of each timing view, with the
       capacitance at 1.12, 1 and 0.88 times the nominal rules' (the kit's largest and
       smallest RC, as sign-off takes them). The top's files cover its own nets only.
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the committed constraints of each mode, read on the routed layout at the slow
       corner and written out, so that each port budget names the register clock pin
       that it counts from (``-reference_pin``)
   * - lane capture
     - ``lane_capture.txt`` (top only)
     - our own lane check on the flat design, at the slow and fast corners

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
The SRAMs' fast view is at -55 C. The timing views cover the func mode only.

The committed constraints take their port budgets from the mean clock arrival at the
port registers through a procedure of the sign-off installation. The delivered files
hold the result instead, so they read in any timing tool.

Outlines
--------

.. list-table:: Outlines (R29, um)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Core origin
   * - ``funen_corr``
     - 2933.28 x 2207.52
     - 2923.68 x 2199.96
     - (4.80, 3.78)
   * - ``corr_channel``
     - 1316.64 x 1013.04
     - 1307.04 x 1005.48
     - (4.80, 3.78)

The partitions stand in a 2x2 array, with each copy's pin corner turned towards the
centre.

.. list-table:: Partitions in the top (R29)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_chan0``
     - R0
     - (120.00, 1093.26)
   * - ``u_chan1``
     - MY
     - (1476.48, 1093.26)
   * - ``u_chan2``
     - MX
     - (120.00, 40.32)
   * - ``u_chan3``
     - R180
     - (1476.48, 40.32)

This leaves a vertical channel of 39.84 um and a horizontal one of 39.90 um, a west
strip of 120.00 um, an east strip of 140.16 um, a north strip of 101.22 um and a south
strip of 40.32 um. The channels hold 441 buffers and no logic cells, and the partition
utilization is 54.7% by the specification's measure (our own checks, R29).

Pins
----

Signal pins are 0.2 x 0.72 um shapes that touch the die edge, on Metal3 on the west and
east edges and on Metal4 on the north and south edges. The tables give each edge's pins
in order, from the south end or the west end, with the position of the pin's centre in
um from the south-west corner. Bus bits are not in index order, because the pin placer
put each pin near its own logic.

.. list-table:: Top pin edges (R29)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - west
     - Metal3
     - both links: ``ref_data``, ``dir_data``, ``ref_fclk``, ``ref_rst_n``,
       ``dir_fclk``, ``dir_rst_n``
     - y 687.12 to 1143.24
   * - north
     - Metal4
     - register port: ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_ack``,
       ``reg_rdata``, then ``reg_write``, ``reg_addr`` and ``reg_wdata`` mixed
     - x 762.24 to 2120.64
   * - east
     - Metal3
     - ``wf_data``, ``wf_last``, ``wf_ready``, ``wf_valid``, and ``epoch`` apart
     - y 923.16 to 1222.20
   * - south
     - Metal4
     - ``core_clk``, ``core_rst_n`` and the scan ports
     - x 1.92 to 1570.56

West edge (Metal3, y)::

     687.12 ref_data[1]      687.96 ref_data[3]      700.56 ref_data[2]      702.24 ref_data[0]
     909.72 dir_data[1]      910.56 dir_data[2]      911.40 dir_data[0]      924.84 dir_data[3]
    1103.76 ref_fclk        1118.88 ref_rst_n       1131.48 dir_fclk        1143.24 dir_rst_n

North edge (Metal4, x)::

     762.24 reg_rst_n        767.04 reg_clk          772.80 reg_req          791.04 reg_ack
     803.52 reg_rdata[11]    808.32 reg_rdata[5]     816.00 reg_rdata[3]     816.96 reg_rdata[1]
     817.92 reg_rdata[12]    818.88 reg_rdata[4]     821.76 reg_rdata[2]     831.36 reg_rdata[21]
     834.24 reg_rdata[26]    835.20 reg_rdata[22]    840.00 reg_rdata[25]    846.72 reg_rdata[27]
     847.68 reg_rdata[15]    849.60 reg_rdata[10]    854.40 reg_rdata[0]     855.36 reg_rdata[24]
     861.12 reg_rdata[14]    864.96 reg_rdata[13]    866.88 reg_rdata[31]    869.76 reg_rdata[20]
     873.60 reg_rdata[29]    876.48 reg_rdata[19]    878.40 reg_rdata[18]    882.24 reg_rdata[8]
     889.92 reg_rdata[30]    892.80 reg_rdata[6]     893.76 reg_rdata[17]    894.72 reg_rdata[9]
     895.68 reg_rdata[28]    896.64 reg_rdata[16]    897.60 reg_rdata[23]    898.56 reg_rdata[7]
     921.60 reg_addr[11]     922.56 reg_addr[4]      923.52 reg_addr[6]      924.48 reg_addr[0]
     925.44 reg_addr[8]      926.40 reg_wdata[4]     928.32 reg_addr[5]      930.24 reg_addr[7]
     932.16 reg_wdata[2]     936.96 reg_addr[1]      945.60 reg_addr[9]      946.56 reg_addr[2]
     947.52 reg_write        948.48 reg_addr[10]     949.44 reg_addr[3]      955.20 reg_wdata[20]
     972.48 reg_wdata[10]    973.44 reg_wdata[3]     988.80 reg_wdata[11]   1013.76 reg_wdata[1]
    1171.20 reg_wdata[12]   1187.52 reg_wdata[17]   1260.48 reg_wdata[26]   1301.76 reg_wdata[18]
    1439.04 reg_wdata[23]   1484.16 reg_wdata[15]   1673.28 reg_wdata[5]    1767.36 reg_wdata[9]
    1998.72 reg_wdata[24]   2063.04 reg_wdata[8]    2076.48 reg_wdata[22]   2082.24 reg_wdata[31]
    2088.00 reg_wdata[28]   2091.84 reg_wdata[30]   2092.80 reg_wdata[29]   2099.52 reg_wdata[13]
    2103.36 reg_wdata[6]    2113.92 reg_wdata[25]   2114.88 reg_wdata[21]   2115.84 reg_wdata[19]
    2116.80 reg_wdata[16]   2117.76 reg_wdata[0]    2118.72 reg_wdata[14]   2119.68 reg_wdata[27]
    2120.64 reg_wdata[7]

East edge (Metal3, y)::

     923.16 wf_data[23]      924.00 wf_data[28]      924.84 wf_data[24]      925.68 wf_data[27]
     926.52 wf_data[12]      927.36 wf_data[17]      928.20 wf_data[8]       929.04 wf_data[25]
     929.88 wf_data[1]       930.72 wf_data[11]      931.56 wf_data[9]       932.40 wf_data[7]
     933.24 wf_data[18]      934.08 wf_data[21]      934.92 wf_data[13]      935.76 wf_data[0]
     936.60 wf_data[2]       937.44 wf_data[29]      938.28 wf_data[16]      939.12 wf_data[10]
     939.96 wf_data[26]      940.80 wf_data[5]       941.64 wf_data[20]      942.48 wf_data[6]
     943.32 wf_data[22]      944.16 wf_data[15]      946.68 wf_data[19]      955.08 wf_data[4]
     956.76 wf_data[14]      957.60 wf_data[3]       972.72 wf_last          973.56 wf_data[31]
     977.76 wf_data[30]      981.96 wf_ready         982.80 wf_valid        1222.20 epoch

South edge (Metal4, x)::

       1.92 scan_in[10]        2.88 scan_in[8]         3.84 scan_in[9]        94.08 core_rst_n
     450.24 scan_clk         583.68 test_mode       1433.28 scan_out[4]     1434.24 scan_out[0]
    1435.20 scan_in[4]      1436.16 scan_in[0]      1437.12 scan_in[1]      1438.08 scan_in[5]
    1439.04 scan_out[1]     1440.00 scan_out[5]     1456.80 core_clk        1470.72 scan_out[10]
    1471.68 scan_out[8]     1472.64 scan_out[9]     1473.60 scan_out[6]     1474.56 scan_out[2]
    1475.52 scan_in[6]      1476.48 scan_in[2]      1477.44 scan_in[3]      1478.40 scan_in[7]
    1479.36 scan_out[3]     1480.32 scan_out[7]     1570.56 scan_en

``core_clk`` sits below the vertical channel, 9.84 um west of the die's middle, where
the trunk starts.

The partition has its pins in the south-east corner of its own frame, which the four
copies turn towards the array's centre. The east edge (Metal3) holds ``scan_in``,
``core_clk`` (y 6.30), ``scan_en``, ``scan_out``, ``test_mode`` and ``rst_n`` from y
5.04 to 107.52, and the configuration bus and read-back chain from y 130.20 to 299.88.
The south edge (Metal4) holds ``epoch``, the sample broadcast and the waveform stream
from x 1167.36 to 1202.88. The partition's abstract gives every position.

Power
-----

The top's supply pins are horizontal TopMetal2 straps, 6 um wide, which run from x
4.80 to 2928.48 um, 4.80 um inside each side of the die. There are 39 of each net at a
pitch of 55.42 um, with VDD centred at y = 55.78 + 55.42 k um and VSS at y = 43.78 +
55.42 k um (k = 0 to 38). Six shorter straps reach neither side: VDD at y 14 and 18 um
and VSS at y 26 and 30 um in the south strip, and VSS at y 1074 um in the horizontal
channel. They are joined to the grid through TopMetal1 and need no feed.

The chip's grid must join each of the 78 full straps at both its west and its east
end. The top's IR-drop analysis fed every strap at x 7.8 and 2925.48 um (156 points in
all), and the abstract blocks TopMetal2 over the whole outline, so the chip's feed must
land on the strap ends. The block uses TopMetal2 and every layer below it, which is
every metal layer of the kit, so no chip wiring can pass over it.

Inside, each partition has 26 TopMetal1 straps of each net, 4 um wide at a pitch of
50.16 um, which run the height of its core and which the top's TopMetal2 straps cross.

.. list-table:: Static IR drop (R29)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Fed at
   * - ``funen_corr`` (estimate)
     - 0.138% (1.65 mV)
     - 0.062% (0.74 mV)
     - 1.5%
     - both ends of every full TopMetal2 strap
   * - ``corr_channel``
     - 0.014% (0.17 mV)
     - 0.013% (0.15 mV)
     - 1.5%
     - its TopMetal1 straps

The top's figure is an estimate, because sign-off draws each partition's current from
the power that the partition's own run measured. The two levels' drops add, to 0.15%
on VDD at most, within the 3% of the specification.

Power at the typical corner (1.20 V, 25 C) comes from the sustained workload run of the
testbench at 100 MHz:

.. list-table:: Power at the typical corner (R29)
   :header-rows: 1

   * - Level
     - Power
   * - ``corr_channel``, each
     - 9.40 mW
   * - ``funen_corr``, whole block (estimate)
     - 42.28 mW

The block's total takes the four partitions as 37.60 mW from the partition's own run,
which leaves 4.68 mW for the top's own logic. The clock gates of release 1.2 brought
both figures to under half of release 1.1's (19.46 and 89.88 mW, run R23). The timing
views carry no power.

Clocks
------

The core clock tree reaches every flop and SRAM clock pin in all five placements from
2.253 to 2.619 ns after the ``core_clk`` pin at the slow corner, with 0.365 ns of skew
(limits 5.1 ns and 0.8 ns). The latest sink is a flop of the top's delay model, and
the earliest an SRAM of ``u_chan0``. The partitions' flops lie between 2.345 and 2.490
ns, the top's flops between 2.493 and 2.619 ns, and each partition's SRAMs lead its
flops by at most 0.189 ns. The lead was 0.090 ns in release 1.1 (run R23). It grew
because most of a partition's flops now sit behind a clock gate and arrive about 0.1 ns
later, while the SRAM clock pins are not gated. These figures are from our own check
on the flat design (R29). The chip's clock tree must balance the block's ``core_clk``
pin against its neighbours with this insertion behind the pin. The timing views carry
it as the clock pin's minimum and maximum clock tree path.

The forwarded clocks are used at the pins as they arrive. Each lane has two delay
cells after its input buffer, so that its data delay to the capture flops is close to
its clock's insertion delay at both corners. Every lane and edge lies within 0.196 ns
of its clock, where the block's own aim is 1.2 ns and the specification's window
1.5 ns. In release 1.2 ``ref_fclk`` reaches its capture flops 1.380 to 1.457 ns after
its pin at the slow corner, against 1.523 to 1.589 ns in release 1.1 (run R23), so the
nadir lanes of the rising edge now arrive up to 0.048 ns after their clock.

.. list-table:: Forwarded clocks and lanes (R29)
   :header-rows: 1

   * - Figure
     - ``dir_fclk``, slow
     - ``ref_fclk``, slow
     - ``dir_fclk``, fast
     - ``ref_fclk``, fast
     - Limit
   * - clock insertion (ns)
     - 1.595
     - 1.457
     - 0.670
     - 0.626
     - 2.7
   * - clock skew (ns)
     - 0.091
     - 0.077
     - 0.029
     - 0.027
     - 0.5
   * - data delay to the capture flop (ns)
     - 1.398 to 1.423
     - 1.383 to 1.429
     - 0.582 to 0.592
     - 0.579 to 0.594
     -
   * - data delay less clock insertion (ns)
     - -0.196 to -0.090
     - -0.074 to +0.048
     - -0.088 to -0.050
     - -0.047 to -0.006
     - within ±1.2 (aim), ±1.5
   * - spread over the eight lane-edges (ns)
     - 0.106
     - 0.122
     - 0.038
     - 0.041
     - 0.5
   * - least setup slack (ns)
     - 2.864
     - 2.735
     - 3.120
     - 3.080
     - 0
   * - least hold slack (ns)
     - 3.825
     - 3.947
     - 3.904
     - 3.944
     - 0

Each lane and edge has its own line in the lane capture report. Release 1.0 had the
lanes 1.369 to 1.456 ns ahead of their clocks at the slow corner, and 0.591 to 0.623 ns
at the fast corner (run R21).

The window applies at the block's west pins, so the chip's routes from the pad ring to
those pins may add skew between a lane and its clock. Counting a lane that arrives
later than its clock as positive, the chip may add from -1.30 ns to +1.45 ns at the
slow corner and from -1.41 ns to +1.50 ns at the fast corner before a lane leaves the
1.5 ns window, and from -1.00 ns to +1.15 ns before it leaves the 1.2 ns aim. Each
figure is the window less the largest offset on that side at that corner, rounded
towards zero, and the aim's figures take the worse corner. Capture slack allows more
(2.735 ns later, 3.825 ns earlier), so the window is what binds. The lane capture
report gives each lane's own figure.

Every clock pin is limited to a slew of 0.15 ns in the constraints of both levels. In
R29 the worst clock pin is at 0.116 ns in the partition and 0.128 ns in the top, both
at the slow corner.

Timing
------

.. list-table:: Least slack (R29, ns)
   :header-rows: 1

   * - Analysis
     - Setup, slow
     - Hold, fast
   * - ``corr_channel``, sign-off, func
     - +0.750
     - +0.089
   * - ``funen_corr``, sign-off, func (estimate)
     - +0.705
     - +0.086
   * - flat design, our own check, func
     - +0.705
     - +0.086
   * - flat design, our own check, shift
     - +3.771
     - +0.086

The top's sign-off times each partition through its timing view, so its figures are
estimates. The flat check reads the partition's netlist in all four places, with the
sign-off parasitics of both levels.

Resets
------

The minimum low time of each reset, and what each reset clears on its own, are given
in the interface note (Resets). The resets need no order among themselves. Each is
released through its own domain's synchroniser, and a FIFO's writer leaves reset only
after its read side (see the specification, Sample links). The chip must hold each
reset for its minimum time with its own clock running, as the note states.

Waveform stream
---------------

The packetizer sees one waveform at a time on ``wf_data``: 65 words, the header first
with the channel in bits 31:30, and ``wf_last`` on the last word. While a waveform
streams with ``wf_ready`` high, a word comes every two core cycles, since each
partition sends 16-bit beats. The channels' waveforms come whole, in turn.

With ``wf_ready`` held high and all four channels streaming, the block sustains a
waveform from each channel every 636 core cycles (6.36 us), which is 40.9 million words
a second. That is the worst case, with the four channels completing their waveforms in
the same cycle. Every channel then keeps up without a drop while its waveform period,
(``COH_LEN`` + 1) × (``INC_LEN`` + 1) W chips, is at least 636 cycles:

.. list-table:: Shortest waveform setting without a drop
   :header-rows: 1

   * - Samples
     - W chip
     - One channel (255 cycles)
     - Four channels (636 cycles)
   * - 40.92 Msps, nominal code rate
     - 195.5 cycles
     - 2 W chips
     - 4 W chips
   * - a pair every two cycles, highest ``CODE_STEP``
     - 140 to 150.9 cycles
     - 2 W chips
     - 5 W chips

A shorter period, or ``wf_ready`` held low for longer than the four buffers of a
channel last, drops whole coherent intervals. Each channel counts them in
``DROP_COUNT`` and sets ``STATUS.drop``, and the waveforms that do leave are complete
and correct. For example, four channels completing together every three W chips of
160 cycles (481 cycles) dropped 134 of 438 intervals in each channel, and the block
then sent a waveform from each channel every 700 cycles. The packetizer should
therefore size its buffering and ``wf_ready`` for 260 words every 636 cycles, and
bursts of 65 words at one every two cycles.

These figures come from runs of the testbench on the RTL in the simulator (``make
check-waveform-rate`` and the specification's test plan). The netlists were not run
at these rates.

Test
----

Every flop of the block is a scan flop on one of 11 chains, shifted at 25 MHz on
``scan_clk`` (40 ns). In the shift mode ``test_mode`` and ``scan_en`` are 1, every
clock mux passes ``scan_clk``, every reset synchroniser stays inactive and every clock
gate stays open. In the func mode both must be held at 0. Release 1.2 puts most flops
of both levels behind a clock gate, and every gate is also open while its domain's
reset is asserted. Only the shift mode is constrained, so a capture cycle
(``test_mode`` 1, ``scan_en`` 0) is not timed by the delivered constraints.

.. list-table:: Scan chains (R29)
   :header-rows: 1

   * - Ports
     - Runs through
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``, ``scan_in[1]`` to ``scan_out[1]``
     - ``u_chan0``, its two chains
     - 2,129 each
   * - ``scan_in[2]``, ``scan_in[3]`` to ``scan_out[2]``, ``scan_out[3]``
     - ``u_chan1``
     - 2,129 each
   * - ``scan_in[4]``, ``scan_in[5]`` to ``scan_out[4]``, ``scan_out[5]``
     - ``u_chan2``
     - 2,129 each
   * - ``scan_in[6]``, ``scan_in[7]`` to ``scan_out[6]``, ``scan_out[7]``
     - ``u_chan3``
     - 2,129 each
   * - ``scan_in[8]`` to ``scan_out[8]``
     - the top's core_clk flops, west half
     - 886
   * - ``scan_in[9]`` to ``scan_out[9]``
     - the top's core_clk flops, east half
     - 886
   * - ``scan_in[10]`` to ``scan_out[10]``
     - the zenith, nadir and register-bus segments
     - 390

The 11 chains hold 19,194 flops. Chain 10 passes a lockup latch (``sg13g2_dllrq_1``)
after its zenith segment (``scan_lockup_0``) and after its nadir segment
(``scan_lockup_1``). No chain is inverted, and our own shift simulation passed every
chain in R29. The scan ports are timed in the shift mode with 12.0 ns of input and
output delay against ``scan_clk``.

Memories
--------

Each partition holds two ``RM_IHPSG13_1P_1024x16_c2_bm_bist``, one
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 16 in
the block. Their wrappers tie the pins that the function does not use:

.. list-table:: Tied SRAM pins
   :header-rows: 1

   * - Pins
     - Tied to
     - Effect
   * - ``A_DLY`` (and ``B_DLY`` of the 256x32)
     - 1
     - delay select set on every port
   * - ``A_BM`` (and ``B_BM``)
     - all ones
     - every bit of a word is written
   * - ``A_BIST_EN`` (and ``B_BIST_EN``)
     - 0
     - the functional inputs are selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` (and port B's)
     - 0
     - BIST port idle
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` (and port B's)
     - 0
     - BIST port idle
   * - ``B_WEN``, ``B_DIN`` of the 256x32
     - 0
     - port B only reads
   * - ``B_REN`` of the 256x32
     - ``B_MEN``
     - port B reads whenever it is enabled

The memories are on no scan chain and their BIST inputs are tied off, so the block gives
the chip no memory test access. The memories can be tested only through the block's
function.

Left to the chip
----------------

- Metal fill and the density rules. Both levels hold filler cells but no metal fill,
  and sign-off did not check density at either level. The kit's deck with its extra
  rules (862 rules) found no violation at either level in runs R25 to R29, with the
  partitions taken in the top as checked by their own run. The release bars of the
  sign-off command leave those rules out above 10,000 cells, so in R29 ``make signoff``
  ran DRC alone once more on each level with them.
- Pads, seal ring and the chip's supply grid, with its feed to both ends of every
  TopMetal2 strap.
- The SRAMs' insides. Sign-off DRC and LVS take the kit's SRAMs as black boxes at both
  levels, and the top takes the partitions as black boxes after their own runs.
- Antenna data on the partition's pins. The partition's abstract states the gate and
  diffusion areas of its routed nets, so it holds for the partition as built and for
  nothing routed differently inside it. The top's abstract states those of the routed
  top.
