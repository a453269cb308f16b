"""Test signals and the loopback channel used by the case generator and the model checks."""

import cmath
import math

from txdpd_model import rnd, sat


def to_q(value, fraction_bits=14):
    return round(value.real * (1 << fraction_bits)), round(value.imag * (1 << fraction_bits))


def lowpass(taps, cutoff):
    middle = (taps - 1) / 2
    kernel = []
    for n in range(taps):
        t = n - middle
        ideal = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        kernel.append(ideal * (0.54 - 0.46 * math.cos(2 * math.pi * n / (taps - 1))))
    return kernel


def band_limited(rng, count, level_dbfs, cutoff=0.2, taps=31):
    kernel = lowpass(taps, cutoff)
    white = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(count + taps)]
    shaped = [sum(k * white[n + i] for i, k in enumerate(kernel)) for n in range(count)]
    power = sum(abs(v) ** 2 for v in shaped) / count
    scale = 32768 * 10 ** (level_dbfs / 20) / math.sqrt(power)
    return [(sat(round(v.real * scale), 16), sat(round(v.imag * scale), 16)) for v in shaped]


class Channel:
    """Transmitter impairment and observation path, in Q.14 integer arithmetic.

    IQ imbalance (gain 1.05, phase 3 degrees), LO leakage, a two-tap memory
    term, then a rotation of 120 degrees and a gain of 0.8.
    """

    def __init__(self, gain=1.05, phase_deg=3.0, leakage=complex(0.02, -0.015),
                 memory=(complex(0.03, -0.02), complex(-0.01, 0.005)),
                 loop_gain=0.8, loop_deg=120.0):
        imbalance = gain * cmath.exp(-1j * math.radians(phase_deg))
        self.direct = to_q((1 + imbalance) / 2)
        self.image = to_q((1 - imbalance.conjugate()) / 2)
        self.memory = [to_q(h) for h in memory]
        self.leakage = to_q(leakage, 15)
        self.loop = to_q(loop_gain * cmath.exp(1j * math.radians(loop_deg)))
        inverse = 1 / (loop_gain * cmath.exp(1j * math.radians(loop_deg)))
        self.glb = to_q(inverse)
        self.past = [(0, 0), (0, 0)]

    def __call__(self, y):
        yr, yi = y
        (ar, ai), (br, bi) = self.direct, self.image
        zr = ar * yr - ai * yi + br * yr + bi * yi
        zi = ar * yi + ai * yr + bi * yr - br * yi
        for (hr, hi), (pr, pi) in zip(self.memory, self.past):
            zr += hr * pr - hi * pi
            zi += hr * pi + hi * pr
        zr = rnd(zr, 14) + self.leakage[0]
        zi = rnd(zi, 14) + self.leakage[1]
        self.past = [y, self.past[0]]
        gr, gi = self.loop
        return sat(rnd(gr * zr - gi * zi, 14), 16), sat(rnd(gr * zi + gi * zr, 14), 16)


def fit_widely_linear(x, z):
    """Least-squares z = A*x + B*conj(x) + C over complex lists, in floating point."""
    columns = [x, [v.conjugate() for v in x], [1.0] * len(x)]
    gram = [[sum(a.conjugate() * b for a, b in zip(ci, cj)) for cj in columns] for ci in columns]
    right = [sum(a.conjugate() * b for a, b in zip(ci, z)) for ci in columns]
    size = 3
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(gram[r][col]))
        gram[col], gram[pivot] = gram[pivot], gram[col]
        right[col], right[pivot] = right[pivot], right[col]
        for r in range(size):
            if r != col:
                factor = gram[r][col] / gram[col][col]
                gram[r] = [a - factor * b for a, b in zip(gram[r], gram[col])]
                right[r] -= factor * right[col]
    return [right[i] / gram[i][i] for i in range(size)]
