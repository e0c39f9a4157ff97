Metal fill and density for release 3.2
======================================

Release 3.2 adds Activ and metal fill to the GDS of both levels and runs the kit's
density rules at sign-off. The layouts are those of release 3.1's run R47 at commit
d602f39, which are R46's of ebb44e8. No database changed. The fill lies in the GDS
alone, in each level's top cell, and ``make gds-corr_channel`` and
``make gds-funen_corr`` now give the filled GDS that sign-off and the hand-off take.

How the fill is drawn
---------------------

``scripts/fill.py`` reads a level's streamed GDS and finds the die by the top cell's
outline, the placed cells by their outlines, the SRAMs as cells taller than a row and
the partitions by name. Each layer is filled in passes from 5 x 5 um boxes down to
1 x 1 um (TopMetal: 10 x 10 down to 5 x 5 um), each pass in 80 um tiles that shift from
pass to pass, so that every tile takes its own origin. Without the tiles, Metal1 kept
one origin over the whole die and filled 5.7% of it, because the free Metal1 of all rows
joins through the halos and the boxes missed most rows. With them it fills 17%.

The spacings and keep-outs are those of the SG13G2 Layout Rules, sections 5.6, 5.18,
5.23 and 5.26, with these choices of ours:

- Metal1 to Metal3 use the rule minimum of 0.42 um between boxes and to drawn metal,
  since Metal2 only just reaches the global minimum even so.
- Metal4 keeps 1.0 um to drawn metal and 1.2 um between boxes, Metal5 1.0 and 2.0 um,
  which keeps both near 40% and loads their wires less.
- Activ fill never lies over a cell outline, since sign-off's LVS counts diffusion over a
  cell as a device change. It goes only into the SRAM halos and the core margins, 2 um
  from the die edge, because the wells of the top's row cells reach 0.4 um past their
  outlines.
- An SRAM keeps the fill off the layers that it draws (Activ to Metal4) and lets Metal5
  fill over it, among the straps.
- The partition fills Activ and Metal1 to Metal5. TopMetal1 over a partition carries
  the top's own straps between the partition's pins, and TopMetal2 the top's supply
  straps, so the partition leaves both to the top. The top fills all eight layers in
  its strips and channels, 3 um (TopMetal) or the layer's keep-out clear of each
  partition, and takes the partitions with their own fill.
- GatPoly gets no fill. Its only density rule is the global 15%, which the cells meet at
  21.4% (partition) and 22.6% (top).
- Boxes are moved onto the 5 nm drawing grid after placement, with one grid step of
  extra clearance.

The fill takes 77 s on the partition and 38 s on the top at 4 threads
(``build/LEVEL/logs/fill.log``):

.. code-block:: text

   layer         boxes     fill um2  of die  seconds
   Activ          3024        54608   3.67%      3.5
   Metal1        33003       256577  17.26%     74.7
   Metal2        60835       305598  20.56%     54.2
   Metal3        61162       324524  21.83%     21.4
   Metal4        32071       368566  24.79%     12.0
   Metal5        31307       445615  29.98%      7.0
   build/corr_channel/final/filled.gds: fill in corr_channel (1389.60 x 1069.74 um), 77 s

Density before and after
------------------------

Global densities from the kit's density deck, on R47's GDS before and on the filled GDS
after, the partition's from the deck run alone on the final fill (2.5 min at 4
threads) and the top's from its sign-off run. Every
800 x 800 um window of both levels passed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (%)
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55
     - 34.00
     - 37.68
     - 33.25
     - 36.45
   * - GatPoly
     - 15 or more
     - 21.44
     - 21.44
     - 22.55
     - 22.55
   * - Metal1
     - 35 to 60
     - 28.93
     - 46.19
     - 27.18
     - 47.96
   * - Metal2
     - 35 to 60
     - 15.57
     - 36.13
     - 13.81
     - 39.50
   * - Metal3
     - 35 to 60
     - 17.74
     - 39.57
     - 15.88
     - 42.40
   * - Metal4
     - 35 to 60
     - 13.57
     - 38.37
     - 11.97
     - 38.85
   * - Metal5
     - 35 to 60
     - 9.71
     - 39.68
     - 8.75
     - 38.85
   * - TopMetal1
     - 25 to 70
     - 16.01
     - 16.01
     - 26.04
     - 30.74
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00
     - 20.35
     - 25.66

Before fill the partition broke AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h in all six
windows (Metal5 down to 5.1% in the north-west window), TM1.c and TM2.c. The top broke
AFil.g, M1.j to M5.j and TM2.c, with 140 windows of M1Fil.h to M5Fil.h.

Checks
------

First check of the partition (``signoff run signoff/corr_channel125.toml --only
drc,lvs``, 15 min, the kit's extra rules included, since a run without ``--release``
keeps them):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 578 s
   fail rule/TM1.c 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
   fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   fail rule/metal5_filler_Offgrid: 31692 of '3.1 metal5_filler_Offgrid: ...'

Every fill box was off the 5 nm grid (131,000 markers over the six filled layers), since
a tile's origin falls anywhere. No spacing or width rule of the fill broke. The boxes
now move onto the grid.

The partition's fill on the grid then passed DRC with the main and extra rules (862
KLayout rules, 13 min) and LVS (7 min). This run had density off, for the reason
given below:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 406 s
   PASS  drc          3 of 3 items passed, 796 s
           note: density was not checked

The top, merged with the filled partition and then filled itself, passed DRC with the
main and extra rules and density, and LVS, with the partition taken as proven from the
run above (13 min in all). The density deck found no marker:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 435 s
           note: black boxes, not checked inside: corr_channel (passed in build/signoff/fill_corr_channel125_nodensity/report.json)
   PASS  drc          3 of 3 items passed, 800 s
   ran 862 KLayout rules, density

The fill takes 38 s on the top. Together with the partition's 77 s, the merge (14 s)
and the two runs above, filling and checking both levels takes about 45 minutes at 4
threads.

Partition density and the top
-----------------------------

The partition fails TM1.c (16.0%) and TM2.c (0%) on its own, and will at every run with
density on. Both are global rules of the whole chip. Over each partition the top draws
TopMetal1 straps between the partition's pins and its TopMetal2 supply straps, so the
partition cannot fill those layers without meeting the top's straps. Over the whole
top, with the partitions in it, both rules pass.

This had a cost at the top: sign-off takes a partition as a proven black box only from a
report whose DRC and LVS passed on the same GDS file. With density on, the partition's
DRC could at best be open, so the top's LVS could no longer take the partition as
proven, and its DRC would check inside all four copies. The checks above therefore
used a partition run with density off on the same filled GDS as the proven report,
from copies of the two configurations outside the repository that differed from the
committed ones only in the partition's density switch and the top's ``report`` path.

We judge density at the top alone, where every partition is counted with its fill,
and leave it off in the partition's configuration, whose comment gives the reason. The
two pending rows were taken out again. The record and release runs of release 3.2 run
the committed configurations, density on at the top and off at the partition.

Timing
------

Sign-off's timing does not see the fill. It extracts the routed DEF, and the fill
exists only in the GDS. ``make fill-timing`` measures what the fill does to timing. It
reads the metal fill boxes of each level's top cell from the filled GDS and writes them
into a copy of the routed DEF, extracts that copy and the routed DEF itself in the same
session script (``scripts/fill_timing.tcl``), and times both with the level's
functional constraints: setup at the slow corner and hold at the fast one. Extraction
uses the platform's RC rules with the views' corner scaling of the capacitance (1.12
slow, 0.88 fast), and timing uses propagated clocks and the 5% OCV derates of the
constraints, as the project's flat timing check does. The run took 40 s for both levels
at 4 threads. It ran on the routed layouts of commit 66337db, whose GDS and fill
``make gds-funen_corr`` had streamed again at that commit.

How the fill enters the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extraction reads fill in two forms, and we time both:

- As the DEF's FILLS section, the fill is taken as floating metal. The coupling count
  stays as it was (479,147 couplings in the partition with and without fill), and the
  net capacitance rises by 7.9% in the partition and 6.8% in the top.
- As the shapes of an extra special net with ``USE GROUND``, the fill is grounded. The
  boxes then shield neighbours from each other (446,397 couplings) and the net
  capacitance rises by 13.8% and 11.9%. Grounded fill overstates the load, since the
  real boxes float, so this run is an upper bound.

The floating figures are our result. The extraction's help does not describe fill, so
that it takes the FILLS section as floating is inferred from the two runs above. We did
not compare its model with a field solver.

.. code-block:: text

   fill shapes 219962 (Metal1 33027, Metal2 60622, Metal3 62560, Metal4 32068, Metal5 31685)
   setup slow wns 0.417 ns tns 0.000 ns, 219962 fill shapes
   fill shapes 219567 (Metal1 44829, Metal2 56386, Metal3 52495, Metal4 32321, Metal5 24690, TopMetal1 4297, TopMetal2 4549)
   setup slow wns 0.714 ns tns 0.000 ns, 219567 fill shapes

The check fails if the fill does not arrive. ``make test-fill-timing`` gives it the
partition's GDS before fill, on which the DEF writer stops, and then the routed DEF to a
session that expects fill, which stops with ``FLW-0060``:

.. code-block:: text

   FAIL no metal fill in the top cell corr_channel of build/corr_channel/final/final.gds
   [ERROR FLW-0060] build/corr_channel/final/final.def holds 0 fill shapes, not 1

Results
~~~~~~~

Worst slack of all path groups, setup at the slow corner and hold at the fast corner.
No run had a negative slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - No fill (ns)
     - Floating fill (ns)
     - Grounded fill (ns)
     - Net capacitance, no fill to floating (pF)
   * - corr_channel
     - setup
     - 0.655
     - 0.417
     - 0.211
     - 256.8 to 277.1
   * - corr_channel
     - hold
     - 0.088
     - 0.098
     - 0.099
     - 201.8 to 217.7
   * - funen_corr
     - setup
     - 0.726
     - 0.714
     - 0.470
     - 205.6 to 219.5
   * - funen_corr
     - hold
     - 0.096
     - 0.097
     - 0.092
     - 161.6 to 172.5

The partition loses 0.238 ns of setup slack with floating fill. Its worst path, from
``u_dump.u_power.stage1_valid`` into the power adder, keeps its endpoint but now runs
through another branch, in which one sg13g2_a22oi_1 (``_31999_``) takes 0.714 ns and
the sg13g2_inv_1 after it 0.541 ns. Without fill no gate on the path took more than
0.433 ns. The launching clock also arrives 0.074 ns later. With 0.417 ns the partition
still meets the specification's 0.3 ns setup margin for a later ECO, and with grounded
fill it would not (0.211 ns). With floating fill, hold changes by 0.010 ns or less at
either level.

The top's worst setup paths start at the ``wf_ready`` input, with its 5.0 ns input
delay, and lose 0.012 ns. The largest single change is
``u_delay_model.operand_rate[20]``, which falls from 1.093 to 0.764 ns floating and to
0.470 ns grounded.

The tables list the ten worst endpoints with fill, followed by those of the ten worst
without fill that left that list. A rank above 10 is the endpoint's place in the other
run.

.. list-table:: corr_channel setup, slow corner
   :header-rows: 1

   * - Endpoint
     - Rank without / with fill
     - No fill (ns)
     - Floating fill (ns)
     - Grounded fill (ns)
   * - u_dump.u_power.partial_high[22]$_DFF_PP0_/D
     - 1 / 1
     - 0.655
     - 0.417
     - 0.211
   * - u_dump.u_power.partial_high[23]$_DFF_PP0_/D
     - 11 / 2
     - 0.724
     - 0.475
     - 0.273
   * - u_dump.u_power.partial_low[23]$_DFF_PP0_/D
     - 15 / 3
     - 0.747
     - 0.507
     - 0.285
   * - u_dump.u_power.partial_low[24]$_DFF_PP0_/D
     - 16 / 4
     - 0.747
     - 0.507
     - 0.285
   * - u_dump.u_coherent.partial_low[21]$_DFF_PP0_/D
     - 3 / 5
     - 0.697
     - 0.536
     - 0.418
   * - u_dump.u_coherent.partial_low[22]$_DFF_PP0_/D
     - 4 / 6
     - 0.697
     - 0.536
     - 0.419
   * - u_dump.u_power.power[15]$_DFF_PP0_/D
     - 14 / 7
     - 0.740
     - 0.544
     - 0.377
   * - u_dump.u_coherent.partial_high[20]$_DFF_PP0_/D
     - 5 / 8
     - 0.701
     - 0.544
     - 0.444
   * - u_dump.u_power.partial_high[21]$_DFF_PP0_/D
     - 17 / 9
     - 0.770
     - 0.545
     - 0.347
   * - u_ref_pcode.u_step_gate.u_gate/GATE
     - 9 / 10
     - 0.723
     - 0.567
     - 0.427
   * - u_rdata_in_gate.u_gate/GATE
     - 2 / 20
     - 0.688
     - 0.649
     - 0.627
   * - u_dump.u_power.power[19]$_DFF_PP0_/D
     - 6 / 13
     - 0.710
     - 0.574
     - 0.461
   * - u_ref_carrier.phase[31]$_DFFE_PP0P_/D
     - 7 / 11
     - 0.713
     - 0.568
     - 0.475
   * - u_tracker.offset[17]$_DFFE_PP0P_/D
     - 8 / 21
     - 0.717
     - 0.664
     - 0.631
   * - u_dir_carrier.phase[31]$_DFFE_PP0P_/D
     - 10 / 17
     - 0.723
     - 0.596
     - 0.517

.. list-table:: corr_channel hold, fast corner
   :header-rows: 1

   * - Endpoint
     - Rank without / with fill
     - No fill (ns)
     - Floating fill (ns)
     - Grounded fill (ns)
   * - u_dump.u_wave_memory.u_macro/B_ADDR[1]
     - 1 / 1
     - 0.088
     - 0.098
     - 0.113
   * - u_dump.u_wave_memory.u_macro/A_ADDR[0]
     - 2 / 2
     - 0.089
     - 0.103
     - 0.114
   * - u_lag_bank.g_group[0].u_group.copy_q[3]$_DFFE_PP0P_/SCD
     - 20 / 3
     - 0.108
     - 0.104
     - 0.099
   * - cfg_rdata_in_q[6]$_DFF_PP0_/D
     - 9 / 4
     - 0.105
     - 0.104
     - 0.103
   * - u_lag_bank.g_group[0].u_group.copy_i[6]$_DFFE_PP0P_/SCD
     - 35 / 5
     - 0.111
     - 0.105
     - 0.101
   * - u_lag_bank.g_group[0].u_group.copy_i[0]$_DFFE_PP0P_/SCD
     - 39 / 6
     - 0.112
     - 0.106
     - 0.101
   * - u_lag_bank.g_group[0].u_group.copy_q[0]$_DFFE_PP0P_/SCD
     - 44 / 7
     - 0.113
     - 0.107
     - 0.101
   * - u_dump.u_coherent_memory.u_macro/A_DIN[52]
     - 6 / 8
     - 0.103
     - 0.107
     - 0.111
   * - u_lag_bank.lag_i[0]$_DFFE_PP0P_/SCD
     - 10 / 9
     - 0.105
     - 0.108
     - 0.110
   * - u_dump.u_queue.count[1]$_DFF_PP0_/SCD
     - 58 / 10
     - 0.114
     - 0.108
     - 0.105
   * - u_dump.u_wave_memory.u_macro/A_REN
     - 3 / 38
     - 0.092
     - 0.113
     - 0.127
   * - u_dump.u_wave_memory.u_macro/A_ADDR[4]
     - 4 / 40
     - 0.093
     - 0.113
     - 0.126
   * - u_dump.u_wave_memory.u_macro/A_ADDR[3]
     - 5 / 21
     - 0.099
     - 0.110
     - 0.121
   * - u_dump.u_coherent_memory.u_macro/A_DIN[63]
     - 7 / 29
     - 0.104
     - 0.112
     - 0.120
   * - wf_data[4]
     - 8 / 103
     - 0.105
     - 0.121
     - 0.110

.. list-table:: funen_corr setup, slow corner
   :header-rows: 1

   * - Endpoint
     - Rank without / with fill
     - No fill (ns)
     - Floating fill (ns)
     - Grounded fill (ns)
   * - u_stream_mux.wf_data[30]$_DFFE_PP0P_/D
     - 1 / 1
     - 0.726
     - 0.714
     - 0.695
   * - u_stream_mux.wf_data[31]$_DFFE_PP0P_/D
     - 2 / 2
     - 0.734
     - 0.723
     - 0.704
   * - u_stream_mux.wf_data[26]$_DFFE_PP0P_/D
     - 4 / 3
     - 0.770
     - 0.745
     - 0.720
   * - u_delay_model.delay[151]$_DFF_PP0_/D
     - 20 / 4
     - 0.819
     - 0.745
     - 0.694
   * - u_stream_mux.wf_data[6]$_DFFE_PP0P_/D
     - 5 / 5
     - 0.779
     - 0.751
     - 0.724
   * - u_stream_mux.wf_data[23]$_DFFE_PP0P_/D
     - 3 / 6
     - 0.766
     - 0.755
     - 0.736
   * - u_delay_model.operand_rate[20]$_DFF_PP0_/D
     - 162 / 7
     - 1.093
     - 0.764
     - 0.470
   * - u_stream_mux.wf_data[22]$_DFFE_PP0P_/D
     - 11 / 8
     - 0.790
     - 0.764
     - 0.739
   * - u_delay_model.delay[52]$_DFF_PP0_/D
     - 23 / 9
     - 0.847
     - 0.767
     - 0.708
   * - u_stream_mux.wf_data[1]$_DFFE_PP0P_/D
     - 7 / 10
     - 0.785
     - 0.769
     - 0.756
   * - u_stream_mux.wf_data[3]$_DFFE_PP0P_/D
     - 6 / 11
     - 0.780
     - 0.770
     - 0.751
   * - u_stream_mux.wf_data[7]$_DFFE_PP0P_/D
     - 8 / 12
     - 0.785
     - 0.774
     - 0.756
   * - u_stream_mux.wf_data[15]$_DFFE_PP0P_/D
     - 9 / 17
     - 0.788
     - 0.777
     - 0.759
   * - u_stream_mux.skid_last$_DFFE_PP0P_/D
     - 10 / 13
     - 0.789
     - 0.775
     - 0.751

.. list-table:: funen_corr hold, fast corner
   :header-rows: 1

   * - Endpoint
     - Rank without / with fill
     - No fill (ns)
     - Floating fill (ns)
     - Grounded fill (ns)
   * - u_delay_model.delay_next[92]$_DFFE_PP0P_/SCD
     - 1 / 1
     - 0.096
     - 0.097
     - 0.099
   * - u_delay_model.delay[98]$_DFF_PP0_/SCD
     - 8 / 2
     - 0.103
     - 0.098
     - 0.092
   * - u_delay_model.delay[96]$_DFF_PP0_/SCD
     - 10 / 3
     - 0.104
     - 0.098
     - 0.092
   * - u_delay_model.delay[87]$_DFF_PP0_/SCD
     - 4 / 4
     - 0.103
     - 0.098
     - 0.095
   * - u_delay_model.delay[82]$_DFF_PP0_/SCD
     - 14 / 5
     - 0.104
     - 0.099
     - 0.094
   * - u_delay_model.delay[85]$_DFF_PP0_/SCD
     - 11 / 6
     - 0.104
     - 0.099
     - 0.095
   * - u_delay_model.delay[80]$_DFF_PP0_/SCD
     - 13 / 7
     - 0.104
     - 0.099
     - 0.095
   * - u_delay_model.delay[104]$_DFF_PP0_/SCD
     - 22 / 8
     - 0.106
     - 0.100
     - 0.094
   * - u_delay_model.delay[84]$_DFF_PP0_/SCD
     - 24 / 9
     - 0.106
     - 0.101
     - 0.097
   * - u_delay_model.delay[81]$_DFF_PP0_/SCD
     - 20 / 10
     - 0.106
     - 0.102
     - 0.098
   * - u_reg_bank.chain_in[12]$_DFF_PP0_/SCD
     - 2 / 15
     - 0.100
     - 0.104
     - 0.106
   * - u_stream_mux.beat_data[14]$_DFF_PP0_/SCD
     - 3 / 11
     - 0.103
     - 0.102
     - 0.102
   * - u_reg_bank.access_rdata[14]$_DFFE_PP0P_/SCD
     - 5 / 19
     - 0.103
     - 0.105
     - 0.107
   * - u_stream_mux.buffer_data[136]$_DFF_PP0_/SCD
     - 6 / 20
     - 0.103
     - 0.105
     - 0.107
   * - u_stream_mux.buffer_data[197]$_DFF_PP0_/SCD
     - 7 / 16
     - 0.103
     - 0.104
     - 0.106
   * - u_delay_model.delay[40]$_DFF_PP0_/SCD
     - 9 / 35
     - 0.104
     - 0.107
     - 0.111

What the figures assume
~~~~~~~~~~~~~~~~~~~~~~~

- Only the metal fill of each level's own top cell is loaded. Activ fill is left out,
  since the RC rules start at Metal1.
- The top is timed alone, with each partition as its timing view, which was made
  without fill. The partitions' fill therefore does not reach the top's paths into and
  out of them, and the top's TopMetal1 wires over a partition do not see the Metal5
  fill below them. Flat timing of the top with fill was not run.
- The fill is floating as the extraction models it, and the grounded run bounds it.
- Only the functional mode was timed, setup at the slow corner and hold at the fast
  one. The shift mode and the typical corner were not.
- The no-fill figures come from the same session on the routed DEF, not from sign-off,
  which was not run again for this.

Not checked
-----------

- Setup and hold with the fill in the shift mode, at the typical corner and across the
  hierarchy (above).
- The fill boxes in the rows stand over cells on Metal1, between their own shapes, and
  couple to cell pins that the Liberty views characterized without them.
- Magic's full rules (``decks.magic``) were not run.
