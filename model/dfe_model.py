from dataclasses import dataclass

BLIND = 0
DECISION_DIRECTED = 1

CURSOR = {4: 12, 3: 11}
GAMMA = (8396, 9472, 9740, 9808)
FEEDBACK_TAPS = 8
POWER_RESET = (1 << 24) - 1

ADDR_CTRL = 0x0
ADDR_STEP = 0x1
ADDR_THRESH = 0x2
ADDR_STATUS = 0x8
ADDR_POWER = 0x9

CTRL_RESET = 0x0000
STEP_RESET = 0x0022
THRESH_RESET = 0x0300


# words of every lane as (kind, position), w for a direct tap and v for a conjugate tap
def tap_map(lanes):
    direct = lambda first, count: [("w", p) for p in range(first, first + count)]
    conjugate = lambda first, count: [("v", p) for p in range(first, first + count)]
    if lanes == 4:
        return [
            direct(0, 8),
            direct(8, 4) + conjugate(8, 4),
            direct(12, 4) + conjugate(12, 4),
            direct(16, 8),
        ]
    if lanes == 3:
        return [
            direct(0, 8),
            direct(8, 4) + conjugate(8, 4),
            direct(12, 6) + conjugate(12, 2),
        ]
    raise ValueError(f"LANES must be 3 or 4, not {lanes}")


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bits_per_axis(qam):
    return qam + 2


# decision index, decision values in Q2.14 and Q1.9, DD and MMA errors of one part
def slice_part(z, qam):
    b = bits_per_axis(qam)
    k = z >> (15 - b)
    k = max(-(1 << (b - 1)), min((1 << (b - 1)) - 1, k))
    level = 2 * k + 1
    decision = level << (14 - b)
    feedback = level << (9 - b)
    e_dd = z - decision
    q = (z * z) >> 14
    e_mma = (z * (q - GAMMA[qam])) >> 14
    return k, decision, feedback, e_dd, e_mma


# sign and exponent of one error part, None when the part is zero
def quantize(error):
    if error == 0:
        return None
    magnitude = -error if error < 0 else error
    exponent = max(0, min(14, 14 - (magnitude.bit_length() - 1)))
    return (-1 if error < 0 else 1, exponent)


def step_terms(error, mu):
    terms = []
    for part in error:
        if part is None:
            terms.append(None)
        else:
            sign, exponent = part
            terms.append((sign < 0, mu + exponent))
    return terms


def term(r, step):
    if step is None:
        return 0
    negate, shift = step
    value = r >> shift
    return -value if negate else value


def direct_delta(rr, ri, step_re, step_im):
    return (-(term(rr, step_re) + term(ri, step_im)),
            term(ri, step_re) - term(rr, step_im))


def conjugate_delta(rr, ri, step_re, step_im):
    return (term(ri, step_im) - term(rr, step_re),
            -(term(rr, step_im) + term(ri, step_re)))


@dataclass
class Settings:
    qam: int = 0
    freeze: bool = False
    blind: bool = False
    mu_ffe: int = 2
    mu_fbe: int = 2
    thresh: int = THRESH_RESET


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.step = STEP_RESET
        self.thresh = THRESH_RESET

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.ctrl = data & 0x000F
        elif addr == ADDR_STEP:
            self.step = data & 0x00FF
        elif addr == ADDR_THRESH:
            self.thresh = data & 0xFFFF

    def read(self, addr, core):
        if addr == ADDR_CTRL:
            return self.ctrl
        if addr == ADDR_STEP:
            return self.step
        if addr == ADDR_THRESH:
            return self.thresh
        if addr == ADDR_STATUS:
            return core.status()
        if addr == ADDR_POWER:
            return core.power >> 8
        return 0

    def settings(self):
        return Settings(
            qam=self.ctrl & 3,
            freeze=bool(self.ctrl & 4),
            blind=bool(self.ctrl & 8),
            mu_ffe=self.step & 15,
            mu_fbe=(self.step >> 4) & 15,
            thresh=self.thresh,
        )


@dataclass
class Symbol:
    z: tuple
    index: tuple
    error_out: tuple

    def word(self):
        z_re, z_im = self.z
        k_re, k_im = self.index
        err_re, err_im = self.error_out
        value = to_unsigned(z_re, 16)
        value = (value << 16) | to_unsigned(z_im, 16)
        value = (value << 5) | to_unsigned(k_re, 5)
        value = (value << 5) | to_unsigned(k_im, 5)
        value = (value << 12) | to_unsigned(err_re, 12)
        value = (value << 12) | to_unsigned(err_im, 12)
        return value


@dataclass
class Counters:
    z_saturated: int = 0
    error_saturated: int = 0
    coefficient_saturated: int = 0
    largest_coefficient: int = 0


class Core:
    def __init__(self, lanes=4):
        self.words = [word for lane in tap_map(lanes) for word in lane]
        self.direct_count = sum(1 for kind, _ in self.words if kind == "w")
        self.conjugate_positions = [p for kind, p in self.words if kind == "v"]
        self.cursor = CURSOR[lanes]
        self.reset()

    def reset(self):
        n = self.direct_count
        self.w_re = [0] * n
        self.w_im = [0] * n
        self.w_re[self.cursor] = 1 << 18
        self.v_re = [0] * n
        self.v_im = [0] * n
        self.b_re = [0] * (FEEDBACK_TAPS + 1)
        self.b_im = [0] * (FEEDBACK_TAPS + 1)
        self.c_re = [0] * (FEEDBACK_TAPS + 1)
        self.c_im = [0] * (FEEDBACK_TAPS + 1)

        # samples S(0) .. S(n+3), the last four only feed the updates
        self.line_re = [0] * (n + 4)
        self.line_im = [0] * (n + 4)

        self.slot = 0
        self.pending = None
        self.power = POWER_RESET
        self.mode = [BLIND]
        self.errors = []
        self.decisions_re = []
        self.decisions_im = []
        self.counters = Counters()

    # readback

    # the overflow flag stays clear because the cases never overfill the FIFO
    def status(self):
        dd = 1 if self.mode[-1] == DECISION_DIRECTED else 0
        return dd | 0x4

    # one run slot

    def run_slot(self, sample_even, sample_odd, settings):
        m = self.slot
        self.line_re = [sample_odd[0], sample_even[0]] + self.line_re[:-2]
        self.line_im = [sample_odd[1], sample_even[1]] + self.line_im[:-2]

        f_re, f_im = self.ffe_sum()

        # symbol m - 1, whose lane sum was formed in the previous slot
        symbol = None
        if self.pending is not None:
            symbol = self.slice(m - 1, self.pending, settings)
            self.update_feedback(m, settings)

        self.update_ffe(m, settings)

        self.pending = (f_re, f_im)
        self.slot = m + 1
        return symbol

    # equalizer output

    def ffe_sum(self):
        sr, si = self.line_re, self.line_im
        acc_re = 0
        acc_im = 0
        for kind, p in self.words:
            if kind == "w":
                cr, ci = self.w_re[p], self.w_im[p]
                acc_re += cr * sr[p] - ci * si[p]
                acc_im += cr * si[p] + ci * sr[p]
            else:
                cr, ci = self.v_re[p], self.v_im[p]
                acc_re += cr * sr[p] + ci * si[p]
                acc_im += ci * sr[p] - cr * si[p]
        return acc_re, acc_im

    def feedback_products(self, n, k):
        if n - k < 0:
            return 0, 0
        dr = self.decisions_re[n - k]
        di = self.decisions_im[n - k]
        br, bi = self.b_re[k], self.b_im[k]
        cr, ci = self.c_re[k], self.c_im[k]
        re = (br * dr - bi * di) + (cr * dr + ci * di)
        im = (br * di + bi * dr) + (ci * dr - cr * di)
        return re, im

    # slicer, errors, power and mode

    def slice(self, n, ffe, settings):
        g_re = ffe[0]
        g_im = ffe[1]
        for k in range(2, FEEDBACK_TAPS + 1):
            re, im = self.feedback_products(n, k)
            g_re += re
            g_im += im
        h_re, h_im = self.feedback_products(n, 1)

        z = []
        for g, h in ((g_re, h_re), (g_im, h_im)):
            total = (g >> 13) + (h >> 13)
            value = sat(total, 16)
            if value != total:
                self.counters.z_saturated += 1
            z.append(value)

        k_re, _, d_re, edd_re, emma_re = slice_part(z[0], settings.qam)
        k_im, _, d_im, edd_im, emma_im = slice_part(z[1], settings.qam)
        self.decisions_re.append(d_re)
        self.decisions_im.append(d_im)

        self.track_power(n, edd_re, edd_im, settings)

        if self.mode[n] == DECISION_DIRECTED:
            self.errors.append((quantize(edd_re), quantize(edd_im)))
        else:
            self.errors.append((quantize(emma_re), quantize(emma_im)))

        error_out = (sat(edd_re >> 3, 12), sat(edd_im >> 3, 12))
        if error_out != (edd_re >> 3, edd_im >> 3):
            self.counters.error_saturated += 1
        return Symbol((z[0], z[1]), (k_re, k_im), error_out)

    def track_power(self, n, edd_re, edd_im, settings):
        if settings.blind:
            self.power = POWER_RESET
            self.mode.append(BLIND)
            return

        pw = min((edd_re * edd_re + edd_im * edd_im) >> 14, 65535)
        self.power = self.power + (((pw << 8) - self.power) >> 8)

        mode = self.mode[n]
        if mode == BLIND and self.power < settings.thresh << 8:
            mode = DECISION_DIRECTED
        elif mode == DECISION_DIRECTED and self.power >= settings.thresh << 9:
            mode = BLIND
        self.mode.append(mode)

    # coefficient updates

    def apply(self, value, delta):
        wide = value + delta
        narrow = sat(wide, 20)
        if narrow != wide:
            self.counters.coefficient_saturated += 1
        magnitude = -narrow if narrow < 0 else narrow
        if magnitude > self.counters.largest_coefficient:
            self.counters.largest_coefficient = magnitude
        return narrow

    def update_ffe(self, m, settings):
        n = m - 2
        if n < 0:
            return
        blind = self.mode[n] == BLIND
        step_re, step_im = step_terms(self.errors[n], settings.mu_ffe)

        # S_{n}(p) of symbol n = m - 2 is S_m(p + 4)
        sr, si = self.line_re, self.line_im

        if not settings.freeze:
            for p in range(self.direct_count):
                delta_re, delta_im = direct_delta(sr[p + 4], si[p + 4], step_re, step_im)
                self.w_re[p] = self.apply(self.w_re[p], delta_re)
                self.w_im[p] = self.apply(self.w_im[p], delta_im)

        for p in self.conjugate_positions:
            if blind:
                self.v_re[p] = 0
                self.v_im[p] = 0
            elif not settings.freeze:
                delta_re, delta_im = conjugate_delta(sr[p + 4], si[p + 4], step_re, step_im)
                self.v_re[p] = self.apply(self.v_re[p], delta_re)
                self.v_im[p] = self.apply(self.v_im[p], delta_im)

    def update_feedback(self, m, settings):
        n = m - 3
        if n < 0:
            return
        if self.mode[n] == BLIND:
            for k in range(1, FEEDBACK_TAPS + 1):
                self.b_re[k] = self.b_im[k] = 0
                self.c_re[k] = self.c_im[k] = 0
            return
        if settings.freeze:
            return
        step_re, step_im = step_terms(self.errors[n], settings.mu_fbe)
        for k in range(1, FEEDBACK_TAPS + 1):
            if n - k < 0:
                rr = ri = 0
            else:
                rr, ri = self.decisions_re[n - k], self.decisions_im[n - k]
            delta_re, delta_im = direct_delta(rr, ri, step_re, step_im)
            self.b_re[k] = self.apply(self.b_re[k], delta_re)
            self.b_im[k] = self.apply(self.b_im[k], delta_im)
            delta_re, delta_im = conjugate_delta(rr, ri, step_re, step_im)
            self.c_re[k] = self.apply(self.c_re[k], delta_re)
            self.c_im[k] = self.apply(self.c_im[k], delta_im)


@dataclass
class Event:
    pair: int
    kind: int
    addr: int = 0
    data: int = 0

    WRITE = 1
    READ = 2
    CFG_RESET = 3

    def word(self):
        return (self.pair << 24) | (self.kind << 20) | (self.addr << 16) | (self.data & 0xFFFF)


@dataclass
class Run:
    symbols: list
    events: list
    power: list
    status: list
    modes: list
    settings: list
    registers: RegisterFile
    counters: Counters


# runs the core from its reset state over every whole pair and fills in the data of
# every read; power[m] and status[m] are the readback after slot m - 1, which a read
# before pair m sees, modes[n] is the mode of symbol n and settings[m] those of slot m
def run(samples, events=(), lanes=4, registers=None):
    registers = registers if registers is not None else RegisterFile()
    core = Core(lanes)
    pending = sorted(events, key=lambda event: event.pair)
    filled = []
    symbols = []
    power = []
    status = []
    settings = []
    position = 0

    pairs = len(samples) // 2
    if pending and pending[-1].pair >= pairs:
        raise ValueError("events past the last pair")

    for m in range(pairs):
        power.append(core.power >> 8)
        status.append(core.status())
        while position < len(pending) and pending[position].pair == m:
            event = pending[position]
            position += 1
            if event.kind == Event.WRITE:
                registers.write(event.addr, event.data)
                filled.append(event)
            elif event.kind == Event.READ:
                filled.append(Event(m, Event.READ, event.addr, registers.read(event.addr, core)))
            elif event.kind == Event.CFG_RESET:
                registers.reset()
                filled.append(event)
            else:
                raise ValueError(f"unknown event kind {event.kind}")
        settings.append(registers.settings())
        symbol = core.run_slot(samples[2 * m], samples[2 * m + 1], settings[-1])
        if symbol is not None:
            symbols.append(symbol)

    power.append(core.power >> 8)
    status.append(core.status())
    modes = core.mode[:len(symbols) + 1]
    return Run(symbols, filled, power, status, modes, settings, registers, core.counters)
