"""Bit-exact model of the pilot estimator, the canceller stages and the output stage."""

import cmath
import math

from drx.fixed import narrow, rhe_shift, sat, sat_flag
from drx.numerology import N, PILOTS, kind

DATA = 0
PILOT = 1
NULL = 2

BLOCK_OUTPUTS = 614.4
WEIGHT_BITS = 16
WEIGHT_REAL = -53
WEIGHT_IMAG = (8692, 4346, 2897)
SOFT_BITS = 10


def weight(delta):
    """Interference weight C(delta) of a channel that changes linearly over one block."""
    return -1 / (BLOCK_OUTPUTS * (1 - cmath.exp(-2j * math.pi * delta / N)))


def weight_constants():
    """The quantized weights: real part shared by every delta, imaginary part odd in delta."""
    real = round(weight(1).real * (1 << WEIGHT_BITS))
    imag = tuple(round(weight(delta).imag * (1 << WEIGHT_BITS)) for delta in (1, 2, 3))
    return real, imag


def sign(value):
    return 1 if value >= 0 else -1


def times_decision(value, decision):
    """value * decision, where every part of the decision is -1, 0 or +1."""
    return (value[0] * decision[0] - value[1] * decision[1],
            value[0] * decision[1] + value[1] * decision[0])


def times_conjugate(value, channel):
    """value * conj(channel), exact."""
    return (value[0] * channel[0] + value[1] * channel[1],
            value[1] * channel[0] - value[0] * channel[1])


def decide(k, soft):
    carrier = kind(k)
    if carrier == PILOT:
        return PILOTS[k // 4]
    if carrier == NULL:
        return (0, 0)
    return (sign(soft[0]), sign(soft[1]))


EDGE_PILOT = N // 8 - 1
PREDICTION_ORDER = 4
PREDICTION_BITS = 14
LOADING_SHIFT = 6
REFLECTION_FRACTION = 14
REFLECTION_BITS = 16
COEFFICIENT_FRACTION = 14
COEFFICIENT_BITS = 18


def lag_sum(pilots, lag):
    """sum of Hp(i + lag) conj(Hp(i)) over the 128 pilots, i + lag taken mod 128."""
    count = len(pilots)
    total_re = 0
    total_im = 0
    for i in range(count):
        low = pilots[i]
        high = pilots[(i + lag) % count]
        total_re += high[0] * low[0] + high[1] * low[1]
        total_im += high[1] * low[0] - high[0] * low[1]
    return total_re, total_im


def rounded_quotient(numerator, denominator):
    """numerator 2^14 / denominator rounded half away from zero, saturated to 16 bits."""
    magnitude = ((abs(numerator) << (REFLECTION_FRACTION + 1)) // denominator + 1) >> 1
    return sat(magnitude if numerator >= 0 else -magnitude, REFLECTION_BITS)


def scaled_lags(power, lags):
    """The loaded power b and the lag sums, each shifted right by the same amount so
    that the power has at most 14 bits (every part rounded down)."""
    shift = max(0, power.bit_length() - PREDICTION_BITS)
    a = power >> shift
    return a + (a >> LOADING_SHIFT), [(re >> shift, im >> shift) for re, im in lags]


def prediction_coefficients(power, lags):
    """Four-tap linear prediction along the pilots, Hp(n) = sum of a_m Hp(n - m) for m =
    1 to 4, from the pilot power and the lag sums of lags 1 to 4: the Levinson-Durbin
    recursion on the loaded Toeplitz system, in integers. Returns a_1 to a_4, each part
    with 14 fraction bits in 18 bits; the recursion stops, leaving the higher
    coefficients zero, where the prediction error is not positive."""
    b, rho = scaled_lags(power, lags)
    one = 1 << COEFFICIENT_FRACTION
    coefficients = []
    error = b * one
    for m in range(1, PREDICTION_ORDER + 1):
        if error <= 0:
            break
        num_re = rho[m - 1][0] * one
        num_im = rho[m - 1][1] * one
        for i, (ar, ai) in enumerate(coefficients, start=1):
            rr, ri = rho[m - i - 1]
            num_re -= ar * rr - ai * ri
            num_im -= ar * ri + ai * rr
        kr = rounded_quotient(num_re, error)
        ki = rounded_quotient(num_im, error)
        updated = []
        for i, (ar, ai) in enumerate(coefficients, start=1):
            br, bi = coefficients[m - i - 1]
            updated.append((sat(ar - rhe_shift(kr * br + ki * bi, COEFFICIENT_FRACTION), COEFFICIENT_BITS),
                            sat(ai - rhe_shift(ki * br - kr * bi, COEFFICIENT_FRACTION), COEFFICIENT_BITS)))
        updated.append((kr, ki))
        coefficients = updated
        error = b * one - sum(ar * rr + ai * ri for (ar, ai), (rr, ri) in zip(coefficients, rho))
    return coefficients + [(0, 0)] * (PREDICTION_ORDER - len(coefficients))


def predict(coefficients, history):
    """sat16(rhe(sum of a_m h(n - m) / 2^14)), history[-1] being h(n - 1)."""
    re = 0
    im = 0
    for m, (ar, ai) in enumerate(coefficients, start=1):
        hr, hi = history[-m]
        re += ar * hr - ai * hi
        im += ar * hi + ai * hr
    return narrow(re, COEFFICIENT_FRACTION, 16), narrow(im, COEFFICIENT_FRACTION, 16)


def edge_pilots(pilots, power=None):
    """Virtual pilots past both ends of the pilot sequence taken in frequency order
    (pilot 64 at -4 kHz first, pilot 63 last), so that no estimate crosses the phase
    step between +4 and -4 kHz. Returns (v64 to v67) continuing forward from pilots
    60 to 63, and (u63, u62, u61) continuing backward from pilots 67 to 64 with the
    conjugate coefficients."""
    if power is None:
        power = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    lags = [lag_sum(pilots, lag) for lag in range(1, PREDICTION_ORDER + 1)]
    coefficients = prediction_coefficients(power, lags)
    forward = list(pilots[EDGE_PILOT - PREDICTION_ORDER + 1:EDGE_PILOT + 1])
    for _ in range(4):
        forward.append(predict(coefficients, forward))
    conjugate = [(ar, -ai) for ar, ai in coefficients]
    backward = [pilots[EDGE_PILOT + PREDICTION_ORDER - j] for j in range(PREDICTION_ORDER)]
    for _ in range(3):
        backward.append(predict(conjugate, backward))
    return forward[PREDICTION_ORDER:], backward[PREDICTION_ORDER:]


def estimate(fd1, previous, first, edge=True):
    """Channel H, slope G and block exponent from one block of FD1. Release 1.2's
    estimate interpolates across the band's edge too (edge False)."""
    pilots = []
    for i in range(N // 4):
        y = fd1[4 * i]
        p = PILOTS[i]
        pilots.append((narrow(y[0] * p[0] + y[1] * p[1], 1, 16),
                       narrow(y[1] * p[0] - y[0] * p[1], 1, 16)))

    edge_high = pilots[0]
    if edge:
        edge_high = edge_pilots(pilots)[0][0]

    channel = []
    for k in range(N):
        i = k // 4
        r = k % 4
        low = pilots[i]
        high = pilots[(i + 1) % len(pilots)]
        if edge and i == EDGE_PILOT:
            # the phase steps between +4 and -4 kHz, so the last
            # subcarriers take the continuation of their own side
            high = edge_high
        channel.append(tuple(rhe_shift((4 - r) * low[part] + r * high[part], 2) for part in (0, 1)))

    if first:
        slope = [(0, 0)] * N
    else:
        slope = [tuple(sat(channel[k][part] - previous[k][part], 16) for part in (0, 1))
                 for k in range(N)]

    total = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    power = total >> 7
    exponent = min(15, max(0, power.bit_length() - 12))
    return channel, slope, exponent


def estimate_release12(fd1, previous, first):
    return estimate(fd1, previous, first, edge=False)


# release 2.0: a delay-centred estimator for blocks whose echo lies late in the guard

PILOT_COUNT = N // 4
WIDE_FIRST_TAP = -3
WIDE_COEF_FRACTION = 14
WIDE_TURNED_BITS = 17
WIDE_FRACTION = 2
WIDE_BITS = 20
ROTATION_FRACTION = 15
NULL_CARRIERS = tuple(range(2, N, 16))

# least-squares pilot weights over +-0.40 cycle a pilot, phases 1 and 2;
# phase 3 is phase 1 reversed
WIDE_PHASE_ONE = (-394, 1001, -2484, 14499, 4899, -1851, 884, -387)
WIDE_PHASE_TWO = (-548, 1314, -2968, 10244, 10244, -2968, 1314, -548)
WIDE_WEIGHTS = (None, WIDE_PHASE_ONE, WIDE_PHASE_TWO, tuple(reversed(WIDE_PHASE_ONE)))


def rotation_table():
    """(cos, sin) of 2 pi m / 32, m = 0 to 31, in units of 2^-15."""
    scale = 1 << ROTATION_FRACTION
    return tuple((round(scale * math.cos(2 * math.pi * m / 32)),
                  round(scale * math.sin(2 * math.pi * m / 32))) for m in range(32))


ROTATION = rotation_table()


def narrowed_pilots(fd1):
    pilots = []
    for i in range(PILOT_COUNT):
        y = fd1[4 * i]
        p = PILOTS[i]
        pilots.append((narrow(y[0] * p[0] + y[1] * p[1], 1, 16),
                       narrow(y[1] * p[0] - y[0] * p[1], 1, 16)))
    return pilots


def turned_pilot(value, i):
    """Pilot i times exp(+j 2 pi 3 i / 8), 17 bits a part."""
    eighth = (3 * i) % 8
    re, im = value
    for _ in range(eighth // 2):
        re, im = -im, re
    if eighth % 2:
        half = ROTATION[4][0]
        re, im = (narrow((re - im) * half, ROTATION_FRACTION, WIDE_TURNED_BITS),
                  narrow((re + im) * half, ROTATION_FRACTION, WIDE_TURNED_BITS))
    return re, im


def rotate_back(value, k):
    """value times exp(-j 2 pi 3 k / 32), from 2 fraction bits to 16 bits a part."""
    cos, sin = ROTATION[(3 * k) % 32]
    re, im = value
    shift = ROTATION_FRACTION + WIDE_FRACTION
    return narrow(re * cos + im * sin, shift, 16), narrow(im * cos - re * sin, shift, 16)


def block_measures(fd1, pilots):
    """Pilot power A, lag-one product R = sum Hp(i+1) conj(Hp(i)) and null energy Z."""
    power = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    lag_re = 0
    lag_im = 0
    for i in range(PILOT_COUNT):
        low = pilots[i]
        high = pilots[(i + 1) % PILOT_COUNT]
        lag_re += high[0] * low[0] + high[1] * low[1]
        lag_im += high[1] * low[0] - high[0] * low[1]
    nulls = sum(fd1[k][0] ** 2 + fd1[k][1] ** 2 for k in NULL_CARRIERS)
    return power, lag_re, lag_im, nulls


def choose_wide(power, lag_re, lag_im, nulls):
    """10 Re(R) < 9 A, 10 Im(R) > -A and 8 Z < A: the channel turns fast from pilot
    to pilot, its energy lies late in the guard, and the block is not buried in noise."""
    return 10 * lag_re < 9 * power and 10 * lag_im > -power and 8 * nulls < power


def wide_channel(pilots):
    """Taps run over the pilots in frequency order, pilot 64 (-4 kHz) to pilot 63;
    those past either end are the virtual pilots of edge_pilots()."""
    turned = [turned_pilot(pilots[i], i) for i in range(PILOT_COUNT)]
    forward, backward = edge_pilots(pilots)
    after = [turned_pilot(value, EDGE_PILOT + 1 + j) for j, value in enumerate(forward)]
    before = [turned_pilot(value, EDGE_PILOT - j) for j, value in enumerate(backward)]
    channel = []
    for k in range(N):
        i = k // 4
        r = k % 4
        if r == 0:
            channel.append(pilots[i])
            continue
        acc = [0, 0]
        for t, weight in enumerate(WIDE_WEIGHTS[r]):
            j = i + WIDE_FIRST_TAP + t
            if i <= EDGE_PILOT < j:
                value = after[j - EDGE_PILOT - 1]
            elif j <= EDGE_PILOT < i:
                value = before[EDGE_PILOT - j]
            else:
                value = turned[j % PILOT_COUNT]
            acc[0] += weight * value[0]
            acc[1] += weight * value[1]
        shift = WIDE_COEF_FRACTION - WIDE_FRACTION
        wide = (narrow(acc[0], shift, WIDE_BITS), narrow(acc[1], shift, WIDE_BITS))
        channel.append(rotate_back(wide, k))
    return channel


def takes_wide(fd1):
    """Whether estimate_switched() gives this block the wide channel."""
    y = [(int(re), int(im)) for re, im in fd1]
    return choose_wide(*block_measures(y, narrowed_pilots(y)))


def estimate_switched(fd1, previous, first):
    """Release 2.0's estimate: the wide channel where choose_wide() holds, else estimate()'s."""
    pilots = narrowed_pilots(fd1)
    measures = block_measures(fd1, pilots)
    if not choose_wide(*measures):
        return estimate(fd1, previous, first)
    channel = wide_channel(pilots)
    if first:
        slope = [(0, 0)] * N
    else:
        slope = [tuple(sat(channel[k][part] - previous[k][part], 16) for part in (0, 1))
                 for k in range(N)]
    exponent = min(15, max(0, (measures[0] >> 7).bit_length() - 12))
    return channel, slope, exponent


def head_decisions(fd1, channel):
    return [decide(k, times_conjugate(fd1[k], channel[k])) for k in range(N)]


def cancel(y, g, decisions, k):
    """Y' at subcarrier k from the previous decisions and slopes of its six neighbours."""
    terms = {}
    for delta in (-3, -2, -1, 1, 2, 3):
        m = (k - delta) % N
        terms[delta] = times_decision(g[m], decisions[m])
    total = [sum(terms[delta][part] for delta in terms) for part in (0, 1)]
    odd = [0, 0]
    for delta in (1, 2, 3):
        for part in (0, 1):
            odd[part] += WEIGHT_IMAG[delta - 1] * (terms[delta][part] - terms[-delta][part])
    correction = (WEIGHT_REAL * total[0] - odd[1], WEIGHT_REAL * total[1] + odd[0])
    return tuple(sat(y[k][part] - rhe_shift(correction[part], WEIGHT_BITS), 16) for part in (0, 1))


def stage(y, h, g, decisions):
    """One canceller iteration over the block, circular in k. Returns (soft values s, new decisions)."""
    soft = []
    for k in range(N):
        soft.append(times_conjugate(cancel(y, g, decisions, k), h[k]))
    return soft, [decide(k, soft[k]) for k in range(N)]


SHIFT_OFFSET = 4


def scale(soft, exponent):
    re, re_clipped = sat_flag(rhe_shift(soft[0], exponent + SHIFT_OFFSET), SOFT_BITS)
    im, im_clipped = sat_flag(rhe_shift(soft[1], exponent + SHIFT_OFFSET), SOFT_BITS)
    return re, im, re_clipped or im_clipped


class Chain:
    """Pilot estimator, ICI_STAGES canceller stages and output stage, one block per call."""

    def __init__(self, stages, estimator=estimate):
        if not 1 <= stages <= 4:
            raise ValueError("stages must be 1 to 4")
        self.stages = stages
        self.estimator = estimator
        self.previous = [(0, 0)] * N
        self.channel = None
        self.slope = None
        self.exponent = None
        self.decisions = []
        self.soft = None

    @property
    def pilot_estimate(self):
        """(H, G, exp) of the last block, H and G as lists of 512 (re, im) tuples."""
        return self.channel, self.slope, self.exponent

    def process_block(self, fd1, first, final):
        if len(fd1) != N:
            raise ValueError("a block has 512 subcarriers")
        y = [(int(re), int(im)) for re, im in fd1]
        h, g, exponent = self.estimator(y, self.previous, first)
        self.channel = h
        self.slope = g
        self.exponent = exponent
        self.previous = h

        decisions = head_decisions(y, h)
        self.decisions = [decisions]
        soft = None
        for _ in range(self.stages):
            soft, decisions = stage(y, h, g, decisions)
            self.decisions.append(decisions)
        self.soft = soft

        symbols = []
        saturations = 0
        for k in range(N):
            if kind(k) != DATA:
                continue
            re, im, clipped = scale(soft[k], exponent)
            symbols.append((re, im, exponent, k == N - 1))
            saturations += int(clipped)
        return symbols, saturations


def float_decisions(y, h, g, stages):
    """The same iterations in floating point with exact weights, for error-rate studies.

    y, h and g are lists of 512 complex values. Returns the decisions of the head and of every
    stage as lists of complex values.
    """
    weights = {delta: weight(delta) for delta in (-3, -2, -1, 1, 2, 3)}

    def choose(k, value):
        carrier = kind(k)
        if carrier == PILOT:
            p = PILOTS[k // 4]
            return complex(p[0], p[1])
        if carrier == NULL:
            return 0j
        return complex(sign(value.real), sign(value.imag))

    decisions = [choose(k, y[k] * h[k].conjugate()) for k in range(N)]
    history = [decisions]
    for _ in range(stages):
        updated = []
        for k in range(N):
            interference = sum(weights[delta] * g[(k - delta) % N] * decisions[(k - delta) % N]
                               for delta in weights)
            updated.append(choose(k, (y[k] - interference) * h[k].conjugate()))
        decisions = updated
        history.append(decisions)
    return history
