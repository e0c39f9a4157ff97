Integration notes
=================

Funen-CORR is delivered as a hard block, ``funen_corr``, which holds the channel
partition ``corr_channel`` four times. The chip places ``funen_corr`` as one macro. The
partition's own views come with it, for flat timing and for LVS of the block's inside.
Ports, their timing, the resets and the register map are in the interface note.

Release 3.0 is release 2.1's function closed at a ``core_clk`` of 125 MHz (8 ns), in
new layouts built from RTL that holds release 2.1's two changes (rate aiding on a
running channel and ``ID`` revision 3). Pins, port names, outline limits and every
budget set outside the block are those of release 2.1. What the chip and its software
see differently is listed under Changes from release 2.1. Release 3.1 keeps release
3.0's RTL and ports (see Changes from release 3.0). Release 3.3 mends three faults of the top's RTL (see
Changes from release 3.2).

Release 2.1 ran at 100 MHz on release 2.0's 64-lag layouts with two metal-only ECOs
(runs R33 to R35). Release 3.0's layouts are new, and the layout figures below
(cells, spares, clock trees, slack, power and scan chains) are theirs, from the record
run R38. The outlines, the partitions' places in the top, the pins and the supply
straps are unchanged from release 2.1. In R38 every check of the sign-off command
passed on both levels but the partition's mutant score, which stands in the project's
pending list (see the README), and the top's check of levels, which follows it.
Our own checks passed on the same layouts. Figures that rest on the partition's abstract or timing view instead of its own
layout are marked as estimates.

Views
-----

``make hand-off`` writes the views of both levels into build/hand-off/, one folder a
level. ``make signoff`` builds both levels again, runs the sign-off command and our own
checks, and then the hand-off, which takes the lane capture report from those checks
(``make hand-off`` alone stops if that report is missing). R38 wrote the hand-off of
both levels.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Made from
   * - layout
     - ``NAME.gds``
     - the routed DEF, streamed with the kit's standard-cell and SRAM layouts, then
       filled with Activ and metal by the kit's fill rules. The partition fills Activ
       and Metal1 to Metal5 in its own top cell and leaves TopMetal1 and TopMetal2,
       which carry the top's straps over it. The top takes each partition whole from
       the partition's filled GDS and fills every layer in its strips and channels.
       The kit's density rules hold on the top with its partitions. The parasitics and
       timing views do not see the fill (release notes, Release 3.2).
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

From release 3.0 the partition's func constraints carry one multicycle path, 2 cycles
for setup and 1 for hold, on the read data of its two delay-line SRAMs
(``u_delay_line.g_bank[0].u_sram.u_macro`` and ``g_bank[1]``) to the estimate register
(specification, W-chip integrator and delay line), and so does its hand-off
``corr_channel.func.sdc``, with a comment above each line that names its proof (``make
prove-delay-read``). A flat analysis of the block with the partitions' netlists
must apply it under each ``u_chan`` instance, because the top's own constraints see
the partitions as timing views and carry no exception inside them. Timed as one cycle,
the read fails at 8 ns in every partition.

Outlines
--------

.. list-table:: Outlines (R38, um)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Core origin
   * - ``funen_corr``
     - 3079.20 x 2320.92
     - 3069.60 x 2313.36
     - (4.80, 3.78)
   * - ``corr_channel``
     - 1389.60 x 1069.74
     - 1380.00 x 1062.18
     - (4.80, 3.78)

Both outlines are unchanged from release 2.1. The partitions stand in a 2x2 array,
with each copy's pin corner turned towards the centre, in the places that they held in
release 2.1.

.. list-table:: Partitions in the top (R38)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_chan0``
     - R0
     - (120.00, 1149.96)
   * - ``u_chan1``
     - MY
     - (1549.44, 1149.96)
   * - ``u_chan2``
     - MX
     - (120.00, 40.32)
   * - ``u_chan3``
     - R180
     - (1549.44, 40.32)

The read-back chain runs from ``u_chan2`` through ``u_chan3``, ``u_chan1`` and
``u_chan0`` to the register bank, so it crosses the middle of the array once. Each
partition still adds its word on an OR chain of the same depth, so a read returns the
same word in the same cycle as in release 2.1.

.. list-table:: Strips and channels of the top (R38, um)
   :header-rows: 1

   * - Space
     - Width
     - Holds
   * - west strip
     - 120.00
     - both links, their FIFOs, the pairer
   * - north strip
     - 101.22
     - register port, register bank, delay model
   * - east strip
     - 140.16
     - stream mux with all its registers, epoch input
   * - south strip
     - 40.32
     - clock entry, resets, scan ports
   * - vertical channel
     - 39.84
     - repeaters only (limit 40)
   * - horizontal channel
     - 39.90
     - repeaters only (limit 40)

The strips and channels keep release 2.1's widths. The first 25 um of the horizontal
channel's east mouth is closed to cells, because the stream mux's registers crowd the
east strip there, and the other three mouths are closed for their first 5 um. The
channels hold 621 buffers and no logic cells, and the partition utilization is 54.7%
by the specification's measure (our own checks, R38). The partition places 34,853
cells and the top 13,757 of its own, with the spares and without filler cells and
SRAMs (sign-off, R38).

Pins
----

Signal pins are 0.2 x 0.72 um shapes that touch the die edge, on Metal3 on the west and
east edges and on Metal4 on the north and south edges. The lists give each edge's pins
in order, from the south end or the west end, with the position of the pin's centre in
um from the level's south-west corner. Bus bits are not in index order, because the pin
placer put each pin near its own logic. Every pin of both levels, with its layer,
shape and place, is unchanged from release 2.1 (R38's routed layouts against R34's).

.. list-table:: Top pin edges (R38)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - west
     - Metal3
     - both links: ``ref_data``, ``dir_data``, ``ref_fclk``, ``ref_rst_n``,
       ``dir_fclk``, ``dir_rst_n``
     - y 743.82 to 1199.94
   * - north
     - Metal4
     - register port: ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_ack``,
       ``reg_rdata``, then ``reg_write``, ``reg_addr`` and ``reg_wdata`` mixed
     - x 835.20 to 2193.60
   * - east
     - Metal3
     - ``wf_data``, ``wf_last``, ``wf_ready``, ``wf_valid``, and ``epoch`` apart
     - y 979.86 to 1278.90
   * - south
     - Metal4
     - ``core_clk``, ``core_rst_n`` and the scan ports
     - x 74.88 to 1643.52

Top, west edge (Metal3, y)::

     743.82 ref_data[1]      744.66 ref_data[3]      757.26 ref_data[2]      758.94 ref_data[0]
     966.42 dir_data[1]      967.26 dir_data[2]      968.10 dir_data[0]      981.54 dir_data[3]
    1160.46 ref_fclk        1175.58 ref_rst_n       1188.18 dir_fclk        1199.94 dir_rst_n

Top, north edge (Metal4, x)::

     835.20 reg_rst_n        840.00 reg_clk          845.76 reg_req          864.00 reg_ack
     876.48 reg_rdata[11]    881.28 reg_rdata[5]     888.96 reg_rdata[3]     889.92 reg_rdata[1]
     890.88 reg_rdata[12]    891.84 reg_rdata[4]     894.72 reg_rdata[2]     904.32 reg_rdata[21]
     907.20 reg_rdata[26]    908.16 reg_rdata[22]    912.96 reg_rdata[25]    919.68 reg_rdata[27]
     920.64 reg_rdata[15]    922.56 reg_rdata[10]    927.36 reg_rdata[0]     928.32 reg_rdata[24]
     934.08 reg_rdata[14]    937.92 reg_rdata[13]    939.84 reg_rdata[31]    942.72 reg_rdata[20]
     946.56 reg_rdata[29]    949.44 reg_rdata[19]    951.36 reg_rdata[18]    955.20 reg_rdata[8]
     962.88 reg_rdata[30]    965.76 reg_rdata[6]     966.72 reg_rdata[17]    967.68 reg_rdata[9]
     968.64 reg_rdata[28]    969.60 reg_rdata[16]    970.56 reg_rdata[23]    971.52 reg_rdata[7]
     994.56 reg_addr[11]     995.52 reg_addr[4]      996.48 reg_addr[6]      997.44 reg_addr[0]
     998.40 reg_addr[8]      999.36 reg_wdata[4]    1001.28 reg_addr[5]     1003.20 reg_addr[7]
    1005.12 reg_wdata[2]    1009.92 reg_addr[1]     1018.56 reg_addr[9]     1019.52 reg_addr[2]
    1020.48 reg_write       1021.44 reg_addr[10]    1022.40 reg_addr[3]     1028.16 reg_wdata[20]
    1045.44 reg_wdata[10]   1046.40 reg_wdata[3]    1061.76 reg_wdata[11]   1086.72 reg_wdata[1]
    1244.16 reg_wdata[12]   1260.48 reg_wdata[17]   1333.44 reg_wdata[26]   1374.72 reg_wdata[18]
    1512.00 reg_wdata[23]   1557.12 reg_wdata[15]   1746.24 reg_wdata[5]    1840.32 reg_wdata[9]
    2071.68 reg_wdata[24]   2136.00 reg_wdata[8]    2149.44 reg_wdata[22]   2155.20 reg_wdata[31]
    2160.96 reg_wdata[28]   2164.80 reg_wdata[30]   2165.76 reg_wdata[29]   2172.48 reg_wdata[13]
    2176.32 reg_wdata[6]    2186.88 reg_wdata[25]   2187.84 reg_wdata[21]   2188.80 reg_wdata[19]
    2189.76 reg_wdata[16]   2190.72 reg_wdata[0]    2191.68 reg_wdata[14]   2192.64 reg_wdata[27]
    2193.60 reg_wdata[7]

Top, east edge (Metal3, y)::

     979.86 wf_data[23]      980.70 wf_data[28]      981.54 wf_data[24]      982.38 wf_data[27]
     983.22 wf_data[12]      984.06 wf_data[17]      984.90 wf_data[8]       985.74 wf_data[25]
     986.58 wf_data[1]       987.42 wf_data[11]      988.26 wf_data[9]       989.10 wf_data[7]
     989.94 wf_data[18]      990.78 wf_data[21]      991.62 wf_data[13]      992.46 wf_data[0]
     993.30 wf_data[2]       994.14 wf_data[29]      994.98 wf_data[16]      995.82 wf_data[10]
     996.66 wf_data[26]      997.50 wf_data[5]       998.34 wf_data[20]      999.18 wf_data[6]
    1000.02 wf_data[22]     1000.86 wf_data[15]     1003.38 wf_data[19]     1011.78 wf_data[4]
    1013.46 wf_data[14]     1014.30 wf_data[3]      1029.42 wf_last         1030.26 wf_data[31]
    1034.46 wf_data[30]     1038.66 wf_ready        1039.50 wf_valid        1278.90 epoch

Top, south edge (Metal4, x)::

      74.88 scan_in[10]       75.84 scan_in[8]        76.80 scan_in[9]       167.04 core_rst_n
     523.20 scan_clk         656.64 test_mode       1506.24 scan_out[4]     1507.20 scan_out[0]
    1508.16 scan_in[4]      1509.12 scan_in[0]      1510.08 scan_in[1]      1511.04 scan_in[5]
    1512.00 scan_out[1]     1512.96 scan_out[5]     1529.76 core_clk        1543.68 scan_out[10]
    1544.64 scan_out[8]     1545.60 scan_out[9]     1546.56 scan_out[6]     1547.52 scan_out[2]
    1548.48 scan_in[6]      1549.44 scan_in[2]      1550.40 scan_in[3]      1551.36 scan_in[7]
    1552.32 scan_out[3]     1553.28 scan_out[7]     1643.52 scan_en

``core_clk`` sits below the vertical channel, 9.84 um west of the die's middle, where
the trunk starts.

The partition has its pins in the south-east corner of its own frame, which the four
copies turn towards the array's centre.

.. list-table:: Partition pin edges (R38, in the partition's own frame)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - east
     - Metal3
     - ``scan_in``, ``core_clk``, ``scan_en``, ``scan_out``, ``test_mode`` and
       ``rst_n`` (y 5.04 to 107.52), then the configuration bus and the read-back
       chain (y 130.20 to 299.88)
     - y 5.04 to 299.88
   * - south
     - Metal4
     - ``epoch``, the sample broadcast and the waveform stream
     - x 1240.32 to 1275.84

Partition, east edge (Metal3, y)::

       5.04 scan_in[0]            5.88 scan_in[1]            6.30 core_clk
      68.04 scan_en             100.80 scan_out[0]         102.48 scan_out[1]
     106.68 test_mode           107.52 rst_n               130.20 cfg_rdata_out[28]
     131.04 cfg_rdata_in[28]    141.12 cfg_rdata_in[26]    141.96 cfg_rdata_out[26]
     149.52 cfg_wdata[25]       152.04 cfg_rdata_in[24]    152.88 cfg_rdata_out[24]
     157.08 cfg_wdata[26]       165.48 cfg_rdata_out[25]   166.32 cfg_rdata_in[25]
     167.16 cfg_wdata[24]       175.56 cfg_wdata[23]       177.24 cfg_rdata_out[27]
     178.08 cfg_rdata_in[27]    185.64 cfg_wdata[27]       186.48 cfg_rdata_in[23]
     188.16 cfg_rdata_out[23]   194.04 cfg_rdata_out[29]   194.88 cfg_rdata_in[29]
     195.72 cfg_wdata[28]       201.60 cfg_rdata_in[22]    202.44 cfg_rdata_out[22]
     205.80 cfg_rdata_in[30]    207.48 cfg_rdata_out[30]   215.04 cfg_rdata_out[21]
     215.88 cfg_rdata_in[21]    216.72 cfg_addr[5]         217.56 cfg_addr[6]
     218.40 cfg_wdata[22]       225.96 cfg_addr[7]         226.80 cfg_rdata_in[31]
     227.64 cfg_rdata_out[31]   231.84 cfg_rdata_out[20]   233.52 cfg_rdata_in[20]
     238.56 cfg_rdata_in[19]    239.40 cfg_rdata_out[15]   240.24 cfg_rdata_in[15]
     241.08 cfg_rdata_out[19]   241.92 cfg_wdata[29]       242.76 cfg_write
     243.60 cfg_wdata[21]       244.44 cfg_wdata[9]        245.28 cfg_rdata_in[18]
     246.12 cfg_wdata[8]        246.96 cfg_rdata_out[18]   247.80 cfg_wdata[7]
     248.64 cfg_wdata[6]        249.48 cfg_rdata_out[12]   250.32 cfg_rdata_out[17]
     251.16 cfg_rdata_in[12]    252.00 cfg_rdata_in[17]    252.84 cfg_wdata[5]
     253.68 cfg_wdata[4]        254.52 cfg_wdata[30]       255.36 cfg_wdata[3]
     256.20 cfg_wdata[31]       257.04 cfg_rdata_out[16]   257.88 cfg_wdata[2]
     258.72 cfg_rdata_in[16]    259.56 cfg_rdata_out[13]   260.40 cfg_rdata_out[10]
     261.24 cfg_rdata_in[13]    262.08 cfg_wdata[20]       262.92 cfg_wdata[1]
     263.76 cfg_rdata_in[10]    264.60 cfg_wdata[19]       265.44 cfg_wdata[18]
     266.28 cfg_rdata_out[0]    267.12 cfg_wdata[17]       267.96 cfg_rdata_in[0]
     268.80 cfg_wdata[16]       269.64 cfg_wdata[15]       270.48 cfg_wdata[14]
     271.32 cfg_wdata[13]       272.16 cfg_rdata_out[14]   273.00 cfg_rdata_in[14]
     273.84 cfg_wdata[12]       274.68 cfg_rdata_out[11]   275.52 cfg_rdata_in[11]
     276.36 cfg_wdata[11]       277.20 cfg_wdata[10]       278.04 cfg_wdata[0]
     278.88 cfg_sel             279.72 cfg_read            280.56 cfg_rdata_out[9]
     281.40 cfg_rdata_out[8]    282.24 cfg_rdata_out[7]    283.08 cfg_rdata_in[2]
     283.92 cfg_rdata_out[2]    284.76 cfg_rdata_out[6]    285.60 cfg_rdata_out[1]
     286.44 cfg_rdata_in[1]     287.28 cfg_rdata_out[5]    288.12 cfg_rdata_out[4]
     288.96 cfg_rdata_out[3]    289.80 cfg_rdata_in[9]     290.64 cfg_rdata_in[8]
     291.48 cfg_rdata_in[7]     292.32 cfg_rdata_in[6]     293.16 cfg_rdata_in[3]
     294.00 cfg_rdata_in[5]     294.84 cfg_rdata_in[4]     295.68 cfg_addr[8]
     296.52 cfg_addr[4]         297.36 cfg_addr[3]         298.20 cfg_addr[2]
     299.04 cfg_addr[1]         299.88 cfg_addr[0]

Partition, south edge (Metal4, x)::

    1240.32 epoch          1241.28 smp_dir_i[0]   1242.24 smp_ref_i[0]   1243.20 smp_ref_i[1]
    1244.16 smp_ref_i[2]   1245.12 smp_ref_i[3]   1246.08 smp_dir_q[0]   1247.04 smp_ref_q[0]
    1248.00 smp_ref_q[1]   1248.96 smp_ref_q[2]   1249.92 smp_ref_q[3]   1250.88 smp_dir_i[1]
    1251.84 smp_slip       1252.80 smp_valid      1253.76 smp_dir_q[1]   1254.72 wf_data[0]
    1255.68 wf_data[10]    1256.64 smp_dir_q[2]   1257.60 smp_dir_i[2]   1258.56 smp_dir_q[3]
    1259.52 smp_dir_i[3]   1260.48 wf_data[11]    1261.44 wf_data[12]    1262.40 wf_data[13]
    1263.36 wf_data[14]    1264.32 wf_data[15]    1265.28 wf_data[1]     1266.24 wf_data[2]
    1267.20 wf_data[3]     1268.16 wf_data[4]     1269.12 wf_data[5]     1270.08 wf_data[6]
    1271.04 wf_data[7]     1272.00 wf_data[8]     1272.96 wf_data[9]     1273.92 wf_last
    1274.88 wf_ready       1275.84 wf_valid

Power
-----

The supply straps of both levels are unchanged from release 2.1. The top's supply pins
are horizontal TopMetal2 straps, 6 um wide, which run from x 4.80 to 3074.40 um,
4.80 um inside each side of the die. There are 39 of each net at a pitch of 58.40 um,
with VDD centred at y = 55.78 + 58.40 k um and VSS at y = 43.78 + 58.40 k um (k = 0 to
38). Two shorter VSS straps, from x 1517.60 to 2976.24 um, lie at y 22.00 um in the
south strip and at y 1130.00 um in the horizontal channel. They reach neither side.
They are joined to the grid through TopMetal1 and need no feed.

The chip's grid must join each of the 78 full straps at both its west and its east
end. The abstract blocks TopMetal2 over the whole outline, so the chip's feed must land
on the strap ends. The block uses TopMetal2 and every layer below it, which is every
metal layer of the kit, so no chip wiring can pass over it.

Inside, each partition has 28 TopMetal1 straps of each net, 4 um wide at a pitch of
50.16 um (VSS at x = 14.80 + 50.16 k um and VDD at x = 22.80 + 50.16 k um in its own
frame, k = 0 to 27). They run the height of its core, and the top's TopMetal2 straps
cross them.

On the workload at the typical corner and 125 MHz the sign-off measured 12.92 mW in
each partition and 57.55 mW for the block, each partition counted at its own figure
(goals 14.0 and 62.0 mW, specification, Power). Release 2.1's layouts drew 12.07 and
53.29 mW at 100 MHz. The sign-off's static IR check passed at both levels, with at
most 0.246 mV (0.02%) in the partition and 1.22 mV (0.10%) in the top's own grid,
against 1.5% at each level.

Our own scan shift estimate (specification, Scan shift power) feeds the partition only
at the top's TopVia2 over its straps and solves it in each of its four placements:

.. list-table:: Partition in scan shift (R38, our own check)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - shift power, router's scale
     - 14.03 mW
     -
   * - shift power, sign-off's scale
     - 16.49 mW
     -
   * - static IR drop, VDD, worst placement
     - 0.141 mV (0.012%)
     - 18 mV (1.5%)
   * - static IR drop, VSS, worst placement
     - 0.143 mV (0.012%)
     - 18 mV (1.5%)

In scan shift the top's own logic draws 9.73 mW and the block 75.69 mW on the
sign-off's scale, and the top's drop is 1.821 mV on VDD and 2.443 mV on VSS (0.152% and
0.204%, limit 1.5%). The timing views carry no power.

Clocks
------

The core clock tree reaches every flop and SRAM clock pin in all five placements from
2.214 to 2.659 ns after the ``core_clk`` pin at the slow corner, with 0.445 ns of skew
(limits 5.1 ns and 0.8 ns). The latest sink is a spare flop in the top's south strip
(``spare_south_16_flop``), and the earliest a delay-line SRAM of ``u_chan0``. The
partitions' flops lie between 2.264 and 2.424 ns, the top's flops between 2.306 and
2.659 ns, and the SRAM clock pins between 2.214 and 2.300 ns. Each partition's SRAMs
lead the mean of its flops by at most 0.132 ns (limit 0.3 ns). All 198 spare flops are
sinks of the tree. These figures are from our own check on the flat design (R38).

The chip's clock tree must balance the block's ``core_clk`` pin against its neighbours
with this insertion behind the pin. The timing views carry each clock pin's insertion
as its minimum and maximum clock tree path. The table gives them for an ideal edge at
the pin (the first point of each table). They rise with the transition at the pin, by
about 0.09 ns at 0.17 ns at the slow corner.

.. list-table:: Clock tree paths in the timing views (R38, ns)
   :header-rows: 1

   * - View, clock pin
     - Slow
     - Typical
     - Fast
   * - ``funen_corr``, ``core_clk``
     - 2.128 to 2.571
     - 1.348 to 1.651
     - 0.911 to 1.145
   * - ``funen_corr``, ``dir_fclk``
     - 1.411 to 1.498
     - 0.888 to 0.949
     - 0.603 to 0.638
   * - ``funen_corr``, ``ref_fclk``
     - 1.463 to 1.545
     - 0.923 to 0.983
     - 0.629 to 0.664
   * - ``funen_corr``, ``reg_clk``
     - 0.636 to 0.742
     - 0.405 to 0.472
     - 0.274 to 0.320
   * - ``corr_channel``, ``core_clk``
     - 1.315 to 1.537
     - 0.857 to 0.979
     - 0.590 to 0.670

The port budgets count from the mean clock arrival at each clock's port registers,
which sign-off measured in R38 at the slow corner:

.. list-table:: Port registers (R38, sign-off, slow corner)
   :header-rows: 1

   * - Level, clock
     - Port registers
     - Mean arrival (ns)
     - Farthest from the mean (ns)
     - Limit (ns)
   * - ``funen_corr``, ``core_clk``
     - 73
     - 2.348
     - 0.064
     - 0.5
   * - ``funen_corr``, ``dir_fclk``
     - 8
     - 1.439
     - 0.057
     - 0.733
   * - ``funen_corr``, ``ref_fclk``
     - 8
     - 1.488
     - 0.056
     - 0.733
   * - ``funen_corr``, ``reg_clk``
     - 79
     - 0.668
     - 0.037
     - 0.6
   * - ``funen_corr``, ``scan_clk`` (shift)
     - 168
     - 2.988
     - 0.513
     - 1.2
   * - ``corr_channel``, ``core_clk``
     - 150
     - 1.563
     - 0.041
     - 0.5

The forwarded clocks are used at the pins as they arrive. Each lane has two delay
cells after its input buffer, placed by the top's own placement stage, so that its data
delay to the capture flops is close to its clock's insertion delay at both corners
(specification, Lane window). Every lane and edge lies within 0.248 ns of its clock,
where the block's own aim is 1.2 ns and the specification's window 1.5 ns. Every lane
arrives ahead of its clock. The nadir lanes lead by the most, because ``ref_fclk``
reaches its capture flops about 0.05 ns later than ``dir_fclk`` at the slow corner.

.. list-table:: Forwarded clocks and lanes (R38, our own check)
   :header-rows: 1

   * - Figure
     - ``dir_fclk``, slow
     - ``ref_fclk``, slow
     - ``dir_fclk``, fast
     - ``ref_fclk``, fast
     - Limit
   * - clock insertion (ns)
     - 1.573
     - 1.624
     - 0.675
     - 0.700
     - 2.7
   * - clock skew (ns)
     - 0.071
     - 0.073
     - 0.033
     - 0.034
     - 0.5
   * - data delay to the capture flop (ns)
     - 1.365 to 1.389
     - 1.375 to 1.397
     - 0.572 to 0.581
     - 0.577 to 0.585
     -
   * - data delay less clock insertion (ns)
     - -0.208 to -0.117
     - -0.248 to -0.175
     - -0.103 to -0.066
     - -0.122 to -0.090
     - within ±1.2 (aim), ±1.5
   * - spread over the eight lane-edges (ns)
     - 0.091
     - 0.073
     - 0.037
     - 0.032
     - 0.5
   * - least setup slack (ns)
     - 2.888
     - 2.934
     - 3.135
     - 3.154
     - 0
   * - least hold slack (ns)
     - 3.818
     - 3.776
     - 3.890
     - 3.871
     - 0

Each lane and edge has its own line in the lane capture report, with the clock's
arrival at that lane's own capture flop.

The window applies at the block's west pins, so the chip's routes from the pad ring to
those pins may add skew between a lane and its clock. Counting a lane that arrives
later than its clock as positive, the chip may add from -1.25 ns to +1.61 ns at the
slow corner and from -1.37 ns to +1.56 ns at the fast corner before a lane leaves the
1.5 ns window, and from -0.95 ns to +1.26 ns before it leaves the 1.2 ns aim. Each
figure is the window less the largest offset on that side at that corner, rounded
towards zero, and the aim's figures take the worse corner. Capture slack allows more
(2.888 ns later, 3.776 ns earlier), so the window is what binds.

Every clock pin is limited to a slew of 0.15 ns in the constraints of both levels. In
R38 the worst clock pin is at 0.118 ns in the partition and 0.140 ns in the flat
design, both at the slow corner, and no pin is over in either mode.

Timing
------

.. list-table:: Least slack (R38, ns)
   :header-rows: 1

   * - Analysis
     - Setup, slow
     - Hold, fast
   * - ``corr_channel``, sign-off, func
     - +0.687
     - +0.092
   * - ``funen_corr``, sign-off, func (estimate)
     - +0.782
     - +0.093
   * - flat design, our own check, func
     - +0.687
     - +0.088
   * - flat design, our own check, shift
     - +4.317
     - +0.088

The top's sign-off times each partition through its timing view, so its figures are
estimates. The flat check reads the partition's netlist in all four places, with the
sign-off parasitics of both levels, and applies the delay line's two-cycle read under
each ``u_chan`` instance (see Views). The figures are at 8 ns, and every setup figure
keeps the 0.3 ns that the specification holds for later fixes (Setup margin).
Release 2.1's layouts kept +1.287 ns in the partition and +0.972 ns at the top, at
10 ns.

Resets
------

The minimum low time of each reset, and what each reset clears on its own, are given
in the interface note (Resets). The resets need no order among themselves. Each reset
takes effect at edges of the clock that samples it (``core_clk`` for the core and link
resets, ``reg_clk`` for the bus reset).
Each is released through a synchroniser, and a FIFO's writer leaves reset only after
its read side (see the specification, Sample links). The chip must hold each reset
for its minimum time with the clocks that the note names running (``core_clk`` and
``reg_clk`` for the core reset).

Waveform stream
---------------

The packetizer sees one waveform at a time on ``wf_data``: 65 words, the header first
with the channel in bits 31:30, and ``wf_last`` on the last word. While a waveform
streams with ``wf_ready`` high, a word comes every two core cycles (16 ns at 125 MHz,
20 ns at 100 MHz), since each partition sends 16-bit beats. The channels' waveforms
come whole, in turn.

With ``wf_ready`` held high and all four channels streaming, the block sustains a
waveform from each channel every 636 core cycles, 5.09 us at 125 MHz and 6.36 us at
100 MHz, which is 51.1 and 40.9 million words a second. That is the worst case, with
the four channels completing their waveforms in the same cycle. Every channel then
keeps up without a drop while its waveform period, (``COH_LEN`` + 1) ×
(``INC_LEN`` + 1) W chips, is at least 636 cycles:

.. list-table:: Shortest waveform setting without a drop
   :header-rows: 1

   * - Samples
     - W chip
     - One channel (255 cycles)
     - Four channels (636 cycles)
   * - 40.92 Msps, nominal code rate, 125 MHz core
     - 244.4 cycles
     - 2 W chips
     - 3 W chips
   * - 40.92 Msps, nominal code rate, 100 MHz core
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
therefore size its buffering and ``wf_ready`` for 260 words every 636 cycles (5.09 us
at 125 MHz), and bursts of 65 words at one every two cycles.

These figures come from runs of the testbench on the RTL in the simulator (``make
check-waveform-rate`` and the specification's test plan), which gave the same cycles
at core periods of 10, 9 and 8 ns. The netlists were not run at these rates.

Delay model
-----------

The processor gives each channel a delay in ``DELAY_NEXT`` (Q18.14 samples) and a
delay rate in ``RATE_NEXT``, which the next epoch strobe takes when ``COMMIT`` is set
(interface note, Top registers). ``RATE_NEXT`` counts 2^-22 samples per update, and the
delay model updates every 128 core cycles, so the scale of the rate follows the core
clock:

.. list-table:: Scale of ``RATE_NEXT``
   :header-rows: 1

   * - Core clock
     - Update
     - One LSB
   * - 125 MHz (release 3.0)
     - 1.024 us
     - 0.23283 samples/s
   * - 100 MHz (release 2.1)
     - 1.28 us
     - 0.18626 samples/s

Software therefore sets ``RATE_NEXT`` to the rate in samples per second times
2^29 / *f*, rounded, where *f* is the core clock in Hz. A value computed for release 2.1
moves the delay 25% too fast in release 3.0. ``ID`` reads the same in both releases,
so software must take the core clock from the chip, not from ``ID``. ``DELAY_NEXT``
and the running delay keep their scale.

Rate aiding
-----------

From release 2.1 the processor may write ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF``
while a channel runs, for example once per epoch strobe, to steer the code and carrier
rates between restarts (specification, Rate aiding). A write takes effect whole from
one pair, which comes 2 to 10 core cycles (16 to 80 ns) before ``reg_ack`` rises at
125 MHz, and 2 to 8 (20 to 80 ns) at 100 MHz, while the links deliver samples, so the
processor may take the new rate as in force once the acknowledge has returned. The
change of ``CODE_STEP`` since the channel's last restart is bounded. The product *N* δ
must stay below 7 samples, where *N* is the number of holds and doubles since the
restart and δ the largest relative difference of a step since then from the present
one. A channel that took a delay of *D* samples after its restart may change its step
by less than 7 / *D* of itself, which is 4.3 × 10^-5 at the largest delay and 100
times the change within one X1 epoch. A larger change needs a restart, and
``CODE_STEP`` stays at most 2^30 + 2^26. Every other setting still changes only while
the channel is stopped. Release 2.0 must not be driven this way, since there a
``CODE_STEP`` write in the cycle of a doubling pair splits the double over two steps.

Test
----

Every flop of the block is a scan flop on one of 11 chains, shifted at 25 MHz on
``scan_clk`` (40 ns). In the shift mode ``test_mode`` and ``scan_en`` are 1, every
clock mux passes ``scan_clk``, every reset synchroniser stays inactive and every clock
gate stays open. In the func mode both must be held at 0. Most flops of both levels sit
behind a clock gate, and every gate but the register port's read-data gate is also
open while its domain's reset is asserted.
Only the shift mode is constrained, so a capture cycle (``test_mode`` 1, ``scan_en`` 0)
is not timed by the delivered constraints.

.. list-table:: Scan chains (R38)
   :header-rows: 1

   * - Ports
     - Runs through
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``, ``scan_in[1]`` to ``scan_out[1]``
     - ``u_chan0``, its two chains
     - 2,433 and 2,432
   * - ``scan_in[2]``, ``scan_in[3]`` to ``scan_out[2]``, ``scan_out[3]``
     - ``u_chan1``
     - 2,433 and 2,432
   * - ``scan_in[4]``, ``scan_in[5]`` to ``scan_out[4]``, ``scan_out[5]``
     - ``u_chan2``
     - 2,433 and 2,432
   * - ``scan_in[6]``, ``scan_in[7]`` to ``scan_out[6]``, ``scan_out[7]``
     - ``u_chan3``
     - 2,433 and 2,432
   * - ``scan_in[8]`` to ``scan_out[8]``
     - the top's core_clk flops, west half
     - 931
   * - ``scan_in[9]`` to ``scan_out[9]``
     - the top's core_clk flops, east half
     - 931
   * - ``scan_in[10]`` to ``scan_out[10]``
     - the zenith, nadir and register-bus segments
     - 390

The 11 chains hold 21,712 flops. The spare flops are among them: 45 in each
partition's two chains (20 and 25) and 18 in chains 8 and 9 (10 and 8). Chain 10
passes a lockup latch (``sg13g2_dllrq_1``) after its zenith segment
(``scan_lockup_0``) and after its nadir segment (``scan_lockup_1``). No chain is
inverted, and our own shift simulation passed every chain in R38. The scan ports are
timed in the shift mode with 12.0 ns of input and output delay against ``scan_clk``.

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in metal alone
(specification, Spare cells). A cluster holds seven spares and two tie cells, all named
after the cluster (``spare_7_4_nand2``, ``spare_7_4_tielo`` and so on):

.. list-table:: A spare cluster (R38)
   :header-rows: 1

   * - Cell
     - Kind
     - Pins as built
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - ``nand2``, ``nor2``
     - A and B on the cluster's low net, output open
   * - ``sg13g2_a21oi_1``
     - ``aoi21``
     - A1, A2 and B1 on the low net, output open
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - ``inv``, ``buf``
     - A on the cluster's high net, output open
   * - ``sg13g2_mux2_1``
     - ``mux2``
     - A0, A1 and S on the high net, output open
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - D and RESET_B on the high net, CLK on core_clk, SCE on ``scan_en``, SCD and Q in
       a chain
   * - ``sg13g2_tielo``
     - ``tielo``
     - drives the low net (``spare_*_low``), seven pins
   * - ``sg13g2_tiehi``
     - ``tiehi``
     - drives the high net (``spare_*_high``), seven pins

The gates and tie cells are dont_touch. A fix cuts the inputs that it uses from their
tie net and wires the output. The spare flops are on ``core_clk`` and behind no clock
gate. In the partition they hang on the ``core_clk`` pin's net, and in the top on the
output of the core clock mux, both ahead of the tree, which balanced them with the
other flops. They are also in the scan chains, so a flop taken into use keeps its clock
and its place in its chain, and the chain lengths above stay as they are. Its D and
RESET_B must be cut from the high net before they are wired.

Release 2.1 used three spares on release 2.0's layouts, and the rest stayed free for
later fixes. Release 3.0 builds the same changes from its RTL and leaves every spare
free.

.. list-table:: Spares in use (release 2.1)
   :header-rows: 1

   * - Level
     - Spare
     - Use
   * - partition
     - ``spare_8_3_nand2``
     - NAND of the reflected code's double and the inverted ``CODE_STEP`` write
       strobe
   * - partition
     - ``spare_8_3_inv``
     - the new double, to the four gates that the old one drove
   * - top
     - ``spare_north_5_mux2``
     - bit 0 of the ID word, high on an access of ``ID``

The partition holds 45 clusters, on a 150 um grid centred on its core where no macro
or halo stands. The top holds 18, on a ring through the middle of its four strips at a
pitch of 575 um, and none in a channel. That is 315 spares and 90 tie cells in the
partition, and 126 spares and 36 tie cells in the top. The spares are under 1% of each
level's placed cells. The tables give each cluster's centre as the spares stage placed
it, in um from the level's south-west corner (each level's spare report, R38), and
every cluster stands where it stood in release 2.1. Legalization then moved some of a
cluster's cells by a few sites or rows, so each cluster's centre in the routed layout
lies within 6 um of its point.

.. csv-table:: Spare clusters of the partition (R38, in the partition's own frame)
   :header: "Cluster", "x (um)", "y (um)"
   :widths: 40 30 30

   ``spare_7_0``, 1144.56, 86.94
   ``spare_8_0``, 1294.80, 86.94
   ``spare_0_1``, 94.80, 238.14
   ``spare_1_1``, 244.56, 238.14
   ``spare_2_1``, 394.80, 238.14
   ``spare_3_1``, 544.56, 238.14
   ``spare_4_1``, 694.80, 238.14
   ``spare_7_1``, 1144.56, 238.14
   ``spare_8_1``, 1294.80, 238.14
   ``spare_0_2``, 94.80, 385.56
   ``spare_1_2``, 244.56, 385.56
   ``spare_2_2``, 394.80, 385.56
   ``spare_3_2``, 544.56, 385.56
   ``spare_4_2``, 694.80, 385.56
   ``spare_5_2``, 844.56, 385.56
   ``spare_6_2``, 994.80, 385.56
   ``spare_7_2``, 1144.56, 385.56
   ``spare_8_2``, 1294.80, 385.56
   ``spare_0_3``, 94.80, 536.76
   ``spare_1_3``, 244.56, 536.76
   ``spare_2_3``, 394.80, 536.76
   ``spare_3_3``, 544.56, 536.76
   ``spare_4_3``, 694.80, 536.76
   ``spare_5_3``, 844.56, 536.76
   ``spare_6_3``, 994.80, 536.76
   ``spare_7_3``, 1144.56, 536.76
   ``spare_8_3``, 1294.80, 536.76
   ``spare_0_4``, 94.80, 687.96
   ``spare_1_4``, 244.56, 687.96
   ``spare_2_4``, 394.80, 687.96
   ``spare_3_4``, 544.56, 687.96
   ``spare_4_4``, 694.80, 687.96
   ``spare_5_4``, 844.56, 687.96
   ``spare_6_4``, 994.80, 687.96
   ``spare_7_4``, 1144.56, 687.96
   ``spare_8_4``, 1294.80, 687.96
   ``spare_0_5``, 94.80, 835.38
   ``spare_1_5``, 244.56, 835.38
   ``spare_2_5``, 394.80, 835.38
   ``spare_3_5``, 544.56, 835.38
   ``spare_4_5``, 694.80, 835.38
   ``spare_7_5``, 1144.56, 835.38
   ``spare_8_5``, 1294.80, 835.38
   ``spare_7_6``, 1144.56, 986.58
   ``spare_8_6``, 1294.80, 986.58

The partition's table is in its own frame. In the top, a point (x, y) of it lies at
(X + x, Y + y) in ``u_chan0`` (R0), (X + 1389.60 - x, Y + y) in ``u_chan1`` (MY),
(X + x, Y + 1069.74 - y) in ``u_chan2`` (MX) and (X + 1389.60 - x, Y + 1069.74 - y) in
``u_chan3`` (R180), where (X, Y) is the copy's lower-left corner from the table of
partitions above. For example, ``spare_0_1`` of ``u_chan3`` is at (2844.24, 871.92).

.. csv-table:: Spare clusters of the top (R38)
   :header: "Cluster", "x (um)", "y (um)"
   :widths: 40 30 30

   ``spare_west_0``, 62.16, 328.86
   ``spare_west_1``, 62.16, 903.42
   ``spare_west_2``, 62.16, 1477.98
   ``spare_west_3``, 62.16, 2052.54
   ``spare_north_4``, 418.80, 2271.78
   ``spare_north_5``, 993.84, 2271.78
   ``spare_north_6``, 1568.88, 2271.78
   ``spare_north_7``, 2143.92, 2271.78
   ``spare_north_8``, 2718.96, 2271.78
   ``spare_east_9``, 3006.48, 1984.50
   ``spare_east_10``, 3006.48, 1406.16
   ``spare_east_11``, 3006.48, 831.60
   ``spare_east_12``, 3006.48, 257.04
   ``spare_south_13``, 2665.20, 22.68
   ``spare_south_14``, 2090.16, 22.68
   ``spare_south_15``, 1515.12, 22.68
   ``spare_south_16``, 940.56, 22.68
   ``spare_south_17``, 365.52, 22.68

Memories
--------

Each partition holds two ``RM_IHPSG13_1P_1024x16_c2_bm_bist``, one
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 16 in
the block. At 64 lags every word of the 64x64 and the 256x32 is used. The SRAMs keep
the places and orientations that they had in release 2.1.

.. list-table:: SRAMs in the partition (R38, in the partition's own frame)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower-left corner (um)
   * - ``u_dump.u_coherent_memory.u_macro``
     - 64x64
     - R0
     - (4.80, 1001.60)
   * - ``u_delay_line.g_bank[0].u_sram.u_macro``
     - 1024x16
     - R0
     - (829.44, 729.50)
   * - ``u_dump.u_wave_memory.u_macro``
     - 256x32
     - MX
     - (4.80, 3.78)
   * - ``u_delay_line.g_bank[1].u_sram.u_macro``
     - 1024x16
     - MX
     - (747.84, 3.78)

Their wrappers tie the pins that the function does not use:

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

Changes from release 3.2
------------------------

Release 3.3 keeps release 3.2's pins, port names, outlines, registers, ``ID`` and
budgets, and the partition is unchanged. The top is laid out again. What the chip and
its software see differently:

- The core reset takes effect at the second ``core_clk`` edge after ``core_rst_n``
  falls, as the link resets do, instead of at once. ``reg_ack`` may rise at the first
  two ``reg_clk`` edges after the fall, for an access that the core completed before
  its logic entered reset, and does not rise from the third until the reset ends
  (interface note, Register port).
- The bus reset is sampled by three flops on ``reg_clk``, and the register port neither
  captures nor acknowledges at the edge that asserts it (interface note, Resets).
- A link reset takes effect at a ``core_clk`` edge. What it does is unchanged.
- A measured alignment offset beyond 512 samples either way flushes the pairer again
  at the end of its window and counts a timeout, where release 3.2 paired at the
  limited offset (specification, Pairing and alignment).

The layout figures elsewhere in these notes are release 3.0's (R38). Release 3.3's top
layout differs, and its figures are in the README and the run record of R55 to R59:
``core_clk`` reaches the top's flops and SRAMs with up to 2.911 ns of insertion and
0.470 ns of skew, and the hand-off's timing views carry each clock pin's insertion.

Changes from release 3.0
------------------------

Release 3.1 changes nothing at the ports against release 3.0. Pins, port names,
outlines, registers and every budget are the same. Its specification states two things
that software should know:

- Where software breaks the ``CODE_STEP`` bound (see Rate aiding), kept reads of the
  delay line take stale words, and those sweeps lose the reflection's correlation. The
  channel flags nothing until the replica's delay is again at least one sample.
- The reflected code's W chips can be 69 pairs long at the highest ``CODE_STEP``, one
  less than the earlier specification said. This changes no figure that software uses.

The layout figures in these notes are release 3.0's (R38). Release 3.1's top layout
differs, and its figures are in the README and the run record of R40 to R47.

Changes from release 2.1
------------------------

Release 3.0 keeps release 2.1's function, registers, pins and port names, and the
budgets of every port in ns. What the chip and its software see differently:

- ``core_clk`` runs at 125 MHz (8 ns), with the same insertion and skew limits behind
  the pin (5.1 and 0.8 ns).
- ``RATE_NEXT`` keeps its units of 2^-22 samples per update, but an update of 128
  core cycles takes 1.024 us instead of 1.28 us, so one LSB is 0.23283 samples/s (see
  Delay model). A rate written for release 2.1 moves the delay 25% faster, and
  software must scale it by 0.8.
- The pairer's alignment window of 2048 core cycles reaches 670 samples instead of 838
  (specification, Pairing and alignment).
- Register accesses take 4 ``reg_clk`` cycles from the capture edge to ``reg_ack``
  for the top and 5 for a channel write, and a channel read 9 or 10 (interface note,
  Register port).
- A running write lands 2 to 10 core cycles before ``reg_ack`` rises (see Rate
  aiding).
- The sustained waveform rate is 51.1 million words a second with all four channels
  streaming (see Waveform stream).
- The partition's constraints carry a multicycle path on the delay line's read data,
  which a flat analysis must apply under each ``u_chan`` instance (see Views).
- The power goals are 14.0 mW a partition and 62.0 mW for the block.
- The layouts are new, with release 2.1's outlines, pins and supply straps, and the
  figures above are theirs (R38).

Changes from release 2.0
------------------------

Release 2.1 keeps release 2.0's pins, outlines and abstracts, and its
layouts differ only in the nets of the two ECOs (see Spare cells). What the chip sees
differently:

- ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF`` may be written while a channel runs (see
  Rate aiding), and a pair in the cycle of a ``CODE_STEP`` write no longer doubles.
- ``ID`` reads 0x464E4003, revision 3.

Changes from release 1.3
------------------------

Port names, directions, widths, clocks and budgets are those of release 1.3. What the
chip sees differently:

- A waveform is a header and 64 power words, for lags 0 to 63. The partition sends it
  as 130 beats of 16 bits, with ``wf_last`` on the 130th, and the top as 65 words of 32
  bits, with ``wf_last`` on the 65th. Release 1.3 sent 49 words.
- ``ID`` reads 0x464E4002: bits 31:16 are the block code (0x464E), bits 15:8 the lag
  count (0x40) and bits 7:0 the revision (2). Release 1.3 read 0x464E4301.
- The partition's abstract is new. Its outline grew from 1316.64 x 1013.04 um to
  1389.60 x 1069.74 um, and every pin keeps its layer, its order and its distance from
  the south-east corner, so the east-edge pins keep their y and the south-edge pins
  moved 72.96 um east.
- The top's outline grew from 2933.28 x 2207.52 um to 3079.20 x 2320.92 um. Every pin
  keeps its layer, its order and its distance from the middle of its edge, so the west
  and east pins moved 56.70 um north and the north and south pins 72.96 um east. The
  supply straps moved to the new pitch of 58.40 um.

Release 1.3's two ECOs are gone from the main line. The lane delay cells of its lane
window ECO are now placed by the top's own placement stage, and ``DROP_COUNT``
saturates at 0xFFFF in the RTL instead of through the drop count ECO. Each level is
therefore delivered as one layout built from its own RTL.

Left to the chip
----------------

- Fill and density around the block. Both levels' GDS carry Activ and metal fill (see
  Views), and the kit's density rules pass on the top with its partitions (sign-off
  DRC). The partition alone breaks the global TopMetal1 and TopMetal2 minimums, whose
  shapes over it are the top's, so it is judged only inside the top. Fill and density
  outside the block are the chip's.
- Pads, seal ring and the chip's supply grid, with its feed to both ends of every full
  TopMetal2 strap.
- The SRAMs' insides. Sign-off DRC and LVS take the kit's SRAMs as black boxes at both
  levels, and the top takes the partitions as black boxes after their own runs.
- Antenna data on the partition's pins. The partition's abstract states the gate and
  diffusion areas of its routed nets, so it holds for the partition as built and for
  nothing routed differently inside it. The top's abstract states those of the routed
  top.
