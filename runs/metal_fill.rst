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

Sign-off's timing does not see the fill. It extracts the routed database, which is read
from the DEF, and the fill exists only in the GDS. The effect of the fill on setup and
hold was not checked: loading some 1.2 million fill boxes of the partition into a copy
of the routed database as a grounded net, extracting it and timing both corners did not
fit into this work. Grounded fill would also overstate the load, since the boxes float.
Metal2 and Metal3 fill stands 0.42 um from the wires, the rule minimum, so these two
layers carry most of the added coupling. This stays open for release 3.2.

Not checked
-----------

- Setup and hold with the fill (above).
- The fill boxes in the rows stand over cells on Metal1, between their own shapes, and
  couple to cell pins that the Liberty views characterized without them.
- Magic's full rules (``decks.magic``) were not run.
