import math
import random
from dataclasses import dataclass, field


# raised-cosine pulse at T/2 over +-span symbols, peak 1
def raised_cosine(rolloff, span=4):
    taps = []
    for index in range(-2 * span, 2 * span + 1):
        t = index / 2
        if t == 0:
            value = 1.0
        elif rolloff > 0 and abs(abs(2 * rolloff * t) - 1) < 1e-12:
            value = math.pi / 4 * math.sin(math.pi / (2 * rolloff)) / (math.pi / (2 * rolloff))
        else:
            sinc = math.sin(math.pi * t) / (math.pi * t)
            value = sinc * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2)
        taps.append(value)
    return taps


def convolve(a, b):
    out = [0j] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


# paths are (delay in half symbols, complex gain) beside the main path at delay 0
@dataclass
class Channel:
    paths: list = field(default_factory=list)
    rolloff: float = 0.25
    gain: float = 1.0
    phase_deg: float = 0.0
    iq_gain: float = 0.0
    iq_phase_deg: float = 0.0
    snr_db: float = 40.0

    def response(self):
        earliest = min([0] + [delay for delay, _ in self.paths])
        latest = max([0] + [delay for delay, _ in self.paths])
        multipath = [0j] * (latest - earliest + 1)
        multipath[-earliest] += 1.0
        for delay, value in self.paths:
            multipath[delay - earliest] += value
        pulse = raised_cosine(self.rolloff)
        peak = len(pulse) // 2 - earliest
        return convolve(pulse, multipath), peak

    # half-symbol delay that puts every main path on the cursor, and the symbol delay
    def alignment(self, cursor):
        _, peak = self.response()
        delay = (1 + cursor + peak) % 2
        return delay, (peak + delay + cursor - 1) // 2

    def receive(self, symbols, cursor, seed):
        rng = random.Random(seed)
        response, _ = self.response()
        upsampled = []
        for value in symbols:
            upsampled.append(value)
            upsampled.append(0j)
        received = convolve(upsampled, response)[:len(upsampled)]

        rotation = complex(math.cos(math.radians(self.phase_deg)), math.sin(math.radians(self.phase_deg)))
        skew = math.radians(self.iq_phase_deg)
        gain_i = self.gain * (1 + self.iq_gain / 2)
        gain_q = self.gain * (1 - self.iq_gain / 2)
        power = sum(abs(value) ** 2 for value in symbols) / max(1, len(symbols))
        sigma = math.sqrt(power / 2 / 10 ** (self.snr_db / 10))

        delay, _ = self.alignment(cursor)
        samples = [(0, 0)] * delay
        for value in received:
            value *= rotation
            noise_i, noise_q = gaussian(rng)
            i = value.real * gain_i + sigma * noise_i * self.gain
            q = (value.imag * math.cos(skew) - value.real * math.sin(skew)) * gain_q + sigma * noise_q * self.gain
            samples.append((adc(i), adc(q)))
        return samples[:len(received)]


# indices k per axis, for the level (2k + 1) * 2**-bits
def qam_indices(rng, bits, count):
    half = 1 << (bits - 1)
    return [(int(rng.random() * 2 * half) - half, int(rng.random() * 2 * half) - half)
            for _ in range(count)]


def qam_values(indices, bits):
    scale = 2.0 ** -bits
    return [complex((2 * kr + 1) * scale, (2 * ki + 1) * scale) for kr, ki in indices]


def gaussian(rng):
    # box-muller on random() alone, so that the vectors do not depend on the library version
    u = 1.0 - rng.random()
    v = rng.random()
    radius = math.sqrt(-2.0 * math.log(u))
    return radius * math.cos(2 * math.pi * v), radius * math.sin(2 * math.pi * v)


def adc(value):
    code = math.floor(value * 512 + 0.5)
    return max(-512, min(511, code))


