"""Bit-exact model of the sync unit (drx_sync).

Sync(threshold).push(re, im, index, search) is called once per registered
sample, in order, and returns the events decided on that sample. ``search``
is the flag the sample is decided with: high only if the unit's search input
stayed high from the sample's arrival to its decision, because the unit
clears the flags of samples in flight when search falls.
Sync.search_fell() is called when the search input falls, before the
samples decided after that edge, and drops every candidate at once.

* ``{"kind": "found", "pre_pos", "dist", "scale", "pre_index", "post_index",
  "decided_index"}`` when a postamble peak is paired with a preamble
  candidate. Positions are in sixteenths of a sample, indices are buffer
  indices of the peak samples and of the sample on which the pair was decided.
* ``{"kind": "miss", "pre_index", "decided_index"}`` when a candidate's
  postamble window ends with no peak. ``pre_index`` is the candidate's peak
  sample and ``decided_index`` the sample on which the pulse is given.

A pair whose ``found`` has not been given when search falls is dropped as
well. ``found`` comes 38 clocked edges after the decision, which the caller
counts, since the model has no notion of cycles.
"""

from operator import mul

from .fixed import narrow
from .numerology import BUFFER_SAMPLES, POST_WINDOW, SWEEP, sweep_signs

TAPS = SWEEP
LEVEL_DECAY = 6
SHIFT_OFFSET = 9
THRESHOLD_RESET = 128
AMPLITUDE_FLOOR = 512
SLOTS = 4
ECHO_SPAN = SWEEP
GUARD = 130
POSITION_MODULUS = BUFFER_SAMPLES * 16
SIGNS = sweep_signs()


def rotated_reference(tap):
    """Coefficients of conj(s)(1 + j) / 2 for the history tap (0 newest): (xr, xi) weights of re, then of im."""
    real, imag = SIGNS[TAPS - 1 - tap]
    if real == imag:
        return (real, 0), (0, real)
    return (0, -real), (real, 0)


REF_RE_XR = [rotated_reference(tap)[0][0] for tap in range(TAPS)]
REF_RE_XI = [rotated_reference(tap)[0][1] for tap in range(TAPS)]
REF_IM_XR = [rotated_reference(tap)[1][0] for tap in range(TAPS)]
REF_IM_XI = [rotated_reference(tap)[1][1] for tap in range(TAPS)]


def shift_from_level(level):
    return max(0, level.bit_length() - SHIFT_OFFSET)


def fit_offset(left, centre, right):
    """Parabola vertex in sixteenths, rhe(8 (right - left) / (2 centre - left - right))."""
    numerator = 8 * (right - left)
    denominator = 2 * centre - left - right
    magnitude = abs(numerator)
    quotient = magnitude // denominator
    remainder = magnitude - quotient * denominator
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return -quotient if numerator < 0 else quotient


def scale_from_dist(dist):
    """rhe(dist * 2^24 / 92,160), computed as rhe(dist * 2^13 / 45)."""
    numerator = dist << 13
    quotient, remainder = divmod(numerator, 45)
    if 2 * remainder > 45:
        quotient += 1
    return quotient


class Sync:
    def __init__(self, threshold=THRESHOLD_RESET):
        self.threshold = threshold
        self.history_re = [0] * TAPS
        self.history_im = [0] * TAPS
        self.level = 0
        self.amplitude = 0
        self.metrics = [0, 0]
        self.above = False
        self.last_index = 0
        self.candidates = []
        self.guard = 0

    def disarm(self):
        """Search stopped between two samples: every candidate is dropped without a miss."""
        self.search_fell()

    def normalize(self, re, im):
        shift = shift_from_level(self.level)
        magnitude = abs(re) + abs(im)
        self.level = self.level - (self.level >> LEVEL_DECAY) + magnitude
        return narrow(re, shift, 4), narrow(im, shift, 4)

    def correlate(self, xr, xi):
        oldest_re = self.history_re.pop()
        oldest_im = self.history_im.pop()
        self.history_re.insert(0, xr)
        self.history_im.insert(0, xi)
        self.amplitude += abs(xr) + abs(xi) - abs(oldest_re) - abs(oldest_im)

        real = sum(map(mul, self.history_re, REF_RE_XR)) + sum(map(mul, self.history_im, REF_RE_XI))
        imag = sum(map(mul, self.history_re, REF_IM_XR)) + sum(map(mul, self.history_im, REF_IM_XI))
        metric = max(2 * (abs(real) + abs(imag)), 3 * max(abs(real), abs(imag)))
        above = (metric << 7) > self.threshold * max(self.amplitude, AMPLITUDE_FLOOR)
        return metric, above

    def search_fell(self):
        self.candidates = []
        self.above = False

    def push(self, re, im, index, search):
        xr, xi = self.normalize(re, im)
        metric, above = self.correlate(xr, xi)

        before, centre = self.metrics
        peak = self.above and centre >= before and centre > metric
        peak_index = self.last_index
        if peak:
            offset = fit_offset(before, centre, metric)
            peak_pos = (16 * peak_index + offset) % POSITION_MODULUS
        self.metrics = [centre, metric]
        self.above = above
        self.last_index = index

        blocked = self.guard > 0
        if self.guard:
            self.guard -= 1

        events = []
        if not search:
            self.candidates = []
            return events

        for candidate in self.candidates:
            candidate["age"] += 1

        # ages run from a candidate's peak sample to the peak sample being decided
        if peak and not blocked:
            matching = [c for c in self.candidates if POST_WINDOW[0] <= c["age"] <= POST_WINDOW[1]]
            echo = any(c["age"] <= ECHO_SPAN for c in self.candidates)
            if matching:
                first = max(matching, key=lambda c: c["age"])
                dist = (peak_pos - first["pos"]) % POSITION_MODULUS
                events.append({
                    "kind": "found",
                    "pre_pos": first["pos"],
                    "dist": dist,
                    "scale": scale_from_dist(dist),
                    "pre_index": first["index"],
                    "post_index": peak_index,
                    "decided_index": index,
                })
                self.candidates = []
                self.guard = GUARD
                return events
            if not echo and len(self.candidates) < SLOTS:
                self.candidates.append({"age": 0, "pos": peak_pos, "index": peak_index})

        expired = [c for c in self.candidates if c["age"] >= POST_WINDOW[1]]
        for candidate in expired:
            self.candidates.remove(candidate)
            events.append({"kind": "miss", "pre_index": candidate["index"], "decided_index": index})
        return events
