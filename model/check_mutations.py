#!/usr/bin/env python3
"""Runs test_model.py against mutated copies of the model; every mutant must be caught."""

import os
import shutil
import subprocess
import sys
import tempfile

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))

MUTANTS = [
    ('rnd without the tie correction', 'return (v + (1 << (s - 1)) - (v < 0)) >> s',
     'return (v + (1 << (s - 1))) >> s'),
    ('sat upper limit one high', 'high = (1 << (w - 1)) - 1', 'high = (1 << (w - 1))'),
    ('x12 not saturated', 'x12r = sat(rnd(x_re, 4), 12)', 'x12r = rnd(x_re, 4)'),
    ('m2 rounded by 10 bits', 'm2 = rnd(x12r * x12r + x12i * x12i, 11)',
     'm2 = rnd(x12r * x12r + x12i * x12i, 10)'),
    ('lambda_int truncated', 'return (2 * numerator + denominator) // (2 * denominator)',
     'return numerator // denominator'),
    ('seed index from bits 15:10', 'index = (m >> 11) & 63', 'index = (m >> 10) & 63'),
    ('x12 products rounded by 5 bits', '(x_hist[m], taps[m][0], 6)', '(x_hist[m], taps[m][0], 5)'),
    ('e12 as ai - bi', 'sat(rnd(bi - ai, 4), 12)', 'sat(rnd(ai - bi, 4), 12)'),
    ('k shifted by p', '1 + p), 18)', 'p), 18)'),
    ('increment without conjugate', 'rnd(-wi, 10 + s)', 'rnd(wi, 10 + s)'),
    ('g_lb conjugated on one rail', 'glb_re * fi + glb_im * fr', 'glb_re * fi - glb_im * fr'),
    ('diagonal keeps its imaginary part', 'new_im = 0 if i == j else t_im + rnd(t_im, L)',
     'new_im = t_im + rnd(t_im, L)'),
    ('STATUS read keeps sticky bits', '            self.sticky = 0\n            return value',
     '            return value'),
]


def main():
    with open(os.path.join(MODEL_DIR, 'txdpd_model.py')) as handle:
        source = handle.read()
    survivors = 0
    with tempfile.TemporaryDirectory() as root:
        folder = os.path.join(root, 'model')
        os.mkdir(folder)
        os.symlink(os.path.join(MODEL_DIR, '..', 'tests'), os.path.join(root, 'tests'))
        for name in ('signals.py', 'test_model.py'):
            shutil.copy(os.path.join(MODEL_DIR, name), folder)
        for title, original, mutated in MUTANTS:
            if source.count(original) < 1:
                print('MISSING %s' % title)
                survivors += 1
                continue
            with open(os.path.join(folder, 'txdpd_model.py'), 'w') as handle:
                handle.write(source.replace(original, mutated))
            run = subprocess.run([sys.executable, 'test_model.py'], cwd=folder,
                                 capture_output=True, text=True)
            failed = [line.split()[1] for line in run.stdout.splitlines() if line.startswith('FAIL')]
            caught = run.returncode != 0 and failed
            survivors += not caught
            print('%-8s %-32s %s' % ('caught' if caught else 'SURVIVED', title, ' '.join(failed)))
    print('%d mutants, %d survived' % (len(MUTANTS), survivors))
    return 1 if survivors else 0


if __name__ == '__main__':
    sys.exit(main())
