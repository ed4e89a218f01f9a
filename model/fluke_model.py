# Fluke-QRD reference model

import copy
import math
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

SAMPLES = 128
TAPS = 4
TERMS = 4
COLUMNS = TAPS * TERMS
FIRST_ROW = TAPS - 1
DIAGONAL_MAX = 2**23 - 1
ONE = 2**16
COEFFICIENT_ONE = 2**12

CAUSE_SMALL_DIAGONAL = 1
CAUSE_NO_ENERGY = 2
CAUSE_SATURATION = 4

CTRL_DPD_EN = 2
CTRL_PIM_EN = 4


# Rounding and saturation

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def at_limit(value, width):
    return value == -(1 << (width - 1)) or value == (1 << (width - 1)) - 1


# Limit counters
# Each counts the values that a saturation or clamp changed, by place and sign. They only
# watch the arithmetic, so the cases can show which limits they reach.
LIMITS = Counter()


def watch(value, width, place):
    if value > (1 << (width - 1)) - 1:
        LIMITS[place + " positive"] += 1
    elif value < -(1 << (width - 1)):
        LIMITS[place + " negative"] += 1
    return value


def watch_diagonal(value, place):
    if value > DIAGONAL_MAX:
        LIMITS[place] += 1
    return value


# Tables

def seed_table():
    table = [0] * 128
    for index in range(32, 128):
        table[index] = round(2**16 / math.sqrt((index + 0.5) / 128))
    return table


def atan_table():
    return [round(math.atan(2.0**-i) * 2**17 / math.pi) for i in range(16)]


SEED = seed_table()
ATAN = atan_table()


# NCO phasor

def phasor(phase):
    theta = (phase & 0xFFFFFFFF) >> 14
    quadrant = theta >> 16
    x, y, z = 39797, 0, theta & 0xFFFF
    for i in range(16):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * ATAN[i]
    if quadrant == 0:
        return (x, y)
    if quadrant == 1:
        return (-y, x)
    if quadrant == 2:
        return (-x, -y)
    return (y, -x)


# Row terms

def dpd_terms(sample):
    y_i, y_q = sample
    magnitude = rnd(y_i * y_i + y_q * y_q, 15)
    terms = [(4 * y_i, 4 * y_q)]
    for _ in range(TERMS - 1):
        t_i, t_q = terms[-1]
        terms.append((sat(rnd(t_i * magnitude, 14), 24), sat(rnd(t_q * magnitude, 14), 24)))
    return terms


def pim_term(basis, rotation):
    b_i, b_q = basis
    p_i, p_q = rotation
    return (sat(watch(rnd(b_i * p_i - b_q * p_q, 14), 24, "pim term"), 24),
            sat(watch(rnd(b_i * p_q + b_q * p_i, 14), 24, "pim term"), 24))


def prod(weight, entry):
    w_i, w_q = weight
    x_i, x_q = entry
    return (rnd(w_i * x_i - w_q * x_q, 12), rnd(w_i * x_q + w_q * x_i, 12))


def rebuild_target(residual, entries, held):
    d_i = 4 * residual[0]
    d_q = 4 * residual[1]
    for weight, entry in zip(held, entries):
        part_i, part_q = prod(weight, entry)
        d_i += part_i
        d_q += part_q
    return (sat(d_i, 24), sat(d_q, 24))


def dpd_rows(capture):
    terms = [dpd_terms(sample) for sample in capture.obs]
    rows = []
    for n in range(FIRST_ROW, SAMPLES):
        row = [terms[n - k][p] for k in range(TAPS) for p in range(TERMS)]
        row.append((4 * capture.act[n][0], 4 * capture.act[n][1]))
        rows.append(row)
    return rows


def pim_entries(capture):
    rotations = [phasor(phase) for phase in capture.phase]
    terms = [[pim_term(capture.basis[m][n], rotations[n]) for m in range(TERMS)] for n in range(SAMPLES)]
    return [[terms[n - k][m] for k in range(TAPS) for m in range(TERMS)] for n in range(FIRST_ROW, SAMPLES)]


def pim_rows(capture, held):
    rows = []
    for n, entries in zip(range(FIRST_ROW, SAMPLES), pim_entries(capture)):
        rows.append(entries + [rebuild_target(capture.res[n], entries, held)])
    return rows


# Reciprocal square root and boundary cell

def rsqrt(t, seed=None):
    """Return (y1, k, tn) for t > 0, where 1/sqrt(t) is about y1 * 2**(k - 40)."""
    table = SEED if seed is None else seed
    k = (48 - t.bit_length()) // 2
    normalized = t << (2 * k)
    y0 = table[normalized >> 41]
    a = rnd(y0 * y0, 16)
    b = rnd((normalized >> 24) * a, 24)
    y1 = rnd(y0 * (3 * 2**16 - b), 17)
    return y1, k, normalized


def boundary(r, x, seed=None):
    x_i, x_q = x
    t = r * r + x_i * x_i + x_q * x_q
    if t == 0:
        return ONE, (0, 0), 0
    y1, k, normalized = rsqrt(t, seed)
    c = sat(rnd(r * y1, 24 - k), 18)
    s = (sat(rnd(x_i * y1, 24 - k), 18), sat(rnd(x_q * y1, 24 - k), 18))
    r_new = min(watch_diagonal(rnd((normalized >> 24) * y1, 16 + k), "boundary diagonal"), DIAGONAL_MAX)
    return c, s, r_new


def internal(c, s, word, x):
    s_i, s_q = s
    r_i, r_q = word
    x_i, x_q = x
    word_new = (sat(watch(rnd(c * r_i + s_i * x_i + s_q * x_q, 16), 24, "rotated R"), 24),
                sat(watch(rnd(c * r_q + s_i * x_q - s_q * x_i, 16), 24, "rotated R"), 24))
    x_new = (sat(watch(rnd(c * x_i - s_i * r_i + s_q * r_q, 16), 24, "rotated x"), 24),
             sat(watch(rnd(c * x_q - s_i * r_q - s_q * r_i, 16), 24, "rotated x"), 24))
    return word_new, x_new


def divide(a, r, seed=None):
    """Return (w, saturated) for a / r in the coefficient format."""
    if r == 0:
        return (0, 0), False
    y1, k, _ = rsqrt(r * r, seed)
    w = (sat(watch(rnd(a[0] * y1, 28 - k), 18, "coefficient"), 18),
         sat(watch(rnd(a[1] * y1, 28 - k), 18, "coefficient"), 18))
    return w, at_limit(w[0], 18) or at_limit(w[1], 18)


# Forgetting factor

def forget_word(beta, word):
    return (sat(watch(rnd(beta * word[0], 16), 24, "scaled R"), 24),
            sat(watch(rnd(beta * word[1], 16), 24, "scaled R"), 24))


def forget_diagonal(beta, r):
    return min(watch_diagonal(rnd(beta * r, 16), "scaled diagonal"), DIAGONAL_MAX)


# Triangular array of one coefficient set

class TriangularArray:
    def __init__(self):
        self.clear()

    def clear(self):
        self.diagonal = [0] * COLUMNS
        self.words = [[(0, 0)] * (COLUMNS + 1) for _ in range(COLUMNS)]

    def forget(self, beta):
        for i in range(COLUMNS):
            self.diagonal[i] = forget_diagonal(beta, self.diagonal[i])
            for j in range(i + 1, COLUMNS + 1):
                self.words[i][j] = forget_word(beta, self.words[i][j])

    def update(self, row, seed=None):
        x = list(row)
        for i in range(COLUMNS):
            c, s, self.diagonal[i] = boundary(self.diagonal[i], x[i], seed)
            words = self.words[i]
            for j in range(i + 1, COLUMNS + 1):
                words[j], x[j] = internal(c, s, words[j], x[j])

    def solve(self, thresh, seed=None):
        """Back-substitution; returns (w, cause without the energy bit)."""
        saturated = False
        w = [(0, 0)] * COLUMNS
        for i in range(COLUMNS - 1, -1, -1):
            acc_i, acc_q = self.words[i][COLUMNS]
            for j in range(i + 1, COLUMNS):
                r_i, r_q = self.words[i][j]
                w_i, w_q = w[j]
                q_i = sat(watch(rnd(-w_i * r_i + w_q * r_q, 12), 24, "product"), 24)
                q_q = sat(watch(rnd(-w_i * r_q - w_q * r_i, 12), 24, "product"), 24)
                saturated |= at_limit(q_i, 24) or at_limit(q_q, 24)
                acc_i += q_i
                acc_q += q_q
            a = (sat(watch(acc_i, 24, "sum"), 24), sat(watch(acc_q, 24, "sum"), 24))
            saturated |= at_limit(a[0], 24) or at_limit(a[1], 24)
            w[i], limited = divide(a, self.diagonal[i], seed)
            saturated |= limited
        r_max = max(self.diagonal)
        small = any(r == 0 or r < (r_max >> thresh) for r in self.diagonal)
        cause = (CAUSE_SMALL_DIAGONAL if small else 0) | (CAUSE_SATURATION if saturated else 0)
        return w, cause


# Coefficient link

class Link:
    """Sets of one link, with the bench's ready taken as whole deliveries."""

    def __init__(self):
        self.newest = None
        self.sending = None
        self.waiting = None
        self.delivered = None
        self.overruns = 0
        self.replaced = []

    def offer(self, coefficients, label):
        self.newest = (label, coefficients)
        if self.sending is None:
            self.sending = self.newest
        else:
            if self.waiting is not None:
                self.overruns += 1
                self.replaced.append(self.waiting[0])
            self.waiting = self.newest

    def drain(self):
        while self.sending is not None:
            self.delivered = self.sending
            self.sending = self.waiting
            self.waiting = None

    def send_zero(self):
        """A reset of either clock: the PIM link sends zeros and drops a waiting set."""
        self.sending = ("reset", zero_set())
        self.waiting = None

    def resend(self):
        """A sample reset: the DPD link sends its last set again from word 0."""
        if self.sending is None and self.delivered is not None:
            self.sending = self.delivered

    def kept(self):
        return zero_set() if self.newest is None else self.newest[1]

    def sent(self, part):
        """A good set is sent unless a newer one replaced it while it waited."""
        return part.solved and part.cause == 0 and part.label not in self.replaced


def zero_set():
    return [(0, 0)] * COLUMNS


# Solver state across captures

@dataclass
class Config:
    ctrl: int = 0x6
    beta: int = 0xF333
    nco_freq: int = 0
    thresh: int = 10


@dataclass
class Capture:
    basis: list          # [term][n] of (I, Q)
    act: list            # [n] of (I, Q)
    obs: list
    res: list
    phase: list          # [n] NCO phase, 32 bits


@dataclass
class SetResult:
    solved: bool
    cause: int
    coefficients: list
    label: int = -1
    solution: list = None


@dataclass
class CaptureResult:
    dpd_rows: list
    pim_rows: list
    dpd: SetResult
    pim: SetResult
    pim_cleared: bool


@dataclass
class SolverState:
    """State after a core reset whose set of zeros the canceller has taken."""
    dpd: TriangularArray = field(default_factory=TriangularArray)
    pim: TriangularArray = field(default_factory=TriangularArray)
    nco_freq: int = 0
    pim_restart: bool = True
    dpd_link: Link = field(default_factory=Link)
    pim_link: Link = field(default_factory=Link)
    dpd_cause: int = 0
    pim_cause: int = 0
    captures: int = 0

    def held(self):
        """PIM set that the canceller holds: the last one delivered in full."""
        return zero_set() if self.pim_link.delivered is None else self.pim_link.delivered[1]


def row_energy(rows):
    return any(part != 0 for row in rows for entry in row for part in entry)


def run_set(array, rows, beta, thresh, clear, seed=None):
    if clear:
        array.clear()
    else:
        array.forget(beta)
    for row in rows:
        array.update(row, seed)
    coefficients, cause = array.solve(thresh, seed)
    if not row_energy(rows):
        cause |= CAUSE_NO_ENERGY
    return coefficients, cause


def core_reset(state):
    """Core reset: R, sets and counts are lost, and the PIM link sends zeros."""
    fresh = SolverState(nco_freq=state.nco_freq)
    fresh.pim_link.send_zero()
    return fresh


def sample_reset(state):
    """Sample reset: the NCO restarts, so the PIM R is cleared at the next capture."""
    state = copy.deepcopy(state)
    state.nco_freq = 0
    state.pim_restart = True
    state.pim_link.send_zero()
    state.dpd_link.resend()
    return state


def restart_nco(state, freq):
    """A new NCO word restarts the phase between captures."""
    if freq != state.nco_freq:
        state.nco_freq = freq
        state.pim_restart = True
        state.pim_link.waiting = None


def capture(state, samples, config, seed=None):
    """Run one capture on a copy of state; return (result, new state)."""
    if state.pim_link.sending is not None or state.pim_link.waiting is not None:
        raise ValueError("trigger refused: the PIM link holds a set that the canceller has not accepted")
    state = copy.deepcopy(state)
    restart_nco(state, config.nco_freq)
    label = state.captures
    state.captures += 1
    beta = config.beta & 0x1FFFF
    thresh = config.thresh & 0x1F

    dpd_enabled = bool(config.ctrl & CTRL_DPD_EN)
    pim_enabled = bool(config.ctrl & CTRL_PIM_EN)

    # Build rows
    rows_dpd = dpd_rows(samples) if dpd_enabled else []
    rows_pim = pim_rows(samples, state.held()) if pim_enabled else []

    # Solve DPD
    if dpd_enabled:
        coefficients, cause = run_set(state.dpd, rows_dpd, beta, thresh, False, seed)
        state.dpd_cause = cause
        dpd = SetResult(True, cause, coefficients, label, coefficients)
        if cause == 0:
            state.dpd_link.offer(coefficients, label)
    else:
        dpd = SetResult(False, state.dpd_cause, None, label)

    # Solve PIM, clearing R after an NCO restart
    cleared = False
    if pim_enabled:
        cleared = state.pim_restart
        state.pim_restart = False
        coefficients, cause = run_set(state.pim, rows_pim, beta, thresh, cleared, seed)
        state.pim_cause = cause
        pim = SetResult(True, cause, coefficients, label, coefficients)
        if cause == 0:
            state.pim_link.offer(coefficients, label)
    else:
        pim = SetResult(False, state.pim_cause, None, label)

    # Words seen for a set that is not good are those that the link keeps
    if dpd.cause != 0 or not dpd.solved:
        dpd.coefficients = state.dpd_link.kept()
    if pim.cause != 0 or not pim.solved:
        pim.coefficients = state.pim_link.kept()
    return CaptureResult(rows_dpd, rows_pim, dpd, pim, cleared), state


# Packing

def pack_pair(pair, width):
    mask = (1 << width) - 1
    return ((pair[1] & mask) << width) | (pair[0] & mask)


def pack_sample(samples, n):
    word = pack_pair(samples.res[n], 16)
    word = (word << 32) | pack_pair(samples.obs[n], 16)
    word = (word << 32) | pack_pair(samples.act[n], 16)
    for m in range(TERMS - 1, -1, -1):
        word = (word << 32) | pack_pair(samples.basis[m][n], 16)
    return word


def status_word(result, sent):
    return (result.cause & 7) | (0x10 if result.solved else 0) | (0x20 if sent else 0)


# Double-precision least squares

def to_complex(rows):
    return np.array([[complex(*entry) for entry in row] for row in rows])


class DoubleSolver:
    """Weighted least squares over captures, with the same forgetting factor."""

    def __init__(self):
        self.blocks = []

    def add(self, rows, beta, clear=False):
        if clear:
            self.blocks = []
        factor = beta / 2**16
        self.blocks = [(weight * factor, block) for weight, block in self.blocks]
        if rows:
            self.blocks.append((1.0, to_complex(rows)))

    def solve(self):
        matrix = np.vstack([weight * block for weight, block in self.blocks])
        w, *_ = np.linalg.lstsq(matrix[:, :COLUMNS], matrix[:, COLUMNS], rcond=None)
        return w * COEFFICIENT_ONE


def coefficient_error(fixed, exact):
    """Max and rms error of a fixed-point set, in dB relative to the norm of the exact set."""
    fixed = np.array([complex(*w) for w in fixed])
    difference = np.abs(fixed - exact)
    norm = np.linalg.norm(exact)
    worst = 20 * np.log10(max(difference.max(), 1e-12) / norm)
    rms = 20 * np.log10(max(np.sqrt(np.mean(difference**2)), 1e-12) / norm)
    return worst, rms


# Stimulus

FULL_SCALE = 32768
HISTORY = TAPS - 1


def band_limited(rng, count, level_dbfs, bandwidth=0.45, taps=31):
    """Complex noise low-pass filtered to bandwidth (of the sample rate), rms level in dBFS."""
    index = np.arange(taps) - taps // 2
    response = bandwidth * np.sinc(bandwidth * index) * np.hamming(taps)
    noise = rng.standard_normal(count + taps - 1) + 1j * rng.standard_normal(count + taps - 1)
    signal = np.convolve(noise, response, mode="valid")
    return signal * 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))


def clip_envelope(signal, limit=0.95):
    magnitude = np.maximum(np.abs(signal), 1e-30)
    return signal * np.minimum(1.0, limit / magnitude)


def quantize(rng, signal, noise_lsb=0.0):
    """Full-scale complex floats to 16-bit (I, Q) pairs, with Gaussian noise per part."""
    scaled = signal * FULL_SCALE
    if noise_lsb:
        scaled = scaled + noise_lsb * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    parts_i = np.clip(np.round(scaled.real), -32768, 32767).astype(int)
    parts_q = np.clip(np.round(scaled.imag), -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(parts_i, parts_q)]


class PowerAmplifier:
    """Memory polynomial of odd orders 1 to 7 over four taps, gain 1 at small signal."""

    COEFFICIENTS = np.array([
        [1.0, -0.11 + 0.035j, 0.045 - 0.02j, -0.012 + 0.004j],
        [0.06 - 0.03j, -0.018 + 0.01j, 0.004, 0.0],
        [-0.02 + 0.012j, 0.006 - 0.002j, 0.0, 0.0],
        [0.008j, -0.002, 0.0, 0.0],
    ])

    def __init__(self, coefficients=None):
        self.coefficients = self.COEFFICIENTS if coefficients is None else coefficients

    def __call__(self, signal):
        """Output for every sample after the first HISTORY, which serve as memory."""
        count = len(signal) - HISTORY
        output = np.zeros(count, dtype=complex)
        for k in range(TAPS):
            delayed = signal[HISTORY - k: HISTORY - k + count]
            for p in range(TERMS):
                output += self.coefficients[k][p] * delayed * np.abs(delayed) ** (2 * p)
        return output


def actuator_basis(signal, limit=0.95):
    """Terms b_m = a |a|**2m, scaled so that an envelope at the clip limit maps to it."""
    return [signal * (np.abs(signal) / limit) ** (2 * m) for m in range(TERMS)]


def true_pim_set(rng, scale=0.05):
    """Random PIM set in the coefficient format, decaying over the taps."""
    w = []
    for k in range(TAPS):
        for _ in range(TERMS):
            value = scale * 0.5**k * (rng.standard_normal() + 1j * rng.standard_normal())
            w.append((int(round(value.real * COEFFICIENT_ONE)), int(round(value.imag * COEFFICIENT_ONE))))
    return w


def residual(rng, entries, w_true, held, noise_lsb):
    """Residual after a canceller that holds set held, against the true set w_true."""
    values = []
    for row in entries:
        total_i = total_q = 0
        for true, kept, entry in zip(w_true, held, row):
            part_true = prod(true, entry)
            part_kept = prod(kept, entry)
            total_i += part_true[0] - part_kept[0]
            total_q += part_true[1] - part_kept[1]
        values.append(complex(rnd(total_i, 2), rnd(total_q, 2)))
    values = np.array(values)
    if noise_lsb:
        values = values + noise_lsb * (rng.standard_normal(len(values)) + 1j * rng.standard_normal(len(values)))
    return [(int(np.clip(round(v.real), -32768, 32767)), int(np.clip(round(v.imag), -32768, 32767))) for v in values]


def phases(first, freq, count=SAMPLES):
    return [(first + n * freq) & 0xFFFFFFFF for n in range(count)]


def make_capture(rng, w_true, held, level_dbfs=-9.0, amplifier=None, obs_noise=1.0, res_noise=1.0,
                 actuator=None, basis=None, observation=None, phase=None):
    """One capture of 128 samples; the PIM residual is made from w_true and held.

    actuator, basis and observation may be given as full-scale complex arrays of
    HISTORY + 128 samples to replace the generated ones.
    """
    count = HISTORY + SAMPLES
    if actuator is None:
        actuator = clip_envelope(band_limited(rng, count, level_dbfs))
    if basis is None:
        basis = actuator_basis(actuator)
    if observation is None:
        amplifier = amplifier or PowerAmplifier()
        observation = np.concatenate([np.zeros(HISTORY), amplifier(actuator)])
    phase = phases(0, 0, count) if phase is None else phase

    # Quantize ports; the history samples only feed the residual
    act = quantize(rng, actuator)
    obs = quantize(rng, observation, obs_noise)
    terms = [quantize(rng, term) for term in basis]

    # Residual after the canceller, with taps reaching into the history
    rotations = [phasor(p) for p in phase]
    z = [[pim_term(terms[m][n], rotations[n]) for m in range(TERMS)] for n in range(count)]
    entries = [[z[n - k][m] for k in range(TAPS) for m in range(TERMS)] for n in range(HISTORY, count)]
    res = residual(rng, entries, w_true, held, res_noise)

    return Capture([term[HISTORY:] for term in terms], act[HISTORY:], obs[HISTORY:], res, phase[HISTORY:])
