import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import (BUFFERS, LAGS, MASK32, MEET_BANK, MEET_DIRECT, MEET_DOUBLE, MEET_REFLECTED, READ_MEETS, READ_OWN,
                     WORD_UNKNOWN, Channel, ChannelConfig, RunningWrite, TARGET_MAX, TARGET_MIN, join_beats,
                     stream_beats)
from pcode import DEFAULT_PINIT, NEXT_STATE, SHORT_CYCLE, PCodeGenerator, chip_sequence
from stimulus import Satellite, synthesise
from top import (ALIGN_SKIP, FIRST_WRITE_FROM_RESET, OFFSET_LIMIT, WINDOW_CYCLES, CoreClock, DelayModel, align,
                 alignment_window, fifo_writes, identifier, rounded_offset, with_channel)


class PCodeTest(unittest.TestCase):

    def test_short_cycles(self):
        generator = PCodeGenerator()
        first_return = [None] * 4
        for step in range(1, 4094):
            generator.step()
            for index in range(4):
                if first_return[index] is None and generator.state[index] == DEFAULT_PINIT[index]:
                    first_return[index] = step
        self.assertEqual(first_return, [4092, 4093, 4092, 4093])
        self.assertEqual(list(SHORT_CYCLE), first_return)

    def test_register_shift(self):
        # X1A feedback from stages 6, 8, 11 and 12 enters stage 1.
        state = 0b100000100000
        feedback = 1 ^ 0 ^ 0 ^ 1
        self.assertEqual(NEXT_STATE[0][state], ((state << 1) & 0xFFF) | feedback)

    def test_x2_delay_is_prn(self):
        count = 300
        prn = 7
        x1 = []
        x2 = []
        generator = PCodeGenerator(prn=prn)
        for _ in range(count):
            x1.append(((generator.state[0] ^ generator.state[1]) >> 11) & 1)
            x2.append(((generator.state[2] ^ generator.state[3]) >> 11) & 1)
            generator.step()
        chips = chip_sequence(DEFAULT_PINIT, prn, count)
        for chip in range(count):
            delayed = x2[chip - prn] if chip >= prn else 1
            self.assertEqual(chips[chip], x1[chip] ^ delayed)

    def test_first_chips_match_gps_table(self):
        # First 12 chips of PRN 1 to 7 in octal, from the GPS interface specification
        table = {1: 0o4444, 2: 0o4000, 3: 0o4222, 4: 0o4333, 5: 0o4377, 6: 0o4355, 7: 0o4344}
        for prn, expected in table.items():
            chips = chip_sequence(DEFAULT_PINIT, prn, 12)
            self.assertEqual(int("".join(map(str, chips)), 2), expected)

    def test_w_boundary(self):
        generator = PCodeGenerator()
        self.assertEqual(generator.flag, 1)
        generator.flag = 0
        for _ in range(19):
            generator.step()
        self.assertEqual((generator.flag, generator.w_count), (0, 0))
        generator.step()
        self.assertEqual((generator.flag, generator.w_count, generator.chip_in_w), (1, 1, 0))


class ChannelTest(unittest.TestCase):

    def test_target_rounding_and_clamp(self):
        channel = Channel(0, ChannelConfig())
        cases = ((int(7.49 * 2**14), 0, TARGET_MIN, True), (8 << 14, 0, 8, False),
                 (100 << 14, (1 << 15) - 1, 100, False), (100 << 14, 1 << 15, 101, False),
                 (100 << 14, -(1 << 15), 100, False), (100 << 14, -(1 << 15) - 1, 99, False),
                 (TARGET_MAX << 14, 0, TARGET_MAX, False), ((TARGET_MAX + 1) << 14, 0, TARGET_MAX, True))
        for delay, correction, target, clamped in cases:
            channel.delay = delay
            channel.dll_corr = correction
            self.assertEqual(channel.target(), (target, clamped))

    def test_correlation_peak(self):
        rng = np.random.default_rng(5)
        target = 40
        lag = 23
        config = ChannelConfig(carrier_direct=0x02000000, carrier_reflected=0x01F00000, coherent_length=3,
                               prn=11, delay=target << 14)
        satellite = Satellite(config, target + lag, 3.0, 2.5)
        dir_i, dir_q, ref_i, ref_q = synthesise([satellite], 1200, rng, 0.8, 1.2)
        channel = Channel(0, config)
        channel.start()
        for pair in range(1200):
            channel.process(int(dir_i[pair]), int(dir_q[pair]), int(ref_i[pair]), int(ref_q[pair]))

        self.assertTrue(channel.locked)
        self.assertEqual(channel.offset, target)
        self.assertEqual(len(channel.waveforms), 3)
        for waveform in channel.waveforms:
            powers = np.array(waveform.words[1:])
            self.assertEqual(int(powers.argmax()), lag)
            self.assertGreater(powers.max(), 20 * np.median(powers) + 20)
        # Lock at pair 40, a discarded sweep, then four W chips to the last lag.
        self.assertEqual(channel.waveforms[0].pair, target + 80 + 4 * 80 - 80 + LAGS - 1)

    def test_double_spacing(self):
        rng = np.random.default_rng(9)
        channel = Channel(0, ChannelConfig(delay=130 << 14))
        channel.start()
        doubles = []
        lines = []
        for pair in range(1200):
            if pair == 400:
                channel.delay = 105 << 14
            offset = channel.offset
            channel.process(*(int(value) for value in rng.integers(-8, 8, size=4)))
            if channel.offset < offset:
                doubles.append(pair)
            lines.append(len(channel.boundaries))

        # One double per 16 pairs from the step down, so a W chip keeps 75 pairs
        # and never two boundaries share the lag line.
        self.assertEqual(doubles, list(range(400, 400 + 25 * 16, 16)))
        self.assertEqual(channel.offset, 105)
        self.assertTrue(channel.locked)
        self.assertLessEqual(max(lines), 1)

    # DELAY LINE

    def line_channel(self, line, write_first=False, pairs=900):
        # Restart at 2^25 and 16 samples, raise to 2^30 on pair 120: the replica
        # is half a sample behind and every reflected W boundary meets its write.
        rng = np.random.default_rng(5)
        config = ChannelConfig(code_step=1 << 25, delay=16 << 14)
        channel = Channel(0, config, writes=[RunningWrite(120, 0x004, 1 << 30)], line=line, write_first=write_first)
        channel.start()
        for _ in range(pairs):
            channel.process(*(int(value) for value in rng.integers(-8, 8, size=4)))
        return channel

    def test_meeting_read_returns_the_word_as_it_was(self):
        line = list(range(100, 100 + 2048))
        channel = self.line_channel(line)
        reads = channel.kept_reads
        self.assertTrue(reads)
        self.assertEqual({read.kind for read in reads}, {READ_MEETS})
        self.assertEqual([read.value for read in reads], [line[read.chip] for read in reads])
        self.assertEqual(channel.line[2047], 0)
        faulty = self.line_channel(line, write_first=True)
        self.assertEqual([read.kind for read in faulty.kept_reads], [READ_OWN] * len(reads))

    def test_unknown_words(self):
        channel = self.line_channel(None)
        self.assertEqual({read.source for read in channel.kept_reads}, {WORD_UNKNOWN})

    # RUNNING WRITES

    def stepped_channel(self, writes, pairs, step_pair=400, seed=9):
        rng = np.random.default_rng(seed)
        channel = Channel(0, ChannelConfig(delay=130 << 14), writes=writes, trace=True)
        channel.start()
        states = []
        for pair in range(pairs):
            if pair == step_pair:
                channel.delay = 105 << 14
            states.append((channel.offset, channel.reflected_nco.accumulator, channel.direct_nco.accumulator))
            channel.process(*(int(value) for value in rng.integers(-8, 8, size=4)))
        states.append((channel.offset, channel.reflected_nco.accumulator, channel.direct_nco.accumulator))
        return channel, states

    def test_code_step_write_on_a_double_is_not_split(self):
        old = 0x40000000
        new = old - (1 << 22)
        double = 400 + 3 * 16
        channel, states = self.stepped_channel([RunningWrite(double + 1, 0x004, new, with_pair=True)], double + 40)

        # The pair in the write's cycle advances once with the old step and keeps its offset.
        self.assertTrue(channel.events[double] & MEET_DOUBLE)
        offset, reflected, direct = states[double]
        self.assertEqual(states[double + 1], (offset, (reflected + old) & MASK32, (direct + old) & MASK32))

        # The landing pair makes the double with the new step twice.
        self.assertEqual(states[double + 2][0], offset - 1)
        self.assertEqual(states[double + 2][1], (reflected + old + 2 * new) & MASK32)
        self.assertEqual(states[double + 2][2], (direct + old + new) & MASK32)

        # Without a pair in the write's cycle the due pair doubles on the old step.
        channel, states = self.stepped_channel([RunningWrite(double + 1, 0x004, new)], double + 40)
        self.assertEqual(states[double + 1][:2], (offset - 1, (reflected + 2 * old) & MASK32))

    def test_carrier_write_shows_from_the_pair_after_landing(self):
        rng = np.random.default_rng(4)
        samples = [tuple(int(value) for value in rng.integers(-8, 8, size=4)) for _ in range(300)]
        landing = 200
        sums = []
        for writes in ((), [RunningWrite(landing, 0x003, 0x80000000)]):
            channel = Channel(0, ChannelConfig(delay=8 << 14), writes=writes)
            channel.start()
            trace = []
            for values in samples:
                channel.process(*values)
                trace.append((channel.sum_i.copy(), channel.sum_q.copy(), channel.carrier_reflected))
            sums.append(trace)
        plain, written = sums
        for pair in range(landing + 1):
            self.assertTrue(all((a == b).all() for a, b in zip(plain[pair][:2], written[pair][:2])))
        self.assertNotEqual(plain[landing][2], written[landing][2])
        self.assertFalse((plain[landing + 1][0] == written[landing + 1][0]).all()
                         and (plain[landing + 1][1] == written[landing + 1][1]).all())

    def test_replica_delay_error(self):
        old = 0x40000000
        new = old + (1 << 22)
        channel, _ = self.stepped_channel([RunningWrite(900, 0x004, new)], 1000)

        # 130 holds and 25 doubles, all on the old step
        held, doubled = 130, 25
        error = (held - doubled) * (old - new) / new
        self.assertAlmostEqual(channel.replica_delay_error(), error)
        delta = abs(old - new) / new
        self.assertLessEqual(abs(channel.replica_delay_error()), (held + doubled) * delta)
        self.assertLess((held + doubled) * delta, 7)

    def test_write_meetings_traced(self):
        channel = Channel(0, ChannelConfig(delay=160 << 14), trace=True)
        channel.start()
        rng = np.random.default_rng(3)
        for _ in range(800):
            channel.process(*(int(value) for value in rng.integers(-8, 8, size=4)))
        direct = [pair for pair, kinds in channel.events.items() if kinds & MEET_DIRECT]
        reflected = [pair for pair, kinds in channel.events.items() if kinds & MEET_REFLECTED]
        banks = [pair for pair, kinds in channel.events.items() if kinds & MEET_BANK]
        self.assertEqual(direct[:3], [0, 80, 160])
        self.assertEqual(reflected[:2], [160, 240])
        self.assertEqual(banks[:2], [160, 240])

    def test_drop_count_saturates(self):
        # Every buffer stays full, so each one-W-chip interval is dropped.
        channel = Channel(0, ChannelConfig(delay=8 << 14))
        channel.start()
        channel.buffer_free_pair = [1 << 40] * BUFFERS
        channel.drop_count = 0xFFF0
        for _ in range(8 + 80 * 22):
            channel.process(0, 0, 0, 0)
        self.assertEqual(channel.drop_count, 0xFFFF)
        self.assertTrue(channel.status_drop)
        self.assertEqual(channel.waveforms, [])

    def test_header_fields(self):
        config = ChannelConfig(power_shift=5)
        channel = Channel(2, config)
        channel.start()
        channel.wf_count = 0x1FF
        channel.slips = 300
        channel.epochs = 0x1234
        channel.waveform_sat = True
        channel.complete(0)
        header = with_channel(channel.waveforms[0].words, 2)[0]
        self.assertEqual(header >> 30, 2)
        self.assertEqual((header >> 22) & 0xFF, 0x00)
        self.assertEqual((header >> 18) & 0xF, 5)
        self.assertEqual((header >> 16) & 3, 3)
        self.assertEqual((header >> 8) & 0xFF, 255)
        self.assertEqual(header & 0xFF, 0x34)

    def test_loop_update(self):
        config = ChannelConfig(dll_enable=True, dll_fraction=128, dll_target=10, dll_kp=0xFF9C, dll_ki=7)
        channel = Channel(0, config)
        channel.start()
        words = [0] * LAGS
        words[12] = 49
        words[13] = 51
        words[20] = 100
        channel.update_loop(words)
        self.assertEqual(channel.edge, 13)
        self.assertEqual(channel.dll_vel, 21)
        self.assertEqual(channel.dll_corr, 3 * -100 + 21)

        channel.dll_vel = (1 << 31) - 10
        channel.update_loop(words)
        self.assertEqual(channel.dll_vel, (1 << 31) - 1)

        channel.update_loop([0] * LAGS)
        self.assertEqual(channel.edge, 13)


class TopTest(unittest.TestCase):

    def test_stream_words(self):
        words = [0x00ABCDEF] + list(range(0x10000, 0x10000 + LAGS))
        beats = stream_beats(words)
        self.assertEqual(len(beats), 2 * (LAGS + 1))
        self.assertEqual(beats[0], (0x00AB, False))
        self.assertEqual(beats[-1], (LAGS - 1, True))
        self.assertEqual(join_beats(beats, 3), with_channel(words, 3))

    def test_fresh_start_pairs_entry_1024(self):
        on = np.ones(1100, dtype=bool)
        zenith = fifo_writes(on, 0.3)
        nadir = fifo_writes(on, 0.0)
        self.assertEqual(nadir[0].sample_slot, 1)
        offset, pairs = align(zenith, nadir, 0)
        self.assertEqual(offset, 0)
        self.assertEqual(pairs[0], (1025, 1025))

    def test_late_zenith(self):
        zenith_on = np.ones(1200, dtype=bool)
        zenith_on[:41] = False
        zenith = fifo_writes(zenith_on, 0.2)
        nadir = fifo_writes(np.ones(1200, dtype=bool), 0.0)
        offset, pairs = align(zenith, nadir, 0)
        self.assertEqual(offset, -41)
        self.assertEqual(pairs[0], (1025, 1025))

    def test_writers_leaving_reset_pair_entry_1024(self):
        on = np.ones(1100, dtype=bool)
        zenith = fifo_writes(on, 0.3, 0, FIRST_WRITE_FROM_RESET)
        nadir = fifo_writes(on, 0.0, 0, FIRST_WRITE_FROM_RESET)
        self.assertEqual(nadir[0].sample_slot, 3)
        offset, pairs = align(zenith, nadir, 0)
        self.assertEqual(offset, 0)
        self.assertEqual(pairs[0], (1027, 1027))

    # Only the nadir writer was reset while its clock was stopped, so it starts
    # two entries behind, and the pairs still match in time.
    def test_nadir_writer_leaving_reset(self):
        on = np.ones(1100, dtype=bool)
        zenith = fifo_writes(on, 0.3)
        nadir = fifo_writes(on, 0.0, 0, FIRST_WRITE_FROM_RESET)
        offset, pairs = align(zenith, nadir, 0)
        self.assertEqual(offset, 2)
        self.assertEqual(pairs[0], (1027, 1027))

    # The timeout flush of a nadir outage starts the zenith count, which leads
    # from there by the outage less the timeout.
    def outage_writes(self, length, core):
        zenith_on = np.ones(5000, dtype=bool)
        nadir_on = zenith_on.copy()
        nadir_on[1616:1616 + length] = False
        zenith = fifo_writes(zenith_on, 0.3)
        nadir = fifo_writes(nadir_on, 0.0)
        timeout = core.timeout_flush([write for write in nadir if write.write_slot < 1616][-1])
        return zenith, nadir, timeout

    def test_zenith_lead_within_limit(self):
        core = CoreClock(10000, 24438)
        zenith, nadir, timeout = self.outage_writes(520, core)
        _, total = alignment_window(zenith, nadir, timeout, core)
        offset, pairs = align(zenith, nadir, timeout, core=core)
        self.assertEqual(offset, rounded_offset(total))
        self.assertEqual(offset, 494)
        self.assertTrue(all(zenith_slot == nadir_slot for zenith_slot, nadir_slot in pairs))

    # No pair is made with the limited offset. The pairer flushes again when the
    # window ends and pairs from entry 1024 after that flush, in time.
    def test_zenith_lead_beyond_limit(self):
        core = CoreClock(10000, 24438)
        zenith, nadir, timeout = self.outage_writes(544, core)
        start, total = alignment_window(zenith, nadir, timeout, core)
        self.assertEqual(rounded_offset(total), 518)
        offset, pairs = align(zenith, nadir, timeout, core=core)
        second = core.flush_origin(start + WINDOW_CYCLES + 1)
        counted = [write for write in nadir if write.time > second]
        self.assertLessEqual(abs(offset), 1)
        self.assertEqual(pairs[0][1], counted[ALIGN_SKIP].sample_slot)
        self.assertTrue(all(zenith_slot == nadir_slot for zenith_slot, nadir_slot in pairs))
        with self.assertRaises(ValueError):
            align(zenith, nadir, timeout)

    def test_offset_limit(self):
        self.assertEqual(rounded_offset(WINDOW_CYCLES * OFFSET_LIMIT + 1023), OFFSET_LIMIT)
        self.assertEqual(rounded_offset(WINDOW_CYCLES * OFFSET_LIMIT + 1024), OFFSET_LIMIT + 1)
        self.assertEqual(rounded_offset(-WINDOW_CYCLES * OFFSET_LIMIT - 1024), -OFFSET_LIMIT)
        self.assertEqual(rounded_offset(-WINDOW_CYCLES * OFFSET_LIMIT - 1025), -OFFSET_LIMIT - 1)

    def test_stopped_clock_writes_last_sample(self):
        on = np.ones(200, dtype=bool)
        on[100:141] = False
        writes = fifo_writes(on, 0.0)
        resumed = next(write for write in writes if write.write_slot == 141)
        self.assertEqual(resumed.sample_slot, 99)

    def test_identifier(self):
        value = identifier()
        self.assertEqual(value, 0x464E4003)
        self.assertEqual(value >> 16, 0x464E)
        self.assertEqual((value >> 8) & 0xFF, LAGS)
        self.assertEqual(value & 0xFF, 3)

    def test_delay_model(self):
        model = DelayModel()
        model.write_next(1000 << 14, 500 << 8)
        model.epoch()
        for _ in range(3):
            model.update()
        self.assertEqual(model.delay_now(), (1000 << 14) + 1500)
        model.epoch()
        self.assertEqual(model.delay_now(), (1000 << 14) + 1500)

        model.write_next(5, 0x80000000)
        model.epoch()
        model.update()
        self.assertEqual(model.delay_now(), 0)

        model.write_next(0xFFFFFFF0, 0x7FFFFFFF)
        model.epoch()
        model.update()
        self.assertEqual(model.delay_now(), MASK32)


if __name__ == '__main__':
    unittest.main()
