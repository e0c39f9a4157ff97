R30 and R31: the first 64-lag layouts
=====================================

The derivative returns the partition to 64 lags. Its first synthesis gave 29,603 cells
(without the SRAMs) and 4,850 registers, against 25,745 and 4,258 for release 1.3. The
floorplan script sized the core from that area for 54% utilization at 1.30:1, which
gave 1380.00 x 1062.18 um (281 rows, 2,875 sites) and a die of 1389.60 x 1069.74 um.
The top's floorplan follows the partition's abstract, and came to 3079.20 x 2320.92 um
with the strips and 40 um channels of release 1.3. Both pin tables were moved to the
new outlines by scripts/pin_outline.py, the partition's from its south-east pin
corner and the top's from the middle of each edge. Both levels routed in under three
minutes of wall time between them.

R30: no spares, the top's setup margin
--------------------------------------

R30 (commit 76c98e0) routed both levels without spares, with the lane delay cells
still missing from the top. The partition passed every physical check of the sign-off
command, at +1.250 ns setup and +0.084 ns hold. Its power and IR checks could not run,
because the testbench still expected 48 lags (``BENCH FAIL waveform without wf_last``).

The top passed its physical checks too, but its setup slack was +0.288 ns, under the
0.3 ns that the specification keeps for ECOs:

.. code-block:: text

   Startpoint: u_delay_model.cycle[5]$_DFF_PP0_
   Endpoint: u_delay_model.delay[98]$_DFF_PP0_
      6  232.9977    1.2036    0.7963    4.1331 v _06674_/Y (sg13g2_inv_1)
                                        0.2875   slack (MET)

The flow's own final report had put the same layout at +0.539 ns. The routed repair
aims at 0.5 ns, and the flow's extraction reads the slow corner about 11% below
sign-off's, so a path that ends the flow just over its aim keeps only about 0.29 ns
at sign-off. The top's global-route and routed repairs now keep 0.8 ns in hand.
After that change the flow's final setup of the same netlist rose from +0.539 to
+0.807 ns.

R31: spares and the lane delay cells
------------------------------------

R31 (commit ba05c27 with the flow of e20ce94) added the ``spares`` stage after global
placement at both levels, and the top's lane delay cells at its placement stage. The
sign-off command ran every check but the testbench's, power, IR, the record and the
goals (its design was still at 48 lags in the bench), and the project's own physical
checks ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - R29 (48 lags)
     - R30
     - R31
   * - Partition setup / hold, sign-off (ns)
     - +0.750 / +0.089
     - +1.250 / +0.084
     - +1.287 / +0.054
   * - Top setup / hold, sign-off (ns)
     - +0.705 / +0.086
     - +0.288 / +0.066
     - +0.972 / +0.058
   * - Flat setup / hold, func (ns)
     - +0.705 / +0.086
     - not run
     - +0.971 / +0.053
   * - Partition cells, placed without fill
     - 29,636
     - 33,920
     - 34,390 (405 of them spares and their ties)
   * - Top cells, placed without fill
     - 12,516
     - 12,548
     - 13,189 (162 spares and ties, 16 lane delay cells)
   * - Partition cell area (um2)
     - 511,722
     - 585,028
     - 594,065
   * - Partition utilization (own check)
     - 54.7%
     - 54.1% (flow)
     - 54.6%
   * - core_clk insertion / skew (ns)
     - 2.619 / 0.365
     - not run
     - 2.487 / 0.289, 198 spare flops among the sinks
   * - Lanes, offset from clock (slow, fast)
     - within 0.196 and 0.088 ns
     - no delay cells
     - within 0.28 and 0.11 ns, spread at most 0.090 ns
   * - Worst clock-pin slew (ns)
     - 0.128
     - not run
     - 0.134 (top, reg_clk)

The partition holds 45 clusters on a 9 x 7 grid of 150 um. The 18 other points fall in
a macro or its halo, where no two rows are free. The top's 18 clusters stand on a ring
through the middle of its strips at a pitch of 575 um. The scan check shifted through
both partition chains (2,448 and 2,447 flops, spares among them) and the top's three
(895, 895 and 390) with no bit wrong, and the clock check found every one of the 198
spare flops among core_clk's sinks. The placed netlist's equivalence with the RTL was
proved with the spare flops in it, whose outputs reach only the next flop's scan
input.

The top's global routing keeps an overflow of about 3,200 tracks, most of it where the
four partitions' pin corners meet at the array's centre (R29 kept about 1,900 there).
Detailed routing ended with no violation, and the sign-off command's routing check
passed. DRC with the kit's extra rules and LVS passed on the partition (876 s). The
top's DRC on R31 was stopped after 40 minutes to free the cores for the record run
R32, which ran it on the same layout and passed.

The partition's scan shift estimate gave 14.28 mW in the router's scale and a static
drop of 0.135 mV on VDD and 0.124 mV on VSS, fed only at the top's vias onto its grid.
Unchecked in R31: the testbench, power and IR on the workload, mutants, coverage and
the top's shift power. The record run R32 runs them all.
