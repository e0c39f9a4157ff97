R22 and R23: the top's lane window ECO, the extra DRC rules, release 1.1
=========================================================================

Release 1.0 met the lane window of 1.5 ns with 44 ps in hand. Its lane check at the
slow corner put the zenith link's falling-edge lanes 1.456 ns ahead of their clock::

    dir_data[3]  fall u_dir_rx.sample_q[3]$_DFF_PP0_   0.112   1.569  -1.456   4.222   2.724

The clock side holds a delay cell and two buffers behind each link clock mux, put there
so that the shift-mode scan clock reaches the link capture flops within 1.2 ns of the
mean of the port registers. Taking them out would shorten the lanes' offset but break
that budget. The lanes themselves had only their input buffer, 0.11 to 0.15 ns.

The ECO adds two ``sg13g2_dlygate4sd3_1`` in series on each lane's net, between its input
buffer and the split to its rising-edge and falling-edge capture flops, placed at the
midpoint of the two flops (flow/funen_corr/lane_window.tcl). It opens the released
top's routed database, locks every placed cell, legalizes only the 16 new cells, lays
fill again around them, and routes the changed nets incrementally. The aim of 1.2 ns
and the choice of the data side are derived in the specification (Clocks, Lane window).

R22 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit 302189e,
which rebuilt release 1.0's routed top and then the ECO, in 25 minutes. It gave the
same lane table as the development build of the ECO, and its figures are in
runs/signoff.csv under ``funen_corr-eco``.

Lanes
-----

Offset is the data delay to the capture flop less the clock's insertion delay, over the
eight lane-edges of a link. Release 1.0 is run R21, the ECO is run R22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - ``dir_fclk``, R21
     - ``dir_fclk``, R22
     - ``ref_fclk``, R21
     - ``ref_fclk``, R22
   * - data delay (ns)
     - slow
     - 0.112 to 0.133
     - 1.371 to 1.409
     - 0.145 to 0.154
     - 1.412 to 1.438
   * - clock insertion at the capture flops (ns)
     - slow
     - 1.498 to 1.569
     - 1.499 to 1.569
     - 1.522 to 1.588
     - 1.523 to 1.589
   * - offset (ns)
     - slow
     - -1.456 to -1.374
     - -0.198 to -0.097
     - -1.443 to -1.369
     - -0.177 to -0.086
   * - offset (ns)
     - fast
     - -0.622 to -0.591
     - -0.096 to -0.060
     - -0.623 to -0.594
     - -0.093 to -0.060
   * - spread (ns)
     - slow / fast
     - 0.082 / 0.031
     - 0.100 / 0.037
     - 0.075 / 0.029
     - 0.090 / 0.033
   * - least setup slack (ns)
     - slow / fast
     - 4.156 / 3.662
     - 2.869 / 3.129
     - 4.145 / 3.664
     - 2.856 / 3.128
   * - least hold slack (ns)
     - slow / fast
     - 2.724 / 3.421
     - 3.827 / 3.896
     - 2.742 / 3.421
     - 3.847 / 3.897

Every lane and edge is now within 0.198 ns of its clock, against the aim of 1.2 ns.
Clock insertion and skew did not move (1.569 and 1.589 ns, 0.071 ns at the slow
corner). The two cells and their wires added 1.26 to 1.28 ns to each lane at the slow
corner and 0.52 to 0.54 ns at the fast one, about a tenth more than the plan at the
slow corner, where the cells drive the two flops' wires.

Frozen check and slack
----------------------

The ECO's sign-off configuration compares the result with the released top's routed
DEF. Its frozen check passed on ports, pins, pin order, outline, placement and clock
trees, with these figures::

    cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

The 33 nets are the 24 of the lanes (eight old lane nets and 16 new ones) and nine
neighbours that the router moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R20)
     - ECO (R22)
   * - top setup slack, sign-off (ns)
     - +1.297
     - +1.297
   * - top hold slack, sign-off (ns)
     - +0.078
     - +0.078
   * - flat setup, func slow / shift slow (ns)
     - +1.075 / +4.768
     - +1.075 / +4.005
   * - flat hold, func / shift (ns)
     - +0.077 / +0.077
     - +0.077 / +0.077
   * - top placed cells, without fill
     - 13,628
     - 13,644
   * - top wire length (um)
     - 1,324,690
     - 1,324,850
   * - block power, typical (mW)
     - 89.86
     - 89.88

The flat shift-mode setup slack fell by 0.76 ns, because the lanes are now 1.26 ns
longer and their capture flops are timed on the scan clock in that mode. It keeps
4.0 ns.

The sign-off verdicts of R22 were corr_channel SIGNOFF OPEN (28 passed, open: mutants)
and funen_corr-eco SIGNOFF OPEN (30 passed, open: levels, since the partition is open).
Every project check passed, the lane check at 1.2 ns among them, and the drain proof.

The kit's extra DRC rules
-------------------------

The top had never been checked with the kit's extra rules. ``make drc-extra`` runs the
ECO's sign-off configuration with them, DRC alone, on R22's GDS (-D rules=extra_rules).
It ran 862 rules in 628 s and found no marker::

    PASS  drc          3 of 3 items passed, 628 s
            note: density was not checked

The partition is a black box in that run, because its own sign-off run judged the same
GDS with the extra rules (R22: 862 rules, no marker). The earlier estimate of over 90
minutes was for the top with the partitions checked inside. A development build of the
ECO, whose partition GDS had been streamed again after its sign-off run, was checked
inside the partition, and its main deck then reported 6,144 markers of
metal1_pin_Offgrid. All of them lie in the kit's SRAM layout (cell
``RM_IHPSG13_1P_BLDRV`` of the 64x64), which sign-off otherwise takes as a black box,
and none is in the block's own shapes. That run was stopped and is not a result.

Release run
-----------

R23 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty
build folder at commit 0a2add3, which holds R22's figures in runs/signoff.csv. It took
1,043 s. The record check passed at both levels, and the lane capture report was the
same as R22's to the last digit::

    SIGNOFF FAIL corr_channel (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL funen_corr-eco (not signed off): 31 passed; failed: levels
    own checks passed

The release bars admit nothing open, so the partition's listed mutant score fails it,
and the top's check of levels fails with it. The top's DRC at a release leaves out the
kit's extra rules (over 10,000 cells), so R23's DRC of the top ran the main deck, and
the extra rules stand on ``make drc-extra`` in R22's build, which is the same layout.
``make hand-off`` wrote both levels' views, the top's from the ECO's database, with the
lane capture report. Release 1.1 is commit 0a2add3.

Not checked
-----------

Density and metal fill are still not checked on either level. The chip's own routes to
the west pins are outside the block, so the room left for them is stated in the
integration notes rather than measured.
