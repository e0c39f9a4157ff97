R9: a delay cell ahead of each lane's capture flops
===================================================

The per-lane capture report of R8 (the project's own check) showed the rising-edge
capture flops 0.6 ns further from their pin than the falling-edge ones:

.. code-block:: text

   lane         edge capture flop                      data   clock  offset
   dir_data[0]  rise u_dir_rx.sample_i[0]$_DFF_PP0_   0.733   1.298  -0.565
   dir_data[0]  fall u_dir_rx.sample_q[0]$_DFF_PP0_   0.110   1.353  -1.244
   FAIL dir_fclk spread 0.702 ns, limit 0.5
   FAIL ref_fclk spread 0.795 ns, limit 0.5

The path report named the cause: hold repair had put an ``sg13g2_dlygate4sd3_1``
(0.63 ns) on the branch to each rising-edge flop alone. In the shift mode the scan
clock reaches those flops 1.3 ns after the pins, against an input delay of 0 ns, while
the falling-edge flops capture half a period later and need nothing.

R9 put one delay cell on each lane after its input buffer, ahead of the split to both
flops, so that both edges see the same data delay. The top then failed global routing
(GRT-0232, 141% near (1540.8, 950.4) um, in the vertical channel below the array
centre). The same flow without the change routed again from a clean build, so the
top's routing at the centre, where all partition pins meet, has little margin, and a
small change of placement can tip it. The change was taken back. The lane spread stays
in signoff/pending, and the next attempt should first give the centre more room (pins
spread along the channel edges, or a lower density next to the pin corner) before
balancing the lanes.
