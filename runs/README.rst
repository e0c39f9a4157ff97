Runs
====

Each row is one run of the flow on the full-size design. Slacks are at the slow corner
with 5% OCV and the specification's uncertainties; before the clock tree they use ideal
clocks and placement parasitics. A record follows for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R1
     - 323a688
     - corr_channel
     - placement
     - +1.705
     - 0.000
     - -0.697 (ideal clock)
     - not routed
     - not run
     - 558,824
   * - R1
     - 323a688
     - funen_corr
     - placement
     - +0.226
     - 0.000
     - +0.199 (ideal clock)
     - not routed
     - not run
     - 227,684 (own logic)
   * - R3
     - 2e09f22
     - corr_channel
     - routed, GDS
     - +1.597
     - 0.000
     - +0.097
     - 0
     - 0
     - 579,850
   * - R3
     - 2e09f22
     - funen_corr
     - routed, GDS
     - +0.456
     - 0.000
     - +0.080
     - 0 on real tracks
     - 0
     - 236,752
   * - R8
     - f2058e8
     - corr_channel
     - routed, GDS, full sign-off
     - +1.299 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 580,000
   * - R8
     - f2058e8
     - funen_corr
     - routed, GDS, sign-off
     - +0.397 (sign-off)
     - 0.000
     - +0.057 (sign-off)
     - 0 on real tracks
     - 0 (router)
     - 242,897
   * - R9
     - f2058e8
     - funen_corr
     - global route (failed)
     - not reached
     - not reached
     - not reached
     - 141% at the array centre
     - not run
     - not reached
   * - R10c
     - f2058e8
     - funen_corr
     - routed, GDS
     - +0.744
     - 0.000
     - +0.105
     - 0 on real tracks
     - 0 (router)
     - 239,152
   * - R10d
     - f2058e8
     - funen_corr
     - routed, GDS
     - +0.721
     - 0.000
     - +0.083
     - 2 edges on real tracks (global), 0 after detailed routing
     - 0 (router)
     - 241,310
   * - R11
     - f2058e8
     - both
     - routed, GDS, partition sign-off; top sign-off stopped at LVS
     - partition +1.299 (sign-off)
     - 0.000
     - partition +0.060 (sign-off)
     - partition 0; top as R10c
     - partition 0 (sign-off DRC); top not reached
     - partition 580,000; top as R10c
   * - R12
     - f2058e8
     - corr_channel
     - routed, GDS, full sign-off (OPEN: mutants)
     - +1.299 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 579,998
   * - R12
     - f2058e8
     - funen_corr
     - routed, GDS, full sign-off (OPEN: levels)
     - +0.308 (sign-off); +0.030 flat
     - 0.000
     - +0.098 (sign-off); +0.061 flat
     - 17 edges over the reduced capacity (global), 0 after detailed routing
     - 0 (sign-off DRC)
     - 239,011
   * - R13
     - f2058e8
     - both
     - repeat of R12 from a clean build, with the four-state check
     - as R12
     - 0.000
     - as R12
     - as R12
     - 0 (sign-off DRC)
     - as R12
   * - R14
     - 0f9b0b0
     - both
     - routed, GDS; partition sign-off (OPEN: mutants; record)
     - partition +1.493 (sign-off); top +0.561 (flow)
     - 0.000
     - partition +0.066 (sign-off); top +0.102 (flow)
     - top 1,324 edges over the reduced capacity (global), 0 after detailed routing
     - 0 (sign-off DRC, partition); 0 (router, top)
     - 504,089; top 250,719
   * - R15
     - 11c2c46
     - both
     - routed, GDS, full sign-off of both (top FAIL: shift-mode setup and scan clock skew)
     - partition +1.166; top -0.126 (shift, sign-off)
     - top -0.227 (shift)
     - partition +0.082; top +0.081
     - top 1,491 edges over the reduced capacity, 0 after detailed routing
     - 0 (partition sign-off DRC); top not reached
     - 504,601; top 256,302
   * - R16
     - 06f5c74
     - funen_corr
     - routed, GDS, full sign-off (FAIL: scan clock port skew 1.379 ns), then slack,
       clocks and electrical again after the repeater change (R16b, all pass)
     - +1.141; R16b +1.127 (sign-off)
     - 0.000
     - +0.113; R16b +0.105 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off DRC)
     - 246,639; R16b 246,856
   * - R17
     - 36e3b95
     - both
     - routed, GDS; the clock-path slew limit in the constraints and the trees built to
       it; the top's slack, clocks and electrical checks only
     - as R18
     - 0.000
     - as R18
     - 0 after detailed routing
     - not run
     - as R18
   * - R18
     - 70d9cf3
     - both
     - whole ``make signoff`` (OPEN: partition mutants, top levels); four own checks
       stopped on a driver without parasitics
     - partition +1.086, top +0.422 (sign-off)
     - 0.000
     - partition +0.077, top +0.082 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - 505,350; top 237,900
   * - R19
     - 43b0952
     - both
     - whole ``make signoff`` (OPEN as R18); own clock-slew check failed (0.343 ns)
     - partition +1.086, top +1.320 (sign-off)
     - 0.000
     - partition +0.077, top +0.107 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - 505,350; top 241,200
   * - R20
     - fe451f0
     - both
     - whole ``make signoff`` from a clean checkout with the record (partition OPEN:
       mutants; top FAIL: one unlisted reset crossing; levels open); every own check
       passed
     - partition +1.086, top +1.297 (sign-off)
     - 0.000
     - partition +0.077, top +0.078 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - 505,350; top 240,560
   * - R21
     - ccb25fb
     - both
     - release run, ``make signoff`` with the release bars from a clean checkout
       (partition FAIL: mutants; top FAIL: levels); every own check passed
     - as R20 (record check passed)
     - 0.000
     - as R20
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - as R20
   * - R22
     - 302189e
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, the top through its
       lane window ECO (partition OPEN: mutants; top OPEN: levels); every own check
       passed; lanes within 0.198 ns of their clocks
     - +1.086; top +1.297
     - 0.000
     - +0.077; top +0.078
     - 0 after detailed routing
     - 0 (sign-off DRC, both; the top's extra rules too)
     - 505,350; top 240,822
   * - R23
     - 0a2add3
     - both
     - release run, ``make signoff`` with the release bars from a clean checkout
       (partition FAIL: mutants; top FAIL: levels); every own check passed
     - as R22 (record check passed)
     - 0.000
     - as R22
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - as R22
   * - R24
     - 38930d0
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout after the clock
       gating (partition PASS at 9.40 mW; top FAIL: hold at reg_addr, port skew of
       core_clk and reg_clk); own checks failed flat hold, core_clk skew and clock-path
       slew
     - +0.750; top +1.095
     - 0.000
     - +0.089; top -0.025
     - 0 after detailed routing
     - 0 (sign-off DRC, both, with the extra rules)
     - 511,360; top 238,421
   * - R25
     - 5aab15e
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout (partition PASS, top
       PASS, block 42.28 mW); every own check passed
     - +0.750; top +0.705
     - 0.000
     - +0.089; top +0.086
     - 0 after detailed routing
     - 0 (sign-off DRC, both, with the extra rules)
     - 511,360; top 249,148
   * - R26
     - 83c1c49
     - both
     - release run, ``make signoff`` with the release bars from a clean checkout
       (partition PASS, top PASS); every own check passed; the release bars left the
       kit's extra DRC rules out
     - as R25 (record check passed)
     - 0.000
     - as R25
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - as R25
   * - R27
     - ecef8fb
     - both
     - release run of 1.2, as R26 with DRC alone again on both levels with the kit's
       extra rules (partition PASS, top PASS); every own check passed
     - as R25 (record check passed)
     - 0.000
     - as R25
     - 0 after detailed routing
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R25
   * - R28
     - 6899d28
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: release 1.2's
       database, the partition's drop count ECO (23 cells added, 71 nets rerouted) and
       the top's lane window ECO on it (released partition PASS, ECO's partition PASS,
       top PASS); every own check passed
     - +0.750; top +0.705
     - 0.000
     - +0.089; top +0.086
     - 0 after detailed routing
     - 0 (sign-off DRC, both, with the extra rules)
     - 511,722; top 249,148
   * - R29
     - 7a7e237
     - both
     - release run of 1.3, as R28 with the release bars and DRC alone again on both ECOs
       with the kit's extra rules (all three PASS); every own check passed, the
       saturation run among them
     - as R28 (record check passed)
     - 0.000
     - as R28
     - 0 after detailed routing
     - 0 (sign-off DRC, all three, and the extra rules on both ECOs)
     - as R28

   * - R30
     - 76c98e0
     - both
     - the first 64-lag layouts, routed without spares; sign-off without the
       testbench's checks (physical checks PASS on both levels)
     - +1.250; top +0.288 (under the 0.3 ns kept for ECOs)
     - 0.000
     - +0.084; top +0.066
     - partition 3 tracks; top about 3,100 at the array centre, 0 after detailed
       routing
     - 0 (router)
     - 585,028; top 250,623
   * - R31
     - ba05c27
     - both
     - spares at both levels, the top's lane delay cells in its placement stage, the
       top's repair keeping 0.8 ns; sign-off without the testbench's checks (PASS on
       both), every own physical check passed
     - +1.287; top +0.972
     - 0.000
     - +0.054; top +0.058
     - partition 3 tracks; top about 3,200 at the array centre, 0 after detailed
       routing
     - 0 (partition sign-off DRC with the extra rules)
     - 594,065; top 254,979

   * - R32
     - 57e7bb4
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 46 minutes
       (partition OPEN on mutants, 25 of 30; top OPEN on levels); every own check
       passed
     - +1.287; top +0.972
     - 0.000
     - +0.054; top +0.058
     - 0 after detailed routing
     - 0 (sign-off DRC, both, with the extra rules)
     - 594,065; top 254,979
   * - R33
     - fe33708
     - both
     - release run of 2.0, as R32 with the release bars and DRC alone again on both
       levels with the kit's extra rules (partition FAIL on mutants, top FAIL on
       levels, extra-rule DRC PASS on both); every own check passed, the four new
       proofs among them
     - as R32 (record check passed)
     - 0.000
     - as R32
     - 0 after detailed routing
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R32
   * - R34
     - ae8b6c0
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: release 2.0's
       layouts, the rate write and ID revision ECOs to GDS, and the ECO levels judged
       (partition OPEN on mutants, 25 of 30; top OPEN on levels); frozen check 0 cells
       added, removed, moved or resized, 9 and 4 nets rerouted; every own check passed
     - +1.287; top +0.972
     - 0.000
     - +0.054; top +0.058
     - 0 after detailed routing
     - 0 (sign-off DRC, both)
     - 594,065; top 254,979
   * - R35
     - 63f564b
     - both
     - release run of 2.1, as R34 with the release bars and DRC alone again on both
       levels with the kit's extra rules (partition FAIL on mutants, top FAIL on levels, extra-rule DRC PASS on both); every own check passed
     - as R34 (record check passed)
     - 0.000
     - as R34
     - 0 after detailed routing
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R34
   * - R36
     - b6aae04
     - both
     - ``make signoff`` in the working folder, the first whole run at 8 ns
       (partition FAIL on mutants and the record file of 2.1; top FAIL on electrical,
       a 770 um net at 2.70 ns of slew, and levels); its own checks not counted, since
       make rebuilt the top under them
     - +0.687; top +0.564
     - 0.000
     - +0.092; top +0.075
     - 1,473 tracks over the adjusted capacity (top), all with free tracks
     - 0 (sign-off DRC, both)
     - 594,292; top 265,824
   * - R37
     - da9ed19
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 49 minutes
       (partition OPEN on mutants; top OPEN on levels); own checks passed but the
       channel check (a clock gate 13.4 um inside the east mouth)
     - +0.687; top +0.804
     - 0.000
     - +0.092; top +0.041
     - 347 tracks (top), all with free tracks
     - 0 (sign-off DRC, both)
     - 594,292; top 267,800
   * - R38
     - c26b051
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 47 minutes
       (partition OPEN on mutants, 25 of 30; top OPEN on levels); every own check
       passed
     - +0.687; top +0.782
     - 0.000
     - +0.092; top +0.093
     - 415 tracks (top), 135 of them in the middle of the array, all with free tracks
     - 0 (sign-off DRC, both)
     - 594,292; top 268,949
   * - R39
     - a80683e
     - both
     - release run of 3.0, as R38 with the release bars and DRC alone again on both
       levels with the kit's extra rules, 44 minutes (partition FAIL on mutants, top
       FAIL on levels, extra-rule DRC PASS on both); every own check passed
     - as R38 (record check passed)
     - 0.000
     - as R38
     - as R38
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R38
   * - R40
     - abb7063
     - top
     - release 3.0's top rebuilt as it was, to the routed layout (working folder)
     - +0.763 (flow)
     - 0.000
     - +0.088 (flow)
     - first route 338 tracks on 297 gcell edges, 415 after the repair
     - 0 (router)
     - not recorded
   * - R41
     - 3210322
     - top
     - rail via stacks two cuts wide, to the routed layout and the sign-off command's
       timing, layout and IR checks
     - +0.818 (flow), +0.780 (sign-off)
     - 0.000
     - +0.077 (flow), +0.076 (sign-off)
     - first route 55 tracks on 51 edges, 70 after the repair
     - 0 (router)
     - not recorded
   * - R42, R43
     - fb0520b, 08b25c1
     - top
     - the routed clock stage on short nets, one and then two buffers of the driver's
       strength; R41's layout before that stage
     - as R41
     - 0.000
     - as R41
     - as R41
     - 0 (router)
     - not recorded
   * - R44
     - 0ab3504
     - top
     - clock trees with the double-spacing rule on their upper half; the sign-off
       command's timing, layout, power and IR checks
     - +0.875 (flow), +0.825 (sign-off)
     - 0.000
     - +0.081 (flow), +0.070 (sign-off)
     - none on either route
     - 0 (router)
     - 267,406
   * - R45
     - eadf75c
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 41 minutes
       (partition OPEN on mutants; top OPEN on levels, with R44's layout); the channel
       check failed on an OR gate that the tree's legalization slid into the horizontal
       channel, every other own check passed
     - +0.687; top +0.825
     - 0.000
     - +0.092; top +0.070
     - none (top)
     - 0 (sign-off DRC, both)
     - 594,292; top 267,406
   * - R46
     - ebb44e8
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 37 minutes
       (partition OPEN on mutants, 25 of 30; top OPEN on levels); every own check
       passed
     - +0.687; top +0.805
     - 0.000
     - +0.092; top +0.066
     - first route 1 track on one edge (top), 3 after the repair, with free tracks
     - 0 (sign-off DRC, both)
     - 594,292; top 268,025
   * - R47
     - d602f39
     - both
     - release run of 3.1, as R46 with the release bars and DRC alone again on both
       levels with the kit's extra rules, 40 minutes (partition FAIL on mutants, top FAIL on levels, extra-rule DRC PASS on
       both); every own check passed
     - as R46 (record check passed)
     - 0.000
     - as R46
     - as R46
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R46
   * - R48
     - 3f482dc
     - both
     - routed, trial: the lag groups' taps and sums on the sample copy's edge; workload with the routed delays 14.19 mW a partition
     - +0.816; top +0.719 (flow)
     - 0.000
     - +0.099; top +0.101 (flow)
     - not read
     - not run
     - 590,340; top 274,286 (flow)
   * - R49
     - 0f67e8b and a trial patch (not kept)
     - both
     - routed, trial: R48 and a negated sample copy in each lag group; 14.99 mW a partition with delays
     - +0.830; top +0.708 (flow)
     - 0.000
     - +0.101; top +0.039 (flow)
     - not read
     - not run
     - 611,632; top 271,331 (flow)
   * - R50
     - e60ae43
     - both
     - routed, trial: R48 and the coherent multiplier's held operands; 14.24 mW a partition with delays
     - +0.808; top +0.820 (flow)
     - 0.000
     - +0.089; top -0.027 (flow; R50 was not judged at sign-off)
     - not read
     - not run
     - 593,779; top 270,689 (flow)
   * - R51
     - f356dd3
     - both
     - routed, trial: R50 and the read-back chain's clock gates; 13.79 mW a partition and 6.49 mW of top logic with delays, kept
     - +0.664; top +0.793 (flow)
     - 0.000
     - +0.065; top +0.101 (flow)
     - not read
     - not run
     - 595,018; top 270,710 (flow)
   * - R52
     - e60ae43 and a trial patch (not kept)
     - both
     - routed, trial: R50 and a partition clock tree built to 0.135 ns of slew; 13.91 mW a partition with delays
     - +0.800; top +0.862 (flow)
     - 0.000
     - +0.091; top +0.091 (flow)
     - not read
     - not run
     - 590,498; top 272,967 (flow)
   * - R53
     - 66337db
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 57 minutes (SIGNOFF
       PASS on both levels); every own check passed, glitch power, grids and hand-off
       among them
     - +0.714; top +0.745
     - 0.000
     - +0.083; top +0.095
     - first route 3 tracks on three edges (top), 3 after the repair, with free tracks
     - 0 (sign-off DRC with the extra rules, both; density at the top)
     - 595,018; top 270,710
   * - R54
     - fcbb49c
     - both
     - release run of 3.2, as R53 with the release bars and DRC alone again on both
       levels with the kit's extra rules, 67 minutes (SIGNOFF PASS on both levels,
       extra-rule DRC PASS on both); every own check passed
     - as R53 (record check passed)
     - 0.000
     - as R53
     - as R53
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R53
   * - R55
     - 64f27dc, a06e11f and 0a236d0
     - funen_corr
     - crossings only on release 3.2's top (FAIL, 12 unlisted); the first fixed top
       routed and judged without DRC, LVS and the bench; the top with the pin's
       synchroniser routed in the flow (+0.757, hold +0.101), whose delays showed M-5
     - +0.716 (sign-off)
     - 0.000
     - +0.084 (sign-off)
     - not read
     - not run
     - not read
   * - R56
     - 83f2487, c334015 and 089dc83
     - both
     - routed, trials: the partition judged in full (the reset run not yet adapted), the
       final top without DRC, LVS, power and the bench, and the crossings of the top
       before the core reset's fix (FAIL)
     - +0.714; top +0.351
     - 0.000
     - +0.083; top +0.023
     - as R57
     - not run
     - as R57
   * - R57
     - b9ded03
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 61 minutes (SIGNOFF
       PASS on both levels); every own check passed, glitch power, grids and hand-off
       among them
     - +0.714; top +0.351
     - 0.000
     - +0.083; top +0.023
     - first route 2 tracks on two edges (top), 2 after the repair, with free tracks
     - 0 (sign-off DRC with the extra rules, both; density at the top)
     - 595,018; top 271,338
   * - R58
     - e3aba71
     - both
     - release run of 3.3, as R57 with the release bars and DRC alone again on both
       levels with the kit's extra rules, 62 minutes (SIGNOFF PASS on both levels,
       extra-rule DRC PASS on both); every own check passed
     - as R57 (record check passed)
     - 0.000
     - as R57
     - as R57
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R57
   * - R59
     - 2fb2a50
     - both
     - release run of 3.3 again, as R58 after one crossing reason was corrected, 66
       minutes (SIGNOFF PASS on both levels, extra-rule DRC PASS on both); every own
       check passed
     - as R57 (record check passed)
     - 0.000
     - as R57
     - as R57
     - 0 (sign-off DRC, both, and the extra rules on both)
     - as R57
   * - R60
     - 0cf54f5
     - both
     - ``make signoff`` from a clean checkout, 64 minutes, with the registers run that
       reads channel 2's ``DELAY`` right after a core reset (SIGNOFF PASS on both
       levels, mutants as R57); every own check passed
     - as R57 (record check passed)
     - 0.000
     - as R57
     - as R57
     - 0 (sign-off DRC with the extra rules, both; density at the top)
     - as R57

Records
-------

- R1: first synthesis and placement (the lag count and the partition outline).
- R2 to R8: first full pass to GDS (top routing, clock tree, sign-off findings).
- R9: a delay cell ahead of each lane's capture flops (failed, taken back).
- R10: top logic out of the channels, a 140 um east strip, and balanced lanes.
- Sign-off excerpts of R8: the summary of the partition's whole sign-off run.
- R11: the first whole run from a clean build, and the misplaced partitions in the top's
  GDS.
- R12: the whole run with every check of both levels, and its sign-off and own-check
  lines.
- R13 repeated R12 at commit 45fb967 (no record of its own): the sign-off command's
  record check found every figure equal to runs/signoff.csv, the partition passed 28
  checks and the top 30, and every own check passed, four-state included.
- R14 to R16: the lag count of 48, the outlines drawn from it, and the scan clock
  branches of the top.
- R18 to R21: the whole runs at 48 lags, the routed ECO stage for clock slew, the
  register port's reset fix, and the release run.
- R21 survivors: the partition's nine mutant survivors of the release run, and the
  section of the specification that rules out the input that would show each.
- R22 and R23: the top's lane window ECO, the kit's extra DRC rules on the top, and
  the release run of 1.1.
- R24 to R27: clock gating for power, the held outline and pins, the top's gated
  clock trees, and the release run of 1.2.
- R28 and R29: the partition's drop count ECO, its saturation test, the mutant
  survivors of release 1.2, and the release run of 1.3.
- R30 and R31: the first 64-lag layouts, the top's setup margin, and the spare cells.
- R32 and R33: the record and release runs of 2.0, and the mutant survivors with the
  proofs that they rest on.
- R34 and R35: the running writes on release 2.0's RTL, the rate write and ID
  revision ECOs on the spare cells, and the record and release runs of 2.1.
- R36 to R39 (r36_r39_speed_grade.rst): the speed grade at 125 MHz, the long paths of the
  first placement at 8 ns and their fixes in the RTL and the flow, the overflow at the
  pin corners found and cut, and the record and release runs of 3.0.
- R40 to R47 (r40_r47_release_3_1.rst): the delay line's reads that meet or overtake
  their writes, the proofs of the input rules and the 69-pair W chip, the top's
  overflow found at its causes and removed, short clock nets, logic kept out of the
  channels, and the record and release runs of 3.1.
- Glitch power of release 3.1's layouts (glitch_power.rst): the workload with the
  routed delays on R47's build, the partition over its goal, and the units that cause
  it.
- Supply grid current (grid_current.rst): every segment and via of both grids held to
  the kit's DC current density, first on R47's build.
- Metal fill (metal_fill.rst): the fill of both levels, the densities, the checks, why
  the partition's density is judged at the top, and the timing with the fill loaded.
- R48 to R54 (r48_r54_release_3_2.rst): the three causes of glitch power removed in the
  RTL, the two trials not kept, the mutants' new draw, the grids and the fill, and the
  record and release runs of 3.2.
- R55 to R59 (r55_r59_release_3_3.rst): the pairer's offset limit and the resets that
  cleared flops sampled outside their reset, the tests that failed before the fixes,
  the fixes and their reviews, the reset run's new checks and the faults each was seen
  to catch, the top laid out again, and the record and release runs of 3.3.
- R60 (no record of its own): the design of release 3.3 judged again after the
  registers run gained its read of channel 2's ``DELAY`` within 64 cycles of a core
  reset's release. A copy of the RTL whose ``DELAY`` kept its value through a core
  reset had passed every test; it now fails that run (``make test-delay-reset``). The
  RTL and the layouts are unchanged.
- Testbench at 10, 9 and 8 ns (bench_periods.rst): the bench and cases at any core
  period, every run at the three periods on release 2.1's RTL, and each time in the
  bench and the generator that stood for core cycles. No layout was built.
- runs/signoff.csv holds the sign-off figures of release 2.0's levels,
  ``corr_channel64`` and ``funen_corr64``, of release 2.1's, ``corr_channel64-eco`` and
  ``funen_corr64-eco``, and of release 3.3's, ``corr_channel125`` and
  ``funen_corr125`` (R57; release 3.2's R53 rows, release 3.1's R46 rows and release
  3.0's R38 rows stay in their commits), written by the
  sign-off command itself (``make signoff
  SIGNOFF_ARGS=--record``). The rows of release 1.3's configurations stay in that
  release's commit.

The commit column names the RTL that a run built; the routed runs used the flow as
committed at the end of that work. The top's R1 and R2 stopped in global routing and
are described in the record, not in the table.
