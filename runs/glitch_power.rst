Glitch power of release 3.1's layouts
=====================================

Sign-off computes power from a zero-delay simulation of the final netlist, so it
counts no glitches. We ran the workload once more with the delays of the routed
layouts and read the dump with the same power analysis as our estimate. All figures
come from the release run R47 of commit d602f39, whose layouts equal run R46's of
ebb44e8, and the scripts ran at e1f01ef plus the commits of this record.

With glitches the partition draws about 14.5 mW, over its goal of 14.0 mW, and the
block therefore about 63.8 mW, over its goal of 62.0 mW. We stopped there. No RTL or
layout was changed.

The run
-------

``make glitch-power-corr_channel`` simulates the whole routed block: the top's
netlist, with the partition's netlist in all four places. Each level has an SDF that
the router writes from its routed database, with the typical corner's cells and SRAMs
(typ_1p20V_25C), the level's typical SPEF, propagated clocks and no OCV derate. The
partition's cells in the top's SDF are left out, since the partition's own netlist
and SDF stand in their place.

- Window: the whole ``+test=workload`` run at 8 ns (15,369 cycles of ``core_clk``,
  123 us), the window that sign-off's power uses.
- Timing checks are off (``-notimingchecks``). The testbench passed with delays, so no
  violation changed a result that it checks.
- The cells and SRAMs are timed by the kit's models without ``-DFUNCTIONAL``. The SRAMs
  then take the SDF's clock-to-output delays (3.03 to 3.10 ns for the 64x64). Only
  their BIST clock paths keep the model's 1.0 ns, and those clocks never run.
- Every cell of both SDFs was found in all five places. 408 of the top's wires into
  a partition pin are not applied by the simulator (10 ps on average, 77 ps at most),
  and every partition input is registered.
- The power analysis is ``scripts/stage_power.tcl`` on the dump of ``u_chan0``, as in
  the zero-delay estimate. A zero-delay run of the same netlists at the same period
  is the reference for the glitch share.
- Run time on four threads: 4.5 minutes for the timed simulation, 1.5 minutes for its
  power, 1 minute for the reference.

A partition driven by the top's RTL instead of its netlist gave 12.119 mW against
12.117 mW in the router's scale. In that set-up the top's inputs change at the ideal
clock edge, before the partition's clock arrives, so the whole block is the one we
keep.

Partition
---------

Sign-off and the estimates below are on sign-off's scale, with each register's clock
pin counted twice (12.942 mW is 10.529 mW in the router's scale and 2.414 mW of
clock pins once more).

.. list-table::
   :header-rows: 1

   * - Figure
     - Power (mW)
     - Source
   * - sign-off, zero delay
     - 12.918
     - ``build/signoff/corr_channel125/report.json`` (R47)
   * - our estimate, zero delay, 10 ns bench period
     - 12.876
     - ``make power-corr_channel STAGE=final``
   * - our estimate, zero delay, 8 ns
     - 12.942
     - ``make glitch-power-corr_channel``, reference run
   * - our estimate with delays, 8 ns
     - 14.531
     - ``make glitch-power-corr_channel``
   * - sign-off with the glitches added
     - 14.507
     - 12.918 + 1.589
   * - goal
     - 14.0
     - specification, Power

Glitches add 1.589 mW, 13.1% of the partition's power with delays. By kind and by unit
(router's scale, ``build/power/corr_channel/glitch/glitch.rst``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Zero delay (mW)
     - With delays (mW)
     - Glitches (mW)
     - Glitch share (%)
   * - clock network
     - 3.474
     - 3.476
     - 0.002
     - 0.1
   * - registers
     - 4.065
     - 4.834
     - 0.769
     - 15.9
   * - combinational logic
     - 2.369
     - 3.185
     - 0.817
     - 25.6
   * - SRAMs
     - 0.621
     - 0.623
     - 0.002
     - 0.2

.. list-table::
   :header-rows: 1

   * - Unit
     - Zero delay (mW)
     - With delays (mW)
     - Glitches (mW)
     - Glitch share (%)
   * - lag bank
     - 3.972
     - 4.838
     - 0.867
     - 17.9
   * - dump path, SRAMs included
     - 2.001
     - 2.348
     - 0.348
     - 14.8
   * - reflected path
     - 0.416
     - 0.594
     - 0.177
     - 29.9
   * - direct path
     - 0.418
     - 0.613
     - 0.195
     - 31.7
   * - delay line, SRAMs included
     - 0.034
     - 0.034
     - 0.000
     - 0.5
   * - channel registers
     - 0.214
     - 0.214
     - 0.000
     - 0.2
   * - clock network
     - 3.474
     - 3.476
     - 0.002
     - 0.1

Sign-off's own table (``power/instances.tsv`` of R47, split by
``make power-breakdown-corr_channel STAGE=final POWER_TABLE=...``) gives each unit on
sign-off's scale. With each unit's glitches added:

.. list-table::
   :header-rows: 1

   * - Unit
     - Sign-off (mW)
     - Sign-off with glitches (mW)
   * - lag bank
     - 5.269
     - 6.136
   * - dump path, SRAMs included
     - 2.557
     - 2.905
   * - reflected path
     - 0.626
     - 0.803
   * - direct path
     - 0.535
     - 0.730
   * - delay line, SRAMs included
     - 0.060
     - 0.060
   * - channel registers
     - 0.419
     - 0.419
   * - clock network
     - 3.454
     - 3.456
   * - total
     - 12.918
     - 14.507

The lag bank causes more than half of the glitch power, then the dump path and the
direct and reflected paths. The registers' clock pins and outputs switch as without
delays, so their 0.77 mW is drawn on their D pins, which follow the glitches of the
logic in front of them. The clock network and the SRAMs do not change. Without the lag bank's glitches the partition would be at
13.64 mW with sign-off's figure.

Block
-----

Sign-off counts each partition at its own figure (macro 51.672 mW, four times
12.918 mW) and the top's own logic at 5.757 mW, 57.429 mW in all. With the
partition's 1.589 mW of glitches four times the block comes to 63.78 mW before any
glitch of the top's own logic, over the goal of 62.0 mW by 1.78 mW. The top's own
logic was not run with delays (``make glitch-power-funen_corr`` is in place but was
not run), since the partition already decides the block.

Checks
------

The run fails where the simulator finds an SDF cell missing in the netlist or leaves
an IOPATH unapplied, judged on a run of one tick before the whole run and again on
the whole run. It also fails where fewer than a tenth of the cells outside the clock
network draw another power with delays than without. In this run 89.5% did
(29,682 of 33,161). ``make test-glitch-power`` shows both failing: a partition SDF
whose instance names all start with ``renamed_``, and a comparison of the table with
delays against itself.

Not done
--------

- The top's own logic with delays, and so its tables in
  ``build/power/funen_corr/glitch/``.
- The static IR drop at this power.
- A second workload or seed. The glitch share rests on one workload, at the typical
  corner only.
- The simulator rejects a pulse shorter than a cell's delay. A real gate also passes
  part of a somewhat shorter pulse and weakens part of a longer one, so the figure is
  an estimate of the usual gate-level kind.
- ``make power-LEVEL`` runs the testbench at its default period of 10 ns, not at the
  release's 8 ns. The two zero-delay estimates differ by 0.07 mW in the partition.

Outcome
-------

Release 3.2 removed three causes of this power in the RTL and holds each level's
figure with glitches to its goal in the own checks. The record of R48 to R54 gives the
changes and the figures: 13.58 mW a partition and 60.59 mW for the block in R53.
