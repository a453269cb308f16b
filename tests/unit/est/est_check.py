#!/usr/bin/env python3
"""Estimator unit test: makes the capture files of each case, runs the testbench and compares every
update (g, d, y, p, err, k, w, P and the overflow pulses) and the shadow increments with the
reference model."""

import argparse
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import txdpd_model as model  # noqa: E402
import signals  # noqa: E402

M = 3


def set_size(order):
    global M, N, T, UPDATES, INTERVAL
    M = order
    N = 4 * M + 1
    T = N * (N + 1) // 2
    UPDATES = 257 - M
    INTERVAL = model.UPDATE_INTERVAL[M]


set_size(3)


def to_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def capture_set(x_values, channel):
    """x, q (q12 << 4) and f as the capture macros hold them."""
    X, Q, F = [], [], []
    for xr, xi in x_values:
        _, _, _, q12r, q12i = model.basis(xr, xi)
        X.append((xr, xi))
        Q.append((q12r << 4, q12i << 4))
        F.append(channel((xr, xi)) if channel else (xr, xi))
    return X, Q, F


def extreme_samples(rng):
    """Full-scale rails: both at -1 (q = -2), at +1, ties, and random full-range values."""
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (32760, -32760),
               (0, -32768), (-32768, 0), (8, -8), (-24, 24)]
    values = []
    for n in range(256):
        if n % 3 == 0:
            values.append(corners[(n // 3) % len(corners)])
        else:
            values.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return values


def make_case(name):
    """Returns the configuration and the capture set of a named case."""
    if name in ('nominal', 'abort', 'late_capture'):
        rng = random.Random(11)
        channel = signals.Channel()
        x = signals.band_limited(rng, 256, -10.0)
        config = dict(L=9, s=1, delta=0x0C00, glb=channel.glb, set=0)
    elif name == 'overflow':
        rng = random.Random(12)
        channel = signals.Channel()
        x = signals.band_limited(rng, 256, -30.0)
        config = dict(L=8, s=2, delta=0xFF00, glb=channel.glb, set=1)
    elif name == 'extreme':
        rng = random.Random(13)
        channel = signals.Channel(loop_deg=-75.0, loop_gain=1.9)
        x = extreme_samples(rng)
        config = dict(L=12, s=0, delta=0x7FFF, glb=(-32768, 32767), set=1)
    elif name == 'small_delta':
        rng = random.Random(14)
        channel = signals.Channel(loop_deg=30.0)
        x = signals.band_limited(rng, 256, -3.0)
        config = dict(L=11, s=7, delta=0x0001, glb=channel.glb, set=0)
    elif name == 'saturation':
        # a small x against a full-scale loopback that it does not explain drives w to its limit
        rng = random.Random(15)
        x = signals.band_limited(rng, 256, -40.0)
        X, Q, _ = capture_set(x, None)
        F = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
        config = dict(L=8, s=0, delta=0x7FFF, glb=(-32768, -32768), set=0)
        return config, X, Q, F
    else:
        raise SystemExit('unknown case ' + name)
    X, Q, F = capture_set(x, channel)
    return config, X, Q, F


def write_inputs(folder, config, X, Q, F):
    os.makedirs(folder, exist_ok=True)
    filler = random.Random(99)
    for file_name, values in (('x.hex', X), ('q.hex', Q), ('f.hex', F)):
        words = [filler.getrandbits(32) for _ in range(512)]
        for n, (re, im) in enumerate(values):
            words[256 * config['set'] + n] = to_word(re, im)
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.write(''.join('%08x\n' % word for word in words))
    glb_re, glb_im = config['glb']
    with open(os.path.join(folder, 'config.hex'), 'w') as handle:
        for value in (config['L'], config['s'], config['delta'], glb_re & 0xFFFF, glb_im & 0xFFFF,
                      config['set']):
            handle.write('%08x\n' % value)


def read_trace(path):
    updates = []
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            values = [int(v) for v in fields[1:]]
            if key == 'update':
                current = {'g': {}, 'k': {}, 'w': {}, 'P': {}}
                updates.append(current)
            elif key in ('g', 'k', 'w', 'P'):
                current[key][values[0]] = (values[1], values[2])
            elif key == 'y':
                current['y_signed'], current['p'] = values
            elif key == 'err':
                current['err'] = tuple(values)
            elif key in ('d', 'ovf'):
                current[key] = values[0]
            else:
                raise SystemExit('unparsed trace line: ' + line.strip())
    return updates


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            summary[key] = int(value)
    return summary


def compare(folder, config, X, Q, F, report):
    glb_re, glb_im = config['glb']
    shadow = model.identity_shadow(M)
    expected = model.estimate_block(X, Q, F, M, config['L'], config['s'], config['delta'],
                                    glb_re, glb_im, shadow, trace=True)
    failures = 0

    # per-update trace
    rtl = read_trace(os.path.join(folder, 'rtl_trace.txt'))
    reference = expected['trace']
    if len(rtl) != len(reference):
        report('updates traced: rtl %d, model %d' % (len(rtl), len(reference)))
        failures += 1
    counts = {}
    shown = 0
    previous_pulses = 0
    saturating_updates = 0
    for u, (got, want) in enumerate(zip(rtl, reference)):
        checks = [('d', got['d'], want['d']), ('y_signed', got['y_signed'], want['y_signed']),
                  ('p', got['p'], want['p']), ('err', got['err'], want['err'])]
        checks += [('g', got['g'].get(i), want['g'][i]) for i in range(N)]
        checks += [('k', got['k'].get(i), want['k'][i]) for i in range(N)]
        checks += [('w', got['w'].get(i), want['w'][i]) for i in range(N)]
        checks += [('P', got['P'].get(t), want['P'][t]) for t in range(T)]
        pulses = got['ovf'] - previous_pulses
        previous_pulses = got['ovf']
        checks.append(('cov_sat', pulses > 0, want['cov_sat']))
        saturating_updates += want['cov_sat']
        for quantity, value, reference_value in checks:
            total, bad = counts.get(quantity, (0, 0))
            mismatch = value != reference_value
            counts[quantity] = (total + 1, bad + mismatch)
            if mismatch and shown < 12:
                report('  update %d (n=%d) %s: rtl %s, model %s' % (u, want['n'], quantity, value,
                                                                   reference_value))
                shown += 1
    for quantity, (total, bad) in counts.items():
        report('  %-8s %6d compared, %d mismatches' % (quantity, total, bad))
        failures += bad

    # shadow increments, sat18 of the model's value (see the report on the 18-bit port)
    with open(os.path.join(folder, 'rtl_updates.txt')) as handle:
        words = [tuple(int(v) for v in line.split()) for line in handle if line.strip()]
    want_words = [(i, model.sat(re, 18), model.sat(im, 18))
                  for i, (re, im) in enumerate(expected['increments'])]
    clipped = sum(1 for (_, re, im), (mr, mi) in zip(want_words, expected['increments'])
                  if (re, im) != (mr, mi))
    bad = sum(1 for a, b in zip(words, want_words) if a != b) + abs(len(words) - len(want_words))
    report('  upd      %6d compared, %d mismatches (%d increments beyond 18 bits)' %
           (len(want_words), bad, clipped))
    if bad:
        report('    rtl   %s' % words)
        report('    model %s' % want_words)
    failures += bad

    summary = read_summary(os.path.join(folder, 'rtl_summary.txt'))
    expectations = [('updates', UPDATES), ('update_words', N), ('swaps', 1),
                    ('upd_interval', INTERVAL), ('idle_gated_edges', 0),
                    ('activity_after_abort', 0), ('protocol_errors', 0), ('busy_at_end', 0)]
    for key, value in expectations:
        if summary.get(key) != value:
            report('  summary %s: %s, expected %s' % (key, summary.get(key), value))
            failures += 1
    if not 0 < summary.get('upd_cycles', 0) < INTERVAL:
        report('  summary upd_cycles %s not below the interval' % summary.get('upd_cycles'))
        failures += 1
    if (summary.get('overflow_pulses', 0) > 0) != expected['cov_overflow']:
        report('  cov_overflow: rtl pulses %s, model %s' % (summary.get('overflow_pulses'),
                                                          expected['cov_overflow']))
        failures += 1
    report('  upd_interval %d, upd_cycles %d, block %d cycles, overflow pulses %d '
           '(model: %d saturating updates), accumulator wraps in the model %d' %
           (summary['upd_interval'], summary['upd_cycles'], summary['block_cycles'],
            summary['overflow_pulses'], saturating_updates, expected['acc_wraps']))
    low_d = sum(1 for step in reference if step['d'] < (1 << 16))
    report('  model: %d updates with d < 0.25, %d gains at the 18-bit limit' %
           (low_d, sum(1 for step in reference for kr, ki in step['k']
                       if max(abs(kr), abs(ki)) >= (1 << 17) - 1)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help='testbench executable')
    parser.add_argument('--build', required=True, help='folder for the case files')
    parser.add_argument('--m', type=int, default=3, choices=(2, 3, 4), help='taps M of the build')
    parser.add_argument('cases', nargs='*',
                        default=['nominal', 'overflow', 'extreme', 'small_delta', 'saturation', 'abort',
                                 'late_capture'])
    arguments = parser.parse_args()
    set_size(arguments.m)

    failures = 0
    for name in arguments.cases:
        folder = os.path.join(arguments.build, name)
        config, X, Q, F = make_case(name)
        write_inputs(folder, config, X, Q, F)
        for stale in ('rtl_trace.txt', 'rtl_updates.txt', 'rtl_summary.txt'):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        command = [arguments.sim, '+case=' + folder]
        if name == 'abort':
            command.append('+abort_after=700')
        # late_capture reads the capture port one cycle late, so the comparison must fail
        expect_failure = (name == 'late_capture')
        if expect_failure:
            command.append('+capture_delay=1')
        run = subprocess.run(command, capture_output=True, text=True)
        print('case %s (M=%d): L=%d s=%d delta=0x%04x glb=%s set=%s' %
              (name, M, config['L'], config['s'], config['delta'], config['glb'], 'AB'[config['set']]))
        if run.returncode != 0 or 'ERROR' in run.stdout:
            print(run.stdout[-2000:], run.stderr[-2000:])
            failures += 1
            continue
        try:
            case_failures = compare(folder, config, X, Q, F, print)
        except (OSError, ValueError, KeyError) as problem:
            print('  cannot compare: %s' % problem)
            case_failures = 1
        if expect_failure:
            print('  %s' % ('PASS (mismatches found, as they must be)' if case_failures
                            else 'FAIL (a late capture port went unnoticed)'))
            failures += case_failures == 0
        else:
            print('  %s' % ('PASS' if case_failures == 0 else 'FAIL (%d)' % case_failures))
            failures += case_failures
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
