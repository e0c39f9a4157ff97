R48 to R54: release 3.2
=======================

Release 3.2 is release 3.1's function, outlines, pins and port names at 8 ns, with
``ID`` 0x464E4003. It answers three weaknesses that release 3.1 listed: power without
glitches, a supply grid never held to a current density, and no metal fill. The first
of them needed three changes of RTL, each at a cause of the glitch power, and those
changed the mutants that the sign-off command draws. The testbench is release 3.1's.

Glitch power
------------

We first ran the workload with the routed delays on release 3.1's layouts (run R47's
build). The method and the tables by kind and unit are in the record of the glitch
power run. The partition drew 14.53 mW with delays against 12.94 mW without, on the
sign-off's scale, so it was over its goal of 14.0 mW. Four such partitions put the
block at about 63.8 mW, over its goal of 62.0 mW. More than half of the partition's
1.59 mW of glitches was in the lag bank: the 14-bit adders of the 128 accumulators and
the D inputs of their flip-flops, which follow every glitch in front of them.

The lag groups loaded the sample copy on the edge that ends a pair's strobe and the
taps and sums one edge later. Every lane's adder therefore settled twice a pair, once
for the new sample and once for the new sum and tap, and only the second result was
used. R48 moves the taps and sums to the copy's edge and lets each lane read its own
tap. A lane's sums now hold the pairs before the one in its tap, which is what a dump
takes, so the dumps leave with the same sums in the same cycles (specification, Lag
bank). The lane, drain, queue and lag-0 proofs pass on the new RTL after one line of
the lag line proof follows the earlier shift. The change was reviewed as the Design
review describes (GP-1).

The routed delays then show that a lane's inputs still arrive apart: at bit 7 of a sum,
the copy's bit 0 arrives 0.1 to 0.4 ns after the sum's own bit 0 and about 1.1 ns
after bit 6 (typical corner). So the adders glitch more in each pair than before, but
settle once. The lag bank fell from 4.84 to 4.51 mW with delays.

Two more causes were found in the dump path and the read-back chain:

- The coherent multiplier took the queue's head as its operands whenever no Q product
  was due, also while no lag waited there, and every change of a stale head cost a
  multiplication that no stage captured. It now keeps the Q operands until a lag waits
  at the head (R50). The dump path with delays fell from 2.44 to 2.36 mW.
- The two 32-bit registers of the read-back chain in each partition were clocked in
  every cycle, although the chain's word changes only around a read. They now sit
  behind clock gates that open only when the word at their input differs from the one
  they hold (R51). Their values are those of registers that load in every cycle.

Two trials were not kept. R49 gave each group the negated sample beside the copy, so
that a lane only selects its term. It added 128 flip-flops and raised the lag bank by
0.4 mW. R52 built the partition's clock tree to a slew of 0.135 ns instead of 0.12 ns,
which saved 0.16 mW of tree power, but it is not a cause of glitches and would have
spent clock slew margin.

Our estimates on each trial layout, on the sign-off's scale (each register's clock pin
twice), over the whole workload at 8 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Zero delay (mW)
     - With delays (mW)
     - Glitches (mW)
     - Kept
   * - R47 build
     - release 3.1
     - 12.942
     - 14.531
     - 1.589
     -
   * - R48
     - taps and sums on the copy's edge
     - 12.284
     - 14.187
     - 1.903
     - yes
   * - R49
     - R48 and a negated copy in each group
     - 13.059
     - 14.985
     - 1.925
     - no
   * - R50
     - R48 and the multiplier's held operands
     - 12.440
     - 14.236
     - 1.796
     - yes
   * - R51
     - R50 and the read-back chain's gates
     - 11.955
     - 13.790
     - 1.835
     - yes
   * - R52
     - R50 and a clock-tree slew of 0.135 ns
     - 12.093
     - 13.907
     - 1.814
     - no

The clock network's own power moved by up to 0.37 mW from one layout to the next (3.35
mW in R48, 3.53 in R50 and 3.72 in R49) without a change to the tree's settings, so the
figures of one change are read by unit, not from the totals alone. Layouts repeat
exactly at the pinned thread count, so the record run gives R51's layout again.

Mutants
-------

The sign-off command draws its mutants from the RTL, so the three changes drew a new
set. On the final RTL (``make function`` at 7c3de67, and the record run) the
partition catches 26 of 30 against a bar of 26, and its mutant check passes for the
first time since release 1.3. The testbench is release 3.1's, unchanged. The score rose
because of the new draw, not because of a better test:

.. code-block:: text

   note: survivor 3 (all): rtl/chan/delay_line.sv:45: u_delay_line.write_waiting stuck at 1
   note: survivor 7 (all): rtl/chan/coherent_sum.sv:144: u_dump.u_coherent.est_held inverted in 'est_held <= 1'b0;'
   note: survivor 14 (all): rtl/chan/corr_channel.sv:103: cfg_rdata_in_q[8] inverted in 'cfg_rdata_in != cfg_rdata_in_q'
   note: survivor 16 (all): rtl/chan/w_integrator.sv:77: bit 0 of a constant inverted in 'estimate_valid <= 1'b0;'

Survivors 3, 7 and 16 are release 3.1's 4, 7 and 16 under new numbers, and rest on the
same proofs (``make prove-held-estimate``, ``make prove-lag0-estimate``). The old
survivors 21 and 36, group 3's lane OR, were not drawn this time. Survivor 14 is new.
It sits in the read-back chain's new clock gate, whose enable compares the chain's word
with the one the register holds. With bit 8 of the held word inverted in the compare,
the gate stays shut when a new word differs from the old one in bit 8 alone, and the
register keeps a stale bit. No run of the testbench reads two words in a row that
differ only there. A test that does would catch it, but the testbench is held for this
release, so the survivor stands as a weakness.

Supply grids
------------

``make grid-corr_channel`` and ``make grid-funen_corr`` run the grid analysis of both
levels at the power with glitches, each partition at the top drawing its own table's
power, and hold every wire piece and via of VDD and VSS to the technology LEF's
``DCCURRENTDENSITY AVERAGE`` of its layer. The method and the first figures, on
release 3.1's layouts, are in the record of the supply grids' current. Every piece of
both grids stays under a twentieth of its limit, so no strap was widened. The worst
ratios in R53:

.. code-block:: text

   PASS VSS Metal1 ratio 0.0478 in VSS_u_chan0 at (1018.000, 336.420) um on wire: 0.0210 mA over 0.44 um, limit 1 mA/um
   PASS VSS Metal1 ratio 0.0555 in VSS_top at (290.680, 2226.420) um on wire: 0.0244 mA over 0.44 um, limit 1 mA/um
   PASS VSS Via1 ratio 0.0513 in VSS_top at (3024.400, 1190.700) um on via: 0.0411 mA over 2 cuts, limit 0.4 mA/cut
   PASS VSS TopMetal2 over corr_channel ratio 0.0071 in VSS_top at (124.960, 2204.580) um on wire: 0.6806 mA over 6 um, limit 16 mA/um

The static drop at the power with glitches is 0.385 mV (0.032%) in the partition and
2.986 mV (0.249%) at the top, against 18 mV (1.5%) for each level. The kit's current
limits are given for an average DC current at 105 C over 11 years (SG13G2 Process
Specification, section 2.15). The block is signed off at 125 C, where the lifetime they
give is shorter. Signal and clock nets are not held to a current limit.

Metal fill
----------

``scripts/fill.py`` fills each level's streamed GDS by the kit's fill rules, in tiles
found by query: the partition fills Activ and Metal1 to Metal5 in its own top cell, and
the top fills every layer in its strips and channels and takes each partition whole
with its fill. The sign-off reads the filled GDS of both levels, and the hand-off copies
it. The record of the metal fill gives the densities, the first check's off-grid fill
and the timing with fill loaded.

The kit's density rules run at the top, where every window over a partition counts the
partition's fill, and pass there. A partition alone breaks only the global minimums of
TopMetal1 (16.0%) and TopMetal2 (0%), whose shapes over it are the top's straps and
fill, so its configuration leaves density to the top and says why.

The sign-off's extraction reads the routed DEF and does not see the fill. Loaded as
floating shapes into a copy of the routed DEF, the fill takes the partition's setup
slack from 0.655 to 0.417 ns and the top's from 0.726 to 0.714 ns at the slow corner,
still above the 0.3 ns kept for an ECO. Taken as grounded, which overstates it, the
partition comes to 0.211 ns. Hold moves by 0.01 ns or less. Most of the change is on
Metal2 and Metal3, where the fill stands at the rule's minimum spacing from the wires,
and the rule's density minimum leaves no room to keep it further away.

Runs
----

- R48 to R52 (the trial layouts above): each both levels routed from a clean stage
  folder with the flow as committed, and the workload run with delays on the
  partition.
- R53 (66337db, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 57
  minutes): both levels SIGNOFF PASS, every own check passed, hand-off written.

  .. code-block:: text

     SIGNOFF PASS corr_channel125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS funen_corr125: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS corr_channel power with glitches 13.577 mW, goal 14.0 mW, margin 0.423 mW
     PASS funen_corr power with glitches 60.588 mW, goal 62.0 mW, margin 1.412 mW
     own checks passed

- R54 (fcbb49c, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, 67
  minutes): the same layouts, both levels SIGNOFF PASS under the release bars with the
  record check against R53, DRC alone with the kit's extra rules passed on both, every
  own check passed (the timing with fill among them, with R53's figures), hand-off
  written.

  .. code-block:: text

     SIGNOFF PASS corr_channel125: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS funen_corr125: 31 passed; not applicable: frozen, rebuilt, faults
     PASS  record       16 of 16 items passed, 0 s

- ``make -k test-own-checks`` on R53's build (at fcbb49c, 25 minutes) saw every own
  check fail on its bad input, the glitch power, grid current and fill timing checks
  among them.

Worst paths of R53 at the sign-off (func):

.. code-block:: text

   corr_channel125 setup +0.714  cfg_rdata_in[2] to u_rdata_in_gate.u_gate/GATE
   corr_channel125 hold  +0.083  u_dump.u_loop.issue_index[1] to u_dump.u_wave_memory.u_macro/B_ADDR[1]
   funen_corr125   setup +0.745  wf_ready to u_stream_mux.wf_data[30]/D
   funen_corr125   hold  +0.095  spare_north_6_flop/Q to u_delay_model.delay_next[92]/SCD

The partition's worst setup path is now the read-back chain's new gate, whose enable
compares the input port's word with the held one. It keeps 0.41 ns over the goal.

Power with glitches in R53
--------------------------

The own check's tables (``make glitch-power-corr_channel`` and ``make
glitch-power-funen_corr`` in R53), on the router's scale, with each register's clock
pin counted once. Sign-off's scale adds the registers' clock pins once more: 2.247 mW
in the partition and 1.186 mW in the top's own logic. The window is the whole
``+test=workload`` run at 8 ns (15,369 cycles of ``core_clk``), the one that sign-off's
power reads. Sign-off's own split of its figures, without glitches: the partition's
11.74 mW is 3.35 mW of clock, 5.73 of sequential and 2.04 of combinational cells and
0.62 of SRAMs; the top's 53.08 mW is 3.05, 2.50 and 0.56 mW of its own cells and
46.97 mW of the four partitions.

Partition:

.. code-block:: text


   Kind                 Zero delay (mW)  With delays (mW)  Glitches (mW)  Glitch share (%)
   clock network        3.365            3.360             -0.004         -0.1
   registers            3.673            4.513             0.840          18.6
   combinational logic  2.049            3.057             1.007          33.0
   SRAMs                0.621            0.613             -0.008         -1.2
   total                9.708            11.543            1.835          15.9


   Unit               Zero delay (mW)  With delays (mW)  Glitches (mW)  Glitch share (%)
   lag bank           3.458            4.533             1.075          23.7
   dump path          1.946            2.316             0.370          16.0
   reflected path     0.420            0.586             0.167          28.5
   direct path        0.441            0.668             0.227          34.0
   delay line         0.029            0.029             0.000          0.2
   channel registers  0.050            0.050             0.000          0.4
   clock network      3.365            3.360             -0.004         -0.1
   total              9.708            11.543            1.835          15.9

Top's own logic:

.. code-block:: text


   Kind                 Zero delay (mW)  With delays (mW)  Glitches (mW)  Glitch share (%)
   clock network        3.088            3.088             -0.001         -0.0
   registers            1.483            1.555             0.073          4.7
   combinational logic  0.561            0.662             0.100          15.2
   partitions           0.003            0.003             0.000          0.4
   total                5.135            5.307             0.172          3.2


   Unit                       Zero delay (mW)  With delays (mW)  Glitches (mW)  Glitch share (%)
   link receivers and FIFOs   0.556            0.595             0.038          6.4
   register port and bank     0.254            0.260             0.007          2.6
   delay model                0.092            0.093             0.001          1.2
   stream mux                 0.398            0.408             0.010          2.3
   pairer                     0.688            0.806             0.117          14.6
   resets and port registers  0.056            0.056             -0.000         -0.0
   clock network              3.088            3.088             -0.001         -0.0
   partitions                 0.003            0.003             0.000          0.4
   total                      5.135            5.307             0.172          3.2

Before and after
----------------

Release 3.1 (R46) against release 3.2 (R53). Sign-off figures come from the sign-off
command, the rest from our own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R46
     - R53
   * - Setup, slow corner (partition, top, flat func, flat shift)
     - 0, and 0.3 ns kept
     - +0.687, +0.805, +0.687, +4.342 ns
     - +0.714, +0.745, +0.750, +4.188 ns
   * - Hold, fast corner (partition, top, flat func)
     - 0
     - +0.092, +0.066, +0.067 ns
     - +0.083, +0.095, +0.083 ns
   * - core_clk insertion, skew, SRAM lead (five placements)
     - 5.1, 0.8 ns
     - 2.506, 0.301, 0.132 ns
     - 2.565, 0.321, 0.121 ns
   * - Forwarded clocks, insertion and skew (slow)
     - 2.7, 0.5 ns
     - 1.578 and 1.641, 0.070 and 0.102 ns
     - 1.574 and 1.551, 0.071 and 0.048 ns
   * - Lanes, largest offset (slow, fast), spread, least setup and hold slack
     - 1.5 ns (aim 1.2), 0.5 ns, at least 0
     - 0.246, 0.126; 0.099; 2.904, 3.771 ns
     - 0.224, 0.104; 0.084; 2.890, 3.799 ns
   * - Clock-pin slew (partition, top)
     - 0.15 ns
     - 0.118, 0.136 ns
     - 0.119, 0.133 ns
   * - Partition utilization, channels
     - 54%, 40 um, buffers only
     - 54.7%; 39.84 and 39.90 um, 603 buffers
     - 54.7%; 39.84 and 39.90 um, 587 buffers
   * - Placed cells (partition, top), spares
     - about 1% spares
     - 34,853 and 13,617; 315 (0.90%), 126 (0.93%)
     - 34,844 and 13,887; 315 (0.90%), 126 (0.91%)
   * - Power on the workload, sign-off (partition, block)
     - 14.0 and 62.0 mW
     - 12.92, 57.43 mW
     - 11.74, 53.08 mW
   * - Power with glitches (partition, block)
     - 14.0 and 62.0 mW
     - about 14.5 and 63.8 mW (measured on R47's build, same layouts)
     - 13.58, 60.59 mW
   * - Static IR drop, workload at sign-off (partition, top)
     - 1.5% each
     - 0.021%, 0.184%
     - 0.019%, 0.189%
   * - Static IR drop at the power with glitches (partition, top)
     - 1.5% each
     - not measured
     - 0.032%, 0.249%
   * - Worst DC current ratio of the grids (partition, top)
     - 1
     - not measured (0.046 and 0.039 on R47's build without glitches)
     - 0.048, 0.056
   * - Scan shift power (partition, top's own, block) and IR (partition, top)
     - reported; 1.5%
     - 16.49, 9.58, 75.54 mW; 0.012%, 0.232%
     - 16.53, 9.76, 75.88 mW; 0.015%, 0.239%
   * - Top global-route overflow, first route and after the repair
     - none
     - 1 and 3 tracks
     - 3 and 3 tracks
   * - Metal fill, density
     - the kit's rules
     - no fill, not checked
     - both levels filled, density passes at the top
   * - Channel rate, running writes' landings
     - 40.9 Msps; 2 to 10 cycles before ``reg_ack``
     - 40.919 Msps; 22 writes, 4 to 6 cycles
     - the same
   * - Mutants (partition, top)
     - 85%
     - 25 and 26 of 30
     - 26 and 26 of 30, a new draw in the partition
   * - Scan chains, four-state start-up
     - every chain shifts; known outputs
     - 11 chains, 21,712 flops; 288 cycles
     - 11 chains, 21,724 flops; 288 cycles

Eleven figures are worse than R46's, each within its limit: the top's setup and the
flat shift setup, the partition's hold, ``core_clk``'s insertion and skew,
``dir_fclk``'s skew (by 1 ps), the lanes' least setup slack, the partition's clock-pin
slew (by 1 ps), the top's static drop at sign-off, the scan shift power and drop, and
the top's first global route (3 tracks on three edges of the north strip beside the
vertical channel's mouth, where R46 left 1). The partition is a new layout, from the
RTL changes, with new timing views, and the top is built round it, so the trees and
repairs of both levels fall differently. The top's worst setup path is ``wf_ready`` to
the stream mux, as before. In scan shift every clock gate is open, so the read-back
chain's two new gates in each partition add their clock branches there. We did not
chase these figures further in this release.
