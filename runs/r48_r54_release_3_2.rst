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
