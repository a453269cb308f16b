#!/usr/bin/env python3
"""Checks of the reference model against the specification's examples and a floating-point RLS."""

import math
import os
import random
import sys
import traceback

from signals import Channel, band_limited, fit_widely_linear
from txdpd_model import (CAPTURE_WORDS, DESIGN_M, REG_COEF, REG_CTRL, REG_STATUS, STALE, CMD_ERR, Txdpd,
                         active_entries, basis, estimate_block, filter_output, identity_shadow,
                         lambda_int, reciprocal, regressor, rnd, sat, to_signed, unpack)

M = DESIGN_M

# Every check below fails on at least one mutant of txdpd_model.py in
# check_mutations.py, named in the check's first comment.


def check_rounding_examples():
    # mutant: rnd without the tie correction
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -3
    assert rnd(-6, 2) == -2
    for s in (1, 4, 11, 16):
        for v in range(-5 * (1 << s), 5 * (1 << s)):
            exact = abs(v) / (1 << s)
            nearest = math.floor(exact + 0.5)
            assert rnd(v, s) == (nearest if v >= 0 else -nearest), (v, s)


def check_saturation():
    # mutant: sat upper limit one high
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-2048, 12) == -2048
    assert sat(70000, 16) == 32767


def check_basis_limits():
    # mutant: x12 not saturated
    assert basis(32760, 0)[0] == 2047
    assert basis(32759, 0)[0] == 2047
    assert basis(32744, 0)[0] == 2047
    assert basis(32743, 0)[0] == 2046
    assert basis(-32760, 0)[0] == -2048
    assert basis(-32744, 0)[0] == -2047
    x12r, x12i, m2, q12r, q12i = basis(-32768, -32768)
    assert (x12r, x12i, m2, q12r, q12i) == (-2048, -2048, 4096, -2048, -2048)


def check_q12_saturation_unreachable():
    # mutant: m2 rounded by 10 bits
    # The largest q12 before saturation is 2046, so its sat12 never acts.
    # For a rail u the value grows with m2, which is largest for |other rail| = 2048.
    largest = smallest = 0
    for u in range(-2048, 2048):
        for other in (-2048, 2047):
            m2 = basis(u * 16, other * 16)[2]
            value = rnd(u * m2, 12)
            largest = max(largest, value)
            smallest = min(smallest, value)
    assert largest == 2046 and smallest == -2048, (largest, smallest)
    print('    q12 before saturation spans %d to %d' % (smallest, largest))


def check_lambda():
    # mutant: lambda_int truncated
    assert [lambda_int(L) for L in range(8, 13)] == [261124, 261633, 261888, 262016, 262080]


def check_reciprocal():
    # mutant: seed index from bits 15:10
    rng = random.Random(11)
    worst = 0.0
    worst_d = None
    values = [1, 2, 3, (1 << 18), (1 << 18) + 1, (1 << 31) - 1, (1 << 17) - 1]
    values += [rng.randrange(1, 1 << bits) for bits in range(1, 32) for _ in range(3000)]
    for magnitude in values:
        for d in (magnitude, -magnitude):
            y_signed, p = reciprocal(d)
            estimate = y_signed * 2.0 ** (18 - p) / 2 ** 17
            error = abs(estimate * d / 2 ** 18 - 1)
            if error > worst:
                worst, worst_d = error, d
    assert reciprocal(0) == (131071, 0)
    assert reciprocal(1 << 18) == (131071, 18)
    print('    worst relative error %.3g (%.2f LSB of y) at d = %d, %d values'
          % (worst, worst * 2 ** 17, worst_d, 2 * len(values)))
    assert worst < 2.5 / 2 ** 17


def check_identity_filter():
    # mutant: x12 products rounded by 5 bits
    rng = random.Random(12)
    active = active_entries(identity_shadow(M), M)
    history = [(0, 0)] * M
    q_history = [(0, 0)] * M
    values = [(32767, -32768), (32760, -32760), (8, -8), (24, 40)]
    values += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(5000)]
    for x in values:
        x12r, x12i, _, q12r, q12i = basis(*x)
        history = [(x12r, x12i)] + history[:-1]
        q_history = [(q12r, q12i)] + q_history[:-1]
        assert filter_output(history, q_history, active, M) == (x12r * 16, x12i * 16, False)


def check_widely_linear_filter():
    # mutant: e12 as ai - bi
    # Coefficients on multiples of 16 make the 12-bit entries exact, so the
    # filter must equal a*u + b*conj(u) summed over taps up to product rounding.
    rng = random.Random(13)
    shadow = [(16 * rng.randrange(-500, 500), 16 * rng.randrange(-500, 500)) for _ in range(4 * M + 1)]
    active = active_entries(shadow, M)
    coefficient = [complex(*c) / 2 ** 14 for c in shadow]
    history = [(0, 0)] * M
    q_history = [(0, 0)] * M
    for _ in range(3000):
        x12r, x12i, _, q12r, q12i = basis(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        history = [(x12r, x12i)] + history[:-1]
        q_history = [(q12r, q12i)] + q_history[:-1]
        y_re, y_im, clip = filter_output(history, q_history, active, M)
        expected = 2 * coefficient[4 * M] * 2 ** 14
        for m in range(M):
            u = complex(*history[m]) * 16
            v = complex(*q_history[m]) * 32
            expected += coefficient[4 * m] * u + coefficient[4 * m + 2] * u.conjugate()
            expected += coefficient[4 * m + 1] * v + coefficient[4 * m + 3] * v.conjugate()
        if not clip:
            assert abs(y_re - expected.real) <= 6 and abs(y_im - expected.imag) <= 6, (y_re, y_im, expected)


def capture_block(rng, shadow, channel, level_dbfs=-10, warm_up=16):
    active = active_entries(shadow, M)
    signal = band_limited(rng, warm_up + CAPTURE_WORDS, level_dbfs)
    history = [(0, 0)] * M
    q_history = [(0, 0)] * M
    X, Q, F = [], [], []
    for x in signal:
        x12r, x12i, _, q12r, q12i = basis(*x)
        history = [(x12r, x12i)] + history[:-1]
        q_history = [(q12r, q12i)] + q_history[:-1]
        y_re, y_im, _ = filter_output(history, q_history, active, M)
        f = channel((y_re, y_im))
        X.append(x)
        Q.append((q12r << 4, q12i << 4))
        F.append(f)
    return X[warm_up:], Q[warm_up:], F[warm_up:]


def float_rls(X, Q, F, L, delta, glb):
    N = 4 * M + 1
    lam = 1 / (1 + 2.0 ** -L)
    P = [[delta if i == j else 0j for j in range(N)] for i in range(N)]
    w = [0j] * N
    for n in range(M - 1, CAPTURE_WORDS):
        phi = [complex(*v) / 2 ** 16 for v in regressor(X, Q, n, M)]
        g = [sum(P[i][j] * phi[j] for j in range(N)) for i in range(N)]
        d = lam + sum(phi[i].conjugate() * g[i] for i in range(N)).real
        err = complex(*X[n]) / 2 ** 15 - glb * complex(*F[n]) / 2 ** 15
        err -= sum(w[i].conjugate() * phi[i] for i in range(N))
        k = [v / d for v in g]
        w = [w[i] + k[i] * err.conjugate() for i in range(N)]
        P = [[(P[i][j] - k[i] * g[j].conjugate()) / lam for j in range(N)] for i in range(N)]
    return w


def check_against_float_rls():
    # mutant: k shifted by p
    rng = random.Random(14)
    channel = Channel()
    X, Q, F = capture_block(rng, identity_shadow(M), channel)
    L, delta = 9, 0x0C00
    result = estimate_block(X, Q, F, M, L, 1, delta, channel.glb[0], channel.glb[1], identity_shadow(M))
    reference = float_rls(X, Q, F, L, delta / 256, complex(*channel.glb) / 2 ** 14)
    largest = max(abs(v) for v in reference)
    worst = max(abs(complex(*w) / 2 ** 24 - r) for w, r in zip(result['w'], reference))
    print('    largest weight %.4f, worst difference to floating point %.2e' % (largest, worst))
    assert worst < 1e-3 * largest
    assert not result['cov_overflow'] and result['acc_wraps'] == 0


def independent_block(X, Q, F, L, s, delta, glb, shadow):
    # A second reading of the update, on exact integer-valued complex floats
    # (every value stays below 2^53) with the full Hermitian matrix.
    def complex_rnd(z, shift):
        return complex(rnd(int(z.real), shift), rnd(int(z.imag), shift))

    def complex_sat(z, width):
        return complex(sat(int(z.real), width), sat(int(z.imag), width))

    N = 4 * M + 1
    P = [[complex(to_signed(delta, 16) * 4096 if i == j else 0) for j in range(N)] for i in range(N)]
    w = [0j] * N
    steps = []
    for n in range(M - 1, CAPTURE_WORDS):
        phi = []
        for m in range(M):
            x = complex(*X[n - m]) * 2
            q = complex(*Q[n - m]) * 4
            phi += [x, q, x.conjugate(), q.conjugate()]
        phi.append(complex(65536))
        g = [complex_sat(complex_rnd(sum(P[i][j] * phi[j] for j in range(N)), 18), 28) for i in range(N)]
        d = sat(lambda_int(L) + rnd(int(sum(phi[i].conjugate() * g[i] for i in range(N)).real), 16), 32)
        error = complex(*X[n]) * 2 ** 25 - glb * complex(*F[n]) * 2 ** 11
        error -= sum(w[i].conjugate() * phi[i] for i in range(N))
        err = complex_sat(complex_rnd(error, 16), 28)
        y_signed, p = reciprocal(d)
        k = [complex_sat(complex_rnd(v * y_signed, 1 + p), 18) for v in g]
        w = [complex_sat(w[i] + complex_rnd(k[i] * err.conjugate(), 16), 28) for i in range(N)]
        for i in range(N):
            for j in range(i, N):
                t = P[i][j] - complex_rnd(k[i] * g[j].conjugate(), 14)
                value = complex_sat(t + complex_rnd(t, L), 28)
                if i == j:
                    value = complex(value.real)
                P[i][j] = value
                P[j][i] = value.conjugate()
        steps.append((g, d, err, k, list(w)))
    increments = [complex_rnd(v.conjugate(), 10 + s) for v in w]
    new_shadow = [complex_sat(complex(*c) + v, 16) for c, v in zip(shadow, increments)]
    return steps, new_shadow


def check_independent_update():
    # mutant: diagonal keeps its imaginary part
    as_complex = lambda pairs: [complex(*v) for v in pairs]
    for seed, level, delta in ((17, -10, 0x1000), (18, -30, 0xFF00)):
        rng = random.Random(seed)
        channel = Channel()
        X, Q, F = capture_block(rng, identity_shadow(M), channel, level)
        result = estimate_block(X, Q, F, M, 8, 2, delta, channel.glb[0], channel.glb[1],
                                identity_shadow(M), trace=True)
        steps, new_shadow = independent_block(X, Q, F, 8, 2, delta, complex(*channel.glb), identity_shadow(M))
        assert result['acc_wraps'] == 0
        for step, (g, d, err, k, w) in zip(result['trace'], steps):
            assert as_complex(step['g']) == g and step['d'] == d and complex(*step['err']) == err
            assert as_complex(step['k']) == k and as_complex(step['w']) == w, step['n']
        assert as_complex(result['shadow']) == new_shadow
        print('    %d updates equal at %d dBFS, covariance saturated: %s'
              % (len(steps), level, result['cov_overflow']))


def check_correction_format():
    # mutant: increment without conjugate
    rng = random.Random(15)
    channel = Channel()
    X, Q, F = capture_block(rng, identity_shadow(M), channel)
    for step in (0, 3):
        result = estimate_block(X, Q, F, M, 8, step, 0x1000, channel.glb[0], channel.glb[1],
                                identity_shadow(M))
        for (wr, wi), (ir, ii) in zip(result['w'], result['increments']):
            assert abs(ir - wr / 2 ** (10 + step)) <= 0.5 and abs(ii + wi / 2 ** (10 + step)) <= 0.5
        for (sr, si), (ir, ii), (nr, ni) in zip(identity_shadow(M), result['increments'], result['shadow']):
            assert (nr, ni) == (sat(sr + ir, 16), sat(si + ii, 16))


def loop_figures(rng, shadow, channel):
    active = active_entries(shadow, M)
    history = [(0, 0)] * M
    q_history = [(0, 0)] * M
    reference, observed = [], []
    glb = complex(*channel.glb) / 2 ** 14
    for x in band_limited(rng, 2048, -10):
        x12r, x12i, _, q12r, q12i = basis(*x)
        history = [(x12r, x12i)] + history[:-1]
        q_history = [(q12r, q12i)] + q_history[:-1]
        y_re, y_im, _ = filter_output(history, q_history, active, M)
        reference.append(complex(*x) / 2 ** 15)
        observed.append(glb * complex(*channel((y_re, y_im))) / 2 ** 15)
    power = sum(abs(v) ** 2 for v in reference)
    residual = sum(abs(a - b) ** 2 for a, b in zip(reference, observed)) / power
    direct, image, _ = fit_widely_linear(reference, observed)
    return 10 * math.log10(residual), 20 * math.log10(abs(direct) / abs(image))


def check_closed_loop_convergence():
    # mutant: g_lb conjugated on one rail
    rng = random.Random(16)
    channel = Channel()
    shadow = identity_shadow(M)
    figures = [loop_figures(rng, shadow, channel)]
    for _ in range(3):
        X, Q, F = capture_block(rng, shadow, channel)
        result = estimate_block(X, Q, F, M, 8, 2, 0x1000, channel.glb[0], channel.glb[1], shadow)
        shadow = result['shadow']
        figures.append(loop_figures(rng, shadow, channel))
    for block, (residual, rejection) in enumerate(figures):
        print('    after %d blocks: residual %.1f dB, image rejection %.1f dB' % (block, residual, rejection))
    for before, after in zip(figures, figures[1:]):
        assert after[0] < before[0] - 1.0
    assert figures[-1][1] > figures[0][1] + 5.0


def check_block_model_streams():
    # mutant: STATUS read keeps sticky bits
    model = Txdpd(M)
    model.command(0x70000000)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    model.write(REG_CTRL, 4)
    model.idle(20)
    model.read(REG_STATUS)
    model.idle(20)
    model.write(REG_COEF + 1, 0x8001)
    model.idle(20)
    model.read(REG_COEF + 1)
    assert model.status == [(1, 0x02000000 | CMD_ERR), (1, 0x02000000), (1, 0x02000000 | STALE),
                            (1, 0x41008001)]
    model.idle(20)
    model.sample(1000, -1000)
    assert unpack(model.outputs[-1]) == (rnd(1000, 4) * 16, rnd(-1000, 4) * 16)
    model.loopback(0, 0)
    model.write(0x03, 0)
    model.sample(1000, -1000)
    x12r, x12i = rnd(1000, 4), rnd(-1000, 4)
    e11, e12, e21, e22 = 1024, sat(rnd(0 + 32767, 4), 12), sat(rnd(-32767 + 0, 4), 12), 1024
    assert (e12, e21) == (2047, -2048)
    assert unpack(model.outputs[-1]) == (rnd(e11 * x12r, 6) + rnd(e12 * x12i, 6),
                                         rnd(e21 * x12r, 6) + rnd(e22 * x12i, 6))


def check_case_files():
    # mutant: x12 products rounded by 5 bits
    # The committed cases must be what the model gives for their own stimulus.
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    names = sorted(name for name in os.listdir(cases) if os.path.isfile(os.path.join(cases, name, "stim.hex")))
    assert names, 'no cases in %s' % cases

    def load(name, file_name):
        with open(os.path.join(cases, name, file_name)) as handle:
            return [int(line, 16) for line in handle.read().split()]

    for name in names:
        model = Txdpd(M)
        model.run([(value >> 32, value & 0xFFFFFFFF) for value in load(name, 'stim.hex')],
                  load(name, 'lb.hex'))
        assert model.outputs == load(name, 'out.hex'), name
        assert model.alternative_outputs() == load(name, 'out_alt.hex'), name
        assert [(last << 32) | word for last, word in model.status] == load(name, 'status.hex'), name
    print('    %d case folders replayed: %s' % (len(names), ' '.join(names)))


CHECKS = [check_rounding_examples, check_saturation, check_basis_limits,
          check_q12_saturation_unreachable, check_lambda, check_reciprocal, check_identity_filter,
          check_widely_linear_filter, check_against_float_rls, check_independent_update,
          check_correction_format, check_closed_loop_convergence, check_block_model_streams,
          check_case_files]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print('FAIL %s' % check.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print('pass %s' % check.__name__)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
