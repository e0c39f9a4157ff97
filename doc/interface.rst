Interface
=========

This note gives everything that can be seen at the ports of ``funen_corr`` and of its
channel partition ``corr_channel``: pins, timing references, the register map, the
waveform stream, and what happens when two requests meet on one address or resource.
The behaviour behind the registers is in the specification (sections are cited by
title). The note describes release 3.0, which runs ``core_clk`` at 125 MHz, and says
where earlier releases differ. Release 2.1 has the same ports, registers and behaviour
at 100 MHz, and both read ``ID`` revision 3.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dir_fclk``
     - in
     - 1
     - own
     - zenith forwarded clock, 40.92 MHz
   * - ``dir_data``
     - in
     - 4
     - ``dir_fclk``
     - zenith lanes: I on the rising edge, Q on the falling edge
   * - ``dir_rst_n``
     - in
     - 1
     - async
     - zenith link reset, active low
   * - ``ref_fclk``, ``ref_data``, ``ref_rst_n``
     - in
     - 1, 4, 1
     - ``ref_fclk``
     - nadir link, as for the zenith link
   * - ``reg_clk``
     - in
     - 1
     - own
     - register bus clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register bus reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - request and direction (1 writes)
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``wf_data``
     - out
     - 32
     - ``core_clk``
     - waveform stream word
   * - ``wf_valid``, ``wf_last``
     - out
     - 1, 1
     - ``core_clk``
     - word valid, last word of a waveform
   * - ``wf_ready``
     - in
     - 1
     - ``core_clk``
     - packetizer ready
   * - ``epoch``
     - in
     - 1
     - ``core_clk``
     - epoch strobe from the timing unit, at least one cycle high
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - own, async
     - core clock, 125 MHz (100 MHz in release 2.1); core reset, active low
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1, 1, 1
     - own
     - scan clock (25 MHz), shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - ``scan_clk``
     - scan chains (8 through the partitions, 3 in the top)

In the func mode ``test_mode`` and ``scan_en`` are 0. In the shift mode both are 1, every
clock is replaced by ``scan_clk``, and every reset is held inactive.

Every output comes from a flop. The outputs take these values when their logic enters
reset, and hold them until the first transfer after it:

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - Value
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_rst_n``
     - 0
   * - ``wf_valid``, ``wf_last``, ``wf_data``
     - ``core_rst_n``
     - 0
   * - ``scan_out``
     - none in the func mode
     - the last flop of each chain, at that flop's reset value; chain 10 ends on a
       held write-data flop of the register port in release 1.0, which has no reset,
       so ``scan_out[10]`` is undefined until the first register request

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Timing
   * - ``dir_data``, ``ref_data``
     - own forwarded clock at its pin, both edges
     - valid 4.0 ns either side of each edge (input delay 4.0 ns min, 8.219 ns max)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 8.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 9.0 ns
   * - ``wf_data``, ``wf_valid``, ``wf_last``
     - ``core_clk``
     - output delay 4.5 ns
   * - ``wf_ready``, ``epoch``
     - ``core_clk``
     - input delay 5.0 ns
   * - scan ports
     - ``scan_clk``, shift mode
     - 12.0 ns each way

Every input is driven by an ``sg13g2_buf_4`` and every output drives 20 fF.

The budgets are those of release 2.1, since the parties at the other end are
unchanged. At 125 MHz the block keeps, after 0.24 ns of clock uncertainty, 3.26 ns of
the 8 ns period for the stream outputs and 2.76 ns for ``wf_ready`` and ``epoch``.
``wf_ready`` enters the block's logic unregistered, because a word moves in the cycle
in which ``wf_valid`` and ``wf_ready`` are both high. ``epoch`` is registered next to
its pin.

Resets
------

The core reset and the link resets are sampled by two flops at ``core_clk`` edges, so
the top's core logic, or the FIFO read side, enters and leaves reset at the second
edge after the pin changes (the third where the first flop resolves late). The
bus reset is sampled by three flops at ``reg_clk`` edges, and the bus side enters and
leaves reset at the third edge. Edges are counted from the first one that the pin's
change reaches at the sampling flop. The constraints bound each path from a reset pin
to its first flop to 8 ns, so an edge that comes sooner after the pin changes may not
count. Minimum lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 100 ns, with ``core_clk`` and ``reg_clk`` running
     - every core_clk register, the read side of both FIFOs, all four partitions, and
       (through the writer hold) both FIFO write sides
   * - ``dir_rst_n``
     - 4 cycles of ``dir_fclk`` (97.8 ns), with ``core_clk`` running
     - the zenith FIFO read side, sampled at core_clk edges, and through it the
       zenith capture and FIFO write side; the pairer flushes and realigns
   * - ``ref_rst_n``
     - 4 cycles of ``ref_fclk`` (97.8 ns), with ``core_clk`` running
     - as for ``dir_rst_n``, for the nadir link
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk`` (80 ns), with ``reg_clk`` running
     - the register port's reg_clk handshake state and ``reg_ack``

The lengths are those of release 2.1 and are checked at 125 MHz against every clock
whose logic each reset clears:

- ``core_rst_n`` holds at least 12 ``core_clk`` edges in 100 ns (10 at 100 MHz) and 5
  ``reg_clk`` edges. The core logic enters reset by the third ``core_clk`` edge, and
  the register port's done synchroniser sees the cleared done flag within three more
  ``reg_clk`` edges (four where a path delay puts it past an edge), before the pin's
  synchroniser on ``reg_clk`` lets an acknowledge through again, two edges after the
  reset ends. ``reg_clk`` must run through the reset, since a done flag held in a
  stopped synchroniser could be taken when the clock starts again. It clears the writers through the read
  side, which holds them until it has left reset, so it needs no link clock edge.
- ``dir_rst_n`` and ``ref_rst_n`` hold at least 12 ``core_clk`` edges in 97.8 ns (9 at
  100 MHz) for the two flops that sample them and the read side's reset. The read side
  holds the writer in reset at once and releases it through the link's synchroniser,
  which needs link clock edges only after the reset.
- ``reg_rst_n`` clears logic in ``reg_clk`` alone, and the core clock does not change
  its length. Its 4 edges cover the three flops that sample it.

Every reset needs the clock that samples it to take effect. The edges also matter
where a simulation starts in reset, since its flops are then cleared only on a clock
edge (specification, Resets and test).

A reset of one domain alone has these effects:

- ``core_rst_n`` alone: all registers return to their reset values, the channels stop,
  both FIFOs are emptied, and the links must be started again by ``LINK_CTRL.start``.
  A register request that is waiting is performed after the reset ends (see below).
  The writers stay held until the read side has left reset.
- ``dir_rst_n`` or ``ref_rst_n`` alone: both FIFOs are flushed, ``LINK_STATUS.slip`` is
  set, ``LOST_COUNT`` counts the discarded entries, and the pairer realigns once both
  links write again. Registers and channels keep their state. The NCOs hold while no
  sample arrives.
- ``reg_rst_n`` alone: at the first two ``reg_clk`` edges after the fall (three where
  the first of its three sampling flops resolves late) the port works as usual, at the
  next edge it neither captures nor acknowledges, and after that edge it is in reset,
  with ``reg_ack`` low and the port idle. A request that the port captured before is
  in flight like any other. A request already seen by the core is performed as
  issued, and a request not yet seen is not performed.
  The held address and data have no reset, so a write in flight either completes as
  issued or does not happen. After the reset the port accepts a new request once the
  core has finished any access in flight.

Register port
-------------

The port is a four-phase handshake in ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack``
rises. It then lowers ``reg_req``, and the port lowers ``reg_ack`` in the next cycle
(or later). ``reg_rdata`` is valid while ``reg_ack`` is high after a read, and reads 0
after a write. A new request may be raised once ``reg_ack`` is low.

The request is synchronised into core_clk, performed there, and acknowledged back.
The port captures a request at the second ``reg_clk`` edge at which ``reg_req`` is
high, and ``reg_ack`` rises a whole number of ``reg_clk`` cycles later:

.. list-table:: From the capture edge to ``reg_ack``, in ``reg_clk`` cycles
   :header-rows: 1

   * - Access
     - 125 MHz core
     - 100 MHz core
   * - top register, or an unmapped target
     - 4 (80 ns)
     - 5 (100 ns)
   * - channel write
     - 5 (100 ns)
     - 5 (100 ns), or 6 when it meets the delay model's slot
   * - channel read
     - 9 or 10 (180 or 200 ns), 10 when it meets the slot
     - 11 (220 ns), or 12 when it meets the slot

Which figure applies follows from the phase of the two clocks, and each synchroniser
whose first stage resolves late can add one ``reg_clk`` cycle. A channel read waits
12 core cycles for the read-back chain (specification, Configuration bus and
read-back), which is why it takes longer at either clock.

The bus side sees the core reset through two synchronisers on ``reg_clk``: one of the
pin, which holds off the acknowledge, and one of the core's done flag, which the reset
clears. From the third ``reg_clk`` edge after ``core_rst_n`` falls (counted as under
Resets, and the fourth where a first stage resolves late) until the reset ends, ``reg_ack`` does not rise, and a
request not yet acknowledged is performed after the reset ends. An acknowledge that is already high
falls as usual once ``reg_req`` falls. If ``core_rst_n`` falls after a
write was performed but before its acknowledge could rise, the write is performed a
second time after the reset, which repeats the same value. ``COMMIT`` and the
write-one-to-clear bits are idempotent, so the repeat changes nothing further. An
acknowledge that rises at the first two ``reg_clk`` edges after the fall (three where
a first stage resolves late) is for an access that the core completed before its
logic entered reset. A read so acknowledged returns its data,
and a write so acknowledged is cleared by the reset, like one acknowledged before it.

Address map
~~~~~~~~~~~

``reg_addr[11:9]`` selects the target: 0 the top's own registers, 1 to 4 channel 0 to
3. Other values read 0 and ignore writes. ``reg_addr[8:0]`` is the word address inside
the target. An address not listed reads 0 and ignores writes. Bits not listed read 0
and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x464E4003
     - [31:16] block code 0x464E; [15:8] lag count, 64 (0x40); [7:0] revision, 3.
       Release 2.1 reads the same value, release 2.0 0x464E4002, and releases 1.3
       and earlier 0x464E4301, revision 1 with 0x43 in [15:8]
   * - 0x001
     - ``LINK_CTRL``
     - RW
     - 0
     - [0] ``start``: both link writers run while 1; [1] ``resync``: write 1 to flush
       both FIFOs and realign (reads 0)
   * - 0x002
     - ``LINK_STATUS``
     - R/W1C
     - 0
     - [0] ``aligned`` (R); [1] ``slip`` (sticky, W1C); [2] ``timeout`` (sticky, W1C);
       [3] ``overflow`` (sticky, W1C); [4] ``drift`` (sticky, W1C)
   * - 0x003
     - ``LOST_COUNT``
     - R/W
     - 0
     - [31:0] FIFO entries discarded since the last write (any write clears it);
       saturates at 0xFFFFFFFF
   * - 0x004
     - ``ALIGN_OFFSET``
     - R
     - 0
     - [15:0] the pairing offset *d* in samples, two's complement (zenith index
       minus nadir index)
   * - 0x005
     - ``ALIGN_SUM``
     - R
     - 0
     - [27:0] the last window sum of the write-count difference, two's complement
   * - 0x010 + 4k
     - ``DELAY_NEXT`` k
     - RW
     - 0
     - [31:0] delay for the next epoch, unsigned Q18.14 samples
   * - 0x011 + 4k
     - ``RATE_NEXT`` k
     - RW
     - 0
     - [31:0] delay rate for the next epoch, two's complement, in 2^-22 samples per
       update of 128 core cycles (1.024 us at 125 MHz, 1.28 us at 100 MHz)
   * - 0x012 + 4k
     - ``COMMIT`` k
     - RW
     - 0
     - [0] write 1 after ``DELAY_NEXT`` and ``RATE_NEXT``; cleared when the epoch takes
       the pair
   * - 0x013 + 4k
     - ``DELAY_NOW`` k
     - R
     - 0
     - [31:0] the delay being sent to channel k, Q18.14 samples

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``: a rising edge starts the channel (see the specification, Channel
       start); [1] ``dll_enable``
   * - 0x001
     - ``STATUS``
     - R/W1C
     - 0x2
     - [0] ``locked`` (R); [1] ``clamped`` (R, while the delay is clamped);
       [2] ``sat`` (sticky, W1C); [3] ``slip`` (sticky, W1C; set by a pair with ``smp_slip`` that the
       running channel takes); [4] ``drop`` (sticky, W1C)
   * - 0x002
     - ``CARR_DIR``
     - RW
     - 0
     - [31:0] direct carrier NCO step per sample; may be written while the channel runs
   * - 0x003
     - ``CARR_REF``
     - RW
     - 0
     - [31:0] reflected carrier NCO step per sample; may be written while the channel
       runs
   * - 0x004
     - ``CODE_STEP``
     - RW
     - 0x40000000
     - [31:0] code NCO step per sample (2^30 is four samples per P chip), at most
       2^30 + 2^26; may be written while the channel runs, within the change that the
       specification allows (Rate aiding)
   * - 0x005
     - ``COH_LEN``
     - RW
     - 0
     - [9:0] W chips per coherent interval, minus 1
   * - 0x006
     - ``INC_LEN``
     - RW
     - 0
     - [9:0] coherent intervals per waveform, minus 1
   * - 0x007
     - ``SHIFTS``
     - RW
     - 0
     - [3:0] coherent shift; [11:8] power shift
   * - 0x008
     - ``DELAY``
     - RW
     - 0
     - [31:0] modeled delay, unsigned Q18.14 samples; written by the delay model every
       128 core cycles
   * - 0x009
     - ``DLL_CFG``
     - RW
     - 0
     - [7:0] threshold fraction in 1/256 of the peak; [15:8] target lag, 0 to 63
   * - 0x00A
     - ``DLL_KP``
     - RW
     - 0
     - [15:0] proportional gain, two's complement
   * - 0x00B
     - ``DLL_KI``
     - RW
     - 0
     - [15:0] integral gain, two's complement
   * - 0x00C
     - ``DLL_CORR``
     - R
     - 0
     - [31:0] loop correction, two's complement Q16.16 samples
   * - 0x00D
     - ``DLL_VEL``
     - R
     - 0
     - [31:0] loop integrator, two's complement Q16.16 samples
   * - 0x00E
     - ``OFFSET``
     - R
     - 0
     - [17:0] present offset of the reflected generator, samples; [31:18] read as 0
   * - 0x00F
     - ``DROP_COUNT``
     - R/W
     - 0
     - [15:0] coherent intervals dropped for want of a free buffer (any write clears
       it, and a drop in the write's cycle counts 1); saturates at 0xFFFF, where a
       drop leaves it and still sets ``STATUS.drop``
   * - 0x010 to 0x013
     - ``PINIT_X1A`` .. ``PINIT_X2B``
     - RW
     - see below
     - [11:0] start state of each P-code register (bit *i* - 1 is stage *i*)
   * - 0x014
     - ``PRN``
     - RW
     - 1
     - [5:0] X2 delay in chips, 1 to 37
   * - 0x015
     - ``WF_COUNT``
     - R
     - 0
     - [15:0] waveforms completed since the channel started
   * - 0x016
     - ``EDGE``
     - R
     - 0
     - [7:0] leading-edge lag of the last waveform that the loop read

The start states reset to the values of the GPS interface specification: X1A
0x248, X1B 0x554, X2A 0x925, X2B 0x554 (stage 1 in bit 0).

Configuration bus
~~~~~~~~~~~~~~~~~

Inside the block the top drives one configuration bus to all four partitions. It carries
the processor's channel accesses and the delay model's writes of ``DELAY``. The delay
model has a fixed slot every 32 core cycles (256 ns at 125 MHz, 320 ns at 100 MHz). A
processor access that meets the slot waits one cycle. The two never write the same
register, except that a processor write to a channel's ``DELAY`` lasts only until the
delay model's next write (at most 128 cycles, 1.024 us at 125 MHz), which is the
intended override for test.

Waveform stream
---------------

A waveform leaves on ``wf_data`` as 65 words, a header followed by the power of lags 0
to 63, with ``wf_last`` high on the final word. Inside the block each partition sends
it as 130 beats of 16 bits, upper half first. A word transfers in each cycle in which
``wf_valid`` and ``wf_ready`` are both high. ``wf_valid`` does not fall and the word does
not change until it has transferred. Waveforms of the four channels are taken whole, in
turn (round robin), so words of two waveforms never interleave. When a waveform ends,
the top takes the next channel in turn whose partition has begun to send one. The shortest waveform
period that streams without a drop is derived in the specification (Stream).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - channel
   * - [29:22]
     - sequence number, the low 8 bits of ``WF_COUNT`` after this waveform
   * - [21:18]
     - power shift used
   * - [17]
     - saturation: some lag's sum was clipped at 2^32 - 1
   * - [16]
     - slip: the links realigned while this waveform was summed
   * - [15:8]
     - realignments while this waveform was summed (saturates at 255)
   * - [7:0]
     - epoch strobes seen by the channel since it started, low 8 bits, when the
       waveform completed

Each power word is unsigned, the sum over the waveform's coherent intervals of
(I\ :sup:`2` + Q\ :sup:`2`) >> power shift, saturated at 2^32 - 1 (see the
specification, Incoherent sums).

Requests that meet
------------------

The cycle in which an access is performed inside the block is not seen at the ports.
Where two requests meet in one cycle, the testbench therefore moves one of them over
every cycle around the other, checks that each trial ends in one of the stated
outcomes, and checks that the outcome changes only once along the sweep.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Shown by
   * - processor access and a delay-model write on the configuration bus in one cycle
     - the delay-model write goes first, the processor access one cycle later
     - ``+test=registers``: a channel write and read-back a number of reg_clk cycles
       after core resets released at successive core_clk phases, until the writes have
       been captured in every cycle of the slot period, which the testbench counts
   * - processor write and delay-model write to a channel's ``DELAY``
     - the later write holds; the delay model writes again within 128 cycles
     - ``+test=registers``: ``DELAY`` written at four points of the 128-cycle period
       and read until the model's value returns, which must then stay
   * - processor write of ``COMMIT`` k and the epoch
     - the epoch takes the pair only if ``COMMIT`` was set before the epoch's cycle; a
       ``COMMIT`` written in the epoch's cycle waits for the next epoch
     - ``+test=registers``: epoch raised 0 to 23 core cycles after the request, with
       ``COMMIT`` and ``DELAY_NOW`` read after each trial
   * - processor write of ``DELAY_NEXT`` or ``RATE_NEXT`` k and the epoch
     - the epoch takes the value held before its cycle; a value written in the epoch's
       cycle stays in the register and waits for the next ``COMMIT``
     - ``+test=registers``: the same sweep for each register, with ``DELAY_NOW`` read
       once, or twice three updates apart for the rate
   * - write 1 to a sticky status bit in the cycle in which the event sets it again
     - the bit stays set
     - not shown: neither cycle is seen at the ports, and the testbench only clears
       bits apart from their events (``+test=registers``, ``+test=outage``,
       ``+test=saturate``)
   * - register read of a counter while it counts (``LOST_COUNT``, ``OFFSET``,
       ``DELAY_NOW``)
     - the read returns the value of one cycle of the access, never a mix of two
     - ``+test=ref_reset``: ``LOST_COUNT`` read about 100 times in each realignment,
       never falling and still once aligned; ``+test=delay_clamp``: ``OFFSET`` rising
       while the reflected code holds; ``+test=registers``: ``DELAY_NOW`` along its ramp
   * - write of ``LOST_COUNT`` while it counts
     - the count restarts from zero at the write; whether an entry discarded in the
       write's own cycle is counted is free
     - ``+test=ref_reset``: a write in the second realignment, after which the count
       reads at most 64 and rises again
   * - write of ``DROP_COUNT`` while intervals are dropped
     - the count restarts from zero at the write, and a drop in the cycle in which the
       write clears it counts 1; a drop at 0xFFFF leaves the count there
     - ``+test=drop_saturation`` (on the RTL, outside the signed-off runs): the count
       held at 0xFFFF over 20 W chips of drops, a write after which it reads at most 1
       plus one count per 138 cycles, and the count rising again; the drop's cycle
       against the write's is not aimed at
   * - channel register written while that channel dumps
     - the write is performed as in an idle channel, and neither waits for the other.
       A write of the value held changes nothing, except that a write of ``CODE_STEP``
       stops a double on a pair in its cycle (below). A new value of a setting in use
       other than ``CODE_STEP``, ``CARR_DIR`` and ``CARR_REF`` reaches the sums from a
       pair that is not fixed, so such settings are changed while the channel is
       stopped
     - ``+test=max_rate``: every setting in use rewritten with its own value, and the
       unused loop gains with new values, while all four channels dump one lag every
       two cycles; waveforms compared and the gains read back
   * - running write of ``CODE_STEP``, ``CARR_DIR`` or ``CARR_REF`` in the cycle of a
       pair
     - the pair uses the old value and the next pair, the landing pair, the new one
       for every advance (specification, Rate aiding)
     - ``+test=max_rate`` (``CODE_STEP`` of channels 0 and 3, then ``CARR_DIR`` and
       ``CARR_REF`` of every channel) and ``+test=dll`` (channels 0 and 2), each on a
       pair with no boundary, dump or double; waveforms of the measured landing pair
       compared, and ``make check-rate-writes`` compares the landing with the
       partition's ports
   * - running write of ``CODE_STEP`` in the cycle of a direct W boundary
     - the boundary and the estimate of the W chip that ends are not changed; the
       landing pair takes the new step
     - ``+test=dll``: channel 1's first write, waveforms compared
   * - running write of ``CODE_STEP`` in the cycle of a reflected W boundary
     - the boundary and its delay-line read are not changed; the landing pair takes
       the new step in both NCOs
     - ``+test=dll``: channel 3's first and channel 1's second write, waveforms
       compared
   * - running write of ``CODE_STEP`` in the cycle of a dump
     - the dump goes ahead unchanged, since it works on sums already taken; the
       landing pair takes the new step
     - ``+test=max_rate`` (channels 1 and 2) and ``+test=dll`` (channels 0, 2 and 3),
       waveforms compared
   * - running write of ``CODE_STEP`` in the cycle of a pair on which a double is due,
       whose second advance would fall in the first cycle of the new value
     - the pair does not double; it advances once on the old step, and the double is
       made at the next pair on which one is due, with both advances on the new step.
       Release 2.0 doubled the pair on the old and then the new step
     - ``+test=delay_step``: channel 3's write while it doubles after its target step,
       waveforms compared with those of the double one pair later, which differ from
       those of a split double; release 2.0's RTL fails this run
   * - direct-path write and reflected-path read of one delay-line bank in one pair,
       after a running change of ``CODE_STEP``
     - as without the change: the read goes first and the write two cycles later, and
       the estimate is written before its read while the change stays within the
       specification's bound (Rate aiding)
     - ``+test=max_rate``: channel 0 at two W chips of delay after its new
       ``CODE_STEP``, waveforms compared
   * - reflected-path read of a W chip's estimate in the pair whose direct-path write
       stores it, or before that pair, past the ``CODE_STEP`` bound (specification, Rate
       aiding)
     - the read goes first and returns the word as it was: the estimate of the W chip
       2048 earlier in this run, or the value that the runs before the restart left, or
       an unknown value if no run has written the word since the last core reset; the write
       follows, two cycles after a read in its own cycle. Software must keep the bound
     - ``+test=max_rate``, second segment: channel 3 restarted at a ``CODE_STEP`` of
       2^25 and 16 samples, raised to 2^30 while running (reads meet their writes),
       then its ``DELAY`` lowered to 8 samples at an epoch (reads overtake their
       writes); every kept read returns a word of the first segment, waveforms
       compared. A copy of the RTL in which the write goes first fails
       (``make test-line-reads``)
   * - ``wf_ready`` low in the cycle of the last word of a waveform
     - the last word and ``wf_last`` are held until a cycle with ``wf_ready`` high, and
       the next waveform's header follows it
     - ``+test=dll``: every last word held at least one cycle; ``+test=max_rate`` at 80%
       ready; the stream monitor fails on a word that changes before it transfers
   * - register read of a waveform buffer while it streams
     - the map has no such access: only the loop and the stream read the buffers
     - ``+test=registers``: unmapped channel addresses read 0
   * - direct-path write and reflected-path read of one delay-line bank in one cycle
     - the read goes first, and the write two cycles later, since the bank takes no
       access in the cycle after a read (release 2.1 wrote one cycle later); the
       estimate is written before any read of it because the delay is at least 8
       samples
     - ``+test=max_rate``: channel 0 at two W chips of delay, waveforms compared
   * - waveform port A (sums) and port B (loop, stream) on one buffer
     - cannot happen: port A works on the buffer being summed, port B only on complete
       buffers
     - ``+test=registers``: four full buffers behind a stalled stream drop the next
       interval; ``+test=dll``: waveforms compared
   * - loop read and stream read on port B in one cycle
     - the loop takes the port and the stream waits a cycle
     - ``+test=dll``: waveforms and the loop registers compared per waveform; the run
       does not check that the two reads fall in one cycle
   * - coherent-memory read and write of one lag
     - the memory alternates read and write cycles, so the read of lag *j* + 1 and the
       write of lag *j* never share a cycle
     - ``+test=max_rate``: one lag every two cycles, waveforms compared
   * - register read while ``core_rst_n`` is low
     - not accepted until the reset ends, then performed; it reads the reset values
     - ``+test=ref_reset``: ``LINK_CTRL`` read raised inside a core reset
   * - read of a channel's ``DELAY`` right after a core reset
     - reads 0, its reset value, until the delay model writes the channel in cycle
       32 *k* + 1 of its period, and then the model's delay, which the reset also
       cleared
     - ``+test=registers``: channel 2's ``DELAY``, saturated by the model before the
       reset, read within 64 cycles of ``core_rst_n`` rising, before the model's
       first write in cycle 65. A copy of the RTL whose ``DELAY`` keeps its value
       through the reset fails (``make test-delay-reset``)
   * - ``core_rst_n`` falls during a register handshake
     - a write acknowledged before the reset, or at the first two ``reg_clk`` edges
       after the fall (three where a first stage resolves late), is cleared by it, and
       a read so acknowledged returns the value before the reset. Any other access is
       performed after the reset, a second time if it was performed before.
       ``reg_ack`` does not rise from the third ``reg_clk`` edge after the fall (the
       fourth where a first stage resolves late) until the reset ends
     - ``+test=resets``: a core reset in each reg_clk cycle of a write handshake and
       of a read handshake
   * - register request while ``reg_rst_n`` is low
     - ignored once the bus side is in reset (from the third ``reg_clk`` edge after
       the fall); the master raises it again after the reset
     - ``+test=resets``: a write raised and lowered inside a register reset is not
       performed and gets no ``reg_ack``
   * - ``reg_rst_n`` falls during a register handshake
     - a request already seen by the core is performed as issued, and one not yet seen
       is not performed
     - ``+test=resets``: a register reset in each reg_clk cycle of a write handshake,
       and one in a channel 3 read
   * - ``core_rst_n`` falls while a waveform streams
     - ``wf_valid`` falls when the core logic enters reset and the rest of the
       waveform is lost; the channels stop
     - ``+test=resets``: a core reset in the middle of a waveform, ``wf_valid`` low
       through it and for 40 cycles after
   * - ``core_rst_n`` falls while the links write
     - both FIFOs are emptied and the writers stay held until the read side has left
       reset
     - ``+test=resets``: core resets at six phases of the nadir clock;
       ``+test=outage``: a core reset with the nadir clock stopped
   * - ``dir_rst_n`` or ``ref_rst_n`` falls while the links write
     - both FIFOs are flushed, ``LINK_STATUS.slip`` is set and the pairer realigns
     - ``+test=resets``: link resets at twelve phases of each link clock;
       ``+test=ref_reset``: waveforms after each nadir reset
   * - ``LINK_CTRL.resync`` while a link is in reset
     - both FIFOs are flushed, and alignment starts once both links write
     - ``+test=ref_reset``: resync written inside the 40-cycle nadir reset, then
       alignment and waveforms checked
