Sign-off excerpts of R8
=======================

The whole sign-off run on the routed partition of R8 (``signoff run
signoff/corr_channel.toml``, 35 minutes on this machine) printed these summary lines.
The rtl failure was fixed afterwards in the design description (the partition's reset
is asynchronous), a later bench raised the mutant figure to 24 of 30, and the mutant and
record items stand in signoff/pending.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  bench        15 of 15 items passed, 67 s
   PASS  crossings    2 of 2 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  corners      12 of 12 items passed, 108 s
   PASS  slack        42 of 42 items passed, 109 s
   PASS  macros       15 of 15 items passed, 115 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  clocks       10 of 10 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  sdc          22 of 22 items passed, 194 s
   PASS  routing      6 of 6 items passed, 463 s
   PASS  power        3 of 3 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 500 s
   FAIL  mutants      1 of 2 items passed, 531 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/corr_channel/mutants/mutants.cs
   PASS  ir           2 of 2 items passed, 564 s
   PASS  lvs          12 of 12 items passed, 635 s
   FAIL  rtl          7 of 8 items passed, 636 s
           fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   PASS  drc          3 of 3 items passed, 1366 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL corr_channel (not signed off): 26 passed; failed: mutants, rtl, record; not applicable: frozen, rebuilt, levels, goals, faults

The whole run on the routed top of R8 was stopped during DRC with the kit's extra
rules, after 90 minutes, when the session that started it ended. Its lines up to then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   FAIL  structure    5 of 6 items passed, 9 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
   PASS  placement    3 of 3 items passed, 18 s
   FAIL  crossings    2 of 3 items passed, 28 s
           fail unlisted/func: 355 crossings with no [[crossing]] entry: u_dir_fifo.ready (core_clk) to u_dir_rx.u_release_sync.first_stage (dir_fclk), u
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  bench        19 of 19 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 90 s
   PASS  slack        42 of 42 items passed, 93 s
   PASS  corners      12 of 12 items passed, 96 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  clocks       19 of 19 items passed, 136 s
   PASS  constrained  19 of 19 items passed, 136 s
   PASS  exceptions   3 of 3 items passed, 136 s
   PASS  sdc          26 of 26 items passed, 139 s
   PASS  routing      6 of 6 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 255 s
   PASS  power        6 of 6 items passed, 262 s
   PASS  ir           2 of 2 items passed, 419 s
   ERROR lvs          10 of 11 items passed, 649 s
           error inside/corr_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed, 659 s

The structure and crossings failures were answered with entries in the top's
configuration (the lockup latches, and the crossings by scheme), and a run of those two
checks alone on the same layout then passed (9 of 9 crossings, 7 of 7 structure
items). The LVS error comes from the partition's report, which was written in a build
folder outside the project, so the top could not match it to the partition's GDS.
