"""Bit-exact model of the packet buffer read side and the two-lane resampler."""

import math

from drx.fixed import narrow, sat, wrap
from drx.numerology import BLOCK, BUFFER_SAMPLES, FIRST_BLOCK_OFFSET, N, SWEEP, TAIL_OUTPUTS

TIME_FRACTION = 40
PHASE_BITS = 6
PHASES = 1 << PHASE_BITS
TAPS = 8
TAP_BEFORE = 3
COEF_FRACTION = 15
CUTOFF = 0.45
KAISER_BETA = 3.0
OUTPUTS = N + TAIL_OUTPUTS
CYCLES = OUTPUTS // 2
FRACTION_MASK = (1 << TIME_FRACTION) - 1
BUFFER_TIME = BUFFER_SAMPLES << TIME_FRACTION


def _bessel_i0(x):
    term = 1.0
    total = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def prototype(x):
    """Windowed-sinc kernel at a distance of x input samples."""
    if abs(x) >= TAPS / 2:
        return 0.0
    arg = 2 * CUTOFF * x
    sinc = 1.0 if arg == 0 else math.sin(math.pi * arg) / (math.pi * arg)
    window = _bessel_i0(KAISER_BETA * math.sqrt(1.0 - (2 * x / TAPS) ** 2))
    return 2 * CUTOFF * sinc * window / _bessel_i0(KAISER_BETA)


def _phase_taps(phase):
    fraction = phase / PHASES
    real = [prototype(fraction + TAP_BEFORE - i) for i in range(TAPS)]
    total = sum(real)
    scaled = [tap / total * (1 << COEF_FRACTION) for tap in real]
    taps = [round(value) for value in scaled]
    largest = max(range(TAPS), key=lambda i: abs(scaled[i]))
    taps[largest] += (1 << COEF_FRACTION) - sum(taps)
    return taps


COEFFICIENTS = [_phase_taps(p) for p in range(PHASES)]


def sweep_lead(coarse):
    """How early a sweep shifted by the coarse step's frequency peaks: fd / 31.25 Hz
    samples, which is the step over 2^24, in units of 2^-TIME_FRACTION sample."""
    return wrap(coarse, 32) << (TIME_FRACTION - 24)


SWEEP_CENTRE_16 = 2040


def start_time(pre_pos, scale, block, coarse=None):
    """Lane 0 time of output 0, in input samples with TIME_FRACTION fraction bits, wrapped to the buffer.

    With the coarse step given (release 2.0), the block is timed from the sweep's
    centre, 127.5 samples before P1, which compression leaves in place, and P1 is
    moved by the sweep's lead."""
    if coarse is None:
        offset = (FIRST_BLOCK_OFFSET + BLOCK * block) * scale
        value = (pre_pos << (TIME_FRACTION - 4)) + (offset << (TIME_FRACTION - 24))
    else:
        offset = (2 * FIRST_BLOCK_OFFSET + SWEEP - 1 + 2 * BLOCK * block) * scale
        value = ((pre_pos - SWEEP_CENTRE_16) << (TIME_FRACTION - 4)) + (offset << (TIME_FRACTION - 25))
        value += sweep_lead(coarse)
    return value % BUFFER_TIME


def lane_step(scale):
    """1.25 u with TIME_FRACTION fraction bits (u has 24, so the product is exact)."""
    return (5 * scale) << (TIME_FRACTION - 26)


def loop_trace(pre_pos, scale, rate, block, coarse=None):
    """One entry a loop cycle: lane 0 index and fraction, lane 1 offset and fraction, and the shift.

    The index is the buffer index of the output's sample at or before its time.
    Lane 1's offset is counted from lane 0's index. The shift is the number of
    samples that enter the window at the end of the cycle.
    """
    time = start_time(pre_pos, scale, block, coarse)
    step = lane_step(scale)
    advance = 2 * step + rate
    trace = []
    for _ in range(CYCLES):
        index = time >> TIME_FRACTION
        fraction = time & FRACTION_MASK
        lane1 = fraction + step
        offset = lane1 >> TIME_FRACTION
        shift = (fraction + advance) >> TIME_FRACTION
        assert offset in (1, 2) and shift in (2, 3), "step outside the loop's range"
        trace.append({
            "index": index,
            "fraction0": fraction,
            "offset1": offset,
            "fraction1": lane1 & FRACTION_MASK,
            "shift": shift,
        })
        time = (time + advance) % BUFFER_TIME
        step += 2 * rate
        advance += 4 * rate
    return trace


def phase_of(fraction):
    return fraction >> (TIME_FRACTION - PHASE_BITS)


def interpolate(buffer, index, phase):
    """One output from the 8 samples index - 3 .. index + 4 (buffer indexes wrap)."""
    taps = COEFFICIENTS[phase]
    acc_re = 0
    acc_im = 0
    for i in range(TAPS):
        re, im = buffer[(index - TAP_BEFORE + i) % BUFFER_SAMPLES]
        acc_re += taps[i] * re
        acc_im += taps[i] * im
    return narrow(acc_re, COEF_FRACTION, 16), narrow(acc_im, COEF_FRACTION, 16)


def lane_outputs(buffer, pre_pos, scale, rate, block, coarse=None):
    """Both lanes' 307 outputs before the tail fold: lane 0 has outputs 0, 2, .. and lane 1 outputs 1, 3, .."""
    lane0 = []
    lane1 = []
    for entry in loop_trace(pre_pos, scale, rate, block, coarse):
        index = entry["index"]
        lane0.append(interpolate(buffer, index, phase_of(entry["fraction0"])))
        lane1.append(interpolate(buffer, index + entry["offset1"], phase_of(entry["fraction1"])))
    return lane0, lane1


def resample_outputs(buffer, pre_pos, scale, rate, block, coarse=None):
    """The 614 outputs of a block in order."""
    lane0, lane1 = lane_outputs(buffer, pre_pos, scale, rate, block, coarse)
    outputs = []
    for even, odd in zip(lane0, lane1):
        outputs.append(even)
        outputs.append(odd)
    return outputs


def fold_tail(outputs):
    """Add outputs N .. N + TAIL_OUTPUTS - 1 onto outputs 0 .. TAIL_OUTPUTS - 1."""
    folded = list(outputs[:N])
    for m in range(TAIL_OUTPUTS):
        re, im = folded[m]
        tail_re, tail_im = outputs[N + m]
        folded[m] = (sat(re + tail_re, 16), sat(im + tail_im, 16))
    return folded


def resample_block(buffer, pre_pos, scale, rate, block):
    """FD0 content after block `block` has been resampled and its tail folded."""
    return fold_tail(resample_outputs(buffer, pre_pos, scale, rate, block))


def coefficient_table_sv():
    """The coefficient case function as it stands in the RTL."""
    lines = ["    function automatic logic [127:0] coefficients(input logic [5:0] index);",
             "        case (index)"]
    for p, taps in enumerate(COEFFICIENTS):
        words = ", ".join("16'h%04x" % (t & 0xFFFF) for t in reversed(taps))
        lines.append("            6'd%d: coefficients = {%s};" % (p, words))
    lines.append("            default: coefficients = '0;")
    lines.append("        endcase")
    lines.append("    endfunction")
    return "\n".join(lines)
