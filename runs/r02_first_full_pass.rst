R2 to R8: first full pass to GDS
================================

These runs took both levels from placement through the clock tree, routing, fill and
GDS, and wrote the partition's abstract and timing views for the top. The partition
routed at the first try. The top needed five attempts, and sign-off then found misses
that the flow's own reports had not shown.

Top global routing
------------------

R1 of the top stopped in global routing (GRT-0116) with a hot spot of 304% in the
vertical channel below the array centre, where 599 nets crossed 429 tracks. The
partition's abstract blocked all of TopMetal1 over each copy, so every top net between
the strips and the centre had to squeeze through the 40 um channels. The abstract now
keeps only the TopMetal1 supply straps as pins and obstructions, and the top routes
over the partitions on TopMetal1.

R2 still overflowed in the east strip, because the stream pins sat at the south-east
corner (393 nets over 315 tracks). They moved to the middle of the east edge, next to
the stream mux, in R3, which routed with no overflow on real tracks.

Clock tree
----------

With a buffer every 160 um along the trunk, the tree builder put the top's flops at
5.2 ns of insertion, over the 5.1 ns limit. Without that setting the partition's flops
arrive at 1.20 to 1.38 ns and its SRAM clock pins at 1.14 to 1.25 ns (7 levels), and
the top's trunk reaches the partition pins at 0.54 to 0.60 ns, which matches the top's
own flops at 1.93 to 2.19 ns.

.. list-table:: core_clk tree, slow corner
   :header-rows: 1

   * - Setting
     - Partition flops
     - Partition pins (top)
     - Top flops
   * - buffer every 160 um
     - 1.87 to 1.98 ns
     - 1.81 to 2.00 ns
     - 3.71 to 3.80 ns
   * - tree builder's default
     - 1.26 to 1.39 ns
     - 0.66 to 0.73 ns
     - 2.54 to 2.64 ns

Sign-off findings and fixes
---------------------------

The first sign-off runs on R3 failed these items, which R4 to R8 fixed:

- ``port_buffers``: 33 partition outputs (``cfg_rdata_out`` and others) and 127 top
  ports met logic with no buffer. The flow now buffers the ports at placement.
- ``hold/shift``: 27 endpoints at -1.144 ns (slow) from ``write_gray`` to the pointer
  synchronisers. In the shift mode the link trees are 1.7 ns shorter than the core tree,
  and the D-pin hold check of a scan flop holds whatever SCE selects. Hold repair now
  reads the shift mode beside the func mode from the clock tree on, and delay cells sit
  behind the link clock muxes.
- ``port_skew/shift``: a scan clock arrival 1.295 ns from the mean at the link capture
  flops (limit 1.2 ns), fixed by the same delay cells.
- ``rtl``: the design description called the partition's reset synchronous, but the
  partition uses it asynchronously. The description now says so.
- ``structure`` and ``crossings`` of the top: the lockup latches and the 355 crossings
  had no entries. They are now listed by scheme and pass.

.. list-table:: Sign-off before and after (slow corner)
   :header-rows: 1

   * - Item
     - R3
     - R8
   * - partition setup / hold
     - +1.394 / +0.074 ns
     - +1.299 / +0.060 ns
   * - top setup / hold
     - +0.318 / -1.144 ns (shift)
     - +0.397 / +0.057 ns
   * - port buffers
     - 33 and 127 ports without
     - pass
   * - partition DRC, LVS, antenna, IR drop
     - not run
     - pass (DRC 862 rules, no marker)

Still open after R8: the partition's mutant check (24 of 30 after a better test, see
signoff/pending), the run record file, the top's LVS of the partition inside it (the
partition's report was written in a build folder outside the project), and the top's
DRC, which had not finished when this was written. The project's own checks on R8 pass
for flat timing (func and shift, slow and fast), the core_clk tree (2.359 ns insertion,
0.400 ns skew, SRAM clock pins 0.110 ns early), utilization (53.7%), channel widths and
scan shift (2 and 11 chains). They fail for the lane spread at the slow corner (0.702
and 0.795 ns against 0.5 ns, because the rising-edge capture flops see 0.6 ns more data
delay than the falling-edge ones) and for 20 logic cells in the channels.
