#!/usr/bin/env python3
"""Estimator unit test: makes the capture files of each case, runs the testbench and compares every
update (g, d, y, p, err, k, w, P and the overflow pulses), the shadow increments and the shadow bank
and active bank after the block with the reference model."""

import argparse
import importlib
import inspect
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))

CASES_DIR = os.path.join(HERE, '..', '..', 'cases')
M = 3
REVISION = 'base'
FLOOR = None
model = signals = None


def load_model(folder, revision):
    """Imports the reference model of the revision under test."""
    global model, signals, REVISION, FLOOR
    sys.path.insert(0, os.path.abspath(folder))
    model = importlib.import_module('txdpd_model')
    signals = importlib.import_module('signals')
    REVISION = revision
    FLOOR = None
    # the ECO revision and those after it take the denominator floor
    if revision != 'base':
        if not hasattr(model, 'floor_denominator'):
            raise SystemExit('the model in %s has no denominator floor, which the %s revision has'
                             % (folder, revision))
        FLOOR = model.floor_denominator


def set_size(order):
    global M, N, T, UPDATES, INTERVAL
    M = order
    N = 4 * M + 1
    T = N * (N + 1) // 2
    UPDATES = 257 - M
    INTERVAL = model.UPDATE_INTERVAL[M]


def reference_block(X, Q, F, config, shadow):
    glb_re, glb_im = config['glb']
    options = {'floor': FLOOR} if FLOOR else {}
    return model.estimate_block(X, Q, F, M, config['L'], config['s'], config['delta'], glb_re, glb_im,
                                shadow, trace=True, **options)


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


def random_shadow(rng, magnitude):
    return [(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude)) for _ in range(N)]


def limit_shadow(rng):
    """Rails at and near both 16-bit limits, so that sat16(shadow + increment) clips."""
    values = [32767, -32768, 32700, -32700, 32000, -32000]
    return [(rng.choice(values), rng.choice(values)) for _ in range(N)]


def top_level_case(folder):
    """The block of a top-level case, with the arguments the model's Txdpd gave estimate_block."""
    gen_cases = importlib.import_module('gen_cases')
    generator = getattr(gen_cases, 'case_' + folder)
    calls = []
    original = model.estimate_block

    def recorder(*arguments, **options):
        calls.append(dict(inspect.signature(original).bind(*arguments, **options).arguments))
        return original(*arguments, **options)

    # The case is built at the M of this run, which is the design's M for the committed cases. The
    # cases of a later revision take M and the revision as arguments, the base's are patched.
    parameters = inspect.signature(generator).parameters
    design_txdpd = gen_cases.Txdpd
    model.estimate_block = recorder
    try:
        if 'M' in parameters:
            options = {'M': M}
            for revision in ('eco', 'metal'):
                if revision in parameters:
                    options[revision] = REVISION == revision
            bench = generator(**options)
        else:
            gen_cases.Txdpd = lambda: design_txdpd(M)
            bench = generator()
    finally:
        model.estimate_block = original
        gen_cases.Txdpd = design_txdpd
    if len(calls) != 1 or calls[0]['M'] != M:
        raise SystemExit('top-level case: %d blocks, needs one at M = %d' % (len(calls), M))
    call = calls[0]
    if call.get('floor') is not FLOOR:
        raise SystemExit('top-level case %s: its block does not take the floor of the %s revision'
                         % (folder, REVISION))
    # at the design's M the rebuilt case must be the committed one
    if M == model.DESIGN_M:
        with open(os.path.join(CASES_DIR, folder, 'status.hex')) as handle:
            committed = [line.strip().upper() for line in handle if line.strip()]
        rebuilt = ['%X%08X' % (last, word) for last, word in bench.model.status]
        if rebuilt != committed:
            raise SystemExit('top-level case %s: the model no longer gives its status.hex' % folder)
    config = dict(L=call['L'], s=call['s'], delta=call['delta'], glb=(call['glb_re'], call['glb_im']),
                  set=bench.model.last_set, shadow=list(call['shadow']))
    return config, list(call['X']), list(call['Q']), list(call['F'])


# L of the sweep cases step0 .. step7
SWEEP_L = [8, 9, 10, 11, 12, 10, 9, 8]


def make_case(name):
    """Returns the configuration and the capture set of a named case."""
    if name in ('top_estimate', 'top_estimate_overflow'):
        return top_level_case(name[4:])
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
    elif name in ['step%d' % s for s in range(8)]:
        # L and STEP swept, loop gains of other angles and sizes, a shadow bank far from identity
        s = int(name[4:])
        L = SWEEP_L[s]
        rng = random.Random(20 + s)
        channel = signals.Channel(gain=1.0 + 0.02 * s, phase_deg=-4.0 + s, loop_gain=0.6 + 0.15 * s,
                                  loop_deg=-170.0 + 45.0 * s)
        x = signals.band_limited(rng, 256, -16.0 + 2.0 * s)
        config = dict(L=L, s=s, delta=[0x0400, 0x1000, 0x2000, 0x0C00][s % 4], glb=channel.glb,
                      set=s % 2, shadow=random_shadow(rng, 24000))
    elif name == 'shadow_limits':
        rng = random.Random(30)
        channel = signals.Channel(loop_deg=-60.0, loop_gain=0.7)
        x = signals.band_limited(rng, 256, -8.0)
        config = dict(L=10, s=0, delta=0x1000, glb=channel.glb, set=1, shadow=limit_shadow(rng))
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
    with open(os.path.join(folder, 'shadow.hex'), 'w') as handle:
        handle.write(''.join('%08x\n' % to_word(re, im) for re, im in start_shadow(config)))


def start_shadow(config):
    return config.get('shadow') or model.identity_shadow(M)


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


def read_bank(path):
    bank = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ('shadow', 'entry', 'dc'):
                raise SystemExit('unparsed bank line: ' + line.strip())
            values = tuple(int(v) for v in fields[1:])
            if fields[0] == 'dc':
                bank[('dc', 0)] = values
            else:
                bank[(fields[0], values[0])] = values[1:]
    return bank


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            summary[key] = int(value)
    return summary


def compare(folder, config, X, Q, F, report):
    shadow = start_shadow(config)
    expected = reference_block(X, Q, F, config, shadow)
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

    # shadow bank, active entries and DC term after the swap
    got_bank = read_bank(os.path.join(folder, 'rtl_shadow.txt'))
    taps, dc = model.active_entries(expected['shadow'], M)
    want_bank = {('shadow', i): value for i, value in enumerate(expected['shadow'])}
    for m in range(M):
        for basis in range(2):
            want_bank[('entry', 2 * m + basis)] = taps[m][basis]
    want_bank[('dc', 0)] = dc
    clipped = sum(1 for (sr, si), (ir, ii) in zip(shadow, expected['increments'])
                  if model.sat(sr + ir, 16) != sr + ir or model.sat(si + ii, 16) != si + ii)
    bad = 0
    for key, value in want_bank.items():
        if got_bank.get(key) != value:
            if bad < 6:
                report('  %s %d: rtl %s, model %s' % (key[0], key[1], got_bank.get(key), value))
            bad += 1
    bad += len(set(got_bank) - set(want_bank))
    report('  bank     %6d compared, %d mismatches (%d rails clipped by sat16)' %
           (len(want_bank), bad, clipped))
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


CASES = (['nominal', 'overflow', 'extreme', 'small_delta', 'saturation', 'abort', 'late_capture',
          'top_estimate', 'top_estimate_overflow', 'shadow_limits']
         + ['step%d' % s for s in range(8)])


def run_case(label, command, name, folder, config, X, Q, F):
    """Runs one case on one simulator set-up and returns its failure count."""
    write_inputs(folder, config, X, Q, F)
    for stale in ('rtl_trace.txt', 'rtl_updates.txt', 'rtl_summary.txt', 'rtl_shadow.txt'):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    command = command + ['+case=' + folder]
    if name == 'abort':
        command.append('+abort_after=700')
    # late_capture reads the capture port one cycle late, so the comparison must fail
    expect_failure = (name == 'late_capture')
    if expect_failure:
        command.append('+capture_delay=1')
    run = subprocess.run(command, capture_output=True, text=True)
    print('case %s (M=%d, %s): L=%d s=%d delta=0x%04x glb=%s set=%s shadow=%s' %
          (name, M, label, config['L'], config['s'], config['delta'], config['glb'],
           'AB'[config['set']], 'identity' if start_shadow(config) == model.identity_shadow(M)
           else 'other'))
    if run.returncode != 0 or 'ERROR' in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return 1
    try:
        case_failures = compare(folder, config, X, Q, F, print)
    except (OSError, ValueError, KeyError) as problem:
        print('  cannot compare: %s' % problem)
        case_failures = 1
    if expect_failure:
        print('  %s' % ('PASS (mismatches found, as they must be)' if case_failures
                        else 'FAIL (a late capture port went unnoticed)'))
        return int(case_failures == 0)
    print('  %s' % ('PASS' if case_failures == 0 else 'FAIL (%d)' % case_failures))
    return case_failures


def main():
    global CASES_DIR
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help='testbench executable, zero initial state')
    parser.add_argument('--random-sim', help='testbench executable built with random initial state')
    parser.add_argument('--seeds', type=int, nargs='*', default=[1, 2],
                        help='seeds of the random initial state')
    parser.add_argument('--four-state-sim', help='four-state testbench, run with vvp')
    parser.add_argument('--four-state-cases', nargs='*',
                        default=['top_estimate', 'step3', 'shadow_limits'],
                        help='cases of the four-state run')
    parser.add_argument('--build', required=True, help='folder for the case files')
    parser.add_argument('--m', type=int, default=3, choices=(2, 3, 4), help='taps M of the build')
    parser.add_argument('--model', default=os.path.join(HERE, '..', '..', '..', 'model'),
                        help='folder of the reference model')
    parser.add_argument('--revision', default='base', choices=('base', 'eco', 'metal'),
                        help='revision of the RTL and model')
    parser.add_argument('--committed', default=CASES_DIR, help='folder of the committed top-level cases')
    parser.add_argument('cases', nargs='*', default=CASES)
    arguments = parser.parse_args()
    CASES_DIR = arguments.committed
    load_model(arguments.model, arguments.revision)
    set_size(arguments.m)

    setups = [('zero state', [arguments.sim], arguments.cases)]
    if arguments.random_sim:
        for seed in arguments.seeds:
            setups.append(('random state, seed %d' % seed,
                           [arguments.random_sim, '+verilator+rand+reset+2', '+verilator+seed+%d' % seed],
                           arguments.cases))
    if arguments.four_state_sim:
        cases = [name for name in arguments.four_state_cases if name in arguments.cases]
        setups.append(('four states', ['vvp', '-n', arguments.four_state_sim], cases))

    passed = failed = 0
    for name in arguments.cases:
        config, X, Q, F = make_case(name)
        for number, (label, command, cases) in enumerate(setups):
            if name not in cases:
                continue
            folder = os.path.join(arguments.build, 'setup%d' % number, name)
            if run_case(label, command, name, folder, config, X, Q, F):
                failed += 1
            else:
                passed += 1
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
