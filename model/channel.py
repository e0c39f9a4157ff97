from collections import Counter, deque
from dataclasses import dataclass, replace

import numpy as np

from pcode import CodeNco, DEFAULT_PINIT, PCodeGenerator

LAGS = 64
BUFFERS = 4
DELAY_LINE_WORDS = 2048
TARGET_MIN = 8
TARGET_MAX = 163760
DOUBLE_SPACING = 16
MASK32 = 0xFFFFFFFF

COS = (3, 1, -1, -3, -3, -1, 1, 3)
SIN = (1, 3, 3, 1, -1, -3, -3, -1)

# The lag-0 dump of the locking pair is the first after locked was set, so one
# sweep is discarded before sums are written.
DISCARDED_SWEEPS = 1


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


@dataclass
class ChannelConfig:
    dll_enable: bool = False
    carrier_direct: int = 0
    carrier_reflected: int = 0
    code_step: int = 0x40000000
    coherent_length: int = 0
    incoherent_length: int = 0
    coherent_shift: int = 0
    power_shift: int = 0
    delay: int = 0
    dll_fraction: int = 0
    dll_target: int = 0
    dll_kp: int = 0
    dll_ki: int = 0
    pinit: tuple = DEFAULT_PINIT
    prn: int = 1
    rate: int = 0

    def sweeps_per_waveform(self):
        return (self.coherent_length + 1) * (self.incoherent_length + 1)

    def registers(self):
        return {
            'CTRL': 1 | (int(self.dll_enable) << 1),
            'CARR_DIR': self.carrier_direct & MASK32,
            'CARR_REF': self.carrier_reflected & MASK32,
            'CODE_STEP': self.code_step & MASK32,
            'COH_LEN': self.coherent_length & 0x3FF,
            'INC_LEN': self.incoherent_length & 0x3FF,
            'SHIFTS': (self.coherent_shift & 0xF) | ((self.power_shift & 0xF) << 8),
            'DLL_CFG': (self.dll_fraction & 0xFF) | ((self.dll_target & 0xFF) << 8),
            'DLL_KP': self.dll_kp & 0xFFFF,
            'DLL_KI': self.dll_ki & 0xFFFF,
            'PINIT_X1A': self.pinit[0],
            'PINIT_X1B': self.pinit[1],
            'PINIT_X2A': self.pinit[2],
            'PINIT_X2B': self.pinit[3],
            'PRN': self.prn & 0x3F,
            'DELAY_NEXT': self.delay & MASK32,
            'RATE_NEXT': self.rate & MASK32,
        }


# Registers that a running channel takes, and their settings
RUNNING_REGISTERS = {0x002: 'carrier_direct', 0x003: 'carrier_reflected', 0x004: 'code_step'}
CODE_STEP_ADDRESS = 0x004

# Meetings of a running write with the pair in its own cycle, and after it
MEET_PAIR = 1
MEET_DIRECT = 2
MEET_REFLECTED = 4
MEET_DUMP = 8
MEET_DOUBLE = 16
MEET_BANK = 32
MEETINGS = ((MEET_PAIR, 'pair'), (MEET_DIRECT, 'direct W boundary'), (MEET_REFLECTED, 'reflected W boundary'),
            (MEET_DUMP, 'dump'), (MEET_DOUBLE, 'double'), (MEET_BANK, 'delay-line bank'))


def meeting_names(kinds):
    return ', '.join(name for bit, name in MEETINGS if kinds & bit) or 'no pair'


# A register write that reaches a running channel. Pair is the landing pair,
# the first pair after the write's cycle, and with_pair says whether pair - 1
# came in that cycle. Split stands for release 2.0's fault, in which that pair
# still doubles and makes its second advance with the new CODE_STEP.
@dataclass(frozen=True)
class RunningWrite:
    pair: int
    address: int
    value: int
    with_pair: bool = False
    split: bool = False


@dataclass
class Waveform:
    words: list
    pair: int
    dll_corr: int
    dll_vel: int
    edge: int


@dataclass
class Sweep:
    estimate: int
    first: bool
    last: bool
    dropped: bool = False


@dataclass
class Boundary:
    pair: int
    w_count: int
    chip: int
    sweep: object = None


# Kinds of kept read, by where the direct path's write of the same W chip stands
READ_OWN = 'own'
READ_MEETS = 'meets'
READ_OVERTAKES = 'overtakes'

# Where the word that a kept read returns came from
WORD_THIS_RUN = 'this run'
WORD_BEFORE_RESTART = 'before the restart'
WORD_UNKNOWN = 'unknown'


# A read whose estimate reaches the sums. Chips count W chips from the run's
# start without wrapping, the first write being chip -1 (word 2047).
@dataclass
class KeptRead:
    pair: int
    chip: int
    kind: str
    source: str
    value: object


def unknown_line():
    return [None] * DELAY_LINE_WORDS


class Channel:

    # The delay line's words are those that the channel's earlier runs left
    # (line), where None marks a word that the model cannot know.
    # write_first stands for a faulty channel in which a write goes before a
    # read of the same word in its pair.
    def __init__(self, number, config, stream_delay=0, writes=(), trace=False, line=None, write_first=False):
        self.number = number
        self.config = config
        self.writes = {}
        for write in writes:
            self.writes.setdefault(write.pair, []).append(write)
        self.trace = trace
        self.events = Counter()
        self.accumulators = {}
        self.delay = config.delay
        self.stream_delay = stream_delay
        self.enabled = False
        self.line = list(line) if line is not None else unknown_line()
        self.write_first = write_first
        self.kept_reads = []
        self.dll_corr = 0
        self.dll_vel = 0
        self.edge = 0
        self.status_sat = False
        self.status_slip = False
        self.status_drop = False
        self.drop_count = 0
        self.wf_count = 0
        self.offset = 0
        self.locked = False
        self.pairs = 0
        self.waveforms = []

    # CONTROL

    def start(self):
        config = self.config
        self.enabled = True
        self.direct = PCodeGenerator(config.pinit, config.prn)
        self.reflected = PCodeGenerator(config.pinit, config.prn)
        self.direct_nco = CodeNco(config.code_step)
        self.reflected_nco = CodeNco(config.code_step)
        self.carrier_direct = 0
        self.carrier_reflected = 0
        self.integrator = 0
        self.offset = 0
        self.double_wait = 0
        self.locked = False
        self.tap_signs = np.ones(LAGS, dtype=np.int64)
        self.boundaries = deque()
        self.direct_chip = -1
        self.reflected_chip = -1
        self.run_words = set()
        self.run_estimates = {}
        self.line_write = None
        self.sum_i = np.zeros(LAGS, dtype=np.int64)
        self.sum_q = np.zeros(LAGS, dtype=np.int64)
        self.lag0_since_lock = 0
        self.coherent_i = [0] * LAGS
        self.coherent_q = [0] * LAGS
        self.coherent_index = 0
        self.interval_index = 0
        self.buffer = 0
        self.buffer_free_pair = [0] * BUFFERS
        self.buffer_words = [[0] * LAGS for _ in range(BUFFERS)]
        self.waveform_sat = False
        self.slips = 0
        self.epochs = 0
        self.wf_count = 0
        self.dll_corr = 0
        self.dll_vel = 0
        self.pairs = 0
        self.waveforms = []
        self.no_double_pair = None
        self.slewed_steps = Counter()

    # A restart keeps EDGE, DROP_COUNT and the sticky status bits of the run before.
    def carry(self, previous):
        for name in ('edge', 'drop_count', 'status_sat', 'status_slip', 'status_drop'):
            setattr(self, name, getattr(previous, name))

    def stop(self):
        self.enabled = False
        self.locked = False

    def target(self):
        raw = (4 * self.delay + self.dll_corr + (1 << 15)) >> 16
        clamped = raw < TARGET_MIN or raw > TARGET_MAX
        return min(max(raw, TARGET_MIN), TARGET_MAX), clamped

    def status(self):
        _, clamped = self.target()
        return (int(self.locked) | (int(clamped) << 1) | (int(self.status_sat) << 2)
                | (int(self.status_slip) << 3) | (int(self.status_drop) << 4))

    # Replica delay error in samples: the reflected code held or doubled on
    # those pairs with the step then in force, so each is off by its step's
    # share of the present one.
    def replica_delay_error(self):
        step = self.config.code_step
        return sum(count * (taken - step) / step for taken, count in self.slewed_steps.items())

    def take_writes(self, pair):
        for write in self.writes.get(pair, ()):
            name = RUNNING_REGISTERS[write.address]
            self.config = replace(self.config, **{name: write.value & MASK32})
            if write.address == CODE_STEP_ADDRESS:
                self.direct_nco.step = write.value & MASK32
                self.reflected_nco.step = write.value & MASK32
        self.second_step = self.reflected_nco.step
        for write in self.writes.get(pair + 1, ()):
            if write.address == CODE_STEP_ADDRESS and write.with_pair and write.split:
                self.second_step = write.value & MASK32
            elif write.address == CODE_STEP_ADDRESS and write.with_pair:
                self.no_double_pair = pair

    def final_registers(self):
        return [self.wf_count, self.status(), self.offset & 0x3FFFF, self.dll_corr & MASK32,
                self.dll_vel & MASK32, self.edge, self.drop_count, 0]

    # PAIR

    def process(self, dir_i, dir_q, ref_i, ref_q, slip=False, epoch=False):
        if not self.enabled:
            return
        pair = self.pairs
        self.pairs += 1
        if self.trace:
            self.accumulators[pair] = (self.direct_nco.accumulator, self.reflected_nco.accumulator)
        self.take_writes(pair)
        config = self.config

        if epoch:
            self.epochs += 1
        if slip:
            self.slips += 1
            self.status_slip = True

        # CARRIER WIPE-OFF
        phase = self.carrier_direct >> 29
        self.carrier_direct = (self.carrier_direct + config.carrier_direct) & MASK32
        direct_wiped = dir_i * COS[phase] + dir_q * SIN[phase]

        phase = self.carrier_reflected >> 29
        self.carrier_reflected = (self.carrier_reflected + config.carrier_reflected) & MASK32
        reflected_i = ref_i * COS[phase] + ref_q * SIN[phase]
        reflected_q = ref_q * COS[phase] - ref_i * SIN[phase]

        # DIRECT PATH
        generator = self.direct
        chip = generator.chip()
        flag = generator.flag
        direct_flag = flag
        direct_ended = (generator.w_count - 1) % DELAY_LINE_WORDS
        generator.flag = 0
        term = -direct_wiped if chip else direct_wiped
        if flag:
            self.line_write = (self.direct_chip, saturate(self.integrator, 16))
            self.direct_chip += 1
            self.integrator = term
            if self.write_first:
                self.write_line()
        else:
            self.integrator += term
        if self.direct_nco.advance():
            generator.step()

        # REFLECTED PATH
        generator = self.reflected
        target, _ = self.target()
        chip = generator.chip()
        w_count = generator.w_count
        due = self.offset > target and self.double_wait == 0
        # A pair in the cycle of a CODE_STEP write makes no double, and the
        # double waits for the next pair.
        doubling = due and pair != self.no_double_pair
        if self.offset < target:
            flag = 0
            self.offset += 1
            self.slewed_steps[self.reflected_nco.step] += 1
        elif doubling:
            flag = generator.flag
            generator.flag = 0
            if self.reflected_nco.advance():
                generator.step()
            step = self.reflected_nco.step
            self.reflected_nco.step = self.second_step
            if self.reflected_nco.advance():
                generator.step()
            self.reflected_nco.step = step
            self.offset -= 1
            self.slewed_steps[self.reflected_nco.step] -= 1
        else:
            flag = generator.flag
            generator.flag = 0
            if self.reflected_nco.advance():
                generator.step()
            if self.offset == target:
                self.locked = True
        if doubling:
            self.double_wait = DOUBLE_SPACING - 1
        elif self.double_wait:
            self.double_wait -= 1

        if self.trace:
            kinds = MEET_PAIR
            kinds |= MEET_DIRECT if direct_flag else 0
            kinds |= MEET_REFLECTED if flag else 0
            kinds |= MEET_DOUBLE if due else 0
            if direct_flag and flag and direct_ended % 2 == (w_count - 1) % 2:
                kinds |= MEET_BANK
            self.events[pair] |= kinds

        # LAG BANK
        self.tap_signs[1:] = self.tap_signs[:-1]
        self.tap_signs[0] = -1 if chip else 1
        if flag:
            self.boundaries.appendleft(Boundary(pair, w_count, self.reflected_chip))
            self.reflected_chip += 1

        dumps = []
        for boundary in self.boundaries:
            lag = pair - boundary.pair
            dumps.append((lag, wrap(int(self.sum_i[lag]), 14), wrap(int(self.sum_q[lag]), 14), boundary))
            self.sum_i[lag] = 0
            self.sum_q[lag] = 0
        self.sum_i += reflected_i * self.tap_signs
        self.sum_q += reflected_q * self.tap_signs
        while self.boundaries and pair - self.boundaries[-1].pair >= LAGS - 1:
            self.boundaries.pop()

        # DUMP
        for lag, sum_i, sum_q, boundary in reversed(dumps):
            self.dump(pair, lag, sum_i, sum_q, boundary)

        # DELAY-LINE WRITE
        # A read of the same word in this pair has gone first.
        self.write_line()

    def write_line(self):
        if self.line_write:
            chip, estimate = self.line_write
            self.line[chip % DELAY_LINE_WORDS] = estimate
            self.run_words.add(chip % DELAY_LINE_WORDS)
            self.run_estimates[chip] = estimate
            self.line_write = None

    def dump(self, pair, lag, sum_i, sum_q, boundary):
        config = self.config
        if lag == 0:
            boundary.sweep = self.open_sweep(pair, boundary.w_count, boundary.chip)
        sweep = boundary.sweep
        if sweep is None:
            return
        if self.trace and lag > 0:
            self.events[pair] |= MEET_DUMP

        # COHERENT SUMS
        shift = config.coherent_shift
        product_i = (sum_i * sweep.estimate) >> shift
        product_q = (sum_q * sweep.estimate) >> shift
        if sweep.first:
            coherent_i, coherent_q = product_i, product_q
        else:
            coherent_i = saturate(self.coherent_i[lag] + product_i, 32)
            coherent_q = saturate(self.coherent_q[lag] + product_q, 32)
        self.coherent_i[lag] = coherent_i
        self.coherent_q[lag] = coherent_q
        if not sweep.last or sweep.dropped:
            return

        # INCOHERENT SUMS
        upper_i = coherent_i >> 16
        upper_q = coherent_q >> 16
        power = (upper_i * upper_i + upper_q * upper_q) >> config.power_shift
        words = self.buffer_words[self.buffer]
        if self.interval_index == 0:
            words[lag] = power
        else:
            total = words[lag] + power
            if total > MASK32:
                total = MASK32
                self.waveform_sat = True
                self.status_sat = True
            words[lag] = total

        if lag == LAGS - 1:
            self.interval_index += 1
            if self.interval_index == config.incoherent_length + 1:
                self.complete(pair)

    def open_sweep(self, pair, w_count, chip):
        config = self.config
        if self.locked:
            self.lag0_since_lock += 1
        if not self.locked or self.lag0_since_lock <= DISCARDED_SWEEPS:
            return None

        estimate = self.read_line(pair, w_count, chip)
        sweep = Sweep(estimate, self.coherent_index == 0,
                      self.coherent_index == config.coherent_length)
        self.coherent_index = 0 if sweep.last else self.coherent_index + 1
        if sweep.last and pair < self.buffer_free_pair[self.buffer]:
            sweep.dropped = True
            # Releases 1.2 and earlier wrap DROP_COUNT to zero after 0xFFFF.
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.status_drop = True
        return sweep

    def read_line(self, pair, w_count, chip):
        word = (w_count - 1) % DELAY_LINE_WORDS
        if word != chip % DELAY_LINE_WORDS:
            raise AssertionError(f'channel {self.number}: reflected W count {w_count} is not chip {chip}')
        value = self.line[word]
        if self.line_write and self.line_write[0] == chip:
            kind = READ_MEETS
        elif chip < self.direct_chip:
            kind = READ_OWN
        else:
            kind = READ_OVERTAKES
        if value is None:
            source = WORD_UNKNOWN
        elif word in self.run_words:
            source = WORD_THIS_RUN
        else:
            source = WORD_BEFORE_RESTART
        if kind == READ_OWN and value != self.run_estimates.get(chip):
            raise AssertionError(f'channel {self.number}: chip {chip} read at pair {pair} was overwritten')
        self.kept_reads.append(KeptRead(pair, chip, kind, source, value))
        return 0 if value is None else value

    # WAVEFORM

    def complete(self, pair):
        config = self.config
        self.wf_count = (self.wf_count + 1) & 0xFFFF
        words = list(self.buffer_words[self.buffer])
        if config.dll_enable:
            self.update_loop(words)

        header = ((self.wf_count & 0xFF) << 22
                  | (config.power_shift & 0xF) << 18 | int(self.waveform_sat) << 17
                  | int(self.slips > 0) << 16 | min(self.slips, 255) << 8 | (self.epochs & 0xFF))
        self.waveforms.append(Waveform([header] + words, pair, self.dll_corr, self.dll_vel, self.edge))

        self.buffer_free_pair[self.buffer] = pair + self.stream_delay
        self.buffer = (self.buffer + 1) % BUFFERS
        self.interval_index = 0
        self.waveform_sat = False
        self.slips = 0

    def update_loop(self, words):
        config = self.config
        peak = max(words)
        threshold = peak * config.dll_fraction
        for lag, value in enumerate(words):
            if 256 * value > threshold:
                error = lag - config.dll_target
                kp = wrap(config.dll_kp & 0xFFFF, 16)
                ki = wrap(config.dll_ki & 0xFFFF, 16)
                self.edge = lag
                self.dll_vel = saturate(self.dll_vel + error * ki, 32)
                self.dll_corr = saturate(self.dll_corr + error * kp + self.dll_vel, 32)
                return


def stream_beats(words):
    beats = []
    for index, word in enumerate(words):
        last = index == len(words) - 1
        beats.append((word >> 16, False))
        beats.append((word & 0xFFFF, last))
    return beats


def join_beats(beats, channel):
    words = []
    for index in range(0, len(beats), 2):
        word = (beats[index][0] << 16) | beats[index + 1][0]
        if index == 0:
            word = (word & 0x3FFFFFFF) | (channel << 30)
        words.append(word)
    return words
