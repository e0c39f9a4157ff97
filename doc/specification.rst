Funen-CORR specification
========================

Funen-CORR is the correlator block of a spaceborne GNSS-R altimeter. A zenith
(direct) and a nadir (reflected) front-end each send 4-bit I and Q samples at
40.92 Msps over a forwarded-clock link. Four identical channels each track one
specular point. A channel correlates the reflected signal against a delayed,
semi-codeless replica of the direct P(Y) code, whose unknown W bits it estimates
from the direct signal, and sums delay waveforms of 64 lags at quarter-chip spacing
(a span of 16 chips). The waveforms leave on a 32-bit valid/ready stream.

The block is built in IHP SG13G2 and runs at 125 MHz (8 ns) at the slow corner
(1.08 V, 125 C) with 5% OCV. It has two levels: the top ``funen_corr`` and the channel
partition ``corr_channel``, placed four times (``u_chan0`` to ``u_chan3``).

Release 3.3, described here, is release 2.1's function (64 lags, rate aiding and its
fix of the split double, ``ID`` 0x464E4003) at a 125 MHz core clock, signed off as the
levels ``corr_channel125`` and ``funen_corr125``. Release 3.0 first closed that
function at 125 MHz in new layouts, and release 3.2 changed three parts of the RTL for
power (Lag bank, Dump, Configuration bus and read-back) without changing what the
ports see. Release 3.3 changes the top alone: an alignment offset beyond the pairer's
limit flushes again (Pairing and alignment), and every reset enters its logic at a
clock edge (Resets and test). Release
2.1 ran the same function at 100 MHz on release 2.0's layouts, and release 2.0 was the
64-lag derivative of release 1.3, which had 48 lags. The links, the register port,
scan shift, the corners, the pins and the port names are those of release 2.1. A
figure counted in core cycles is the same at either clock, and its time is given at
both.

Ports, registers and the stream format are in the interface note. This document
gives the behaviour behind them, exactly enough to build the reference model from.

Data flow
---------

.. code-block:: text

   dir link --> link_rx --> FIFO --+                          +--> u_chan0 --+
                                   +--> sample_pairer --------+--> u_chan1 --+--> stream_mux --> wf_*
   ref link --> link_rx --> FIFO --+    (one valid, slip)     +--> u_chan2 --+
                                                              +--> u_chan3 --+
   reg bus --> reg_port --> reg_bank --> configuration bus --> all four, read-back chain
                          delay_model -^

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - ``core_clk``
     - chip clock pin, middle of the south edge
     - 8.000 ns (10.000 ns in release 2.1)
     - 0.240 / 0.050 ns
     - top core logic, all four partitions, 16 SRAMs
   * - ``dir_fclk``
     - zenith link, west
     - 24.438 ns, both edges used
     - 0.734 / 0.050 ns
     - zenith capture flops, FIFO write side
   * - ``ref_fclk``
     - nadir link, west
     - 24.438 ns, both edges used
     - 0.734 / 0.050 ns
     - nadir capture flops, FIFO write side
   * - ``reg_clk``
     - processor bus, north
     - 20.000 ns
     - 0.600 / 0.050 ns
     - register port
   * - ``scan_clk``
     - test pin, south
     - 40.000 ns
     - 1.200 / 0.050 ns
     - every flop, shift mode only

The links, ``reg_clk`` and ``core_clk`` are asynchronous to each other. Both
front-ends are locked to the instrument's reference, so the two link clocks have
the same frequency and a fixed, unknown phase. In the shift mode a clock mux at
each clock's entry point (``clock_mux``) replaces ``core_clk``, ``dir_fclk``,
``ref_fclk`` and ``reg_clk`` by ``scan_clk``. The partition has one clock pin,
``core_clk``, on which its shift-mode constraints create ``scan_clk``.

Clock targets at the slow corner, measured on the flat design by our own scripts:

- ``core_clk`` insertion at most 5.1 ns from the pin to every flop and SRAM clock pin,
  and skew over all those sinks in all five placements at most 0.8 ns. We budget
  1.6 ns for the top trunk to the partition pins and 2.5 ns inside a partition, which
  leaves 1.0 ns. SRAM clock pins may arrive up to 0.3 ns ahead of their partition's
  flops, inside the skew budget. Both limits stand at 125 MHz, since the block
  balances with its neighbours on the same chip clock pin.
- ``dir_fclk`` and ``ref_fclk`` insertion at most 2.7 ns and skew at most 0.5 ns.
  For every lane and edge the data delay from the pin to its capture flop lies within
  1.5 ns of the clock's insertion delay, the spread over the eight lane-edges of one
  link is at most 0.5 ns, and capture slack is non-negative at both corners.

Every clock pin, from the clock ports through the muxes, gates and tree cells to the
register and SRAM clock pins, has a slew of at most 0.15 ns at every corner, in both
modes and at both levels (``set_max_transition -clock_path`` in the constraints). The
limit follows from the tree plan at the slow corner:

- A leaf is a buf_4 or inv_4 driving eight flop clock pins (2.7 fF each) over about
  100 um of wire (0.19 fF/um), about 41 fF. Its edge is 30 ps plus 1.46 ps/fF, or
  0.09 ns.
- The levels above are buf_8 and buf_16 or their inverters, driving five to seven
  tree cells over the branch between two levels. A buf_16 keeps the far-end edge near
  0.12 ns up to about 1 mm of branch, and a longer branch gets a cell of its own.
- The slowest planned stage is therefore about 0.12 ns, and the limit keeps a fifth
  over that for detours and for the upper extraction corner. The trees are built to
  0.12 ns, and the SRAMs' own limit (0.595 ns) lies far above.

The tree builder judges its wires as straight lines, so the top's routed clock stage
measures every clock pin on the extracted layout and mends each net with a pin over
0.135 ns, in up to three rounds. A long net gets a repeater halfway, as strong as its
driver. A short net's driver is upsized, or, where it is already the largest, its pins
are split between two buffers of the driver's strength, so that every branch gains the
same stage and the tree stays balanced.

The DDR window follows from the pins: data is valid 4.0 ns either side of each edge,
so at the pins the setup margin is 4.0 ns and the hold margin 4.0 ns. With the clock
and data delays matched within 1.5 ns and 0.734 ns of setup uncertainty, 1.77 ns of
setup and 2.45 ns of hold remain for flop setup, hold and on-chip variation.

Timing budgets
~~~~~~~~~~~~~~

Setup is timed at the slow corner with 5% OCV (derates of 0.95 early and 1.05 late)
and the uncertainties above, and hold at the slow and fast corners. Release 3.0's
budgets differ from release 2.1's where they follow the core period:

- ``core_clk`` has a period of 8.000 ns, with 0.240 ns of setup uncertainty (3% of
  the period) and 0.050 ns of hold uncertainty.
- Every crossing between ``core_clk`` and the link and bus clocks, and every path from
  a reset pin, is bounded by ``set_max_delay`` of one core period, 8 ns (10 ns in
  release 2.1), and has no hold check.
- Partition ports keep their shares of the period. An input from the top is at the
  partition pin within 4.8 ns of the mean clock arrival at the port registers, and an
  output is at its pin within 2.4 ns, so the partition's constraints carry an input
  delay of 4.8 ns and an output delay of 5.6 ns. At 10 ns these were 6.0 and 3.0 ns
  (output delay 7.0 ns). The longest route of the 4.8 ns is the sample broadcast, about
  1.4 mm from the pairer in the west strip to the pins at the array's centre, which
  takes about 1.8 ns.
- The east ports keep their budgets in ns, because the packetizer and the timing unit
  are unchanged: an output delay of 4.5 ns on ``wf_data``, ``wf_valid`` and ``wf_last``
  and an input delay of 5.0 ns on ``wf_ready`` and ``epoch``. After 0.24 ns of
  uncertainty the block keeps 8 - 4.5 - 0.24 = 3.26 ns for its outputs and
  8 - 5.0 - 0.24 = 2.76 ns for its inputs, against 5.2 and 4.7 ns at 10 ns.
- The outputs and ``epoch`` are registered next to the east edge. ``wf_ready`` is not
  registered, because a word moves in the cycle in which ``wf_valid`` and
  ``wf_ready`` are both high. A registered copy would still read 1 in the cycle after
  the packetizer lowers it, and the word of that cycle would be lost. The output slice
  of ``stream_mux`` that ``wf_ready`` enables therefore sits in the east strip, and its
  fanout tree must fit in the 2.76 ns less the flops' setup.
- The links, the register port (input delay 8.0 ns and output delay 9.0 ns against
  ``reg_clk``) and the scan ports keep their budgets, which are set outside the block.

The 1024x16 delay-line macro cannot be read in one cycle at 8 ns, so its read data is
timed as a two-cycle path (see W-chip integrator and delay line). It is the block's
only multicycle path.

Lane window
~~~~~~~~~~~

The 1.5 ns window is met at the block's pins, but the chip's own routes from the pad
ring to the west pins add skew between each lane and its clock before the block sees
them. We therefore hold every lane and edge to 1.2 ns of its clock's insertion delay
at both corners, and leave 0.3 ns of the window to the chip. That covers a difference
of about 1 mm of Metal3 to Metal5 between a lane's route and its clock's, or one
mismatched buffer of the pad side, at the slow corner.

Release 1.0 met the window with little in hand. Its link clocks reach their capture
flops 1.50 to 1.59 ns after their pins at the slow corner and 0.64 to 0.68 ns at the
fast corner, while the lanes reach theirs 0.11 to 0.15 ns and 0.05 to 0.06 ns after
theirs, so the offsets were -1.46 to -1.37 ns and -0.62 to -0.59 ns. The clock side
can't be made shorter, because the delay cell behind each link clock mux keeps the
shift-mode scan clock at the link capture flops within 1.2 ns of the mean of the port
registers. The data side gets the delay instead: each lane has two delay cells
(``sg13g2_dlygate4sd3_1``) in series after its input buffer, ahead of the split to its
two capture flops, so both edges of a lane see the same delay and every lane the same
cells. One such cell with its wire takes about 0.63 ns at the slow corner and 0.26 ns
at the fast one, so the pair moves the lanes by about 1.26 and 0.53 ns, and the
offsets come to about -0.2 ns and -0.1 ns. One cell would leave the slow corner near
-0.8 ns, and three would put the lanes 0.5 ns behind their clocks there. Setup at the
capture flops loses the same 1.26 ns and keeps about 2.9 ns, and hold gains it.

Releases 1.1 to 1.3 added the cells by an ECO on the routed top. From release 2.0 the
top's placement stage inserts them, right after the port buffers and ahead of timing
repair, each pair at the middle of its lane's two capture flops. Legalization, the
clock tree's hold repair and the router then treat them like any other cell.

Sample links
------------

Each link has a forwarded clock and four lanes. On each rising edge the lanes carry
the sample's I, and on the following falling edge its Q, both as 4-bit two's
complement (-8 to 7). ``link_rx`` captures I on the rising edge and Q on the falling
edge, through a clock inverter wrapper (``clock_inv``). On the next rising edge it
writes the pair {I, Q} into its FIFO, while ``LINK_CTRL.start``, synchronised into
the link domain by two flops, is 1.

The writer's reset is its read side's reset, asserted at once and released by two
flops on the link clock. A link reset therefore reaches the writer through the read
side, a core reset clears the write side even while the link clock is stopped, and
the writer leaves reset on the second rising edge of the link clock after the read
side has left reset (the two edges write nothing).

Number the link's rising edges 0, 1, 2 and so on from the first edge at which the
writer is out of reset and the first synchroniser flop sees ``start`` at 1, and call
sample *k* the I of edge *k* with the Q of the falling edge after it. The second flop is 1 after edge 1, so edge 2 writes
sample 1, and edge *k* + 1 writes sample *k* from then on. A bench that sets ``start``
while the link clock is stopped, and then starts the clock, therefore knows that the
first entry holds the sample sent with the clock's second rising edge, or with its
fourth if the writer was still in reset when the clock started, provided the clock
last ran while ``start`` was 0. A writer that still holds ``start`` at 1 first writes
the sample captured before the clock stopped.

The FIFO has 16 entries of 8 bits, a write pointer and a read pointer of 5 bits in
Gray code, and two-flop synchronisers for each pointer. The writer does not look at
the read pointer: it writes one entry per link clock cycle, so its write count
measures time. The read side declares an overflow when the occupancy it sees
reaches 12 entries.

Each FIFO is reset as one unit. The link reset is sampled by two flops on core_clk,
so the read side enters and leaves that reset at a core_clk edge, and the pairer,
which stays out of it, never takes a read side whose flops are clearing. The core
reset is sampled in the same way. The read side's reset state (the sampled core or
link reset) resets the writer at once and is released into the link
domain by its synchroniser, so the writer clears only while its read side is in
reset and is released only after the read side has left reset, whether or not the
link clock runs during the reset. The pointers therefore always start together from
zero.

Pairing and alignment
---------------------

The pairer (``sample_pairer``) works in core_clk. For each link it keeps a 16-bit
write count, the number of entries written since the last flush, built by adding
the change of the synchronised write pointer (modulo 32) every cycle, and a read
count. It has three states.

- **Flush.** Entered after reset, on ``LINK_CTRL.resync``, on a link reset, on a
  timeout, on an overflow or on drift. The read pointers are set to the synchronised
  write pointers, the entries so discarded are added to ``LOST_COUNT``, and both
  counts are cleared. If the pairer was aligned, ``slip`` is set and a slip is
  flagged to the channels with the next valid. The pairer stays in Flush while either
  FIFO's read side is in reset. Next: Align.
- **Align.** Every entry that arrives is read and discarded (and counted in
  ``LOST_COUNT`` and in the read counts). Once both write counts are non-zero, the
  pairer adds the difference *D* = (zenith write count - nadir write count) over a
  window of 2048 core cycles into the window sum *S*. It then sets the pairing offset
  *d* = floor((*S* + 1024) / 2048), which is *S* / 2048 rounded to the nearest integer
  (halves up), limited to -512 to 512. Where the rounded value lies beyond that limit,
  the pairer flushes again in the cycle that takes *d* and counts a timeout, so no
  pair is made with the limited offset. Otherwise it goes on discarding up to nadir
  entry 1023 and zenith entry 1023 + *d*, counted from 0 at the first entry written
  after the flush.
  Next: Pair, with ``aligned`` set. The first pair is therefore nadir entry 1024 with
  zenith entry 1024 + *d*, whatever the cycle timing. 1024 entries take 25 us, which
  is longer than the window (838 samples at 100 MHz, 670 at 125 MHz) for any start
  offset up to about 180 samples at 100 MHz and 350 at 125 MHz. If an entry beyond
  those was already discarded when the window ends (a later start offset), the pairer
  flushes again and counts a timeout.
- **Pair.** When both FIFOs hold an entry and no pair was sent in the cycle before, it
  reads one entry of each and sends the pair to the four partitions with
  ``smp_valid``. It goes on summing *D* in windows of 2048 cycles. At the end of each
  window, if \|*S* - 2048 *d*\| > 1024 + 64, it sets ``drift`` and flushes.

Averaging the difference over 2048 cycles measures the links' offset to a fraction of
a sample, because the core clock samples the two 40.92 MHz counts at phases that
sweep the sample period evenly, at 100 and 125 MHz alike. A decision made from whole
core cycles alone can be one sample off. The 64 counts of guard (1/32 sample) keep
measurement noise from flushing a link whose offset lies near a half sample, so pairs
stay within 17/32 of a sample of each other after drift.

A link that has written nothing for 64 core cycles while ``start`` is 1 has timed out
(sticky ``timeout``), and the pairer flushes and waits in Align until both links
write again. The 64 cycles are 512 ns at 125 MHz and 640 ns at 100 MHz, 21 and 26
sample periods. A running link writes every 24.44 ns, at most 4 core cycles apart at
125 MHz, so it never times out.

Zenith entry *i* + *d* is paired with nadir entry *i*, counted from the flush. That
pairs samples that arrived within half a sample of each other, whichever link
started first and whatever the link was doing before.

Sample broadcast
----------------

The top sends one pair at most every two core cycles on ``smp_valid`` with
``smp_dir_i``, ``smp_dir_q``, ``smp_ref_i`` and ``smp_ref_q``, and ``smp_slip`` high
with the first pair after any flush that followed an aligned state. Every partition
takes the pair on each valid.

Channel
-------

A channel runs while ``CTRL.enable`` is 1 and processes each valid pair in order.
All arithmetic below is exact; the reference model and the RTL agree bit for bit.

Channel start
~~~~~~~~~~~~~

On the rising edge of ``enable``, before the next pair: both code generators load the
``PINIT`` states, their chip-in-W counts and W counts become 0 and their boundary
flags 1, all NCO accumulators become 0, the W-chip integrator, the lag accumulators,
the shift line, the dump, the coherent and incoherent counts and the four buffers are
cleared, ``OFFSET``, ``WF_COUNT``, ``DLL_CORR`` and ``DLL_VEL`` become 0, and ``locked``
becomes 0. A waveform whose stream has begun still leaves whole, with its header, and
frees its buffer after its last beat; the other complete waveforms are discarded. ``EDGE``, ``DROP_COUNT`` and the sticky status bits keep their values. While ``enable`` is 0 the
channel ignores pairs, and its stream ends after any waveform in flight.

Carrier wipe-off
~~~~~~~~~~~~~~~~

Each path has a 32-bit carrier NCO. For each pair the phase index is *p* = bits
[31:29] of the accumulator, and the accumulator then adds the step (``CARR_DIR`` or
``CARR_REF``, modulo 2^32). With

.. list-table::
   :header-rows: 1

   * - *p*
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 3
     - 1
     - -1
     - -3
     - -3
     - -1
     - 1
     - 3
   * - sin
     - 1
     - 3
     - 3
     - 1
     - -1
     - -3
     - -3
     - -1

the wiped sample is *I'* = *I* cos + *Q* sin and *Q'* = *Q* cos - *I* sin, each
within -32 to 32.

P-code generator
~~~~~~~~~~~~~~~~

Each path has a P-code generator built as in the GPS interface specification: four
12-stage shift registers X1A, X1B, X2A and X2B with the feedback polynomials

- X1A: 1 + X^6 + X^8 + X^11 + X^12
- X1B: 1 + X + X^2 + X^5 + X^8 + X^9 + X^10 + X^11 + X^12
- X2A: 1 + X + X^3 + X^4 + X^5 + X^7 + X^8 + X^9 + X^10 + X^11 + X^12
- X2B: 1 + X^2 + X^3 + X^4 + X^8 + X^9 + X^12

Stage *i* is bit *i* - 1. A register's output is stage 12. On a step, the feedback
(XOR of the stages named by the polynomial's terms X^k, k >= 1) enters stage 1, and
every stage moves up by one. X1A and X2A return to their start states after 4092 steps,
X1B and X2B after 4093 steps, counted by 12-bit counters from the start state. X2 is
X2A xor X2B; a 37-bit history holds its last 37 values (newest in bit 0, shifted on
every step), and a load sets it to all ones, so that the first chips of PRN 1 to 37 are
those of the GPS interface specification's table. The chip is X1A xor X1B xor history[``PRN`` - 1], evaluated on the state
before the step. The 1.5 s X1 epoch and the week reset are not built: the processor
restarts a channel with new start states when it needs them.

The generator counts chips within the W chip (0 to 19) and W chips (modulo 2^16).
When the chip count wraps from 19 to 0, the W count increments and the boundary flag
is set.

Code NCOs
~~~~~~~~~

Each path has a 32-bit code NCO that adds ``CODE_STEP`` for each pair it advances. A
carry out of bit 31 steps the generator once. ``CODE_STEP`` must be at most
2^30 + 2^26, a P chip of at least 3.76 samples. A W chip then lasts at least 75
samples, and at least 69 pairs while the reflected code doubles at most once every 16
pairs (see W-chip length below), so no two lags of one group can dump on one pair.
Slower codes are allowed.

**Direct path**, for each pair: the code sample is (chip, flag), where flag is the
boundary flag, which is then cleared. Then the NCO advances once.

**Reflected path.** The reflected generator and NCO start equal to the direct ones
and are held back by a whole number of samples, the offset *o* (``OFFSET``). For
each pair the channel compares *o* with the target *t* (below):

- *o* < *t*: hold. The code sample is (chip, 0). The flag is kept, and the NCO does
  not advance. *o* becomes *o* + 1.
- *o* > *t*, and no double was made in the 15 pairs before: double. The code sample is
  (chip, flag), the flag is cleared, and the NCO advances twice, so the generator can
  step twice. *o* becomes *o* - 1.
- otherwise the path advances as the direct path does.

Doubles are spaced so that a W chip of the reflected code never lasts fewer than 69
pairs, which keeps the lag bank to one dump per pair. Without the spacing, a target
that fell by more than 11 samples within one W chip (16 at a ``CODE_STEP`` of 2^30)
would shorten it below the 64 pairs of the lag line.

``locked`` is set in the first pair in which *o* = *t* after the start, and stays set
until the channel stops. Starting with *o* = 0 and holding is how the reflected
generator takes the direct generator's state and waits for the initial delay.

**W-chip length.** ``make prove-w-chip-pairs`` proves on the RTL of both code NCOs,
both generators and the tracker, wired as in the partition, that after the first
boundary of a run the direct code's boundaries come at least 75 pairs apart and the
reflected code's at least 69, at the tracker and at its registered boundary output
alike. It assumes a reset first, pairs at least two cycles apart and ``CODE_STEP`` at
most 2^30 + 2^26 in every cycle. ``CODE_STEP`` may change in any cycle, and the
target, restarts and ``enable`` are free.

The 70 pairs that the spacing was first meant to give cannot be proved, because the
RTL can present two boundaries 69 pairs apart. The boundary flag is set by the advance
that closes a W chip, but the W chip is presented only on the next pair that takes the
flag. Suppose the first advance of a double closes a W chip. Its second advance then
counts for the next W chip, before the pair that presents it. If the next 15 pairs
hold, they keep the flag and run ``double_wait`` down to 0, so the pair that presents
the flag can double as well. The 69 pairs from there can then make 74 advances, with
doubles on the 1st, 17th, 33rd, 49th and 65th, which with the one before are 75. At a
``CODE_STEP`` of 2^30 + 2^26 a W chip is 75.3 advances, so 75 close it whenever the
advance that closed the W chip before left at least 5/17 of a step in the phase.
``make trace-w-chip-seventy`` leads a bounded search on the unchanged RTL through these
steps at the largest ``CODE_STEP``, and the boundaries come 69 pairs apart 185 pairs
after the restart. 69 pairs is therefore exact.

The figures that were derived from 70 pairs keep a margin at 69 pairs (138 cycles at
the broadcast's highest rate). The lag line has 64 stages, a sweep holds the coherent
memory for 128 cycles, two delay-line reads need 3 cycles, and the waveform thresholds
need 255 cycles in two W chips and 636 in five, against 276 and 690.

Delay target
~~~~~~~~~~~~

The target is *t* = floor((4 ``DELAY`` + ``DLL_CORR`` + 2^15) / 2^16), the modeled
delay (Q18.14) plus the loop correction (Q16.16), rounded to whole samples, clamped
to [8, 163760]. 163760 samples are 2047 W chips of 80 samples, and 8 samples (about 24
core cycles at 125 MHz, 20 at 100 MHz and 16 at the broadcast's highest rate) cover
the estimate's write and read latency. ``clamped`` is high while the clamp acts. The
target uses the values present when the pair is processed.

The clamp does not follow the code rate. At a faster code a W chip is shorter (75.3
samples at the highest ``CODE_STEP``), and the delay line's 2048 estimates then span
fewer samples, about 154,200 at that step. A target beyond 2046 W chips of the present
code reads estimates that have already been overwritten, so the processor must keep
``DELAY`` within 2046 W chips of the code it programs. Nothing checks this in the
channel.

W-chip integrator and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each direct pair with code sample (c, f): if f is 1, the sum so far is the
estimate of the W chip that just ended, number *n* - 1 (*n* the direct W count after
the step that set the flag, modulo 2048), and the sum restarts from the present
pair's term; otherwise the term is added. The term is *I'* if c is 0 and -*I'* if c
is 1. The estimate is the sum, saturated to 16 bits.

The delay line holds 2048 estimates in two single-port 1024x16 memories: W chip *m*
lies in bank *m* mod 2, address (*m* div 2) mod 1024. It spans 4.0 ms.

The read of an estimate follows lag 0's W boundary. Take the reflected pair that
carries that boundary, which the channel takes in cycle *P* (its ``smp_valid`` is at
the partition's ports in *P* - 1):

- *P* + 1: the boundary, registered with the code sample, loads the read strobe and
  the read address (the reflected W count less one).
- *P* + 2: the read is issued, and the macro takes it at the edge that ends *P* + 2.
- *P* + 3: the macro's output settles. Nothing captures it at the end of *P* + 3, and
  the bank takes no access in this cycle.
- *P* + 4: the bank select passes the read bank's output to the estimate register
  (``est_value``), which loads it at the end of *P* + 4, the second edge after the
  read.
- *P* + 5: the dump multiplier takes the estimate. This is the first cycle in which
  lag 0 can reach the head of the dump queue, so lag 0 does not wait, and no cycle is
  left in hand.

The read thus stays within its budget of five cycles from the W boundary to the
multiplier, 40 ns at 125 MHz (50 ns at 100 MHz). Release 2.1 registered the read
data at the end of *P* + 3 and selected the bank in *P* + 4, which fails at 8 ns. The
macro's clock-to-Q at the slow corner is 7.12 to 7.42 ns. With the 5% derate on it,
0.24 ns of uncertainty and about 0.3 ns of flop setup, a one-cycle read needs 8.02 to
8.33 ns. Release 3.0 therefore drops the read-data register and puts the bank select in
front of the one capture register, which gives the macro two cycles and keeps the
estimate's cycle.

The capture at the second edge holds only while the bank's output does not change at
the edge between, so a bank takes no access in the cycle after its read. A read
always goes first. A write waits while its bank is read, and for one cycle after
(``bank_settling``), so a write waits up to two cycles, and a write in the read's own
cycle goes two cycles later. A write cannot fall in the cycle after a read, because
both come two cycles after a pair and pairs are at least two cycles apart, but the
RTL holds it there too. Two cycles are enough, because reads come once per reflected
W chip and writes once per direct W chip, each at least 69 pairs (138 cycles) apart,
so a waiting write meets one read at most and is done long before the next estimate
arrives. A restart does not clear ``bank_settling``, so no write meets a read's
output across a restart either.

The estimate of W chip *n* is written two cycles after the channel takes the direct
pair that carries *n*'s closing flag, or four if the same bank is read in that
cycle. The read of *n* is issued two cycles after the channel takes the reflected pair
that carries the same flag. The next read comes at least 138 cycles after a read, so a
write is delayed by one read at most. Pairs are at least two cycles apart, so the read
finds the estimate whenever the reflected flag pair comes at least one pair after the
direct one, which is true while the replica's delay is at least one sample. The
smallest target of 8 samples leaves 7 in hand.

The line is never cleared. A restart leaves its words as they are. The macros have no
reset, so a core reset leaves them too, but a word that nothing has written since the
last core reset is treated as unknown, since it may come from before a power-up. A run's first
pair closes W chip 2047 with the cleared sum, so every run first writes 0 to word 2047.
A kept read of W chip *n* returns what word *n* mod 2048 holds when the read is
issued:

- The reflected flag pair comes at least one pair after the direct one: the read
  returns this run's estimate of *n*. Within the Rate aiding bound this is always so.
- Both flags come in one pair: the read and the write meet in one cycle. The read goes
  first and returns the word as it was, and the write follows two cycles later.
- The reflected flag pair comes first, because doubles took the reflected code past
  the direct one: the read returns the word as it was, and the write follows later.

The word as it was is the last estimate written to it: W chip *n* - 2048 of this run
if the run has written it, otherwise the value that the runs before the restart left,
or an unknown value if no run has written the word since the last core reset. A
restart clears a write that still waits for its bank. That cannot happen through the register port,
because a restart needs a stop by an earlier ``CTRL`` write, and the port delivers
channel writes more than five cycles apart, while the last pair's write is done
within four cycles of the pair.

The constraints time the 1024x16's read data alone as a multicycle path of 2 cycles
for setup and 1 for hold, from each bank's clock through its read data to
``est_value``. The bank select, the estimate register's clock gate and every write
keep one cycle. The exception rests on a proof that no access falls on a bank in the
cycle after its read (``make prove-delay-read``), and ``make test-prove-delay-read``
requires the proof to fail on a bad input. The exception stands in the partition's
constraints, in the flat timing check's constraints under each ``u_chan`` instance
(the top's own constraints see the partition through its timing view, where it would
match nothing) and in the hand-off constraints.

The read proof assumes that writes come at least three cycles apart and that the W
chip and estimate stay as they are for the two cycles after each write.
``make prove-write-spacing`` proves this rule on the integrator as the direct code NCO
and P-code generator drive it behind the pair accept, across restarts and core resets.
It assumes only that pairs are at least two cycles apart and that two ``CTRL`` writes
never fall in adjacent cycles.

``make prove-held-estimate`` runs the direct path and the delay line together, with one
shadow word in place of the macros. It proves that from the first write after a core
reset, the word at the integrator's held W chip holds the held estimate in every cycle
in which no write is pending (no ``write_valid`` and no waiting write). A further write
of the held W chip and estimate therefore changes nothing, except for word 0 before the
first write since reset, whose value is unknown. The proof assumes that reads of one bank
come at least three cycles apart, which the lag-0 proof shows on the tracker, and that a
restart comes at least five cycles after the last pair taken, which the register port's
spacing of channel writes gives. Four cycles are enough for the proof,
while with three a restart can clear a waiting write and the bounded run finds the word
stale.

``make test-prove-write-spacing`` and ``make test-prove-held-estimate`` require both
proofs to fail on bad inputs.

Rate aiding
~~~~~~~~~~~

The generators do not build the X1 epoch, so the processor restarts each channel at
least once per X1 epoch (at most 1.5 s). In low Earth orbit the line of sight
accelerates at up to about 9 m/s², and with the rates set for the middle of an epoch
the direct code drifts up to about a tenth of a chip from the replica and the carrier
up to about 35 Hz. The processor therefore steers the rates between restarts, and
``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF`` may be written while the channel runs,
typically once per epoch strobe. Every other setting still changes only while the
channel is stopped, and ``DELAY`` keeps its epoch commit. Tracking through an X1
epoch without a restart is not built, since it needs the epoch holds in both
generators.

A new value takes effect whole, from one pair, which we call the landing pair. At the
partition's ports a write is the cycle in which ``cfg_sel``, ``cfg_write`` and the
register's ``cfg_addr`` are high. Every pair whose ``smp_valid`` is high in a later
cycle uses the new value for every advance that it makes, in both code NCOs and both
carrier NCOs. A pair in the write's cycle or before it uses the old value. The landing
pair is the first pair after the write's cycle. A carrier NCO adds its step after the
pair's wipe-off, so a new carrier step first changes the wipe-off of the pair after
the landing pair.

A double makes its second advance in the cycle after its pair. A pair whose
``smp_valid`` is high in the cycle of a ``CODE_STEP`` write therefore does not double.
Where a double is due on it, the pair advances once, as when *o* = *t*, and the double
is made at the next pair on which one is due. Both advances of a double then use one
value. This holds for every write to ``CODE_STEP``, one of the value held included.
Release 2.0 doubled such a pair with its first advance on the old step and its second
on the new one.

The register port issues a channel write on the configuration bus and acknowledges it
from the same cycle. The partition sees the write one cycle later, in cycle *d*, and
``reg_ack`` rises at the third ``reg_clk`` edge after the end of cycle *d*: two for
the synchroniser and one for the acknowledge register. With a core period *P*, cycle
*d* therefore begins more than 40 ns + *P* and at most 60 ns + *P* before the
``reg_clk`` edge at which ``reg_ack`` rises, or 20 ns more if the synchroniser's first
stage resolves late. That is 6 to 8.5 core cycles at 125 MHz (up to 11 late) and 5 to
7 at 100 MHz (up to 9). While the links deliver pairs, they are at most
ceil(24.44 ns / *P*) cycles apart, 4 at 125 MHz and 3 at 100 MHz, so the landing
pair's ``smp_valid`` is high floor(40 ns / *P*) - ceil(24.44 ns / *P*) + 1 to
floor(80 ns / *P*) core cycles before that edge. That is 2 to 10 cycles (16 to 80 ns)
at 125 MHz, 2 to 8 (20 to 80 ns) at 100 MHz and 2 to 8 at 9 ns. The processor cannot
see the landing pair, but it knows the write has landed once ``reg_ack`` has risen,
as long as the links run. A delay-model write in the slot delays a processor write by
one cycle, and its acknowledge with it to the same or the next ``reg_clk`` edge, so
the window holds.

Both code NCOs take a new ``CODE_STEP`` on the same pair. A replica that followed the
reflected signal exactly would take it *o* pairs later, so the replica's delay moves
away from the offset. With *s* the present step and *s*\ :sub:`k` the step in force
on pair *k*, the replica's delay error is the sum of (*s*\ :sub:`k` - *s*) / *s* over
the pairs since the restart on which the reflected code held, less the same sum over
the pairs on which it doubled. For a channel that takes its delay once after the
restart, that is *o* times the relative change of the step since the restart. Within
one X1 epoch the step changes by at most 4.5 × 10^-8 of itself, which at the largest
delay (163,760 samples) is 0.007 samples. We leave this error to the loop and the
delay model.

The error also bounds the change of ``CODE_STEP``. The delay line's read stays after
the write of its estimate while the replica's delay is at least one sample, so at the
smallest target the error may not reach -7 samples. With *N* pairs of holds and
doubles since the restart, and every step since then within a fraction δ of the
present step, the error is at most *N* δ, and the processor must keep *N* δ below 7.
A channel that sat at the smallest delay from its restart has *N* = 8 and may raise
its step up to 8 times the restart value, which covers every legal ``CODE_STEP``
from a restart value of 2^27 + 2^23 upward. A channel that took a delay of *D*
samples after its restart may change its step by less than 7 / *D* of itself:
4.3 × 10^-5 at the largest delay, 100 times an epoch's change, and 2^22 at a step of
2^30 up to 1,792 samples. A larger change needs a restart. ``CODE_STEP`` stays at
most 2^30 + 2^26 in every case.

The processor must keep this bound. Past it, the replica's delay falls below one
sample, and the reflected code closes a W chip in the same pair as the direct code,
or before it once doubles take it past the direct code. The kept reads of those W
chips return the words as they were (W-chip integrator and delay line): estimates of
W chips 2048 earlier in a long run, or of the runs before the restart. The sweeps that
open on such a read scale their lags by the estimate of another W chip, whose W bit
is unrelated, so they add to the coherent sums without the reflection's correlation.
The channel flags nothing. Each sweep's reads are
still exact, and the reference model follows the line's words through them. Once the
replica's delay is again at least one sample, each read finds its own estimate again.

Lag bank
~~~~~~~~

The reflected code samples enter a 64-stage shift line: tap 0 is the present pair's
code sample, and tap *j* is tap *j* - 1 of the pair before. Lag *j* (0 to 63) holds
14-bit two's complement sums of I and Q. For each pair, with tap *j* = (c, f): if f
is 1, the lag's sums go to the dump, tagged with the lag number, and restart from the
present term; otherwise the term is added. The terms are ±*I'* and ±*Q'* of the
reflected pair, negative when c is 1. Sums wrap at 14 bits; a W chip of up to 255
pairs cannot wrap them. A W chip is longer only when the target rises by more than
175 samples within it (each hold adds a pair), and that sweep's sums then wrap
modulo 2^14 as stated, in the RTL and the model alike.

The bank is built as eight groups of eight lags (for another ``LAGS``, the last group
holds the remainder), each with its own clock gate and its own registered copy of the
wiped sample and of its eight taps, so that no sample bit drives more than 16
accumulators. Each bit of the sample broadcast from the top therefore loads eight
group copies in a partition, where 48 lags loaded six.

A group loads its sample copy, its taps and its sums on one edge, the one that ends
the pair's strobe. Each lane's adder reads its own tap, so all of its inputs change
once a pair and its sum bits settle once. A lane's sums then hold the pairs before
the one in its tap, and the group's dump, one cycle later, takes the sums of the lane
whose tap holds a written boundary. These are the sums that a dump takes in the
description above, in the same cycle as in release 3.1, where the taps and sums
loaded one edge after the copy and each adder settled twice a pair. We made the
change for power: with the routed delays the adders and the sums' flip-flop inputs
were the partition's largest source of glitches (see Power).

Lag count
~~~~~~~~~

``LAGS`` is 64, the count that was first planned, and the waveforms span 16 chips.
Releases 1.0 to 1.3 built 48 lags, the accepted value nearest the stated size (see
Sizes below). The memories below hold at most 64 lags (the 64x64 coherent memory has
64 words, and four waveforms of ``LAGS`` words must fit in 256), so the RTL refuses at
elaboration any ``LAGS`` outside 48 to 64, and at 64 lags both memories are used in
full. A W chip is 75 to 80 samples (20 P chips) and at least 69 pairs, more than the
64 stages of the lag line, so at most one lag crosses a boundary per pair. The dump
must then retire one lag per pair, or one per 3.05 core cycles on average at 125 MHz
(2.44 at 100 MHz) and one per two cycles at the broadcast's highest rate.

Dump
~~~~

A *sweep* is the 64 dumps of one W chip, starting with lag 0. When lag 0 dumps, the
reflected W count *n* (after the step that set the flag) gives the W chip that just
ended, *m* = *n* - 1 (modulo 2048), and the dump reads the estimate *e* of W chip
*m* from the delay line. Sweeps are written only from the second lag-0 dump after
``locked`` was set; the dumps before are discarded.

For each lag sum (*a*, *b*) of a written sweep, the products *a e* and *b e* (30-bit)
are shifted right arithmetically by the coherent shift and added into the lag's
coherent sums (*C_I*, *C_Q*), two 32-bit two's complement words in word *j* of the
single-port 64x64 memory. The first W chip of each coherent interval writes instead of
adding. Sums saturate at -2^31 and 2^31 - 1.

The dump queue holds four lag sums. The memory alternates read and write cycles: the
read data is registered, added in the next cycle and written in the cycle after. It
retires one lag every two cycles. The first W chip of a coherent interval, which writes
without adding, leaves its read cycle idle with the memory disabled (see Power). The
multiplier takes *a e* in the cycle in which a lag leaves the queue and *b e* in
the next. Between lags it keeps the operands of *b e* until a lag waits at the
queue's head, so that they take no operands that no stage captures. Lag 0
leaves the queue only once its estimate has been read. The delay line returns the
estimate one cycle after lag 0 enters the queue (*P* + 5 under W-chip integrator and
delay line), the first cycle in which lag 0 can leave it, so lag 0 does not wait. The
two-cycle read of release 3.0 keeps that cycle, and the lag-0 proof (``make
prove-lag0-estimate``) holds on its RTL. A probe of the workload, ``max_rate`` and
``delay_step`` runs at 48 lags (1,269 lag-0 dumps in four channels) found the estimate
in that cycle every time and the queue never above one entry. The delay-line read,
from lag 0's W boundary to the estimate at the dump multiplier, stays within its budget
of five cycles at any lag count.

The sweeps must not overlap in the memory. At the broadcast's highest rate, one pair
every two cycles, a W chip lasts at least 69 pairs, so lag 0 dumps at most once in 138
cycles. A sweep holds the port for 64 lags at two cycles each, 128 cycles, which leaves
10 cycles before the next lag 0. At 48 lags the sweep took 96 cycles.

A coherent interval is ``COH_LEN`` + 1 W chips, counted in written sweeps.

Incoherent sums
~~~~~~~~~~~~~~~

In the last sweep of a coherent interval, for each lag the dump takes the upper 16
bits of the new sums, *i* = *C_I*\ [31:16] and *q* = *C_Q*\ [31:16] (two's
complement), forms *P* = (*i*\ :sup:`2` + *q*\ :sup:`2`) >> power shift (unsigned,
at most 2^31), and adds *P* into the lag's word of the waveform being summed, in the
two-port 256x32 memory, by read-modify-write on port A. The first coherent interval
of a waveform writes *P*. Sums saturate at 2^32 - 1, which sets the waveform's
saturation flag and ``STATUS.sat``.

The memory holds four waveform buffers of 64 words, which fill it: buffer *b* holds
lag *j* at address 64 *b* + *j*. A waveform is complete after ``INC_LEN`` + 1
coherent intervals. It is then handed to the loop and the stream, and summing moves
to the next buffer (modulo 4). A buffer is full from its completion until its last
beat has been streamed. If the buffer being summed is full when the last sweep of a
coherent interval starts, that interval's power is dropped: ``DROP_COUNT`` counts it,
``STATUS.drop`` is set, and the waveform's interval count does not advance. The
coherent sums go on regardless.

``DROP_COUNT`` saturates at 0xFFFF in the RTL, so a drop at 0xFFFF leaves it there and
still sets ``STATUS.drop``. Release 1.3 had the same behaviour from an ECO on release
1.2's routed partition, and releases 1.2 and earlier wrap to 0.

A waveform's slip flag is set if ``smp_slip`` arrived since the previous waveform
completed (or the channel started), and its realignment count counts those slips
(saturating at 255).

Delay-lock loop
~~~~~~~~~~~~~~~

When a waveform completes and ``dll_enable`` is 1, the loop reads it through port B
before it is streamed: first the peak *W*\ :sub:`max` over the 64 lags, then the
first lag *k* with 256 *W*\ :sub:`k` > *W*\ :sub:`max` × ``DLL_CFG.frac``. If no lag
qualifies, nothing changes. Otherwise the error is *err* = *k* - ``DLL_CFG.target``
(two's complement), and

- ``DLL_VEL`` = sat32(``DLL_VEL`` + *err* × ``DLL_KI``)
- ``DLL_CORR`` = sat32(``DLL_CORR`` + *err* × ``DLL_KP`` + ``DLL_VEL``), using the new
  ``DLL_VEL``.

A leading edge later than the target raises the correction, which delays the
reflected replica further. The correction moves the target, and with it the
reflected code NCO and the delay-line read. ``DLL_CFG.target`` must lie within 0 to
63; with a larger value every error is negative, and the correction runs down to its
limit. ``DLL_VEL`` goes on integrating while the target is clamped.

The loop and the stream share port B. The loop reads a waveform before the stream
does, and where both want the port in one cycle the loop takes it and the stream
waits a cycle. The loop writes ``DLL_CORR``, ``DLL_VEL`` and ``EDGE`` when its search
ends. An idle loop starts in the cycle after the waveform completes and writes them
90 + *k* core cycles later for an edge at lag *k*, at most 153 cycles (1.22 us at
125 MHz, 1.53 us at 100 MHz). The pair from which the target uses the new correction
is therefore not fixed here, and a verifier compares the registers per waveform, as
the testbench does, and not the pair at which the correction takes effect.

Stream
~~~~~~

Complete waveforms are streamed in order of completion: the header word, then the
words of lags 0 to 63 (65 words), each as two 16-bit beats on ``wf_data``, upper half
first, with ``wf_last`` on the last (130th) beat. The buffer is free again after its last beat. The
channel field of the header is sent as 0 and filled in by the top.

The partition's ``wf_ready`` is registered on both sides, so the partition may send a
beat in any cycle in which the ``wf_ready`` it has registered is 1, and the top
accepts up to four beats after it lowers ``wf_ready``. A beat reaches the partition's
``wf_valid`` pin three cycles after a cycle in which its ``wf_ready`` pin is 1.
``stream_mux`` holds an eight-beat FIFO for each partition, and raises ``wf_ready``
while at least five places are free. It takes waveforms whole, round robin, and joins
beat pairs into words. When a waveform ends, the top takes the next channel in turn
whose partition has begun to send one.

A waveform costs the loop, the stream and the top the same time however many W chips
it sums, so a channel keeps up only while its waveforms are long enough. Below the shortest
period derived here, the four buffers fill and intervals are dropped with
``wf_ready`` high (see Incoherent sums). That is the specified behaviour. With
``wf_ready`` high, the steps of one waveform take:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Made of
   * - loop
     - 141 to 153
     - one to start, 64 reads of the peak pass, two of read latency, eight to form the
       threshold, and the search. With no lag qualifying the search reads all 64 lags
       and waits two cycles of read latency, 141 cycles in all. An edge at lag *k*
       ends the loop after 90 + *k* cycles (Delay-lock loop), so an edge at the last
       lag takes 153, which is the worst case
   * - partition stream
     - 134
     - 130 beats at one a cycle, with one read of port B every two cycles, and four
       cycles to fetch the header and the first word and to finish
   * - top's turn
     - 131
     - 65 words at one every two cycles as the beats arrive, and one cycle to choose the
       next channel

We first took the period from port B alone, with the loop's 128 reads and the stream's
65 words, 193 cycles. The RTL needs more, because a waveform's stream starts only
after its loop is done and sends one beat a cycle. The derivation below follows what
the RTL does, and the rate runs (see Test plan) measured the thresholds. Their
waveforms are zero, so they measure the case with no lag qualifying. An edge at the
last lag adds 12 cycles to each loop, and we have not measured the thresholds for it.

One channel alone:

- The loop and the stream of one waveform take 141 + 134 = 275 cycles in series with
  no lag qualifying, and up to 153 + 134 = 287 with an edge at the last lag.
- The stream of a waveform may run on into the loop of the next one. The stream still
  sends the three words it holds while the loop reads its peak pass, and it reads again
  in the ten cycles between the loop's two passes. That hides about 20 cycles, so one
  channel needs 255 cycles a waveform with no lag qualifying.
- With a shorter period the stream's last words fall in the loop's search, which
  holds port B for another 64 cycles. The stream then ends later each waveform until
  all four buffers are full.

All four channels:

- The top takes one waveform at a time, so a round of four takes at least
  4 × 131 = 524 cycles. This is the whole cost while the channels complete their
  waveforms at different times, because a loop then runs while its own channel waits
  for its turn.
- The worst case is four channels that complete their waveforms in the same cycle,
  as channels with equal codes, waveform lengths and delays do. Their loops run at
  once, and the four streams follow one another, so the last word leaves
  141 + 524 = 665 cycles after the completion with no lag qualifying, and up to
  153 + 524 = 677 cycles with edges at the last lag.
- With a shorter period the next completion falls in the last channel's turn. That
  channel's loop then takes port B from its stream, and the turn grows from 131 to
  about 244 cycles. A round takes 3 × 131 + 244 = 637 cycles, and the measured
  threshold with no lag qualifying is 636 cycles.

.. list-table:: Shortest waveform period without a drop
   :header-rows: 1

   * - Channels streaming
     - Core cycles
     - At 125 MHz, 100 MHz
     - W chips at the highest pair and code rates
     - Below it
   * - one
     - 255
     - 2.04 us, 2.55 us
     - 2 (302 cycles)
     - 10 drops in 1,513 intervals at 254 cycles, and 29 in 71 at 1 W chip (151
       cycles)
   * - four, completing together
     - 636
     - 5.09 us, 6.36 us
     - 5 (755 cycles)
     - 4 drops in 1,507 intervals in each channel at 635 cycles, and 8 or 9 in 132 at
       4 W chips (604 cycles)

The thresholds are set by port B, the stream and the top's turns, which run in core
cycles whatever the pair rate, so they hold in cycles at either clock. At the highest
pair rate a W chip lasts 75.3 pairs at the highest ``CODE_STEP``, or 150.9 cycles
with the links at 2.004 core periods (62.4 MHz at 125 MHz, 49.9 MHz at 100 MHz), and
69 pairs (138 cycles) while the reflected code doubles. Both W-chip counts hold for
138-cycle W chips too. At 40.92 Msps and the nominal code rate a W chip is 244.4
cycles at 125 MHz and 195.5 at 100 MHz. One channel then needs 2 W chips a waveform
at either clock, and four channels need 3 (733 cycles) at 125 MHz and 4 (782 cycles)
at 100 MHz.

The four-channel figure is the sustained rate of the block: four waveforms of 65
words every 636 cycles, or 51.1 million words a second at 125 MHz and 40.9 million
at 100 MHz. Channels whose completions are spread do better, because each loop then
falls in another channel's turn:

- 48 sets of random delays, up to 330 samples apart, kept up without a drop at 4 W
  chips of the highest code rate (604 cycles), over 200 waveforms each.
- 32 sets of delays within 11 samples of each other kept up, 16 at 630 cycles and 16
  at 636. Offsets of 0, 0, 2 and 1 samples, or of 0, 0, 0 and 1, dropped at 630 cycles
  as equal delays do, so the worst case covers delays within a sample or two.
- Channels 66 samples apart, about a turn, kept up at 530 cycles.

Configuration bus and read-back
-------------------------------

The top drives ``cfg_sel`` (one per partition), ``cfg_write``, ``cfg_read``,
``cfg_addr`` and ``cfg_wdata`` from registers. A partition registers them, and on a
read with its ``cfg_sel`` loads its held read data; on a read without it, it clears
the held data. ``cfg_rdata_out`` is the register of (registered ``cfg_rdata_in`` OR
held read data). From release 3.0 the chain runs u_chan2, u_chan3, u_chan1, u_chan0
to the register bank in the north strip, so that it crosses the middle of the array
once (releases 2.1 and earlier ran u_chan0 to u_chan3, which crossed it twice). The
``cfg_rdata_in`` of u_chan2 is 0. The top samples the end of the chain 12 cycles
after the read strobe (96 ns at 125 MHz, 120 ns at 100 MHz). That covers the ten
register stages from the top's ``cfg_read`` register to the last partition's
``cfg_rdata_out`` and the top's own register at the end of the chain, with one cycle
to spare. Every partition clears or loads its held data on the same strobe, so the
order changes no word and no cycle of a read. The chain's word changes only around a
read, so a partition's two chain registers (the registered ``cfg_rdata_in`` and
``cfg_rdata_out``) sit behind clock gates that open only in the cycles in which the
word at their input differs from the one they hold. Their values are those of
registers that load in every cycle.

Delay model
-----------

For each channel the delay model holds ``DELAY_NEXT``, ``RATE_NEXT`` and ``COMMIT``
(written by the processor) and a running delay *D* (unsigned Q18.22, 40 bits) and
rate *R*. Every 128 core cycles (1.024 us at 125 MHz, 1.28 us at 100 MHz) it adds
*R* (sign-extended) to *D*, saturating at 0 and 2^40 - 1. At each epoch strobe (the
first cycle of ``epoch`` high, after its input register), a channel whose ``COMMIT``
is set takes *D* = ``DELAY_NEXT`` × 2^8 and *R* = ``RATE_NEXT``, and ``COMMIT`` is
cleared. Otherwise the channel continues from its present *D*. Channel *k* is
written *D*\ [39:8] on the configuration bus at cycle 32 *k* + 1 of each 128-cycle
period, which is at least once per W chip (244 cycles at 40.92 Msps and 125 MHz, 195
at 100 MHz, and at least 140 at the broadcast's highest rate).

Channel *k* is updated in cycle 32 *k* of the period. Cycle 0 of the period begins at
the second ``core_clk`` edge after ``core_rst_n`` rises, when the top's core logic
leaves reset. From release 3.0 the update's
operands are registered in the cycle before it, from the channel's *D* and *R*, or
from ``DELAY_NEXT`` and ``RATE_NEXT`` when an epoch commits the channel in that cycle,
so the update adds exactly what the channel's registers hold. The adder adds its upper
20 bits both with and without the lower half's carry. Both changes keep the 4:1
channel select and half of the carry chain out of the one-cycle path, which met by
only 0.035 ns at the first placement at 8 ns. No update changes its cycle or value.

*R* counts 2^-22 samples per update at either clock, so its LSB is the core frequency
times 2^-29 samples per second: 0.2328 samples/s at 125 MHz against 0.1863 at
100 MHz. A ``RATE_NEXT`` written for release 2.1 moves the delay 25% faster in release
3.0, and the processor must scale it by 0.8.

Resets and test
---------------

Each link writer's reset has a synchroniser that asserts at once and releases after
two cycles of its clock. The core reset and the link resets' copies in core_clk are
sampled by two flops without a reset of their own, so each asserts and releases at
the second edge after the pin changes. The bus reset is sampled by three such flops
on reg_clk. The second gives a warning that stops the handshake, so that no
request is captured or acknowledged at the third edge, which asserts the reset. Logic outside each
of these four resets takes flops that it clears (the bus side's read data loads from
the core's registers, the pairer and the register bank take the FIFO read sides, and
the bus side's held request loads from its handshake flops), so the flops must clear
right after an edge. The core reset clears no flop of
the bus side, which sees it through the synchroniser of the core's done flag and
through a two-flop synchroniser of the pin, which holds off the acknowledge. The core
logic enters reset a core_clk cycle after its own first flop samples the pin. In the
layout of release 3.3 the pin reaches the bus side's first flop at most 0.42 ns after
the core's (3.15 and 2.73 ns at the slow corner), so that synchroniser sees the pin
well before the done flag of an access that the reset cuts short, and holds it off.
The constraints bound each of these paths to 8 ns but do not hold their difference.
In test mode every synchroniser's output is held inactive. The
top registers the core reset twice more for the partitions (the partition reset
pipeline), so a partition's ``rst_n`` rises two cycles after the top's core logic
leaves reset. The partition registers it once more, and its logic leaves reset three
cycles after the top's (24 ns at 125 MHz, 30 ns at 100 MHz). Minimum lengths and the
effect of each reset alone are in the interface note.

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), and every clock gate is
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Every gate is also open while
its domain's reset is asserted, except the gate of the register port's read data,
which has no reset and must keep its value through a core reset for the bus side. The flops' reset pins act without a clock, but a simulation whose reset is low from time zero gives them no reset edge and
resets them only on a clock edge. Scan is inserted after synthesis, and the RTL
declares the scan ports, with ``scan_out`` tied low until insertion.

In release 2.0's layouts a partition's 4,850 registers and 45 spare flops form two
chains of 2,448 and 2,447. Release 3.0's delay line has 30 flops fewer (the 32 of the
read-data register gone, two settling flags added). The top keeps the three chains
of release 1.3: two core_clk chains of 895 flops, which also take the top's spare
flops, and one of about 390 through its dir_fclk, ref_fclk and reg_clk segments, with
a lockup latch (``sg13g2_dllrq_1``) between segments. No chain ends on a synchroniser's first stage.

Test plan
---------

The self-checking testbench drives the top through its ports alone: both links, the
register port, the epoch strobe and the stream's ``wf_ready``. The reference model
writes each run's link samples, channel settings and expected waveforms (see the
note Testbench cases), and the stream monitor compares every waveform of a segment
bit for bit, checks the valid/ready rule and the 65-word length, and fails on
``wf_valid`` dropping or a word changing before it transfers. Each run ends with
``BENCH PASS`` or the first failing check.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it checks
   * - ``workload``
     - four channels at 40.92 Msps, full ready
     - waveforms, final channel registers, ``LOST_COUNT``, the sustained rate
       (``FIGURE channel_msps``)
   * - ``max_rate``
     - links at 2.004 core periods, 62.4 MHz at 8 ns and 49.9 MHz at 10 ns (a pair
       every two cycles, the spacing checked), 80% ready, the highest
       ``CODE_STEP`` on two channels, a delay-line read on every write of its bank;
       every setting in use rewritten with its value and the loop gains with new values
       while the channels dump, then a new ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF`` in
       every channel; after a stop of the links, channel 3 alone restarted at a
       ``CODE_STEP`` of 2^25 and 16 samples, raised to 2^30 while it runs and then
       lowered to 8 samples by an epoch
     - waveforms for the landing pair of each running write, final registers, loop gains
       read back; after the restart, waveforms for each pair at which the new ``DELAY``
       may arrive, whose kept reads first meet and then overtake their writes and
       return the words of the first segment
   * - ``late_link``
     - zenith 41 slots late, then each link 800 samples late after a stop, then the
       nadir link 518 samples late after a stop
     - ``ALIGN_OFFSET`` and its limits, timeout, realignment, waveforms
   * - ``outage``
     - a 41-slot nadir stop, then a core reset while the nadir clock is stopped
     - sticky flags and their clearing, slip in the header, top registers after the
       core reset, realignment, waveforms
   * - ``zenith_lead``
     - a nadir stop of 538 to 544 slots while the channels track, which leaves the zenith
       count 518 or 519 ahead of the nadir count after the timeout flush
     - flags after the timeout, ``ALIGN_OFFSET`` at 512 with ``timeout`` alone and no
       pair late in the next window, realignment from the second flush with the modelled
       offset, ``ALIGN_SUM`` and ``LOST_COUNT``, waveforms across both realignments
   * - ``ref_reset``
     - nadir resets of 4 and 40 cycles, a resync inside the long one, a register read
       raised inside a core reset
     - realignment, ``LOST_COUNT`` read while counting and written once, waveforms
       for every edge at which the nadir writer may restart, no ``reg_ack`` in the
       core reset
   * - ``saturate``
     - full-scale input
     - clipped sums, header flag, ``STATUS.sat`` and its clearing
   * - ``resets``
     - every reset alone and together in mid-traffic, sweeps of each reset over the
       handshake and the link clocks, a bus reset one ``reg_clk`` edge before a write
       and in each cycle of it, a core reset in each cycle of a write and of a read of
       ``DELAY_NEXT`` 2 at nine points of the ``reg_clk`` period, from just after an edge
       to just before the next, a core reset in the middle of a waveform with a word held
       by ``wf_ready`` low
     - accesses right after each reset, register values and read data after each sweep
       step, a write acknowledged at the first two edges of a bus reset kept,
       ``reg_ack`` not rising and low from its third edge, no write performed from a
       request raised after its first edge, no capture from its third edge (seen by
       the probe in ``make check-bus-reset-capture``), no rise of ``reg_ack`` from the
       third ``reg_clk`` edge after ``core_rst_n`` falls until the core logic leaves
       reset, each outcome of a core reset in a handshake (performed after it,
       acknowledged while ``core_rst_n`` is low, acknowledged before it) seen and met in
       that order at each point, falls just before and just after a ``reg_clk`` edge and
       a ``reg_clk`` edge between the second and third ``core_clk`` edges after the fall
       all met, the held word kept up to the second ``core_clk`` edge of a core reset and
       ``wf_valid`` low from it, alignment and waveforms after
   * - ``random_start``
     - random register and memory values, all four resets at their minimum length
       together, channel 0 at 200 samples of delay
     - waveforms, final registers, ``WF_COUNT`` past 64
   * - ``delay_clamp``
     - delays below, at and above both clamps
     - ``STATUS.clamped``, ``OFFSET`` while holding, waveforms
   * - ``dll``
     - loop on in all four channels, 70% ready, every last word held a cycle, epoch
       strobes, two ``CODE_STEP`` writes per channel at W boundaries, dumps and plain pairs
     - loop registers per waveform, headers, waveforms for the landing pair of each
       running write
   * - ``registers``
     - every register, the delay model, epoch sweeps over ``COMMIT``, ``DELAY_NEXT``
       and ``RATE_NEXT`` writes, channel accesses over the model's slot, a stalled
       stream, link gaps and a resync
     - reset values, writable bits, unmapped addresses, write-one-to-clear bits,
       ``DELAY`` override, ``CARR_DIR``, ``CODE_STEP``, ``SHIFTS``, ``PRN`` and
       ``DELAY_NEXT`` 2 after a core reset, channel 2's ``DELAY`` (saturated by the
       model) read within 64 cycles of a core reset's release, before the model writes
       it, commit rule, drop, drift and slip
   * - ``delay_step``
     - a 25-sample step of channel 3's target at the highest ``CODE_STEP``, a new
       ``CODE_STEP`` in the cycle of a pair on which a double is due, the last waveforms
       streamed in test mode on ``scan_clk``
     - ``OFFSET`` after the doubles, waveforms for each pair at which the step may
       arrive and for the write's landing, stream changes only after rising edges of
       ``scan_clk``

The testbench serves any core period. It takes the period from ``+period_ns`` and reads
the cases generated for that period, and every time in it that stands for core cycles is
taken from the period. The links of the highest-rate runs run at 2.004 core periods, and
the testbench fails those runs unless the closest pair spacing is two cycles. Its sweep
of the delay model's slot counts the slot phases that it meets and fails unless it meets
all 32.

Running writes of ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF`` are aimed at core cycles of
a pair timeline that a run with a probe on the partitions' ports measured at the case's
period, since the simulation is deterministic at a fixed period. The register port
captures a request at the second ``reg_clk`` edge at which ``reg_req`` is high, and the
partitions see the write 6 core cycles after that edge, or 7 when it meets the delay
model's slot. The testbench counts ``core_clk`` edges at the capture edge and so finds
each write's cycle at the partitions at any period. It takes the landing pair and whether
a pair came in the write's cycle from the timeline, and compares the waveforms computed
for that outcome. It fails an outcome with no expected waveforms, a write that misses the
meeting it was aimed at, a ``reg_ack`` that rises outside the core cycles that the two
clocks allow after the write, and a landing pair that lies outside the landing window
before the ``reg_clk`` edge at which ``reg_ack`` rises (2 to 8 core cycles at 10 ns, 2 to
10 at 8 ns, derived under Rate aiding). The testbench cannot watch the partition ports
itself, because the sign-off's bench must not reach inside the design, so
``make check-rate-writes`` runs the three runs with the probe and compares every outcome
with the ports. At 10 ns every landing pair lies 2 to 4 cycles before that edge, at 9 ns
3 to 4 and at 8 ns 4 to 6. ``make test-case-aim`` requires the case generator to refuse a
write whose neighbours one pair earlier and later give the same waveforms.

The sign-off command takes twelve runs at most, so ``zenith_lead`` runs only in
``make bench-runs``, on the RTL at ``PERIOD_NS``. Its case comes from a model of the
pairer's core cycles (the pointer synchronisers, the timeout and the window), which
gives the window sums that the run reads in ``ALIGN_SUM``.

Three more runs of the same testbench stay out of the twelve that sign-off repeats on
netlists and mutants, since these are long. They run on the RTL alone as our own
checks, on idle links that send zero samples at a pair every two cycles, and need no
case folder.

``drop_saturation`` (``make check-drop-saturation``) runs channel 0 alone at the
highest ``CODE_STEP`` with ``COH_LEN`` and ``INC_LEN`` at 0 and ``wf_ready`` low from
reset, so every W chip from the fifth on is dropped. The run reads ``DROP_COUNT``
until it reaches 0xFFFF and fails if it ever falls. It then checks that 20 more W
chips leave the count at 0xFFFF with ``STATUS.drop`` set again and ``WF_COUNT`` at 4,
writes the count, and checks that it reads at most 1 plus one count per 138 cycles
after the write and rises again. The 65,536 drops take about 10 million core cycles
(79 ms at 8 ns, 99 ms at 10 ns, five and a half minutes in the simulator).
``make test-drop-saturation`` applies ``drop_count_wraps.patch`` to a copy of the RTL,
which makes the count wrap as in releases 1.2 and earlier, and requires the run to
fail. The copy reads 0x12
after the 20 W chips of drops at 0xFFFF.

``rate_single`` and ``rate_four`` measure the waveform rate derived in Stream. One
channel, or all four with equal delays so that they complete their waveforms in the
same cycle, sum waveforms of ``rate_chips`` W chips (``COH_LEN`` is ``rate_chips`` - 1
and ``INC_LEN`` 0) with the loop on and ``wf_ready`` high. The waveforms are zero, so
no lag qualifies and the loop's search reads all 64 lags (141 cycles, not the longest
loop). The W chips are those of the highest
``CODE_STEP`` unless ``rate_period`` asks for a longer period in core cycles, which
the run sets through ``CODE_STEP``. ``rate_offset1`` to ``rate_offset3`` add that
many samples to the delays of channels 1 to 3. Each run waits for ``rate_waveforms``
waveforms from every channel, whose length the stream monitor checks, prints each
channel's interval at the pin, and reads ``DROP_COUNT`` and ``STATUS.drop``. Both must
be clear in every channel, or with ``+rate_drops`` both must be set in every channel.
``make check-waveform-rate`` runs these eight, in about a minute and a half:

.. list-table::
   :header-rows: 1

   * - Run
     - Waveform period (cycles)
     - Waveforms
     - Outcome
   * - ``rate_single``, 2 W chips
     - 301.8
     - 40
     - no drop
   * - ``rate_single``, 1 W chip, ``+rate_drops``
     - 150.9
     - 40
     - 29 of 71 intervals dropped, a waveform every 258.1 cycles at the pin
   * - ``rate_single``, 1 W chip
     - 255
     - 1,500
     - no drop
   * - ``rate_single``, 1 W chip, ``+rate_drops``
     - 250
     - 400
     - 12 of 415 intervals dropped
   * - ``rate_four``, 5 W chips
     - 754.4
     - 40
     - no drop
   * - ``rate_four``, 4 W chips, ``+rate_drops``
     - 603.6
     - 120
     - 8 or 9 of 132 intervals dropped in each channel
   * - ``rate_four``, 4 W chips
     - 636
     - 800
     - no drop
   * - ``rate_four``, 4 W chips, ``+rate_drops``
     - 630
     - 500
     - 13 or 14 of 517 intervals dropped in each channel

The runs near the thresholds are long because the backlog grows by only a few cycles
a waveform there, and the four buffers hide it for hundreds of waveforms.
``make test-waveform-rate`` runs ``rate_single`` at 1 W chip without ``+rate_drops``,
and requires its check of no drop to fail.

The resets are tested as below. A link reset's first access is the sample on the first
link edge after it, which the link sends in every run. An entry "not applicable"
marks a reset that has no part in that transfer.

.. list-table::
   :header-rows: 1

   * - Case
     - ``core_rst_n``
     - ``dir_rst_n``
     - ``ref_rst_n``
     - ``reg_rst_n``
   * - alone in mid-traffic
     - ``resets``, ``ref_reset``, ``outage``
     - ``resets``
     - ``resets``, ``ref_reset``
     - ``resets``
   * - access in the first cycle after it ends
     - ``resets`` (top registers), ``ref_reset`` (a read waiting)
     - ``resets`` (``LINK_STATUS`` read and the next samples)
     - ``ref_reset`` (samples on every edge, waveforms compared)
     - ``resets`` (a read after a reset that cut a read)
   * - alone at its minimum length
     - ``resets`` (100 ns)
     - ``resets`` (4 cycles)
     - ``resets``, ``ref_reset`` (4 cycles)
     - ``resets`` (4 cycles)
   * - all four together at their minimum lengths from a random start
     - ``random_start``
     - ``random_start``
     - ``random_start``
     - ``random_start``
   * - in each cycle of a register handshake
     - ``resets``
     - not applicable
     - not applicable
     - ``resets``
   * - at each phase of a link FIFO transfer
     - ``resets`` (six phases of the nadir clock)
     - ``resets`` (twelve phases)
     - ``resets`` (twelve phases)
     - not applicable

Known gaps:

- The order of a write-one-to-clear and the event that sets the bit in the same cycle
  is not tested, because neither cycle can be seen at the ports.
- Which cycle performs a write is not seen at the ports, so the epoch sweeps show
  that the outcome changes once and that no trial loses a commit or takes half a
  pair, but not on which side of the write's own cycle the change falls.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per partition
     - Slow clock-to-Q
   * - delay line
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 2
     - 7.12 to 7.42 ns
   * - coherent sums
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 5.15 to 5.31 ns
   * - waveforms
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 5.26 to 5.42 ns

At 64 lags every word of the two dump memories is used. The 64x64 holds one word per
lag, its coherent I and Q sums, and the 256x32 holds four waveforms of 64 lags. At 48
lags a quarter of each stood unused. The delay line's two banks hold 2048 estimates,
whatever the lag count.

Each macro sits behind its own wrapper. The read data of the 64x64 and the 256x32
goes straight into a register, because they leave about 1.8 ns of the 8 ns cycle
after clock-to-Q. The 1024x16 cannot be read in one cycle at 8 ns, so its two banks'
outputs pass the bank select into a register two cycles after the read (W-chip
integrator and delay line). Bit masks are tied high, A_DLY and B_DLY to 1, and the
BIST inputs inactive.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is synchronous to core_clk
   * - ``smp_valid``, ``smp_slip``
     - in
     - 1, 1
     - sample broadcast
   * - ``smp_dir_i``, ``smp_dir_q``, ``smp_ref_i``, ``smp_ref_q``
     - in
     - 4 each
     - sample broadcast
   * - ``epoch``
     - in
     - 1
     - registered epoch strobe, one cycle
   * - ``cfg_sel``, ``cfg_write``, ``cfg_read``
     - in
     - 1, 1, 1
     - configuration bus
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 9, 32
     - configuration bus
   * - ``cfg_rdata_in``, ``cfg_rdata_out``
     - in, out
     - 32, 32
     - read-back chain
   * - ``wf_data``, ``wf_valid``, ``wf_last``
     - out
     - 16, 1, 1
     - waveform stream
   * - ``wf_ready``
     - in
     - 1
     - waveform stream
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -

Every partition port is registered on both sides of the boundary. Top-to-partition
paths arrive at the partition pin within 4.8 ns of the mean clock arrival, and
partition outputs are at their pin within 2.4 ns (6.0 and 3.0 ns at 100 MHz). Both
are the same shares of the period as before (see Timing budgets).

Floorplan
---------

Release 3.0 is laid out again at 8 ns in the floorplan below, with release 2.0's 2x2
array, pin corners and pin tables. Release 3.1 keeps it. The figures in this section and in
Sizes are those of release 2.0's layouts, which release 2.1 kept. The new layouts
must keep the partition's die under 1,540,000 um2 and the top's under 7,400,000 um2,
the partition's utilization near 54% and the channels at most 40 um wide.

The partition is 1389.60 x 1069.74 um, with a core of 1380.00 x 1062.18 um (see Sizes
below), for a utilization of 54% (standard-cell area over the core less macros and
halos). Its interface pins lie in a macro-free corner: the east edge up to 300 um from
the south-east corner, and the last 150 um of the south edge. The macros lie along the
north and south edges with their pins (all on the bottom edge) facing the logic: the
64x64 at the north-west corner with one 1024x16 beside it, the 256x32 (flipped) at the
south-west corner with the other 1024x16 (flipped) beside it, ending about 405 um
short of the pin corner. Halos are 20 um. The lag bank fills the middle, the dump lies
between the 64x64 and the 256x32 on the west side, and the direct path lies between
the two delay-line banks on the east side, next to the pins.

The macros keep the edges and orientations that they had in release 1.3's smaller
outline, so the south row now ends further from the pin corner. The pin tables of both
levels were moved to the new outlines in the same order. Each partition pin keeps its
distance from the south-east pin corner, and each top pin keeps its distance from the
middle of its edge.

The top die is 3079.20 x 2320.92 um (1.33:1). The copies are placed R0 (north-west),
MY (north-east), MX (south-west) and R180 (south-east), so that all interface pins
meet at the centre of the array. The array leaves channels of 39.84 um (vertical) and
39.90 um (horizontal), which hold only repeaters (buffers, delay cells and the
inverters that repair and the clock tree add), the tie cells of partition inputs that
are held constant, fill and antenna diodes. The strips around it are 120 um west
(links, FIFOs, pairer), 101.22 um north (register port, register bank, delay model),
140.16 um east (stream mux, epoch) and 40.32 um south (clock entry, resets, scan
ports). The ``core_clk`` pin stands on the south edge at x = 1529.76 um, the track
nearest the middle of the vertical channel, and the trunk runs up that channel to the
centre.

Partitions route Metal1 to Metal5 and have TopMetal1 straps as their supply pins, with
Metal5 straps over the SRAMs (whose supply pins run upright on Metal4). The top
routes up to TopMetal1 and runs TopMetal2 straps that join the partitions' TopMetal1
pins. The 3% static IR-drop limit is split as 1.5% in each partition and 1.5% in the
top, on VDD and VSS.

In the top's strips and channels, TopMetal1 straps 4 um wide feed the Metal1 rails.
The via stacks from the rails up to them are two cuts wide, because stacks of the
strap's full width closed about a fifth of Metal2 and Metal4 in the vertical channel,
which must carry 98 nets past the lower partitions' pins, and at the east ports. The
narrow stacks raise the top's worst static drop from about 0.10% to 0.18%, at clock
buffers in the vertical channel, well within its 1.5%. The top's clock trees route
their upper levels with double spacing and their leaf levels without, since 30 of the
285 nets that cross the north strip beside the vertical channel's mouth were clock nets
at double spacing.

Legalization after the tree and the repairs can slide a logic cell from a crowded strip
into a channel. From placement to the routed clock stage, the top's flow moves such a
cell back to the strip at the nearer end of its channel and legalizes the strips again
with the channels closed.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later fix can be made in metal alone. A
cluster holds seven spares, 31.20 um of one row (117.94 um2), and its own tie cells:

- a two-input NAND (``sg13g2_nand2_1``) and a two-input NOR (``sg13g2_nor2_1``)
- an AOI (``sg13g2_a21oi_1``), an inverter (``sg13g2_inv_1``) and a buffer
  (``sg13g2_buf_1``)
- a two-input mux (``sg13g2_mux2_1``)
- a scan flop with reset (``sg13g2_sdfrbpq_1``)
- one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, each driving seven pins

The ``spares`` stage places the clusters after global placement, on two rows each, and
the placement stage legalizes them with the rest. In the partition they stand on a
150 um grid centred on the core, one at each point with two free rows, so that none
stands in a macro or its halo. The 1380 x 1062 um core holds 9 x 7 points, of which 45
keep a cluster, 315 spares or about 1% of the partition's cells. The top's own logic is
about 12,800 cells, so 1% is 18 clusters. They stand on a ring through the middle of
the four strips (10,381 um long) at a pitch of 575 um, and none in a channel, where
only repeaters may stand. The outline is sized from the synthesized area without the
spares, which raise the partition's utilization by about half a point. Every instance
of a cluster is named ``spare_*``, as are its tie nets, and the spares count in the
placed cells and in the utilization.

The gates' inputs are tied and their outputs are left open. The gates are dont_touch,
because repair and buffer removal would otherwise take out cells that drive nothing.
A spare flop has only its D and its reset tied, the reset inactive. Its clock pin is
joined to the ungated ``core_clk`` before the tree builder runs, which balances it like
any other sink, so a flop taken into use later already has its clock. It is stitched
into its level's ``core_clk`` chains with its test enable on ``scan_en``, so it shifts
like every other flop. The flops are not dont_touch, because the tree builder must
buffer their clock net.

Release 2.1 was made by two metal-only ECOs on release 2.0's routed layouts. In the
partition the NAND2 and inverter of ``spare_8_3`` (29 um from the doubling gate) gate
the reflected code's double with the inverted ``CODE_STEP`` write strobe (Rate
aiding). Synthesis had also built the double a second time for bit 0 of the spacing
count, and that gate's comparator input was moved to the NAND2's output, which is the
same term on every pair that counts. In the top the MUX2 of ``spare_north_5`` (71 um
from the read data register) sets bit 0 of the ID word on an access of ``ID``, so
``ID`` reads revision 3. Both changes moved, added, removed and resized no cell, and
both netlists were proved equivalent to the patched RTL by the sign-off command.
Release 3.0's RTL holds both changes, so its layouts are built from it and leave
every spare free.

Sizes
~~~~~

The first estimate was 18,000 cells per partition and 10,000 in the top's own logic,
82,000 placed cells in all. The first synthesis, at 64 lags, gave 29,143 cells and
4,850 registers per partition (run R1), 62% over the estimate. Releases 1.0 to 1.3
therefore set the lag count, the size parameter that the requirements name, to 48, the
value in the accepted range nearest the stated size. Release 2.0 returns to 64 lags
for the 16-chip span. Its partition, with the clock gating of release 1.2, synthesizes
to 29,607 cells, under the 36,000 (twice the estimate) that the partition's limits
allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (48 lags)
     - Release 2.0 (64 lags)
   * - partition cells, synthesis
     - 25,745
     - 29,607
   * - partition registers
     - 4,258
     - 4,850
   * - partition cell area, synthesis, without SRAMs (um2)
     - 413,819
     - 475,117
   * - partition core (um)
     - 1307.04 x 1005.48
     - 1380.00 x 1062.18
   * - partition die (um)
     - 1316.64 x 1013.04
     - 1389.60 x 1069.74
   * - top die (um)
     - 2933.28 x 2207.52
     - 3079.20 x 2320.92

Release 1.3's partition placed 29,636 cells and the block 131,060, with the top's own
logic at 12,516 (run R28). The placed counts include the tie cells, repair and hold
buffers, the clock tree and the top's antenna diodes, but not filler cells or the 16
SRAMs. At 64 lags the same growth from synthesis (1.15 in cells) planned about 34,100
placed cells per partition before the spares. Release 2.0 placed 34,390 per partition,
405 of them spares and their tie cells, and 13,189 in the top's own logic, 162 of them
spares and ties and 16 the lane delay cells, so 150,749 in the block (run R32). The
partition's cell area came to 594,065 um2, 1.25 times the synthesized area, and its
utilization by the specification's measure to 54.6%.

At 48 lags the partition's cells split by unit as below (each unit synthesized alone
with a 10 ns clock, so the sum differs a little from the whole).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - lag bank (six groups of eight lags)
     - 11,242
     - 1,808
   * - dump path (queue, coherent sums, power sums, buffers, loop, stream)
     - 8,302
     - 1,390
   * - reflected path (carrier and code NCOs, P-code, offset tracker)
     - 1,849
     - 296
   * - direct path (carrier and code NCOs, P-code, W-chip integrator)
     - 1,661
     - 270
   * - channel registers
     - 1,420
     - 329
   * - delay line (bank select and read pipeline)
     - 184
     - 56

The estimate was low because of the lag bank's registers. Each lag holds two 14-bit
sums, and each group keeps its own registered copy of the wiped sample and its taps
(296 registers a group). The kit has no full-adder cell, so each accumulator bit is
built from about five gates, and the multipliers of the coherent sums (two 14 x 16),
the power sums (two 16 x 16 squares) and the loop are arrays of the same gates. Every
flop is a scan flop, which adds area but no cells. Nothing was added or left out to
reach a size.

The two lag groups that 64 lags add account for nearly all of the growth. The
partition gained 3,862 cells and 592 registers over release 1.3, where a third of the
48-lag bank is 3,747 cells and 603 registers.

The outline follows from the synthesized standard-cell area, 475,117 um2. From
synthesis to the routed partition the cell area grew by a factor of 1.23 in run R12 (at
64 lags, before clock gating) and 1.24 in release 1.3 (511,722 um2 in run R28), for
scan flops, repair buffers, the clock tree and hold repair. With 1.23 about
584,000 um2 is planned, and at 54% the rows must hold about 1,082,000 um2. The
memories sit on the north and south edges, two of them also on the west edge, so only
the halos that face the logic take rows, and they block 383,496 um2, since a row that
a halo touches is cut whole. The core is then about 1,465,700 um2, which at 1.30:1 and
on the site and row grid is 281 rows of 3.78 um by 2,875 sites of 0.48 um, or
1380.00 x 1062.18 um. The core keeps one row and ten sites clear of each edge for the
pins, so the partition is 1389.60 x 1069.74 um (1,486,511 um2, against the limit of
1,540,000 um2). The floorplan script computes these figures from the netlist. It
holds the outline at them, since the top and both pin tables follow it, and prints the
size that the present netlist would give beside it.

The top die is two partitions wide plus the 39.84 um channel, the 120 um west strip and
the 140.16 um east strip (3079.20 um), and two partitions high plus the 39.90 um
channel, the 101.22 um north strip and the 40.32 um south strip (2320.92 um). That is
7,146,577 um2, against the limit of 7,400,000 um2. The east and north strips are
rounded up to whole sites and rows, so that the top's rows fill its core. The channels
are just under 40 um so that the mirrored copies' pins stay on the routing grid.

The east strip was first 60 um. The stream mux holds 512 buffer flops and a 32-way
word select, about 60,000 um2 of cells, and in that strip it spread over the whole east
edge and into the south strip, so that its select tree alone took 4.5 ns. At 140 um nine
tenths of its cells lie within 620 um of the stream pins (run R10).

Power
-----

Power is judged by the sign-off command on the testbench's workload run
(``+test=workload``, about 124 us of link samples at either core period). The activity
is that of the final netlist simulated without delays, so glitch power is not counted
there, and power is computed at the typical corner (1.20 V, 25 C) with that corner's
extracted parasitics. From release 3.2 each level is also held to its goal with its
glitches, which our own run with the routed delays adds (With glitches below). The top's figure counts each partition at its own run's figure.
The kit's SRAMs have Liberty views at all three corners, so no figure here rests on a
typical-only model.

Releases 2.0 and 2.1 had goals at 100 MHz of at most 12.5 mW for a partition, release
1.2's 9.40 mW scaled by 64/48, and at most 55 mW for the block, four such partitions
and release 1.2's 4.68 mW of top logic (54.7 mW). Release 2.0 measured 12.07 and
53.29 mW. Release 3.0's goals at 125 MHz are 14.0 and 62.0 mW, derived below. The
goals stand in the sign-off configurations of both levels. The figures of releases 1.1
and 1.2 below were measured at 48 lags.

The 45 spare flops of a partition run on the ungated clock. In release 1.1, where no
flop was gated, each register clock pin drew 1.34 uW in the router's scale (5.71 mW
over 4,258 flops), or 2.68 uW as sign-off counts it, and the tree 1.10 uW per sink.
The spares therefore add about 0.17 mW to a partition at 100 MHz and 0.21 mW at
125 MHz, 1.5% of its goal.

At 125 MHz
~~~~~~~~~~

The workload's pair rate is set by the links, so a gated register loads as often at
125 MHz as at 100 MHz. Only the power that follows the clock grows by 25%: the clock
tree, the clock gates and the registers whose clock runs in every cycle. Release 1.2's
breakdown (tables under Release 1.1) gives its share, with the clock pins doubled to
sign-off's scale:

- Partition: the clock network draws 2.34 + 0.13 = 2.47 mW. Its 250 ungated registers
  draw 250 × 1.34 uW = 0.34 mW at their clock pins, 0.67 mW on sign-off's scale. That
  is 3.14 of 9.40 mW, a third.
- Top's own logic: the clock network draws 2.05 + 0.10 = 2.15 mW, and its 664 ungated
  registers about 0.89 mW, 1.78 mW on sign-off's scale. That is 3.93 of 4.68 mW, 84%.

With the same shares, release 2.0's layouts would draw at 125 MHz:

- a partition, 12.07 × (1 + 0.25 × 0.334) = 13.1 mW
- the top's own logic, (53.29 - 4 × 12.07) × (1 + 0.25 × 0.84) = 5.01 × 1.21 =
  6.1 mW
- the block, 4 × 13.08 + 6.06 = 58.4 mW

The goals of 14.0 and 62.0 mW leave 6 to 7% for the new layouts' trees and repair.
They are not set higher because a lost clock gate must fail them. If the gates of the
channel settings, the bus address and data, the read-back register and the delay
line's read data (381 registers in release 2.0) were lost, each of those registers
would draw 2.68 uW at its clock pin and 1.10 uW of tree at 100 MHz, 4.7 uW at
125 MHz, and the partition would reach about 14.9 mW. A goal of 15.0 mW would pass it.

Release 3.0's layouts measured 12.92 mW a partition and 57.55 mW for the block on the
workload at 125 MHz (sign-off, run R38), against the 13.1 and 58.4 mW derived above
from release 2.0's shares. Both are within 1.5% of the derivation and under the
goals of 14.0 and 62.0 mW.

Estimate
~~~~~~~~

We judge changes before a whole run with our own estimate (``make power-LEVEL
STAGE=place|cts|final``). It simulates the workload on the stage's netlist, dumps the
nets and cell pins of one partition or of the top's own logic, and computes power with
the router from the typical libraries, with wires estimated from placement before
routing and the typical SPEF after it. A second pass holds every register pin but the
clock at zero activity, which splits a register's power into its clock pin and its
data. OpenROAD, whose figures the sign-off command reports, counts a register's
clock-pin energy at twice the router's figure, so we add the registers' clock-pin power
once more to compare with sign-off. On release 1.1 the estimate was then 3.5% above
sign-off for the partition and 1.6% above for the top's own logic.
``make power-breakdown-LEVEL`` splits an estimate by kind, by unit, by clock gate and
by SRAM enable.

With glitches
~~~~~~~~~~~~~

``make glitch-power-corr_channel`` and ``make glitch-power-funen_corr`` run the
workload (the whole ``+test=workload`` run, 15,369 cycles of ``core_clk`` at 8 ns) on
the routed block: the top's netlist with the partition's netlist in all four places,
every cell and SRAM timed from an SDF of its level's routed layout at the typical
corner, with the typical parasitics and without the OCV derates. Timing checks are off
in this run, and the testbench must still pass. The dump of one level goes through the
power analysis of our estimate, and a zero-delay run of the same netlists at the same
period is the reference. The run fails where the simulator does not find a cell of an
SDF or apply one of its delays, and where under a tenth of the cells draw another power
than without delays. A level's figure with glitches is the sign-off's figure with the
glitches of its own logic added, and at the top those of the four partitions too. It
must meet the level's goal.

The glitches lie in the arithmetic. In release 3.1's layouts they added 1.59 mW to a
partition (12.9%), more than half of it in the lag bank's adders and on the D inputs of
their flip-flops, and took the partition to 14.5 mW and the block to about 63.8 mW.
Release 3.2 removed three causes (Lag bank, Dump, Configuration bus and read-back): each
lag adder now settles once a pair instead of twice, the coherent multiplier no longer
takes operands that no stage captures, and the read-back chain's registers load only
on a change of word. The figures of release 3.2 (run R53):

.. list-table:: Power on the workload at 125 MHz (mW)
   :header-rows: 1

   * - Level
     - Sign-off, without glitches
     - Glitches of its own logic
     - With glitches
     - Goal
   * - partition
     - 11.74
     - 1.84 (15.9% of its power with delays)
     - 13.58
     - 14.0
   * - top's own logic
     - 6.11
     - 0.17 (3.2%)
     - 6.28
     -
   * - block
     - 53.08
     - 0.17 and 4 x 1.84
     - 60.59
     - 62.0

In the partition the glitches are 1.08 mW in the lag bank (23.7% of its power with
delays), 0.37 mW in the dump path (16.0%), 0.23 mW in the direct path (34.0%) and
0.17 mW in the reflected path (28.5%). By kind, 1.01 mW is drawn by logic and 0.84 mW
on the flip-flops' data inputs. The clock network and the SRAMs draw what they draw
without delays. The simulator passes no pulse shorter than a cell's delay, so the
figures are those of the usual gate-level method, and they rest on one workload at the
typical corner.

Release 1.1
~~~~~~~~~~~

Run R23 measured 19.46 mW in each partition and 89.88 mW for the block, 12.04 mW of it
in the top's own logic. The tables give our estimate on the final layouts in the
router's scale (each register's clock pin counted once), so their totals lie below
the sign-off figures, which are in the last row.

.. list-table:: Power by kind (mW, router's scale)
   :header-rows: 1

   * - Kind
     - Partition, 1.1 (R23)
     - Partition, 1.2 (R24, R25)
     - Top's own logic, 1.1 (R23)
     - Top's own logic, 1.2 (R25)
   * - clock tree buffers
     - 4.70
     - 2.34
     - 3.56
     - 2.05
   * - clock gates
     - 0.02
     - 0.13
     - 0.00
     - 0.10
   * - register clock pins
     - 5.71
     - 1.76
     - 3.89
     - 0.97
   * - register data
     - 1.58
     - 1.25
     - 0.40
     - 0.26
   * - combinational logic
     - 1.81
     - 1.75
     - 0.50
     - 0.52
   * - SRAMs (coherent, waveform, delay line)
     - 0.60, 0.02, 0.00
     - 0.42, 0.01, 0.00
     - none
     - none
   * - total of the estimate
     - 14.43
     - 7.68
     - 8.34
     - 3.90
   * - sign-off
     - 19.46
     - 9.40
     - 12.04
     - 4.68

.. list-table:: Power by unit (mW, router's scale, clock pins in their unit)
   :header-rows: 1

   * - Unit
     - 1.1 (R23)
     - 1.2 (R24, top R25)
   * - lag bank
     - 3.33
     - 2.85
   * - dump path (without its SRAMs)
     - 3.08
     - 0.96
   * - reflected path
     - 0.87
     - 0.37
   * - direct path
     - 0.85
     - 0.41
   * - delay line (without its SRAMs)
     - 0.12
     - 0.02
   * - channel registers
     - 0.83
     - 0.16
   * - partition's clock network (tree and gates)
     - 4.72
     - 2.48
   * - top: link receivers and FIFOs
     - 0.53
     - 0.52
   * - top: register port and bank
     - 0.58
     - 0.20
   * - top: delay model
     - 1.21
     - 0.09
   * - top: stream mux
     - 1.68
     - 0.32
   * - top: pairer
     - 0.75
     - 0.58
   * - top: clock network
     - 3.56
     - 2.15

In release 1.1, 2,069 of the partition's 4,258 flops (49%) were behind a clock gate:
the six lag groups, whose gates opened in 27% of the cycles, and the dump's data
stages, open in 40%. None of the top's 2,162 flops was. A flop whose clock runs in
every cycle draws its clock-pin power whether it loads or not, and the clock pins and
the tree that drives them made 72% of the partition's estimate and 89% of the top's.
Most of those flops load rarely: channel settings on bus writes, the NCOs and P-code
generators with a pair or a code step, the dump's pipeline with a lag, the loop once
an interval, the stream mux's buffer slots once a beat, the delay model once in 128
cycles per channel.

The SRAMs' enables were already held only for accesses: the coherent memory was
enabled in 31.6% of the cycles, 15.8% reads and 15.8% writes, the waveform memory in
3.9% on each port and each delay-line bank in 0.3%. The read of the first W chip of a
coherent interval, which writes without adding, was made but not used. The sample
broadcast to the lag groups changes only with a pair, since the carrier NCO loads the
wiped sample with the pair, so it carries no activity between pairs. Only the groups'
copies of it were clocked in every cycle.

Changes
~~~~~~~

Every change keeps what is seen at the ports in every cycle, and the testbench passes
unchanged. A gated group either holds the value that it held before in every cycle, or
loads only in the cycles in which its value is read.

- Partition, front: gates on the channel settings (260 flops, open in 1.0% of the
  cycles), the bus address and data (41, 1.1%), the read-back register (32, 0.4%), the
  four NCOs (149, 27%), both P-code generators (250, 6.9%), the W-chip integrator (64,
  27%), the offset tracker (36 at 27%, 12 at 0.5%), the delay line's read data and
  estimate (48, 0.9%), each lag group's sample copy (14, 27%) and dump capture (31,
  2.8%), and the lag bank's output (34, 16%). The estimate fell from 14.43 to
  11.07 mW on a trial layout (before the outline was held).
- Partition, dump path: the one gate of the data stages gave way to a gate for each
  pipeline stage, queue entry, the loop, the buffers and the stream, 26 gates over
  1,327 of its 1,390 flops, and the coherent memory now skips the unused read (enabled
  in 27.4% of the cycles). The estimate fell to 7.54 mW on the same trial layout
  and came to 7.68 mW on run R24's layout, where sign-off measured 9.40 mW, 52% below
  release 1.1. 4,008 of the partition's 4,258 flops (94%) are now behind a gate.
- Top: gates on the stream mux's beat registers, buffer slots and pointers, the delay
  model's registers, the pairer's counts, sums and samples, and the register bank and
  the core side of the register port, 58 gates over 1,500 of its 2,164 registers
  (69%). The estimate fell from 8.34 to 3.90 mW, and sign-off measured 4.68 mW (run
  R25, 42.28 mW for the block less four partitions at 9.40 mW).
- The port registers of the stream and the register bus stay on free clocks. Behind
  gates they arrived 0.7 ns after the other port registers in run R24, which broke the
  port skew limits of ``core_clk`` and ``reg_clk``. The link receivers keep their clocks
  ungated too, because a gate in a link clock tree would move the capture clocks that
  the lane window sets.
- In the top, each gate drives a buf_8 beside it, the trees behind the gates are built
  before the core tree, and a gate's loads are split into leaves of eight where the
  tree builder left them on the driver. Built in one pass with the core tree, the
  gated registers came 0.6 to 0.8 ns late (``core_clk`` skew 1.514 ns in run R24) and
  the leaves behind the gates reached 0.26 ns of slew. In the partition the tree
  builder, which starts at the clock pin there, balanced the gates unaided.
- Every clock gate but the register port's read-data gate is also open during reset
  (see Resets and test).

What did not pay: sizing cells down on paths with slack (``repair_timing
-recover_power``, keeping 0.45 ns of setup) at the partition's global route changed
the estimate from 11.07 to 11.12 mW and took the flow's setup slack from 1.40 to
0.44 ns, so it was taken out. Combinational logic is under a tenth of the partition's
estimate, and the cells on the slack paths were already small.

Setup margin
~~~~~~~~~~~~

Setup slack stays at least 0.3 ns at the slow corner on both levels and flat, so that a
later functional ECO has room without a new tree or placement. Such an ECO adds a gate
level or a mux on a path, about 0.2 ns for an IHP two-input cell with a fanout of two
to three at the slow corner, and its rerouted nets detour round the standing wires,
about 0.1 ns more over a few hundred microns. With a spare cluster every 150 um, such
an ECO finds its cells within about 106 um (half the grid's diagonal) of most points
of the rows, well inside that allowance. Release 1.3 kept 0.750 ns in the
partition, 0.705 ns at the top and 0.705 ns flat (runs R25 and R28), its drop count
ECO included.

Release 2.0 kept 1.287 ns in the partition and 0.972 ns at the top at 10 ns (run
R33). At 8 ns the same paths lose 2.0 ns of period and 0.06 ns to the larger
uncertainty, so they would end at -0.653 ns and -0.968 ns. To keep 0.3 ns they must
gain 0.95 ns in the partition and 1.27 ns at the top, on both levels and in the flat
check. The flow's own extraction read about 11% optimistic against sign-off in
release 2.0's first layouts, so the flow repairs setup to a margin of 0.8 ns on the
routed layout at both levels, and to 0.6 ns in the partition after the tree and at
global route (0.8 ns at the top). Sign-off extracts the slow corner with 12% more
capacitance than the flow's estimate, and on the first routed partition at 8 ns a weak
gate on a 230 um net met by 0.53 ns in the flow and by 0.30 ns at sign-off, so 0.8 ns
in the flow leaves the 0.3 ns with room. Long paths found at the first synthesis and
placement at 8 ns were fixed in the RTL:

- the 1024x16's read (-0.335 ns at placement), by the two-cycle read above;
- the delay model's update (+0.035 ns at placement, +0.27 ns routed in the flow), by
  registering its operands in the free cycle before the update and by adding the
  upper half of the sum both ways (Delay model).

The next paths at the first placement (the code generator's step into its chip count
at +0.73 ns, the coherent and power sums at +0.74 and +0.77 ns) met with room and were
left as they are.

Scan shift power
~~~~~~~~~~~~~~~~

In scan shift every clock gate is open, so the whole clock tree runs, and every flop
takes the bit ahead of it in its chain. We estimate this mode on the final layouts of
both levels (``make power-shift-corr_channel``, ``make power-shift-funen_corr``) as the
workload estimate is made:

- The routed netlist runs in the testbench of the chain check, with ``test_mode`` and
  ``scan_en`` high, every reset inactive and the scan clock at 25 MHz (on ``core_clk``
  at the partition).
- Each chain shifts its own random pattern for the length of the longest chain plus
  512 cycles, and every scan output must give its pattern back.
- The activity is read from the cycle in which the longest chain is full, so the
  estimate covers the last 512 cycles (20.48 us). A flop then toggles in about half
  of the cycles (0.48 toggles per cycle on average in the partition).
- Power is computed by the router at the typical corner with the shift-mode
  constraints and the typical parasitics, and the registers' clock-pin power is added
  once more to compare with sign-off (see Estimate). The top counts each partition at
  the partition's own shift figure.

The SRAMs are black boxes in this simulation. Their clocks, enables and addresses
switch with the cells that drive them, and their power follows these pins, but their
read data do not move, so the wires that they drive carry no activity.

The figures below are release 2.0's (runs R32 and R33, the same layouts), and release
2.1's ECO layouts gave the same (run R34). The first
trial, on release 1.3's 48-lag layouts, gave 14.75 mW in the partition and 68.01 mW in
the block on the sign-off's scale.

.. list-table:: Scan shift power, release 2.0 (mW)
   :header-rows: 1

   * - Level
     - Shift, router's scale
     - Shift, sign-off's scale
     - Workload, sign-off
   * - partition
     - 14.28
     - 16.76
     - 12.07
   * - top's own logic
     - 8.19
     - 9.30
     - about 5.0
   * - block (top and four partitions)
     - 65.31
     - 76.35
     - 53.29

.. list-table:: Scan shift power by kind, release 2.0 (mW, router's scale)
   :header-rows: 1

   * - Kind
     - Partition
     - Top's own logic
   * - clock tree buffers
     - 2.57
     - 3.22
   * - clock gates
     - 0.07
     - 0.07
   * - register clock pins
     - 2.48
     - 1.11
   * - register data
     - 4.57
     - 2.10
   * - combinational logic
     - 3.19
     - 1.70
   * - SRAMs (coherent, waveform, delay line)
     - 0.62, 0.38, 0.40
     - none
   * - total
     - 14.28
     - 8.19

The top's table leaves out 0.11 mW on the wires that the partitions drive, which the
partitions' own figure covers. Shift draws 39% more than the workload in the partition
and 43% more in the block, because the gates that the workload keeps closed in most
cycles are all open, and the flops and the logic behind them switch in half of the
cycles.

The static IR drop of this power is computed by OpenROAD's ``analyze_power_grid`` on
each level's routed database, with each instance at its shift power on the sign-off's
scale and each partition at the top at the partition's figure. Each level and rail
must stay within 1.5% of 1.2 V (18 mV). The sources are as follows:

- The top is fed where the sign-off feeds it, at the ends of the TopMetal2 straps at
  the west and east edges of the die, each a square of the strap's 6 um width.
- A partition is fed only where the top's TopMetal2 straps join its TopMetal1 stripes,
  at each TopVia2 of the routed top a square of the stripe's 4 um width. It is solved
  once for each of the four placements, whose via rows differ, and the worst is kept.
  The sign-off feeds a partition over the whole length of every TopMetal1 pin, so this
  model is the stricter one. The partition's check reads the routed top, and can only
  run after it.

``make power-shift-LEVEL`` fails where a rail is over the limit, and where the check
can't run (a missing database, file or list of sources, or a line that it can't read).
``make test-ir-shift`` shows it failing on the top fed at one strap end for each rail
(29.0 mV on VDD, 28.6 mV on VSS) and on a sources file without the VSS list.

.. list-table:: Static IR drop in scan shift, release 2.0
   :header-rows: 1

   * - Level
     - Rail
     - Shift (mV)
     - Shift (% of 1.2 V)
   * - partition
     - VDD
     - 0.135
     - 0.011
   * - partition
     - VSS
     - 0.124
     - 0.010
   * - top
     - VDD
     - 1.852
     - 0.154
   * - top
     - VSS
     - 2.381
     - 0.198

Both levels stay below a seventh of their 1.5%, and the two levels together at about
0.21% of the supply.
