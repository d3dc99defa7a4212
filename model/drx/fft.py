"""Bit-exact model of the transform engine (rotator, null-energy search, 512-point transform)."""

import math

from fractions import Fraction

from drx.fixed import narrow, rhe_shift, sat, to_unsigned, wrap
from drx.numerology import CANDIDATES, N, PEAK_DISTANCE_16

PHASE_BITS = 32
INDEX_BITS = 11
TABLE_SCALE = 1 << 15
TABLE_ENTRIES = 257
COARSE_CONSTANT = 24433592
COARSE_SHIFT = 22
CANDIDATE_UNIT = 1 << 19
BIN_SHIFT_TWO = 1 << 24
INDEX_ROUNDING = 1 << 20
FOLD = 32
HALVING_STAGES = (1, 2, 4, 6, 8)
STAGES = 9


def sine_table():
    """Entry r holds (round(2^15 cos), round(2^15 sin)) of 2 pi r / 2048, r = 0 to 256."""
    table = []
    for r in range(TABLE_ENTRIES):
        angle = 2 * math.pi * r / (1 << INDEX_BITS)
        table.append((round(TABLE_SCALE * math.cos(angle)), round(TABLE_SCALE * math.sin(angle))))
    return table


TABLE = sine_table()


def coefficient(index):
    """(cos, sin) of 2 pi index / 2048, folded from the first octant."""
    octant = (index >> 8) & 7
    offset = index & 0xFF
    if octant & 1:
        cos, sin = TABLE[256 - offset]
    else:
        cos, sin = TABLE[offset]
    if (octant ^ (octant >> 1)) & 1:
        cos, sin = sin, cos
    if ((octant >> 2) ^ (octant >> 1)) & 1:
        cos = -cos
    if octant & 4:
        sin = -sin
    return cos, sin


def multiply(sample, index):
    """Full-precision product of a sample and exp(-j 2 pi index / 2048)."""
    cos, sin = coefficient(index)
    re, im = sample
    return re * cos + im * sin, im * cos - re * sin


def rotate(sample, index):
    re, im = multiply(sample, index)
    return narrow(re, 15, 16), narrow(im, 15, 16)


def coarse_step(dist, carrier):
    """fc (92,160 - D) / (92,160 x 8,000) cycles a sample, in units of 2^-32 cycle."""
    product = carrier * (PEAK_DISTANCE_16 - dist)
    return to_unsigned(rhe_shift(product * COARSE_CONSTANT, COARSE_SHIFT), PHASE_BITS)


def candidate_step(coarse, candidate):
    return to_unsigned(coarse + (2 * candidate - 7) * CANDIDATE_UNIT, PHASE_BITS)


# blocks start 614.4 outputs apart, so block b's rotation goes on from
# block b - 1's by the step times 614.4: the coarse step's part as 0.6 coarse
# rounded, times 1,024, and the candidate's part from a table
BLOCK_OUTPUTS = Fraction(3072, 5)
TURN_CONSTANT = 2516582
TURN_SHIFT = 22


def candidate_turn(candidate):
    return to_unsigned(round((2 * candidate - 7) * CANDIDATE_UNIT * BLOCK_OUTPUTS), PHASE_BITS)


def coarse_turn(coarse):
    """0.6 times the coarse step as a signed word, rounded half to even."""
    return to_unsigned(rhe_shift(wrap(coarse, PHASE_BITS) * TURN_CONSTANT, TURN_SHIFT), PHASE_BITS)


def block_turn(coarse, candidate):
    """Phase of a block's output 0 less that of the block before, in units of 2^-32 cycle."""
    return to_unsigned((coarse_turn(coarse) << 10) + candidate_turn(candidate), PHASE_BITS)


def phase_index(sample_index, step, start=INDEX_ROUNDING):
    """Table index of sample m, the phase rounded to 2^-11 cycle."""
    phase = to_unsigned(start + sample_index * step, PHASE_BITS)
    return phase >> (PHASE_BITS - INDEX_BITS)


def candidate_energies(fd0, dist, carrier):
    """Null energy of each candidate, sum over p of |z[p]|^2 with no narrowing (45 bits)."""
    coarse = coarse_step(dist, carrier)
    energies = []
    for candidate in range(CANDIDATES):
        step = to_unsigned(candidate_step(coarse, candidate) + BIN_SHIFT_TWO, PHASE_BITS)
        energy = 0
        for p in range(FOLD):
            z_re = 0
            z_im = 0
            for m in range(p, N, FOLD):
                re, im = rotate(fd0[m], phase_index(m, step))
                z_re += re
                z_im += im
            energy += z_re * z_re + z_im * z_im
        energies.append(energy)
    return energies


def search(fd0, dist, carrier):
    energies = candidate_energies(fd0, dist, carrier)
    return energies.index(min(energies))


def tail_index(step):
    """Table index of sample 512, the same for every tail output of a pass."""
    return phase_index(N, step)


def turn_tail(sample, index):
    """Tail output times exp(-j 2 pi index / 2048), rounded by 2^15 and kept at 17 bits."""
    re, im = multiply(sample, index)
    return rhe_shift(re, 15), rhe_shift(im, 15)


def fold_turned(head, tail, step):
    """Release 2.0's fold: outputs 512 on, turned by the phase of sample 512, onto outputs 0 on."""
    index = tail_index(step)
    folded = list(head)
    for m, sample in enumerate(tail):
        turned = turn_tail(sample, index)
        folded[m] = tuple(sat(head[m][part] + turned[part], 16) for part in (0, 1))
    return folded


def correct_fold(fd0, tail, first_step, step):
    """Take back the tail turned by first_step and add it turned by step.

    This equals fold_turned() with step wherever the first fold did not saturate.
    """
    first = tail_index(first_step)
    index = tail_index(step)
    corrected = list(fd0)
    for m, sample in enumerate(tail):
        old = turn_tail(sample, first)
        new = turn_tail(sample, index)
        corrected[m] = tuple(sat(fd0[m][part] - old[part] + new[part], 16) for part in (0, 1))
    return corrected


def search_folded(outputs, dist, carrier):
    """Release 2.0's search: fold with the coarse step's turn, search, then correct
    the fold to the winner's turn. Returns the winner and FD0 as the transform reads it."""
    head = outputs[:N]
    tail = outputs[N:]
    coarse = coarse_step(dist, carrier)
    cand = search(fold_turned(head, tail, coarse), dist, carrier)
    return cand, correct_fold(fold_turned(head, tail, coarse), tail, coarse, candidate_step(coarse, cand))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform(fd0, dist, carrier, cand, start=INDEX_ROUNDING):
    """FD1 after the transform, Y[k] at address k. start is the rotation's phase at
    sample 0 with the index rounding added."""
    step = candidate_step(coarse_step(dist, carrier), cand)
    work = [rotate(fd0[m], phase_index(m, step, start)) for m in range(N)]
    work = [work[bit_reverse(i, STAGES)] for i in range(N)]

    for stage in range(1, STAGES + 1):
        span = 1 << (stage - 1)
        shift = 15 + (1 if stage in HALVING_STAGES else 0)
        result = [None] * N
        for j in range(N // 2):
            k = j & (span - 1)
            top = ((j >> (stage - 1)) << stage) | k
            bottom = top + span
            a_re, a_im = work[top]
            if stage == 1:
                p_re = work[bottom][0] << 15
                p_im = work[bottom][1] << 15
            else:
                p_re, p_im = multiply(work[bottom], k << (INDEX_BITS - stage))
            result[top] = (narrow((a_re << 15) + p_re, shift, 16), narrow((a_im << 15) + p_im, shift, 16))
            result[bottom] = (narrow((a_re << 15) - p_re, shift, 16), narrow((a_im << 15) - p_im, shift, 16))
        work = result
    return work


def table_function():
    """Text of the RTL's case-statement table, {cos, sin} in 32 bits."""
    lines = []
    for r, (cos, sin) in enumerate(TABLE):
        lines.append(f"            9'd{r}: table_entry = {{16'd{cos}, 16'd{sin}}};")
    return "\n".join(lines)
