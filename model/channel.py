"""Synthetic CDMA signal of the four antenna paths, framed for the sample link."""

import math
from dataclasses import dataclass, field

from rake_model import (
    EPOCH_SAMPLES, PATHS, code_signs, link_word, step_long, step_short_i, step_short_q,
)

FRAME_CHIPS = 256
AMPLITUDE_SCALE = 16
ROTATION_BITS = 14
ROTATION_TABLE = [
    (round((1 << ROTATION_BITS) * math.cos(2 * math.pi * k / 1024)),
     round((1 << ROTATION_BITS) * math.sin(2 * math.pi * k / 1024)))
    for k in range(1024)
]


def frame_chips(registers, user):
    """Complex code chip l * (a_i + j a_q) and Walsh sign w of each chip of the user's
    frame, from the seeds, mask and Walsh index in the registers."""
    pn_i, pn_q, long_code = registers.pn_i_seed, registers.pn_q_seed, registers.long_seed
    mask = registers.user_long_mask(user)
    walsh = registers.user_walsh[user]
    chips = []
    for chip in range(FRAME_CHIPS):
        a_i, a_q, l, w = code_signs(pn_i, pn_q, long_code, mask, walsh, chip % 64)
        chips.append((l * a_i, l * a_q, w))
        pn_i, pn_q, long_code = step_short_i(pn_i), step_short_q(pn_q), step_long(long_code)
    return chips


@dataclass
class Component:
    """One multipath copy of a user's signal on one antenna path. Amplitudes are in
    sixteenths of an LSB, the delay in sixteenths of a sample from the user's origin,
    the carrier in NCO steps per half-chip sample and the phase in 2^-32 of a cycle."""
    user: int
    path: int
    delay: int
    pilot: int
    traffic: int
    freq: int
    phase: int

    def start(self, origin):
        """Sample number (in sixteenths) of chip 0 of the user's frame on this path."""
        return 16 * origin + self.delay


@dataclass
class User:
    origin: int
    data: dict = field(default_factory=dict)
    chips: list = None


def synthesize(users, components, first_sample, count, noise, rng):
    """Samples first_sample .. first_sample + count - 1 of every path as (i, q) lists."""
    scale = 64 << ROTATION_BITS
    total = [([0] * count, [0] * count) for _ in range(PATHS)]

    for component in components:
        user = users[component.user]
        chips = user.chips
        start = component.start(user.origin)
        pilot, traffic = component.pilot, component.traffic
        step = component.freq << 15
        sum_i, sum_q = total[component.path]

        for offset in range(count):
            sample = first_sample + offset
            relative = 16 * sample - start
            chip = relative >> 6
            weight = relative & 63
            value_i = value_q = 0
            for k, pulse in ((chip, 64 - weight), (chip + 1, weight)):
                if pulse == 0:
                    continue
                code_i, code_q, w = chips[k % FRAME_CHIPS]
                data_i, data_q = user.data[k >> 6]
                # (code_i + j code_q) * (pilot + w * traffic * (data_i + j data_q))
                real = pilot + w * traffic * data_i
                imaginary = w * traffic * data_q
                value_i += pulse * (code_i * real - code_q * imaginary)
                value_q += pulse * (code_i * imaginary + code_q * real)
            cosine, sine = ROTATION_TABLE[((component.phase + step * sample) >> 22) & 1023]
            sum_i[offset] += value_i * cosine - value_q * sine
            sum_q[offset] += value_i * sine + value_q * cosine

    samples = []
    spread = round(noise * AMPLITUDE_SCALE)
    for sum_i, sum_q in total:
        path_samples = []
        for value_i, value_q in zip(sum_i, sum_q):
            pair = []
            for value in (value_i, value_q):
                jitter = sum(rng.randint(-spread, spread) for _ in range(3)) if spread else 0
                level = (value + jitter * scale + (scale * AMPLITUDE_SCALE >> 1)) // (scale * AMPLITUDE_SCALE)
                pair.append(max(-128, min(127, level)))
            path_samples.append(tuple(pair))
        samples.append(path_samples)
    return samples


def frame_link(samples, first_sample, corrupt_cycles=()):
    """Link words, one per sl_clk cycle, for samples that start at first_sample. The
    group mark is inverted in every cycle listed in corrupt_cycles."""
    words = []
    count = len(samples[0])
    for offset in range(count):
        sample = first_sample + offset
        for path in range(PATHS):
            i, q = samples[path][offset]
            group = int(path == 0)
            epoch = int(path == 0 and sample % EPOCH_SAMPLES == 0)
            if len(words) in corrupt_cycles:
                group ^= 1
            words.append(link_word(i, q, group, epoch))
    return words
