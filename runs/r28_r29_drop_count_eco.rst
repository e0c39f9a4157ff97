R28 and R29: the partition's drop count ECO, release 1.3
=========================================================

``DROP_COUNT`` (channel register 0x00F) counted dropped coherent intervals in 16 bits
and wrapped from 0xFFFF to 0, so software reading it after a long stall of the stream
could see a small count. From release 1.3 it saturates at 0xFFFF: a drop at 0xFFFF
leaves it there and still sets ``STATUS.drop``, and any write clears it, with a drop
in the cycle of the clear still counting 1. The reference model had always saturated
(``min(count + 1, 0xFFFF)``), so it disagreed with releases 1.0 to 1.2 on a case that
no run reached. It now says so in a comment, and a unit test of the model starts the
count at 0xFFF0 and sees 21 drops end at 0xFFFF.

The change was made as an ECO on release 1.2's routed partition. The RTL and the
testbench in the repository stay as released, and ``make`` still rebuilds release
1.2's database of both levels from them. The RTL line and the new test are the patch
eco/drop_count_saturation.patch, which make applies to a copy in
``build/eco_source``; that copy is synthesized, and it is the design of the
``corr_channel-eco`` and ``funen_corr-eco`` sign-off configurations.

The logic
---------

The patched RTL adds ``drop_count != 16'hFFFF`` to the increment's condition. The
released netlist computes the next count as a carry chain from ``drop`` and the
clear, so we did not edit inside it. The ECO keeps every released cell and adds the
hold in front of the 16 registers' D pins (flow/corr_channel/drop_saturation.tcl):

.. list-table::
   :header-rows: 1

   * - Cells
     - Type
     - Function
   * - ``drop_count_ones_0`` to ``_3``
     - ``sg13g2_nand4_1``
     - not all ones, per nibble of the count
   * - ``drop_count_full_gate``
     - ``sg13g2_nor4_1``
     - the count is 0xFFFF
   * - ``drop_count_hold_gate_0``, ``_1``
     - ``sg13g2_nor2b_1``
     - full and no clear, each driving eight multiplexers (the library's fanout limit)
   * - ``drop_count_keep_0`` to ``_15``
     - ``sg13g2_mux2_1``
     - the released next state, or the register's own output while held

The registers sit on the sweep clock gate, whose enable is unchanged, so a drop at
0xFFFF clocks them and the multiplexers give back the value they hold. A clear
overrides the hold, so the released path for bit 0 (``{15'd0, drop}`` under a clear)
is kept. No flop was added: the hold is a function of the count and the clear alone.
Release 1.2 has no spare cells, so the ECO places 23 new cells and is not a
metal-only change.

The stage opens the released ``final.odb``, finds the registers and the clear strobe
by their RTL names, creates the cells at the centre of the registers that they serve,
locks every released cell, legalizes the new ones into free sites after the fill is
taken out, lays fill again, takes the wires off the 33 rewired nets (the 16 old next
states, the 16 outputs and the clear) and routes them and the 23 new nets with the
router's incremental global route and a detailed route. The stage took 6 seconds. The
cells landed within 60 um of the counter, between (1147, 665) and (1189, 764) um.

Runs
----

R28 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit
6899d28, which built release 1.2's partition and top, then the partition's ECO, the
top's lane window ECO on the ECO's partition views, and judged release 1.2's
partition, the ECO's partition and the top after its ECO. It took 43 minutes. All
three gave SIGNOFF PASS, every own check passed, and its figures are in
runs/signoff.csv under ``corr_channel-eco``. A first attempt stopped because make
signoff did not build the patched copy before the ECO's sign-off, which reads it.

R29 was the release run of 1.3, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout at commit 7a7e237 with an empty build folder, in 40 minutes::

    SIGNOFF PASS corr_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS corr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS funen_corr-eco: 32 passed; not applicable: rebuilt, faults
    PASS  drc          3 of 3 items passed      (corr_channel-eco, the kit's extra rules)
    PASS  drc          3 of 3 items passed      (funen_corr-eco, the kit's extra rules)
    own checks passed

The record check found every figure equal to R28's at all three configurations, the
own checks read the same figures as R28's, and the hand-off was written.

The frozen check of ``corr_channel-eco`` compared the final DEF with release 1.2's
routed partition::

    PASS  frozen       6 of 6 items passed
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes
    cells_added 23, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 71

and its goals (at most 30 added, 5 resized, none moved or removed) passed. The router
rerouted 71 nets, 15 more than the 56 that the stage rewired or added, because
detailed routing moves neighbours' wires where the new ones need the tracks. The
clock tree's cells and sinks are unchanged, and its insertion at the slow corner moved
from 1.50459 to 1.50473 ns.

The equivalence check proved the final netlist equal to the synthesized patched RTL:
50 of 50 outputs, and the next state, clock and reset of 4,258 of 4,258 registers. The
RTL comparison leaves 48 of 13,598 points to random runs, as release 1.2 left 47.

.. list-table:: Partition before and after (R28, sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.2 (``corr_channel``)
     - ECO (``corr_channel-eco``)
   * - setup slack, slow, func / shift (ns)
     - +0.750 / +24.509
     - +0.750 / +24.509
   * - hold slack, fast, func / shift (ns)
     - +0.089 / +0.089
     - +0.089 / +0.089
   * - placed cells
     - 29,613
     - 29,636
   * - cell area (um2)
     - 511,360
     - 511,722
   * - wire length (um)
     - 1,259,348
     - 1,260,326
   * - power on the workload (mW)
     - 9.400
     - 9.401
   * - clock skew, slew (ns)
     - 0.136, 0.060
     - 0.136, 0.060
   * - IR drop
     - 0.014%
     - 0.014%

The top after its lane window ECO, now on the ECO's partition views, kept every
figure of release 1.2: setup +0.705 ns, hold +0.086 ns, block power 42.28 mW, IR drop
0.138%. The flat timing, clock, lane, clock-slew, utilization and scan checks read the
same figures as R27, except the partition's worst clock-pin slew, 0.116 ns where R27
read 0.115 ns.

Saturation test
---------------

The test is a task of the top-level testbench, added by the ECO's patch and run on the
patched RTL by ``make check-drop-saturation`` (specification, Test plan). Channel 0
drops every W chip behind a stalled stream, and the run reads:

.. code-block:: none

    DROP_COUNT reached FFFF at 98.914 ms
    DROP_COUNT reads 1 within 60 cycles of a write
    BENCH PASS

It takes 5 minutes in the simulator, and the released RTL fails it, wrapping to 0x12
(``make test-drop-saturation``). Because of its length it is not among the twelve runs
that sign-off repeats on netlists and mutants, so on the netlist the saturation rests
on the equivalence proof above.

Mutant survivors
----------------

Release 1.2 left four partition survivors in the main draw, two in the control draw,
and three in the top's main draw. We looked for a test from the specification for
each, and ran all twelve runs with monitors on a scratch copy of the RTL: after
reset none of them ever held ``est_held`` at 1, took the held estimate, let lag 0 wait
at the head of the dump queue, pushed into queue entry 1 to 3, had two groups holding
dumps at once, or two lanes of one group dumping on one pair. The RTL's timing explains
it. For a pair that crosses a reflected W boundary in cycle *P*, lag 0 enters the queue
at *P* + 4 and reaches its head at *P* + 5, where its estimate arrives. A W chip is at
least 70 pairs, more than the 48 lags, and the broadcast sends a pair at most every two
cycles, so each lag leaves within two cycles of arriving and the queue never holds a
second entry. None of the survivors changes what a legal input can show, so no test
was added and the bench is unchanged. The specification's Dump section now states that
lag 0 does not wait.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Change
     - Why no legal input shows it
   * - partition 3
     - ``u_delay_line.write_waiting`` stuck at 1
     - The extra writes in idle cycles rewrite the word already stored at the
       estimate's address, or before a run's first estimate, a word of the previous
       run. Every read in a run is of a W chip written in that run, at least 8 samples
       later (Delay target: the clamp at 8 samples covers the write and read latency).
   * - partition 16
     - ``estimate_valid`` set, not cleared, on a restart
     - One extra write of the old estimate to its old address, overwritten before any
       read, as for survivor 3.
   * - partition 5
     - group 3, bit 3 of the OR of lanes 0 to 5 forced to 0 at lane 6
     - That input is zero unless a second lane of the group dumps on the same pair,
       which the specification rules out (Code NCOs: no two lags of one group can dump
       on one pair).
   * - partition 98 (control)
     - ``!found`` forced true in the drain
     - Changes only which group drains first when two groups hold dumps, which needs
       two boundaries within 48 lags (Lag count: at most one lag crosses a boundary per
       pair).
   * - partition 7
     - ``est_held`` inverted in its clear
     - Sets the flag after each take of an estimate that has just arrived, with the
       held copy equal to it. The next lag 0's arrival clears it before lag 0 can reach
       the head.
   * - partition 100 (control)
     - ``est_hold`` loads when ``est_valid`` is low
     - The held estimate is read only when lag 0 waits, which it never does.
   * - top 7
     - ``u_chan0`` ``select_keep`` stuck at 1
     - The one unkept read of a run is the discarded first sweep after lock, which
       pushes no lags. Its estimate sets ``est_held``, and the first written sweep's lag
       0, a W chip later, clears it and takes its own estimate.
   * - top 21
     - ``u_chan3`` queue entry 1 never loaded by a push
     - Entry 1 loads only when a lag arrives while another waits, which does not occur.
   * - top 8
     - ``u_chan1`` ``edge_index`` bit 0 inverted at every loop clock
     - The index feeds only ``dll_edge``, loaded in the correction state. From its load
       in the search state there are exactly 11 loop clock edges (10 in the gain state,
       1 in the velocity state) with the gate open, so twelve inversions leave the
       loaded edge equal to the original.

A formal proof was tried for top survivor 8 (a SymbiYosys miter of ``edge_loop``
against the mutant, abc pdr): it ran 1,200 seconds without a result, so that one, like
the others, rests on the reasoning above. The mutant check was run on the released
configurations with the bench as it stood and as it stands now, and on the ECO's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Main draw, before / after
     - Control draw, before / after
   * - ``corr_channel``
     - 26 of 30 / 26 of 30
     - 18 of 20 / 18 of 20
   * - ``corr_channel-eco`` (R28)
     - 26 of 30
     - 18 of 20
   * - ``funen_corr-eco``
     - 27 of 30 / 27 of 30 (R28)
     - 20 of 20 / 20 of 20 (R28)

The patched RTL draws the same mutants as the released one, since the draw follows
each expression's own text.

Not checked
-----------

- The saturation test does not run on a netlist, and not in CI, which judges the
  patched RTL's design and twelve bench runs only.
- The survivors' reasoning was checked by monitors in the twelve runs and by reading
  the RTL, not by proof.
- Metal fill and density, as in release 1.2.
