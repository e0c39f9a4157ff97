R24 to R27: clock gating for power, and release 1.2
===================================================

Release 1.1 drew 19.46 mW in each partition and 89.88 mW for the block on the
workload (run R23, typical corner, no glitch power). Our estimate on its final layouts
(``make power-LEVEL STAGE=final``, then ``make power-breakdown-LEVEL``) put 72% of the
partition's and 89% of the top's own power in the clock tree and the registers' clock
pins. Half the partition's flops and none of the top's were behind a clock gate, and
most of the others load rarely. The breakdown, the changes and their figures are in
the specification (Power). This record keeps the runs, what failed on the way and
what did not pay.

Trials before the whole runs
----------------------------

The changes were judged on development builds with the estimate, in the router's
scale (a register's clock pin counted once, see the specification):

.. list-table::
   :header-rows: 1

   * - Build
     - Partition (mW)
     - Top's own logic (mW)
     - Note
   * - release 1.1's layouts (R23)
     - 14.43
     - 8.34
     - sign-off 19.46 and 12.04 mW
   * - gates in the partition's front (trial)
     - 11.07
     - not built
     - flow setup slack 1.40 ns
   * - the same with power recovery at global route
     - 11.12
     - not built
     - flow setup slack 0.44 ns, taken out
   * - with the dump path's gates and the top's (trial)
     - 7.54
     - 3.10
     - outline not yet held
   * - run R24's partition, run R25's top
     - 7.68
     - 3.90
     - sign-off 9.40 and 4.68 mW

Power recovery (``repair_timing -recover_power 100`` keeping 0.45 ns of setup) sized 412
cells down and saved nothing, because combinational logic is under a tenth of the
estimate and its cells were already small.

The outline
-----------

The first whole run was stopped in its partition floorplan. The floorplan script sized
the core from the synthesized cell area, which the gated RTL had raised by 0.6%, so
the partition came to 1323.84 x 1016.82 um and the top to 2947.68 x 2215.08 um, past
both die-area limits, and the pin placer had moved pins of both levels. The core is now
held at release 1.1's 1307.04 x 1005.48 um, and every pin of both levels is placed from
a table that ``scripts/pin_places.py`` wrote from release 1.1's routed DEFs. The pins of
a rebuilt floorplan matched release 1.1's in place and layer at both levels.

R24
---

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit 38930d0. The
partition passed every check (29), at 9.40 mW, with setup slack 0.750 ns and hold
0.089 ns. The top failed two::

    fail hold/func/fast_1p32V_m40C: -0.025351 ns (at least 0), reg_addr[3] to u_reg_port.held_address[3]$_DFF_P_/D; 22 of 4644 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.72598 ns (at most 0.5), u_pairer.dir_count[4]$_DFF_PP0_/CLK at 2.104, mean 2.83
    fail port_skew/func/slow_1p08V_125C/reg_clk: 0.67169 ns (at most 0.6), u_reg_port.reg_ack$_DFFE_PP0P_/CLK at 0.3331, mean 1.005

and the own checks failed flat hold (-0.065 ns in shift at the slow corner),
``core_clk`` skew (1.514 ns against 0.8) and clock-path slew (0.264 ns at leaf buffers
behind the gates, against 0.15). The top's tree builder is given the nets behind the
clock muxes, and it builds nothing behind a gate unless the gate's net is named. With
the gates' nets named in the same pass, the gated registers came 0.6 to 0.8 ns after
the ungated ones, and a gate drove leaves spread over up to 450 um with no buffer
between. The register bus's port registers were behind gates too, which moved them
away from the others.

Fixes (commits 9bced89 and 5aab15e):

- The port registers of the stream and of the register bus went back on free clocks.
- Each gate drives a buf_8 beside it, the trees behind the gates are built first with a
  buffer at least every 40 rows, and the core tree is built after them, so that it
  balances each gate with its own tree. Two gates whose 17 registers were left on the
  driver get their loads split into leaves of eight.

A development build with these fixes passed sign-off's slack, clocks and electrical
checks on the top (setup 0.705 ns, hold 0.086 ns) with the top's ``core_clk`` registers
between 2.258 and 2.410 ns.

R25
---

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit 5aab15e, 30
minutes. Both levels passed every check, the project's own checks passed, and the
sign-off figures went into runs/signoff.csv::

    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS funen_corr-eco: 31 passed; not applicable: rebuilt, faults, record
    own checks passed

The partition's mutants are now 26 of 30 caught (bar 26) and 18 of 20 in control, with
the same testbench. The gated RTL changed the expressions that the draw picks from. The
four survivors of the whole draw are a delay-line write wait stuck at 1, a bit of the lag
group's dump select, the held-estimate flag's clear and the integrator's
``estimate_valid`` cleared on a restart, the last in a block that the gating split. No
better test was written for them, since the testbench is locked for this work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R23)
     - Release 1.2 (R25)
   * - partition power (mW)
     - 19.46
     - 9.40
   * - block power (mW)
     - 89.88
     - 42.28
   * - top's own logic (mW)
     - 12.04
     - 4.68
   * - partition setup / hold (ns)
     - +1.086 / +0.077
     - +0.750 / +0.089
   * - top setup / hold (ns)
     - +1.297 / +0.078
     - +0.705 / +0.086
   * - flat setup func / shift (ns)
     - +1.075 / +4.005
     - +0.705 / +3.771
   * - flat hold (ns)
     - +0.077
     - +0.086
   * - ``core_clk`` insertion / skew (ns)
     - 2.586 / 0.355
     - 2.619 / 0.365
   * - SRAM lead (ns)
     - 0.090
     - 0.189
   * - link insertion, dir / ref (ns)
     - 1.569 / 1.588
     - 1.595 / 1.457
   * - lanes, slow: offset (ns)
     - -0.198 to -0.086
     - -0.196 to +0.048
   * - lanes, fast: offset (ns)
     - -0.096 to -0.060
     - -0.088 to -0.006
   * - lane spread, slow (ns)
     - 0.100 / 0.090
     - 0.106 / 0.122
   * - lane capture setup / hold (ns)
     - 2.856 / 3.827
     - 2.735 / 3.825
   * - worst clock-path slew, partition / top (ns)
     - 0.114 / 0.127
     - 0.115 / 0.128
   * - IR drop, partition / top (%)
     - 0.026 / 0.166
     - 0.014 / 0.138
   * - partition utilization
     - 54.0%
     - 54.7%
   * - placed cells, partition / top
     - 29,155 / 13,644
     - 29,613 / 12,516

R26 and R27
-----------

R26 was the release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
with an empty build folder at commit 83c1c49, 21 minutes::

    SIGNOFF PASS corr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS funen_corr-eco: 32 passed; not applicable: rebuilt, faults
    own checks passed

The record check found every figure equal to R25's at both levels, and the goals,
levels and mutants passed. Its DRC at both levels noted::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

so the release bars leave out what R25 had checked. ``make signoff`` now runs DRC alone
on each level once more without the release bars when it makes a release (commit
ecef8fb), and R27 repeated the release run at that commit (see runs/README.rst).

Not checked
-----------

- Glitch power, since sign-off's activity comes from a simulation without cell delays.
- The power of the scan shift mode.
- The top's power rests on each partition's own figure, not on a flat analysis.
