R1: first synthesis and placement
=================================

The first synthesis of the complete RTL at ``LAGS`` = 64 gave these counts. The
register policy keeps every RTL register, so the counts include the registers that
synthesis would otherwise merge.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Registers
     - Cells (placed)
     - Estimate in the plan
   * - corr_channel
     - 29,143
     - 4,850
     - 31,871
     - 18,000 cells, 3,000 to 3,500 flops
   * - funen_corr, own logic
     - 10,089
     - 2,162
     - 12,232
     - 10,000 cells

A trial synthesis for area alone, with no timing, gave 28,658 cells and 4,727 registers
at ``LAGS`` = 64 and 24,895 cells and 4,167 registers at ``LAGS`` = 48.

Lag count
---------

The partition is well over the 18,000 cells of the first estimate at any lag count
the memories allow (48 to 64, see the specification, Lag count). Going to 48 lags saves
about 13% of the partition and a quarter of the waveform span, and still leaves it
38% over the estimate. The locked sign-off limit gives the partition a planned size of
36,000 cells, which 64 lags meet with room. We therefore keep ``LAGS`` = 64, the
planned value, and record that the partition is 62% over the first estimate. The excess
comes from the flops: 4,850 against 3,000 to 3,500 (design review item DR-7). The lag
bank holds 1,792 accumulator bits, 128 shift-line bits and 240 bits of per-group copies,
the dump path 1,383 and the front end and registers the rest. Neither level was padded
or cut.

Partition outline
-----------------

The placed standard-cell area is 558,824 um2, including the repair buffers of
placement. The clock tree and hold repair are expected to add about 3%. At 54% of the
free rows, the rows must hold about 1,070,000 um2. The four macros with their 20 um
halos take 383,619 um2 of the core. With an aspect ratio of 1.30 this gives a core of
1387.20 x 1065.96 um (row area 1,074,433 um2), on the site grid. Placement reads 52.0%
by the specification's measure.

The top die follows: two partitions, two 40 um channels (39.84 and 39.90 um, to keep the
mirrored pins on the track grid) and the strips (120, 100, 60 and 40 um) give
2994.24 x 2312.52 um, an aspect ratio of 1.295.

Timing at placement
-------------------

With ideal clocks, scan flops, clock gates, 5% OCV and the uncertainties of the limits,
the partition has +1.705 ns of setup slack and the top +0.226 ns. The worst partition
paths run through the loop's shift-and-add multiplier and the reflected carrier NCO.
The worst top path runs from the register port's held address into the delay model's
rate registers. Hold reads -0.697 ns at the 64x64 memory's data inputs before any clock
tree exists; the clock tree and hold repair stages are meant to fix it.
