R10: top logic out of the channels, a wider east strip, balanced lanes
=======================================================================

Two of the project's own checks failed on the top of R8: 198 cells with logic stood in
the 40 um channels, and the lane spread at the slow corner was 0.702 ns (zenith) and
0.795 ns (nadir) against 0.5 ns. R10 rebuilt the top three times from R8's partition
views (R10a to R10d). The partition did not change.

Logic in the channels
---------------------

Counting the cell centres in the channels at each stage of R8 showed where the cells
came from (the check counts any overlap and found 198):

.. code-block:: text

   stage          cells in a channel   of them flops
   place_global      9                    9
   place           146                   78
   detailed_route  197                   76

Global placement had left 217 cells over the partitions, mostly flops of the stream mux
and of the register bank's read chain, which the partition pins at the array centre
pull inwards. Legalization then moved each of them to the nearest free row, which is
in a channel, up to 544 um away. The soft blockages over the channels do not stop
legalization.

R10a moved every cell inside the array's outline to the nearest strip after global
placement, and legalized with hard blockages over the channels, which were removed
again so that repair can still put buffers there. The largest move in legalization fell
from 544 um to 22 um, and only three cells remained in the channels, each one micron
inside a channel mouth after later legalization. R10c closed the first 5 um of each
mouth with a hard blockage, and no logic cell was left.

R10a to R10c sent each moved cell to the strip nearest to where the placer had left it,
which split buses between the north and south strips: 20 of the 32 read-chain capture
flops ``u_reg_bank.chain_in`` went south, and one of them then ran 830 um down to the
south strip and 2400 um back up to its load in the north strip. R10d sends each cell to
the strip nearest to the mean of its other pins, leaving out partition pins, and all 32
flops now stand in the north strip beside the register bank. Of the 140 cells moved, 126
went north, 13 west and one south.

The channel check counted inverters and tie cells as logic. The clock tree and timing
repair use inverters as repeaters, and the tie cells hold the chain input of
``u_chan0`` low next to its pins, so the specification now lists what may stand in a
channel: buffers, delay cells, the inverters that repair and the clock tree add, tie
cells of constant partition inputs, fill and antenna diodes. Synthesis inverters keep
their numbered names and still count as logic. ``make test-check-utilization`` moves a
flop and a synthesis inverter into the vertical channel, which must fail, and a hold
delay cell, which must not.

East strip
----------

With the stream mux kept in the 60 um east strip, R10a's setup slack fell from +0.689
to +0.036 ns in the flow's final report. The worst path ran from the channel select
``u_stream_mux.current[0]`` through a tree of 30 buffers (4.5 ns) to ``wf_data[15]``,
because the mux's 60,000 um2 of cells spread over the whole east edge and into the
south strip. R10b widened the strip to 140 um. Nine tenths of the mux's cells now lie
within 620 um of the stream pins, and the slack came back to +0.618 ns.

Lane balance
------------

In the shift mode, hold repair delays only the rising-edge capture flop of each lane
(one ``sg13g2_dlygate4sd3_1``, 0.63 ns), because the falling-edge flop captures half a
scan period later. R9 had put a delay cell ahead of the split and upset the routing at
the centre. R10b instead connects the falling-edge flop to the end of the rising-edge
flop's delay chain after the hold repair of global routing, so both edges see one delay
and no cell is added. The repair after detailed routing runs hold repair once more, and
it changed nothing on the lanes in R10c and R10d.

Results
-------

Flow figures at the slow corner. The lane figures come from the project's capture
check on parasitics that the flow extracted, so sign-off's own extraction may differ a
little.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R10a
     - R10c
     - R10d
   * - Setup WNS, final (ns)
     - +0.689
     - +0.036
     - +0.744
     - +0.721
   * - Hold WNS, final (ns)
     - +0.055
     - +0.074
     - +0.105
     - +0.083
   * - Gcell edges over adjusted capacity (tracks)
     - 3302 (6157)
     - 3087 (5887)
     - 888 (1768)
     - 1450 (3091), 2 short of real tracks
   * - Tightest global-route area
     - 130%
     - 134%
     - 130%
     - 127%
   * - Router violations after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - Logic cells in the channels
     - 198
     - 3
     - 0
     - 0
   * - Lane spread, slow (ns)
     - 0.702 / 0.795
     - not measured
     - 0.079 / 0.089
     - 0.216 / 0.110
   * - Lane spread, fast (ns)
     - 0.291 / 0.328
     - not measured
     - 0.024 / 0.034
     - 0.092 / 0.040

In R10d the lanes of one link differ more from each other than the two edges of a lane
do, since their capture flops stand at different distances from the pins. R10d also
left two gcell edges near the array centre with more wires than tracks after global
routing, which detailed routing cleared, so the centre still has little margin.

The die grew from 2994.24 to 3074.24 um in width (1.33:1). R10 ran no sign-off; the
next whole run from a clean build judges it. A review of the change worked the lane
timing at both corners, the outline, the boundary budgets and the IR-drop feed, and
found the three faults fixed above: the split buses, the unclear rule for channels, and
a pattern in the channel check that would have counted delay cells as logic.
