from dataclasses import dataclass

import numpy as np

from pcode import CodeNco, PCodeGenerator


@dataclass
class Satellite:
    config: object
    delay: int
    amplitude_direct: float
    amplitude_reflected: float
    phase_direct: float = 0.0
    phase_reflected: float = 0.0
    steps: dict = None


# steps maps a pair to the CODE_STEP that the code takes from that pair on.
def code_signs(config, count, rng, steps=None):
    # Direct code times W bits, pair by pair, as the channel's own direct
    # generator and NCO see them from its start.
    generator = PCodeGenerator(config.pinit, config.prn)
    nco = CodeNco(config.code_step)
    chips = np.zeros(count, dtype=np.int8)
    w_index = np.zeros(count, dtype=np.int64)
    for pair in range(count):
        if steps and pair in steps:
            nco.step = steps[pair]
        chips[pair] = generator.chip()
        w_index[pair] = generator.w_count
        if nco.advance():
            generator.step()
    w_bits = rng.choice((-1, 1), size=int(w_index[-1]) + 1)
    return (1 - 2 * chips.astype(np.int64)) * w_bits[w_index]


def carrier(step, count, phase):
    accumulator = (np.arange(count, dtype=np.uint64) * np.uint64(step & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    # Centre the wipe-off's 45 degree bins on the carrier.
    return np.exp(1j * (2 * np.pi * accumulator.astype(np.float64) / 2.0**32 + np.pi / 8 + phase))


def quantise(signal):
    i = np.clip(np.round(signal.real), -8, 7).astype(np.int64)
    q = np.clip(np.round(signal.imag), -8, 7).astype(np.int64)
    return i, q


def synthesise(satellites, count, rng, noise_direct, noise_reflected):
    direct = np.zeros(count, dtype=complex)
    reflected = np.zeros(count, dtype=complex)
    for satellite in satellites:
        config = satellite.config
        signs = code_signs(config, count, rng, satellite.steps)
        direct += satellite.amplitude_direct * signs * carrier(config.carrier_direct, count, satellite.phase_direct)

        delayed = rng.choice((-1, 1), size=count)
        delayed[satellite.delay:] = signs[:count - satellite.delay]
        reflected += (satellite.amplitude_reflected * delayed
                      * carrier(config.carrier_reflected, count, satellite.phase_reflected))

    direct += noise_direct * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    reflected += noise_reflected * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    dir_i, dir_q = quantise(direct)
    ref_i, ref_q = quantise(reflected)
    return dir_i, dir_q, ref_i, ref_q


def full_scale(config, count, delay, rng):
    # Code-matched levels with both carrier steps zero, so the wiped terms are
    # -28 on the direct path and 15 on both reflected sums.
    signs = code_signs(config, count, rng)
    delayed = rng.choice((-1, 1), size=count)
    delayed[delay:] = signs[:count - delay]
    return -7 * signs, -7 * signs, 3 * delayed, 6 * delayed


def filler(count, rng):
    return rng.integers(-8, 8, size=count), rng.integers(-8, 8, size=count)
