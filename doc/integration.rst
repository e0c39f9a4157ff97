Integration notes
=================

Funen-CORR is delivered as a hard block, ``funen_corr``, with the channel partition
``corr_channel`` inside it four times. The chip places ``funen_corr`` as one macro. The
partition's own views are delivered too, for flat timing and for LVS of the block's
inside. Ports, their timing and the register map are in the interface note.

Views
-----

``make hand-off`` writes the views of both levels to build/hand-off/, one folder a
level, and ``make signoff`` adds the per-lane capture report.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``NAME.gds``
     - merged with the standard cells, the SRAMs and, at the top, the partition
   * - abstract
     - ``NAME.lef``
     - pins, supply straps and blockages
   * - timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - one session for each corner, with the clock tree inside the arcs
   * - netlist
     - ``NAME.v``
     - the routed netlist, filler cells and antenna diodes included
   * - parasitics
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - extracted from the routed layout
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - one file for each mode
   * - lane capture
     - ``lane_capture.txt`` (top only)
     - data and clock delay of each lane and edge at the slow and fast corners

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C;
the SRAMs' fast view is at -55 C). The timing views were written from constraints
without driving cells, so that the clock pin's driver does not count into every arc.

Outline and pins
----------------

The block is 3074.24 x 2312.52 um. Signal pins lie on Metal3 on the west and east
edges and on Metal4 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um from the south-west corner)
   * - west
     - ``ref_data``, ``ref_fclk``, ``dir_data``, ``dir_fclk``, ``ref_rst_n``,
       ``dir_rst_n``
     - y 804 to 1226
   * - north
     - register port, ``reg_clk``, ``reg_rst_n``
     - x 818 to 2224
   * - east
     - waveform stream, ``wf_ready``, ``epoch``
     - y 1220 to 1276
   * - south
     - ``core_clk`` (x 1527.4), ``core_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - x 2 to 3069

Power
-----

VDD and VSS are horizontal TopMetal2 straps, 6 um wide, across the whole block from x
4.8 to 3069.12 um, 39 of each at a pitch of 58.205 um (VDD at y 55.78 um and VSS at y
43.78 um, plus k times the pitch). Two shorter VSS straps lie over the east half. The
block uses TopMetal1 and every layer below it.

The chip grid must join every strap at both its west and its east end. The block's
static IR drop of 0.138% (VDD) and 0.185% (VSS) was computed with exactly these feed
points, against a budget of 1.5% for the block's own grid. The partitions' drop
(0.025%) comes on top. The block draws about 102 mW at the typical corner in the
sustained workload, of which the four partitions take 22.6 mW each.

Clocks and test
---------------

The core clock tree inside the block reaches every flop and SRAM 2.40 ns after the
``core_clk`` pin at the slow corner, with 0.30 ns of skew. The chip's core clock
tree should balance the block's pin to that figure, which the timing views also
carry. The forwarded
clocks are used at the pins as they arrive, so their board and package delays must
follow the interface note's data windows. The lane capture report gives each lane's
margin at both corners.

In the func mode ``test_mode`` and ``scan_en`` must be held at 0. The 11 scan chains
are 8 of 2,425 flops through the partitions and 3 of 886, 886 and 390 flops in the top.

Left to the chip
----------------

- Metal fill and the density rules. The block holds filler cells but no metal fill,
  and its density was not checked.
- The kit's extra DRC rules on the block as a whole. They pass on the partition.
- Pads, seal ring and the chip's own supply grid.
