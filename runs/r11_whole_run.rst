R11: first whole run from a clean build
=======================================

R11 was the first ``make signoff`` from a clean build folder, with the flow of R10c.
Both levels were rebuilt to GDS, and the partition came out identical to R8's (same
DEF and abstract checksums). The run was stopped during the top's sign-off, after the
top's LVS had shown that its GDS was wrong.

Partition
---------

The partition's whole run passed 27 checks, DRC with the kit's extra rules and LVS
included, in 32 minutes. The record check wrote the partition's figures to
runs/signoff.csv for the first time, so its pending row went. The mutant check stays
open at 24 of 30 (see signoff/pending).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1929 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row corr_channel:record: remove the row
   SIGNOFF FAIL corr_channel (not signed off): 27 passed; failed: record; open: mutants

Top
---

The top's LVS compared the GDS with the database before the connections:

.. code-block:: text

   fail gds/cells: 6 cells differ between the GDS and the database: u_chan1
   (corr_channel) is not at (2240.64, 1679.16) in the GDS, u_chan2 (corr_channel) is
   not at (813.60, 573.30) in the GDS, ... only the GDS has a corr_channel at
   (853.44, 1679.16)

The GDS merge had named the partition's abstract by a path relative to the project,
and the layout reader looked for it beside the DEF, found nothing, and made a dummy
macro with no size, warning only. The mirrored and turned copies were then placed about
their placement points: u_chan1 (MY) covered x 159.84 to 1547.04 um, across u_chan0,
and u_chan2 and u_chan3 lay below the die. The GDS of R8 had the same fault, so no top
DRC figure before R12 means anything. The merge now makes every LEF path absolute and
stops on a macro or partition that lies off the die or across another. Run on R11's DEF
with the old path handling, it stops with ``corr_channel at (159.84,-1025.64;1547.04,40.32)
lies off the die``.

Two more top failures were fixed before R12:

- ``crossings``: the third scan chain now ended on ``u_reg_port.held_address[8]``
  (register clock), which drove ``scan_out[10]`` under the core clock's budget, so the
  crossing entry that named R8's last flop no longer matched. In the func mode
  ``scan_in[10]`` is now timed on the zenith clock and ``scan_out[10]`` on the register
  clock, the ends of that chain, and the entry is gone.
- ``slack``, in a partial sign-off run on R10d: ``scan_out[9]`` missed by 0.146 ns at
  the slow corner through 4.9 ns of buffered wire from ``u_reg_port.access_wdata[10]``,
  where the flow's routed repair had seen +0.72 ns. Sign-off extracts the slow corner
  about 11% higher, so the routed repair now keeps 0.5 ns of setup in hand. The same
  partial run then read +0.308 ns setup and +0.098 ns hold.

The exception check of R11 failed on lines that had moved, because the top's
constraints were edited while the run was reading them. That failure says nothing
about the constraints, and R12 judges them again.
