R18 to R21: closure at 48 lags and the release run
==================================================

R18 and R19 were whole ``make signoff`` runs from a clean build. R20 ran it from a clean
checkout with the sign-off record, and R21, the release run, with the release bars.
Each of the first three left one class of failure, which was fixed at its cause before
the next.

R18: a scan clock buffer without a load
---------------------------------------

R18 ran at commit 70d9cf3. Both sign-off runs were OPEN on the expected items only
(the partition's mutants, and with them the top's check of levels). Four of our own
checks stopped before they measured anything::

    Found 1 unannotated drivers.
    Error: flat_timing.tcl, 1 1 drivers have no parasitics

The driver was ``rebuffer2427``, a buffer that repair had put on the scan clock at
placement. The clock tree stage then gave the scan clock its own branch to each clock
mux, so that buffer and the three behind it drove nothing, and a net without a load has
no wires and no parasitics. The clock tree stage now removes the scan clock buffers
left without a load, from the leaves back (commit 4179265).

With that fixed, the top's sign-off found one hold miss in the shift mode that the
flow had not seen::

    fail hold/shift/fast_1p32V_m40C: -0.008382 ns (at least 0), scan_in[8] to
         u_pairer.smp_dir_q[2]$_DFFE_PP0P_/SCD

The port budgets count from the mean clock arrival at the port registers, which the
constraints take from a reference flop chosen when they are read. The routing stage
read them before any routed parasitics existed, so it chose another reference flop
than sign-off, 0.24 ns later at the fast corner, and its repair kept 0.105 ns of hold on
a path that sign-off saw at -0.008 ns. The routing stage now reads the constraints of
both modes again after extraction, before its repair (commit 43b0952), and the flow and
sign-off then agreed on +0.105 and +0.107 ns.

R19: a clock branch over the limit
----------------------------------

R19 ran at commit 43b0952. Sign-off was again OPEN on the expected items, and every
own check passed except the clock slew::

    FAIL slew 0.343 ns, limit 0.150, at clkbuf_7_1_0__00205_/A (core_clk)
    FAIL slew 0.341 ns, limit 0.150, at clkbuf_7_0_0__00205_/A (core_clk)
    2 of 25456 clock pins over their slew limit, 0 without one, in func at slow

The net ``clknet_6_0_0__00205_`` runs from a 16-fold buffer at the centre of the array
to two buffers in the north strip, 759 um away. The tree builder times a wire as a
straight line, and the global route's estimate gave 0.083 ns at the far pins. The
detailed router took it up the vertical channel on Metal3 to Metal5 and over the
partition on TopMetal1, 1.3 mm in all, and sign-off extracted 1,873 ohm and 186 fF.
The routed repair reported the two pins and left them, because it does not change
clock nets.

The fix is a scripted ECO stage on the routed database (commit ca34c7a). It extracts
the layout, finds every clock pin over 0.135 ns that lies at least 300 um from its
driver, puts an eight-fold buffer halfway between the driver and those pins, lays the
fill again and routes the changed nets. On R19's routed database it took both pins to
under 0.12 ns, with setup slack +1.45 ns and hold +0.12 ns after it. A first version
without the 300 um condition also buffered a short net that a 16-fold buffer drives
into five large inverters, and made it slower (0.12 to 0.22 ns), so short nets are
left to the tree builder.

The testbench work that ran beside R19 found an RTL fault. A core reset that fell
while a write's done flag was crossing back to reg_clk let ``reg_ack`` rise during the
reset, and the write was undone by the reset and not repeated, against the interface
note (design review L-3). The register port's done synchroniser now takes the core
reset too (commit f3d28f1).

Two changes to the views went in before R20 (commit 9b5602f). The slow and fast
parasitics and timing views now take the largest and smallest capacitance, as sign-off
does, where all three corners had used the nominal extraction. The hand-off
constraints are written from the routed layout, with the reference flop of each port
budget named, so that they read without the sign-off command's helper procedure.

R20 and R21: record and release
-------------------------------

R20 ran at commit fe451f0 from a clean checkout, with the sign-off record. The ECO stage
found no clock pin over its aim in this build and added no repeater, and the worst
clock pin was 0.127 ns. Every own check passed. The top's sign-off failed on one item::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.second_stage
         (core_clk) to u_reg_port.u_done_sync.q (reg_clk)

This is the register port fix of R19. The core reset now clears the done synchroniser
in reg_clk, and it is released while the core's done flag that the synchroniser
samples is low, so the release cannot change its value. The crossing is listed with
that reason (commit 21b75d7), and R20's figures were committed as the record (commit
ccb25fb).

R21 ran at commit ccb25fb from a clean checkout with the release bars, in 1,037 s. The
record check passed at both levels, so every figure equalled R20's::

    SIGNOFF FAIL corr_channel (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL funen_corr (not signed off): 30 passed; failed: levels
    own checks passed

Under the release bars the listed mutant miss fails instead of staying open, and the
top's check of levels fails with it. Everything else passed, crossings included.

Running the bad-input tests of our own checks on R20's layouts showed one stale case.
The test that moves a flop into a channel put it at x 1520 um, which lies over a
partition since the outline was redrawn at 48 lags, so the channel check passed it and
the test failed. The three channel cases now move their cell to x 1450 um, inside the
vertical channel, and the check fails on the flop as it must (commit 78b8584).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R19
     - R20 and R21
   * - Partition setup / hold (sign-off, ns)
     - +1.086 / +0.077
     - +1.086 / +0.077
     - +1.086 / +0.077
   * - Top setup / hold (sign-off, ns)
     - +0.422 / +0.082
     - +1.320 / +0.107
     - +1.297 / +0.078
   * - Worst clock pin slew, slow corner (ns)
     - not measured
     - 0.343 (top)
     - 0.127 (top), 0.114 (partition)
   * - Own checks
     - four stopped
     - clock slew failed
     - all passed
