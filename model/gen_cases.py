#!/usr/bin/env python3
"""Writes the top-level test cases to tests/cases/ from the reference model."""

import os
import random
import sys

from signals import Channel, band_limited
from txdpd_model import (CAPTURE_WORDS, REG_BLOCKS, REG_CAP, REG_COEF, REG_CTRL, REG_DELTA,
                         REG_GLB_IM, REG_GLB_RE, REG_LAMBDA_SHIFT, REG_LB_DELAY, REG_STATUS,
                         REG_STEP, REG_SWAP, REG_UPD_INTERVAL, Txdpd, basis, capture_read, sat,
                         unpack)

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
CAPTURE = 2
ESTIMATE = 4
SWAP_GAP = 17


class Bench:
    """Drives the model and supplies each sample's loopback value."""

    def __init__(self, channel=None):
        self.model = Txdpd()
        self.channel = channel

    def sample(self, x_re, x_im):
        y = self.model.sample(x_re, x_im)
        f = self.channel(y) if self.channel else y
        self.model.loopback(*f)

    def samples(self, values):
        for x_re, x_im in values:
            self.sample(x_re, x_im)

    def write(self, address, value):
        self.model.write(address, value)

    def read(self, address):
        self.model.read(address)

    def write_coefficients(self, coefficients, first=0, filler=None):
        for i, (re, im) in enumerate(coefficients, first):
            self.write(REG_COEF + 2 * i, re)
            self.feed(filler, 1)
            self.write(REG_COEF + 2 * i + 1, im)
            self.feed(filler, 1)

    def read_coefficients(self, filler=None):
        for address in range(REG_COEF, REG_COEF + 2 * self.model.N):
            self.read(address)
            self.feed(filler, 3)

    def feed(self, filler, count):
        if filler is None:
            self.model.idle(count)
        else:
            for _ in range(count):
                self.sample(*next(filler))

    def firmware_swap(self):
        self.model.idle(SWAP_GAP)
        self.write(REG_SWAP, 0)
        self.model.idle(SWAP_GAP)


def endless(values):
    while True:
        yield from values


# case a: rounding and saturation of the forward path

def rail_values():
    ties_near_zero = [8 + 16 * k for k in range(-4, 4)]
    ties_near_full = [32760 - 16 * k for k in range(4)] + [-32760 + 16 * k for k in range(4)]
    others = [32767, 32766, 32759, 32761, 32745, 32743, -32768, -32767, -32761, -32759,
              -32745, -32743, 0, 1, -1, 7, 9, -7, -9, 16384, -16384]
    return ties_near_zero + ties_near_full + others


def basis_ties(rng, count):
    """Samples whose m2 or q12 rounding lands exactly on a tie."""
    m2_ties, q12_ties = [], []
    while len(m2_ties) < count or len(q12_ties) < count:
        x12r = rng.randrange(-2048, 2048)
        x12i = rng.randrange(-2048, 2048)
        x = (x12r * 16, x12i * 16)
        _, _, m2, _, _ = basis(*x)
        if (x12r * x12r + x12i * x12i) % 2048 == 1024 and len(m2_ties) < count:
            m2_ties.append(x)
        if ((x12r * m2) % 4096 == 2048 or (x12i * m2) % 4096 == 2048) and len(q12_ties) < count:
            q12_ties.append(x)
    return m2_ties + q12_ties


def tie_pair(rng, magnitude):
    """Two Q2.14 values a, b with every 2x2 entry sum on a rounding tie."""
    a_re = 8 * rng.randrange(-magnitude // 8, magnitude // 8)
    a_im = 8 * rng.randrange(-magnitude // 8, magnitude // 8)
    b_re = 8 - a_re + 16 * rng.randrange(-magnitude // 32, magnitude // 32)
    b_im = 8 + a_im + 16 * rng.randrange(-magnitude // 32, magnitude // 32)
    return (sat(a_re, 16), sat(a_im, 16)), (sat(b_re, 16), sat(b_im, 16))


def moderate_set(rng, M):
    coefficients = []
    for m in range(M):
        scale = 1200 if m else 4000
        a1, b1 = tie_pair(rng, scale)
        a3, b3 = tie_pair(rng, scale // 2)
        if m == 0:
            a1 = (a1[0] + 14336, a1[1])
        coefficients += [a1, a3, b1, b3]
    coefficients.append((rng.randrange(-600, 600), rng.randrange(-600, 600)))
    return coefficients


def saturating_set(M):
    # Entry sums at and just inside both 12-bit limits.
    pairs_x = [((32767, 32767), (32767, -32768)),
               ((16380, 200), (16380, -16379)),
               ((-16388, -9000), (-16388, 9000))]
    pairs_q = [((16379, 16380), (16380, 16380)),
               ((-16384, 0), (-16392, -24)),
               ((-32768, 32767), (-32768, -32768))]
    coefficients = []
    for m in range(M):
        (a1, b1), (a3, b3) = pairs_x[m % 3], pairs_q[m % 3]
        coefficients += [a1, a3, b1, b3]
    coefficients.append((-4000, 3000))
    return coefficients


def extreme_dc_set(M):
    coefficients = [(0, 0)] * (4 * M + 1)
    coefficients[0] = (1 << 14, 0)
    coefficients[4 * M] = (32767, -32768)
    return coefficients


def case_rounding():
    rng = random.Random(101)
    bench = Bench()
    M = bench.model.M
    rails = rail_values()
    grid = [(re, im) for re in rails for im in rails]
    ties = basis_ties(rng, 24)
    full_range = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(400)]
    filler = endless(full_range)

    bench.read(REG_CAP)
    bench.model.idle(3)
    bench.samples(grid + ties + full_range)

    for coefficients in (moderate_set(rng, M), saturating_set(M), extreme_dc_set(M)):
        bench.write_coefficients(coefficients, filler=filler)
        bench.firmware_swap()
        bench.samples(grid + ties)
        bench.read_coefficients(filler)
        bench.samples(full_range)
    return bench


# cases b and c: capture, one block of estimation, readback

def estimation_case(seed, level_dbfs, lambda_shift, step, delta, lb_delay, stale_probe):
    rng = random.Random(seed)
    channel = Channel()
    bench = Bench(channel)
    signal = band_limited(rng, 1200, level_dbfs)

    bench.write(REG_LAMBDA_SHIFT, lambda_shift)
    bench.write(REG_STEP, step)
    bench.write(REG_DELTA, delta)
    bench.write(REG_GLB_RE, channel.glb[0])
    bench.write(REG_GLB_IM, channel.glb[1])
    bench.write(REG_LB_DELAY, lb_delay)
    bench.samples(signal[:40])
    bench.write(REG_CTRL, CAPTURE)
    bench.samples(signal[40:40 + CAPTURE_WORDS])
    bench.samples(signal[296:312])
    bench.model.wait()

    bench.read(REG_STATUS)
    bench.model.idle(3)
    for memory, first in ((0, 0), (1, 252), (2, 124)):
        bench.model.command(capture_read(0, memory, first, 8))
        bench.model.wait()

    bench.write(REG_CTRL, ESTIMATE)
    bench.model.wait()

    bench.read(REG_BLOCKS)
    bench.model.idle(3)
    bench.read(REG_UPD_INTERVAL)
    bench.model.idle(3)
    bench.read(REG_STATUS)
    bench.model.idle(16)
    if stale_probe:
        bench.write(REG_CTRL, ESTIMATE)
        bench.model.idle(3)
        bench.read(REG_STATUS)
        bench.model.idle(3)
        bench.read(REG_STATUS)
        bench.model.idle(3)
    bench.read_coefficients(endless(signal[320:420]))
    bench.samples(signal[420:1000])
    return bench


def case_estimate():
    return estimation_case(seed=202, level_dbfs=-10, lambda_shift=9, step=1, delta=0x0C00,
                           lb_delay=37, stale_probe=False)


def case_estimate_overflow():
    return estimation_case(seed=303, level_dbfs=-30, lambda_shift=8, step=2, delta=0xFF00,
                           lb_delay=5, stale_probe=True)


# case d: firmware swaps with samples flowing

def case_swap():
    rng = random.Random(404)
    bench = Bench()
    M = bench.model.M
    signal = band_limited(rng, 2400, -6, cutoff=0.35)
    stream = endless(signal)
    first_set = moderate_set(rng, M)
    second_set = moderate_set(rng, M)

    bench.feed(stream, 64)
    bench.write_coefficients(first_set[:7], 0, stream)
    bench.feed(stream, 30)
    bench.write(REG_SWAP, 0)
    bench.feed(stream, 60)
    bench.write_coefficients(first_set[7:], 7, stream)
    bench.feed(stream, 30)
    bench.write(REG_SWAP, 0)
    bench.feed(stream, 60)

    # a write followed at once by a swap, then swaps in both orders around writes
    bench.write(REG_COEF, second_set[0][0])
    bench.write(REG_SWAP, 0)
    bench.feed(stream, 60)
    bench.write_coefficients(second_set[1:5], 1, stream)
    bench.write(REG_SWAP, 0)
    bench.feed(stream, 1)
    bench.write_coefficients(second_set[5:], 5, stream)
    bench.feed(stream, 40)
    bench.write(REG_SWAP, 0)
    bench.model.idle(1)
    bench.feed(stream, 60)
    bench.read_coefficients(stream)
    bench.feed(stream, 40)
    return bench


CASES = {
    'rounding': case_rounding,
    'estimate': case_estimate,
    'estimate_overflow': case_estimate_overflow,
    'swap': case_swap,
}


def write_case(name, bench):
    model = bench.model
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)

    def write_lines(file_name, lines):
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.writelines(line + '\n' for line in lines)

    write_lines('stim.hex', ['%X%08X' % step for step in model.stim])
    write_lines('lb.hex', ['%08X' % value for value in model.loopback_values])
    write_lines('out.hex', ['%08X' % value for value in model.outputs])
    write_lines('out_alt.hex', ['%08X' % value for value in model.alternative_outputs()])
    write_lines('status.hex', ['%X%08X' % (last, word) for last, word in model.status])
    polls = ','.join('%04X' % mask for mask in model.poll_sticky) or 'none'
    write_lines('info.txt', ['samples=%d stim=%d status=%d lb_delay=%d poll_sticky=%s'
                             % (len(model.outputs), len(model.stim), len(model.status),
                                model.regs[REG_LB_DELAY], polls)])
    return folder


def summary(name, bench):
    model = bench.model
    clips = sum(1 for value in model.outputs
                if any(abs(v) >= 32767 for v in unpack(value)))
    text = '%-18s stim %6d samples %5d status %4d swaps %d rail-at-limit %d' % (
        name, len(model.stim), len(model.outputs), len(model.status), len(model.swap_steps), clips)
    for block in model.blocks:
        trace = block['trace']
        low = sum(1 for step in trace if step['d'] < 1 << 16)
        saturated = sum(1 for step in trace if step['cov_sat'])
        k_limit = sum(1 for step in trace for k in step['k'] if max(abs(k[0]), abs(k[1])) >= 131071)
        text += '\n    block: cov_overflow %s, updates with d < 0.25: %d, saturating write-backs: %d, ' \
                'k at limit: %d, accumulator wraps: %d, phi outside 18 bits: %d' % (
                    block['cov_overflow'], low, saturated, k_limit, block['acc_wraps'],
                    block['phi_overflow'])
    return text


def main(names):
    for name in names or CASES:
        bench = CASES[name]()
        write_case(name, bench)
        print(summary(name, bench))


if __name__ == '__main__':
    main(sys.argv[1:])
