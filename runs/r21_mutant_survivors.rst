R21: the partition's mutant survivors
=====================================

R21, the release run at commit ccb25fb, left the partition's mutant check at 24 of 30
caught in the main draw, under the bar of 85%. The control draw caught 17 of 20 and
passed its bar of 70%. The sign-off report gave::

    FAIL  mutants      1 of 2 items passed, 392 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Nine mutants survived, six in the main draw and three in the control draw. We read the
RTL at each place to find what the mutant changes and which input would show it. No
legal input shows any of them. Four need more than one lag in the dump queue or two
dumps on one pair, two need lag 0 to wait for its estimate, and the other three change
nothing that is read before it is written again. The table gives number, draw, place and
change as the sign-off command's mutant list prints them, with the section of the
specification that rules out the input that would show the mutant.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 5 7 14 30 10 34

   * - Mutant
     - Draw
     - Place
     - Change
     - Specification section
     - Why no legal input shows it
   * - 4
     - all
     - ``rtl/chan/delay_line.sv:41``
     - ``u_delay_line.write_waiting stuck at 1``
     - Delay target
     - The integrator holds its last estimate and W chip number, so each extra write
       puts back the value that its word already holds, and the zero written into W
       chip 0's word after reset is replaced by that W chip's estimate before the
       reflected code, held at least 8 samples behind, reads it.
   * - 6
     - all
     - ``rtl/chan/dump_queue.sv:44``
     - ``'push && slot == 3'(k)' stuck at 0, in the logic of u_dump.u_queue.entry``
     - Lag count
     - The mutant drops a push into the third place (k is 2), which needs two lags
       already queued, but the bank sends at most one lag per pair, pairs come at least
       two cycles apart and the queue can pass a lag every second cycle, so it never
       holds more than one.
   * - 8
     - all
     - ``rtl/chan/coherent_sum.sv:128``
     - ``u_dump.u_coherent.est_held inverted in 'est_held <= 1'b0;', in the logic of
       u_dump.u_coherent.est_held``
     - Lag count
     - The mutant flips the flag in idle cycles, but the flag matters only while lag 0
       is at the head, and that is always the cycle right after the push of lag 0, which
       clears the flag, because lag 0 enters an empty queue (the last lag of the sweep
       before left more than 20 pairs earlier) and its estimate arrives in that cycle.
   * - 17
     - all
     - ``rtl/chan/lag_bank.sv:88``
     - ``u_lag_bank.lag_i is never reset``
     - Lag bank
     - The queue takes the lag sums only in a cycle that ``lag_valid`` marks, and
       ``lag_valid`` is reset and is set only together with a new load of the sums, so
       no input can read their reset value.
   * - 19
     - all
     - ``rtl/chan/w_integrator.sv:68``
     - ``u_integrator.pair_boundary stuck at 1 in 'pair_valid && pair_boundary', in the
       logic of u_integrator.estimate_valid``
     - Channel start
     - The start sets the boundary flag and no pair is taken before it, so every run's
       first pair writes a real estimate, and the extra write on each later pair puts
       the integrator's held estimate back into its own word.
   * - 22
     - all
     - ``rtl/chan/lag_group.sv:133``
     - ``bit 3 of the value after 'if (lane_dump[k]) begin' stuck at 0 in 'selected_q |
       sum_q[k]', in the logic of u_lag_bank.g_group[3].u_group.selected_q (Yosys's $or,
       pin A, bit 3 of 14)``
     - Code NCOs
     - Bit 3 is lost only from a lower lane's sum when lane 6 of group 3 dumps on the
       same pair, and a W chip of at least 70 pairs leaves at most one boundary in the
       48-stage line, so no two lanes of a group dump together.
   * - 100
     - control
     - ``rtl/chan/lag_bank.sv:77``
     - ``the value after 'if (!found && group_dump_valid[g]) begin' stuck at 0 in
       '!found', in the logic of u_lag_bank.found``
     - Lag count
     - The mutant takes group 4 ahead of a lower group only when both hold a dump in one
       cycle, and with at most one lag crossing a boundary per pair every dump leaves in
       the cycle after it is captured.
   * - 102
     - control
     - ``rtl/chan/coherent_sum.sv:121``
     - ``u_delay_line.est_valid inverted as the condition of 'est_hold <= est_value;', in
       the logic of u_dump.u_coherent.est_hold``
     - Lag count
     - The mutant's copy of the estimate is stale in the cycle after the estimate
       arrives, but the copy is used only for a lag 0 that waits at the head, and lag 0
       never waits, since it enters an empty queue and its estimate arrives in the cycle
       it reaches the head.
   * - 105
     - control
     - ``rtl/chan/lag_group.sv:147``
     - ``'group_strobe && |lane_dump' inverted as the condition of 'end else if
       (group_strobe && |lane_dump) begin', in the logic of
       u_lag_bank.g_group[2].u_group.dump_lane``
     - Lag count
     - The mutant loads the lane number in every cycle but the dump's, and the cycle
       before the dump already sees the dumping lane, so the number is right when the
       drain reads it in the next cycle and goes wrong only if the drain waits behind a
       lower group.

Mutant 6 stands for one pass of the queue's loop, and the mutant list does not name it.
The mutated netlist compares ``slot`` with 2 there, so it is the third place.

Probe of the bench runs
-----------------------

To check the conditions that these reasons rely on, we bound counters into the dump
queue, the coherent stage, the lag bank and each group, built the bench with the RTL of
ccb25fb and ran its twelve runs. Every run passed. Counting began at the first reset,
because ``random_start`` begins from random register values. Over the four channels:

- 32,266 lag dumps, 678 of them lag 0
- the queue never held more than one entry, and no lag was pushed behind another
- every lag 0 left the queue in the cycle after its push, with its estimate valid in
  that cycle, and the held-estimate flag was never set
- no two groups held a dump in one cycle, and no group had two lanes dumping on one pair

The counters were not added to the testbench.

Findings
--------

The row in signoff/pending says that the last survivors need a four-entry queue or two
groups dumping on one pair. Worked from the RTL, mutant 6 needs three entries and mutant
22 needs two lanes of one group. Two groups holding a dump in one cycle is what the
control survivors 100 and 105 need. The conclusion stands, since W chips of at least 70
pairs keep all of these out of reach.

The specification's Dump section lets lag 0 wait up to five cycles for its estimate,
while up to two more lags arrive behind it. In the RTL that wait never happens, because
lag 0 enters an empty queue and reaches its head in the cycle in which its estimate
arrives. The queue's second to fourth places and the held estimate are therefore margin
that no legal input uses, and the mutants on them cannot be caught without inputs
outside the specification. The comment in the lag bank's drain, that two sweeps can
overlap in the line while the offset slews down, does not hold either, since doubles are
spaced 16 pairs apart. The RTL is frozen, so the comment stays.

Not checked
-----------

The reasons were worked by hand from the RTL. No formal proof covers them, and the probe
covers only the bench's runs. The score stays at 24 of 30 and the row stays in
signoff/pending.
