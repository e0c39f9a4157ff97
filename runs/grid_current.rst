Supply grid current and static drop on release 3.1's layouts
============================================================

These figures are from the routed layouts of release run R47 (commit d602f39), whose
layouts equal those of R46 (ebb44e8). No layout was changed for them.

Method
------

``make grid-corr_channel`` and ``make grid-funen_corr`` solve VDD and VSS of each level
with the router's grid analysis, which writes the current of every wire piece and
via. The sources, the partition feed and the 1.5% drop limit of each level are those of
the scan shift analysis (specification, Scan shift power). The top is fed at the
sign-off's strap ends. A partition is fed only at the routed top's TopVia2 vias onto
its TopMetal1 stripes, once for each of the four placements. Each partition at the top
draws the partition's own table, so the top's TopMetal2 straps and TopVia2 vias over
the partitions carry the partitions' current.

``scripts/grid_current.py`` then divides each current by the width of the widest
special wire, via enclosure or macro supply pin that holds both ends of the piece, or by
the cuts behind a via connection, and compares it with the technology LEF's
``DCCURRENTDENSITY AVERAGE`` of the layer. It fails where a piece is over its limit,
where a layer carries current but has no limit read, and where a piece or via cannot be
placed on the layout.

The analysis splits a via array into runs of columns (or rows), each joined at its
centre. In the partition, the 1 x 10 Via1 to Via3 arrays under the TopMetal1 stripes
are two connections of five cuts, the 1 x 4 TopVia1 arrays two of two, and the SRAM
grid's Via4 arrays two of up to 20. Every via of the top is one connection (two cuts
in the rail stacks, two to six in the TopVia2 arrays). The check counts the cuts in
the same way::

    CUTS VDD_u_chan0 Via1: 2918 vias as 5836 connections of 5 to 5 cuts, 29180 cuts in all
    CUTS VDD_top TopVia2: 4507 vias as 4507 connections of 2 to 6 cuts, 26594 cuts in all

Limits
------

The limits are read from the platform's technology LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The SG13G2 Process Specification (section 2.15, Maximum Current Densities, and note A.v)
gives these figures for less than 0.01% failures in 11 years at 105 C. The timing
corner is 125 C, so at that temperature the lifetime is shorter than 11 years. The
figures are averages for DC current. The check covers the supply nets only. Signal and
clock nets, whose currents are bidirectional and whose RMS and peak limits the LEF does
not state, are not checked. The same table limits narrow wires to a current (0.36 mA
for Metal1 up to 0.36 um, 0.6 mA for Metal2 to Metal5 up to 0.3 um), which the LEF
does not state either. The grid's pieces of those widths lie in the via enclosures of
the partition's rail stacks and carry at most 0.0013 mA.

Results
-------

The tables with glitches (``build/power/LEVEL/glitch``) did not exist when this check
was first run, so ``make grid-corr_channel`` and ``make grid-funen_corr`` at their default
have not been run. The figures below come from two tables of the same layouts:

- ``final``, the zero-delay workload estimate (``make power-LEVEL STAGE=final``): 12.876 mW
  a partition, 56.609 mW for the block
- ``shift``, the scan shift estimate: 16.489 mW a partition, 75.535 mW for the block

Worst ratio of current to limit on each layer (VDD or VSS, whichever is worse):

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Workload
     - Scan shift
     - Place of the workload's worst (um)
   * - partition
     - Metal1
     - 0.046
     - 0.012
     - VSS rail at (1218.64, 343.98), fed as u_chan0
   * - partition
     - Via1 to Via4
     - 0.007
     - 0.003
     - VDD rail stack at (423.06, 695.52)
   * - partition
     - Metal5
     - 0.010
     - 0.005
     - VDD at (1275.87, 15.12)
   * - partition
     - TopVia1
     - 0.005
     - 0.002
     - VDD at (1276.80, 15.12)
   * - partition
     - TopMetal1
     - 0.001
     - 0.000
     - VDD stripe at (1276.80, 7.19)
   * - top
     - Metal1
     - 0.035
     - 0.032
     - VDD rail at (298.68, 2260.44), north strip
   * - top
     - Via1 to Via4
     - 0.039
     - 0.042
     - VDD rail stack at (1527.60, 997.92), vertical channel
   * - top
     - TopVia1
     - 0.011
     - 0.012
     - same stack
   * - top
     - TopMetal1
     - 0.003
     - 0.005
     - VSS strap at (2974.24, 37.80), south strip
   * - top
     - TopVia2
     - 0.004
     - 0.006
     - VSS at (2974.24, 1130.00), east strip
   * - top
     - TopMetal2
     - 0.007
     - 0.011
     - VSS strap end at (3046.40, 43.78), east edge
   * - top, over the partitions
     - TopMetal2
     - 0.006
     - 0.008
     - VSS strap at (124.96, 2146.18)
   * - top, over the partitions
     - TopVia2
     - 0.002
     - 0.002
     - VSS at (2938.28, 43.78)

Metal2 to Metal4 of the partition carry at most 0.003 of their limit. The highest
ratio of either level is below 0.05, so no strap was widened or added.

Static drop on the same tables, against 18 mV (1.5% of 1.2 V) at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Workload (mV)
     - Scan shift (mV)
   * - partition
     - VDD
     - 0.359
     - 0.141
   * - partition
     - VSS
     - 0.307
     - 0.143
   * - top
     - VDD
     - 2.544
     - 2.298
   * - top
     - VSS
     - 2.428
     - 2.782

Checks of the check
-------------------

``make test-grid-current`` runs the check of the top's last analysis on three bad
inputs, and each fails. On the workload's currents:

- the VDD TopMetal2 strap at y = 931.78 um drawn 0.01 um wide::

      FAIL VDD TopMetal2 ratio 4.1725 in VDD_top at (16.800, 931.780) um on wire: 0.6676 mA over 0.01 um, limit 16 mA/um

- every current multiplied by 50::

      FAIL VDD Via1 ratio 1.9231 in VDD_top at (1527.600, 997.920) um on via: 1.5385 mA over 2 cuts, limit 0.4 mA/cut

- a technology LEF without Metal1's limit::

      FAIL VDD_top: Metal1 has no DC current limit read from the technology LEF (1888 pieces not judged)

``make ir-shift-corr_channel``, ``make ir-shift-funen_corr`` and ``make test-ir-shift``
still pass on the renamed scripts, with the same drops as before.

Open
----

- The tables with glitches must still be run: ``make grid-corr_channel
  grid-funen_corr test-grid-current``. A layer would need about 20 times the workload's
  current before it reached its limit.
- The sign-off command's own current files (``ir/NET.current.csv``) come from OpenROAD's
  analysis, which splits vias and wires differently and feeds a partition over its
  whole pins. They are not read by the check.

Outcome
-------

At the power with glitches, on release 3.2's layouts (R53), the worst ratios are 0.048
in the partition and 0.056 at the top, and the static drop is 0.032% and 0.249%. The
record of R48 to R54 gives them.
