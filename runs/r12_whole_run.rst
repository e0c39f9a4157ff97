R12: whole run with the corrected GDS merge
============================================

R12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean build folder at commit
7d22a46, on a freshly installed machine. It rebuilt both levels to GDS and views, ran
the sign-off command on the partition and then on the top, ran the project's own
checks, and wrote the sign-off figures to runs/signoff.csv. The whole run took 27
minutes. The four-state check was not yet part of ``make signoff`` then. It was added
in the next commit and passed on its own (control outputs known 277 cycles after
reset).

Sign-off
--------

Every check of both levels ran. The partition passed 27 checks and the top 29. The
only open item is the partition's mutant score, which stands in signoff/pending, and
the top's check of levels is open because of it.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 401 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  lvs          12 of 12 items passed, 412 s
   PASS  drc          3 of 3 items passed, 949 s
   SIGNOFF OPEN corr_channel (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

   PASS  lvs          10 of 10 items passed, 348 s
   PASS  drc          3 of 3 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 386 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail corr_channel: build/signoff/corr_channel/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN funen_corr (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

This is the first top DRC and LVS on a GDS whose partitions stand where the database
places them (see R11). Both pass. The top's DRC ran the kit's main deck only, since the
command leaves out the extra rules above 10,000 cells, and neither level's DRC checked
density. The top's LVS treats the partition as a black box whose own LVS passed.

The partition's sign-off also notes that 47 of its 15,374 compare points of RTL against
netlist rest on 20,000 random cycles, not on a proof. The equivalence check of the
placed partition against the RTL in CI is a full proof.

The routed partition of R12:

.. image:: ../doc/images/corr_channel_routed.png
   :width: 480

Own checks
----------

.. code-block:: text

   setup func slow wns 0.030 ns tns 0.000 ns
   hold func fast wns 0.061 ns tns 0.000 ns
   hold shift fast wns 0.061 ns tns 0.000 ns
   ok   core_clk insertion 2.400 ns, limit 5.1, at u_pairer.ref_count[13]$_DFF_PP0_/CLK
   ok   core_clk skew 0.304 ns, limit 0.8
   ok   core_clk sram_lead 0.110 ns, limit 0.3
   ok   dir_fclk spread 0.091 ns, limit 0.5
   ok   ref_fclk spread 0.095 ns, limit 0.5
   ok   utilization 53.7%, target 54% within 2 points
   ok   vertical channel 39.84 um, limit 40
   ok   horizontal channel 39.90 um, limit 40
   0 cells with logic and 420 buffers in the channels
   SCAN PASS 11 chains

The least setup slack of flat timing is the func-mode budget of ``scan_out[9]`` (the
end of a top scan chain at ``u_reg_port.access_wdata[10]``), +0.030 ns, where the
sign-off command reads +0.308 ns. The port's budget refers to the flop at the mean
clock arrival. With the partitions' netlists in the session, that is a partition flop
(``u_chan1/u_dump.u_loop.product_p[17]``, 2.007 ns early arrival) in place of the
command's ``u_delay_model.rate[31]`` (2.347 ns), so the flat budget is about 0.28 ns
tighter. Both are met, but this port has the least margin in the design. The clock-slew check measured
nothing, because no constraint file of either level limits the slew on clock paths.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R12
   * - Top setup, sign-off (ns)
     - +0.397
     - +0.308
   * - Top hold, sign-off (ns)
     - +0.057
     - +0.098
   * - Partition setup and hold, sign-off (ns)
     - +1.299, +0.060
     - +1.299, +0.060
   * - Flat setup, func slow (ns)
     - +0.279
     - +0.030
   * - Lane spread, slow (ns)
     - 0.702, 0.795
     - 0.091, 0.095
   * - Logic cells in the channels
     - 20
     - 0
   * - Top IR drop, VDD and VSS (%)
     - 0.05, fed at every supply pin
     - 0.138, 0.185, fed at the strap ends
   * - Top DRC and LVS
     - not valid (GDS misplaced)
     - pass, pass

Not run
-------

- DRC with the kit's extra rules on the top, and density checks on both levels.
- The sign-off command's antenna check does not see nets that cross a partition's
  edge, since the abstract has no antenna values. After the run, the kit's antenna
  deck was run by hand on the top's GDS with a diode counted only from the layer at
  which the metal joins it to the gate (a stricter reading than the kit's), as a
  one-off probe. It gave no
  marker in 16 minutes. It is not part of ``make signoff``, and it was not shown to
  fail on a bad input.

After the run, ``make test-own-checks`` ran every own check's bad input on the R12
layouts. The resistive-lane case had stopped applying (the extraction now ends each
resistor line with a space), so its test stopped with "the resistive lane passed".
With the case fixed, the lane check fails on it (``FAIL dir_fclk spread 2.775 ns,
limit 0.5``), and all eight bad inputs fail their checks.
