"""Bit-exact reference model of txdpd."""

CAPTURE_WORDS = 256

# memory depth of the built design
DESIGN_M = 2
ACC_BITS = 48


# integer helpers

def rnd(v, s):
    return (v + (1 << (s - 1)) - (v < 0)) >> s


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return min(max(v, low), high)


def wrap(v, w=ACC_BITS):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def to_signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def lambda_int(L):
    numerator = 1 << (18 + L)
    denominator = (1 << L) + 1
    return (2 * numerator + denominator) // (2 * denominator)


def unpack(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# forward path

def basis(x_re, x_im):
    x12r = sat(rnd(x_re, 4), 12)
    x12i = sat(rnd(x_im, 4), 12)
    m2 = rnd(x12r * x12r + x12i * x12i, 11)
    q12r = sat(rnd(x12r * m2, 12), 12)
    q12i = sat(rnd(x12i * m2, 12), 12)
    return x12r, x12i, m2, q12r, q12i


def pair_entries(a, b):
    ar, ai = a
    br, bi = b
    return (sat(rnd(ar + br, 4), 12), sat(rnd(bi - ai, 4), 12),
            sat(rnd(ai + bi, 4), 12), sat(rnd(ar - br, 4), 12))


def active_entries(shadow, M):
    """Active bank as ([(entries on x12, entries on q12) per tap], dc).

    Entries are (e11, e12, e21, e22) and dc is the Q2.14 pair (re, im).
    """
    taps = []
    for m in range(M):
        on_x = pair_entries(shadow[4 * m], shadow[4 * m + 2])
        on_q = pair_entries(shadow[4 * m + 1], shadow[4 * m + 3])
        taps.append((on_x, on_q))
    return taps, tuple(shadow[4 * M])


def filter_output(x_hist, q_hist, active, M):
    """x_hist[m] and q_hist[m] are (re, im) of x12 and q12 of sample n-m."""
    taps, dc = active
    sum_re = 2 * dc[0]
    sum_im = 2 * dc[1]
    for m in range(M):
        for u, entries, shift in ((x_hist[m], taps[m][0], 6), (q_hist[m], taps[m][1], 5)):
            ur, ui = u
            e11, e12, e21, e22 = entries
            sum_re += rnd(e11 * ur, shift) + rnd(e12 * ui, shift)
            sum_im += rnd(e21 * ur, shift) + rnd(e22 * ui, shift)
    assert sat(sum_re, 23) == sum_re and sat(sum_im, 23) == sum_im
    y_re = sat(sum_re, 16)
    y_im = sat(sum_im, 16)
    return y_re, y_im, y_re != sum_re or y_im != sum_im


def identity_shadow(M):
    shadow = [(0, 0)] * (4 * M + 1)
    shadow[0] = (1 << 14, 0)
    return shadow


# estimator

def reciprocal(d):
    a = abs(d)
    if a == 0:
        a = 1
    # |d| = 2^31 only for d = -2^31, which the 31-bit magnitude cannot hold
    a = min(a, (1 << 31) - 1)
    p = a.bit_length() - 1
    m = a >> (p - 17) if p >= 17 else a << (17 - p)
    index = (m >> 11) & 63
    divisor = 129 + 2 * index
    y = ((1 << 25) + divisor) // (2 * divisor)
    for _ in range(2):
        t = rnd(m * y, 17)
        y = rnd(y * ((1 << 18) - t), 17)
    y = min(y, (1 << 17) - 1)
    return (-y if d < 0 else y), p


def regressor(X, Q, n, M):
    phi = []
    for m in range(M):
        xr, xi = X[n - m]
        qr, qi = Q[n - m]
        x = (xr * 2, xi * 2)
        q = (qr * 4, qi * 4)
        phi += [x, q, (x[0], -x[1]), (q[0], -q[1])]
    phi.append((1 << 16, 0))
    return phi


def estimate_block(X, Q, F, M, L, s, delta, glb_re, glb_im, shadow, trace=False):
    N = 4 * M + 1
    delta = to_signed(delta, 16)
    lam = lambda_int(L)
    P = [[(0, 0)] * N for _ in range(N)]
    for i in range(N):
        P[i][i] = (delta << 12, 0)
    w = [(0, 0)] * N
    cov_overflow = False
    wraps = 0
    phi_overflow = 0
    steps = []

    def acc(v):
        nonlocal wraps
        wrapped = wrap(v)
        wraps += wrapped != v
        return wrapped

    for n in range(M - 1, CAPTURE_WORDS):
        phi = regressor(X, Q, n, M)
        phi_overflow += sum(1 for pr, pi in phi if sat(pr, 18) != pr or sat(pi, 18) != pi)

        # g = P*phi
        g = []
        for i in range(N):
            sum_re = sum_im = 0
            for j in range(N):
                if j >= i:
                    pr, pi = P[i][j]
                else:
                    pr, pi = P[j][i][0], -P[j][i][1]
                fr, fi = phi[j]
                sum_re += pr * fr - pi * fi
                sum_im += pr * fi + pi * fr
            g.append((sat(rnd(acc(sum_re), 18), 28), sat(rnd(acc(sum_im), 18), 28)))

        # denominator
        s_re = sum(pr * gr + pi * gi for (pr, pi), (gr, gi) in zip(phi, g))
        d = sat(lam + rnd(acc(s_re), 16), 32)

        # a priori error
        fr, fi = F[n]
        xr, xi = X[n]
        err_re = (xr << 25) - ((glb_re * fr - glb_im * fi) << 11)
        err_im = (xi << 25) - ((glb_re * fi + glb_im * fr) << 11)
        for (wr, wi), (pr, pi) in zip(w, phi):
            err_re -= wr * pr + wi * pi
            err_im -= wr * pi - wi * pr
        err = (sat(rnd(acc(err_re), 16), 28), sat(rnd(acc(err_im), 16), 28))

        # gain and weights
        y_signed, p = reciprocal(d)
        k = [(sat(rnd(acc(gr * y_signed), 1 + p), 18), sat(rnd(acc(gi * y_signed), 1 + p), 18))
             for gr, gi in g]
        er, ei = err
        w = [(sat(wr + rnd(acc(kr * er + ki * ei), 16), 28),
              sat(wi + rnd(acc(ki * er - kr * ei), 16), 28))
             for (wr, wi), (kr, ki) in zip(w, k)]

        # covariance write-back
        update_overflow = False
        for i in range(N):
            kr, ki = k[i]
            for j in range(i, N):
                gr, gi = g[j]
                pr, pi = P[i][j]
                t_re = pr - rnd(acc(kr * gr + ki * gi), 14)
                t_im = pi - rnd(acc(ki * gr - kr * gi), 14)
                new_re = t_re + rnd(t_re, L)
                new_im = 0 if i == j else t_im + rnd(t_im, L)
                if sat(new_re, 28) != new_re or sat(new_im, 28) != new_im:
                    update_overflow = True
                P[i][j] = (sat(new_re, 28), sat(new_im, 28))
        cov_overflow |= update_overflow

        if trace:
            steps.append({'n': n, 'phi': phi, 'g': g, 'd': d, 'y': abs(y_signed), 'y_signed': y_signed,
                          'p': p, 'k': k, 'err': err, 'w': list(w), 'cov_sat': update_overflow,
                          'P': [P[i][j] for i in range(N) for j in range(i, N)]})

    # correction
    increments = [(rnd(wr, 10 + s), rnd(-wi, 10 + s)) for wr, wi in w]
    new_shadow = [(sat(sr + ir, 16), sat(si + ii, 16))
                  for (sr, si), (ir, ii) in zip(shadow, increments)]
    result = {'shadow': new_shadow, 'w': w, 'increments': increments,
              'cov_overflow': cov_overflow, 'acc_wraps': wraps, 'phi_overflow': phi_overflow}
    if trace:
        result['trace'] = steps
    return result


# transaction-level model of the block in manual mode

REG_CAP = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_SWAP = 0x03
REG_LAMBDA_SHIFT = 0x04
REG_STEP = 0x05
REG_DELTA = 0x06
REG_SETTLE = 0x07
REG_LB_DELAY = 0x08
REG_GLB_RE = 0x09
REG_GLB_IM = 0x0A
REG_BLOCKS = 0x0B
REG_UPD_INTERVAL = 0x0C
REG_UPD_CYCLES = 0x0D
REG_COEF = 0x40

FW_DROP = 1 << 8
COV_OVF = 1 << 9
RB_OVF = 1 << 10
STALE = 1 << 11
CMD_ERR = 1 << 12
ABORTED = 1 << 13

UPDATE_INTERVAL = {2: 122, 3: 256, 4: 438}


def reg_write(address, value):
    return (1 << 28) | ((address & 0xFF) << 16) | (value & 0xFFFF)


def reg_read(address):
    return (2 << 28) | ((address & 0xFF) << 16)


def capture_read(set_index, memory, first, count):
    return (3 << 28) | (set_index << 27) | (memory << 25) | ((first & 0xFF) << 8) | ((count - 1) & 0xFF)


class ModelError(Exception):
    pass


class Txdpd:
    """Manual-mode model that records the stimulus and the expected streams.

    A block runs to completion at its ESTIMATE command, so the next step after
    it must be a wait, and a capture must have seen its 256 samples before the
    next wait. Each sample's loopback value is handed in with loopback().
    """

    def __init__(self, M=DESIGN_M):
        self.M = M
        self.N = 4 * M + 1
        self.regs = {REG_CTRL: 0, REG_LAMBDA_SHIFT: 8, REG_STEP: 2, REG_DELTA: 0x1000,
                     REG_SETTLE: 64, REG_LB_DELAY: 0, REG_GLB_RE: 0x4000, REG_GLB_IM: 0,
                     REG_BLOCKS: 0, REG_UPD_INTERVAL: 0}
        self.shadow = identity_shadow(M)
        self.active_sets = [active_entries(self.shadow, M)]
        self.x_hist = [(0, 0)] * M
        self.q_hist = [(0, 0)] * M
        self.sets = [None, None]
        self.fresh = [False, False]
        self.last_set = 0
        self.captured_any = False
        self.capture = None
        self.block_open = False
        self.sticky = 0
        self.hold = False
        self.stim = []
        self.outputs = []
        self.loopback_values = []
        self.status = []
        self.poll_sticky = []
        self.history = []
        self.swap_steps = []
        self.firmware_swaps = []
        self.blocks = []
        self.lb_due = False
        self.settling = False
        self.requests = []
        self.recent_reads = {}

    # stimulus steps

    def _step(self, kind, data=0):
        if self.block_open and kind != 3:
            raise ModelError('a block must be followed by a wait')
        if self.lb_due:
            raise ModelError('loopback value missing')
        self.stim.append((kind, data & 0xFFFFFFFF))

    def sample(self, x_re, x_im):
        self._step(0, pack(x_re, x_im))
        x12r, x12i, _, q12r, q12i = basis(x_re, x_im)
        self.x_hist = [(x12r, x12i)] + self.x_hist[:-1]
        self.q_hist = [(q12r, q12i)] + self.q_hist[:-1]
        y_re, y_im, _ = filter_output(self.x_hist, self.q_hist, self.active_sets[-1], self.M)
        self.outputs.append(pack(y_re, y_im))
        self.history.append((len(self.stim) - 1, list(self.x_hist), list(self.q_hist),
                             len(self.active_sets) - 1))
        if self.capture is not None:
            target = self.sets[self.capture]
            target['X'].append((x_re, x_im))
            target['Q'].append((q12r << 4, q12i << 4))
        self.lb_due = True
        return y_re, y_im

    def loopback(self, f_re, f_im):
        if not self.lb_due:
            raise ModelError('loopback value without a sample')
        self.lb_due = False
        self.loopback_values.append(pack(f_re, f_im))
        if self.capture is not None:
            target = self.sets[self.capture]
            target['F'].append((to_signed(f_re, 16), to_signed(f_im, 16)))
            if len(target['F']) == CAPTURE_WORDS:
                self.fresh[self.capture] = True
                self.last_set = self.capture
                self.captured_any = True
                self.capture = None
                self.settling = True

    def idle(self, cycles=1):
        for _ in range(cycles):
            self._step(2)

    def wait(self):
        if self.lb_due:
            raise ModelError('loopback value missing')
        if self.capture is not None:
            raise ModelError('capture incomplete at a wait')
        self.stim.append((3, 0))
        self.block_open = False
        self.settling = False
        self.requests = []
        self.recent_reads = {}
        self.poll_sticky.append(self.sticky)
        self.sticky = 0

    def command(self, word):
        self._step(1, word)
        step = len(self.stim) - 1
        opcode = (word >> 28) & 0xF
        sticky_before = self.sticky
        if opcode == 1:
            address = (word >> 16) & 0xFF
            if step - self.recent_reads.get(address, -100) < 16:
                raise ModelError('write of register 0x%02X too soon after its read' % address)
            self._write(address, word & 0xFFFF)
        elif opcode == 2:
            address = (word >> 16) & 0xFF
            self._request(step, 1)
            self.recent_reads[address] = step
            self.status.append((1, (address << 24) | self._read(address)))
        elif opcode == 3 and ((word >> 25) & 3) != 3:
            count = (word & 0xFF) + 1
            self._request(step, count)
            self._capture_read((word >> 27) & 1, (word >> 25) & 3, (word >> 8) & 0xFF, count)
        else:
            self.sticky |= CMD_ERR
        if self.sticky & ~sticky_before and step - self.recent_reads.get(REG_STATUS, -100) < 16:
            raise ModelError('sticky event too soon after a STATUS read')

    def _request(self, step, words):
        # The readback engine's speed is the RTL's own, so requests are kept
        # far enough apart that its queue of four never fills.
        if any(count > 1 for _, count in self.requests):
            raise ModelError('readback request after a capture read needs a wait between')
        recent = [s for s, _ in self.requests if step - s < 16]
        if len(recent) >= 4:
            raise ModelError('more than four readback requests within 16 steps')
        self.requests.append((step, words))

    def write(self, address, value):
        self.command(reg_write(address, value))

    def read(self, address):
        self.command(reg_read(address))

    # register file

    def _status_value(self):
        value = self.hold << 6
        if self.capture is not None:
            value |= 1
        value |= self.last_set << 3
        value |= self.fresh[0] << 4
        value |= self.fresh[1] << 5
        return value | self.sticky

    def _read(self, address):
        if address == REG_CAP:
            return 0xD100 | self.M
        if address == REG_STATUS:
            if self.capture is not None or self.settling:
                raise ModelError('STATUS read during a capture is not deterministic here')
            value = self._status_value()
            self.sticky = 0
            return value
        if address == REG_CTRL:
            return self.regs[REG_CTRL] & 1
        if address == REG_UPD_CYCLES and self.blocks:
            raise ModelError('UPD_CYCLES depends on the schedule of the RTL')
        if address in self.regs:
            return self.regs[address] & 0xFFFF
        if REG_COEF <= address < REG_COEF + 2 * self.N:
            i, part = divmod(address - REG_COEF, 2)
            return self.shadow[i][part] & 0xFFFF
        return 0

    def _abort(self):
        if self.settling:
            raise ModelError('firmware write or swap while the capture may still be running')
        if self.capture is not None:
            self.sticky |= ABORTED
            self.sets[self.capture] = None
            self.capture = None

    def _swap(self, firmware):
        self.active_sets.append(active_entries(self.shadow, self.M))
        self.swap_steps.append(len(self.stim) - 1)
        self.firmware_swaps.append(firmware)
        self.fresh = [False, False]

    def _write(self, address, value):
        if address == REG_CTRL:
            if value & 1:
                raise ModelError('LOOP is not modelled')
            if value & 2 and value & 4:
                raise ModelError('CAPTURE with ESTIMATE in one write is not modelled')
            self.regs[REG_CTRL] = value & 1
            if self.hold:
                return
            if value & 6 and self.settling:
                raise ModelError('CAPTURE or ESTIMATE before the capture is known to be complete')
            if value & 2 and self.capture is None:
                target = 1 - self.last_set if self.captured_any else 0
                self.sets[target] = {'X': [], 'Q': [], 'F': []}
                self.fresh[target] = False
                self.capture = target
            if value & 4:
                if self.capture is not None:
                    raise ModelError('ESTIMATE during a capture is not modelled')
                if self.fresh[self.last_set]:
                    self._estimate(self.sets[self.last_set])
                else:
                    self.sticky |= STALE
        elif address == REG_SWAP:
            self._abort()
            self._swap(True)
            self.hold = False
        elif address == REG_LAMBDA_SHIFT:
            self.regs[address] = min(max(value, 8), 12)
        elif address == REG_STEP:
            self.regs[address] = value & 7
        elif address == REG_LB_DELAY:
            if self.capture is not None:
                raise ModelError('LB_DELAY written during a capture')
            self.regs[address] = value & 0x3FF
        elif address in (REG_DELTA, REG_SETTLE, REG_GLB_RE, REG_GLB_IM):
            self.regs[address] = value & 0xFFFF
        elif REG_COEF <= address < REG_COEF + 2 * self.N:
            self._abort()
            self.hold = True
            i, part = divmod(address - REG_COEF, 2)
            coefficient = list(self.shadow[i])
            coefficient[part] = to_signed(value, 16)
            self.shadow[i] = tuple(coefficient)

    def _estimate(self, captured):
        result = estimate_block(captured['X'], captured['Q'], captured['F'], self.M,
                                self.regs[REG_LAMBDA_SHIFT], self.regs[REG_STEP],
                                self.regs[REG_DELTA], to_signed(self.regs[REG_GLB_RE], 16),
                                to_signed(self.regs[REG_GLB_IM], 16), self.shadow, trace=True)
        self.blocks.append(result)
        self.shadow = result['shadow']
        if result['cov_overflow']:
            self.sticky |= COV_OVF
        self._swap(False)
        self.regs[REG_BLOCKS] = (self.regs[REG_BLOCKS] + 1) & 0xFFFF
        self.regs[REG_UPD_INTERVAL] = UPDATE_INTERVAL[self.M]
        self.block_open = True

    def _capture_read(self, set_index, memory, first, count):
        captured = self.sets[set_index]
        if self.settling or self.capture == set_index:
            raise ModelError('capture read of a set that is being captured')
        key = 'XQF'[memory]
        if captured is None or len(captured[key]) < CAPTURE_WORDS:
            raise ModelError('capture read of a set that holds no complete capture')
        for position in range(count):
            re, im = captured[key][(first + position) % CAPTURE_WORDS]
            self.status.append((position == count - 1, pack(re, im)))

    def run(self, stim, loopback_values):
        """Replays stim.hex steps, as (kind, data), with the lb.hex values."""
        values = iter(loopback_values)
        for kind, data in stim:
            if kind == 0:
                self.sample(*unpack(data))
                self.loopback(*unpack(next(values)))
            elif kind == 1:
                self.command(data)
            elif kind == 2:
                self.idle()
            elif kind == 3:
                self.wait()
            else:
                raise ModelError('unknown step kind %d' % kind)

    # outputs for the testbench

    def alternative_outputs(self, window=16):
        """Per sample, the output with the set on the other side of a swap
        that lies within window stimulus steps, else the expected output."""
        alternatives = []
        for expected, (position, x_hist, q_hist, set_index) in zip(self.outputs, self.history):
            waits_between = lambda a, b: any(self.stim[k][0] == 3 for k in range(min(a, b), max(a, b)))
            near = [number for number, step in enumerate(self.swap_steps)
                    if self.firmware_swaps[number] and abs(step - position) <= window
                    and not waits_between(step, position)]
            if not near:
                alternatives.append(expected)
                continue
            if len(near) > 1:
                raise ModelError('two swaps within the window of one sample')
            number = near[0]
            other = number + 1 if self.swap_steps[number] > position else number
            y_re, y_im, _ = filter_output(x_hist, q_hist, self.active_sets[other], self.M)
            alternatives.append(pack(y_re, y_im))
        return alternatives
