R14 to R16: lag count 48 and the outlines redrawn from it
=========================================================

The first synthesis (R1) put the partition at 29,143 cells against the 18,000 of the
first estimate, and the block at about 147,500 placed cells against the stated 82,000.
The lag count is the requirements' size parameter, accepted from 48 to 96 and from 48
to 64 with these memories. R1's area-only trial gave 24,895 cells at 48 lags against
28,658 at 64, so the lag count was set to 48, the value in the range nearest the stated
size. The RTL changed only in the default of ``LAGS``, in every module that takes it;
the reference model, the testbench's waveform length and the generated cases followed.

Counts
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (64 lags)
     - R14 (48 lags)
     - R16 (48 lags)
   * - Partition cells, synthesis (without SRAMs)
     - 29,139
     - 25,307
     - 25,307
   * - Partition registers
     - 4,850
     - 4,258
     - 4,258
   * - Partition cells, routed
     - 33,501
     - 29,077
     - 29,138
   * - Top cells, routed (own logic)
     - about 13,500
     - 14,329
     - 14,144
   * - Partition die (um)
     - 1387.20 x 1065.96
     - 1316.64 x 1009.26
     - 1316.64 x 1013.04
   * - Partition utilization
     - 53.7%
     - 54.5%
     - 54.2%
   * - Top die (um)
     - 3074.24 x 2312.52
     - 2933.12 x 2199.12
     - 2933.28 x 2207.52
   * - Partition setup / hold (sign-off, ns)
     - +1.299 / +0.060
     - +1.493 / +0.066
     - +1.166 / +0.082
   * - Top setup / hold (sign-off, ns)
     - +0.308 / +0.098
     - not run
     - +1.127 / +0.105 (R16b)
   * - Partition power (sign-off, typical)
     - 22.6 mW
     - 19.05 mW
     - 19.17 mW

The partition's outline is now computed by its floorplan script from the synthesized
cell area (see the specification, Sizes). R14 drew it with each halo counted to the
micron, and the rows held 925,643 um2 against 930,256 planned, so the design review of
the change (S-5) had each blocked height rounded up to whole rows. R15 and R16 carry
that, and the top's east and north strips widened to whole sites and rows (S-9).

R15: the scan clock
-------------------

The first top sign-off at 48 lags failed in the shift mode:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/shift/slow_1p08V_125C: -0.12599 ns (at least 0), ref_data[0] to u_ref_rx.sample_q[0]$_DFF_PP0_/D
   FAIL  clocks       16 of 19 items passed
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 4.9165 ns (at most 1.2), u_ref_rx.sample_q[1]$_DFF_PP0_/CLK at 2.019, mean 6.936

The scan clock pin drives the four clock muxes as one net. Repair had buffered it as a
tree whose branch to the core clock mux left from the west link muxes, so the scan
clock reached the core clock mux 6.24 ns after its pin through ten small buffers,
against 1.12 ns in R12. The port budgets count from the mean arrival, which moved to
6.9 ns, and the link capture flops were left 4.9 ns early. The same layout built from
R12's scripts on this machine passed both checks, so the buffering had changed with
the new outline, not with the tools.

The clock tree stage now gives the scan clock one branch per mux, each starting with a
buffer at the pin (R16). The top then failed only the scan clock's port skew, by less:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3787 ns (at most 1.2), u_reg_port.held_wdata[28]$_DFFE_PP_/CLK at 3.974, mean 2.595

The 2.2 mm branch to the register clock mux on the north edge held nine
single-strength repeaters from the global-route repair. These are now eight-fold
buffers that keep their size, and slack, clocks and electrical pass on the top (R16b).

Partition mutants
-----------------

The partition's mutant score stayed 24 of 30 (bar 85%), with the same six survivors
as at 64 lags. Two new runs put the code at the highest ``CODE_STEP`` (2^30 + 2^26):
``delay_step`` with 70-pair W chips while the reflected code doubles, and ``max_rate``
with 75-pair W chips at one pair every two cycles. Neither killed a mutant. A probe of
376 lag-0 dumps found the estimate one cycle after lag 0 in every one, and the dump
queue never above one entry, which is what the survivors need to show. With R8's
better test (a delay-line read meeting a write of its bank, 23 to 24 of 30) these are
three recorded attempts, and the row stays in signoff/pending.

Not run here
------------

R14 ran the partition's sign-off only. R15's top run lost its DRC, LVS, power and IR
items because the partition's sign-off, started beside it, emptied the folder that
holds the partition's report; R16 ran them all. The own checks were not run on R14 to
R16; the whole run that follows does.
