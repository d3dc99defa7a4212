"""Write FD1 blocks and the model's soft symbols for the chain testbench."""

import argparse
import os

import numpy as np

import blocks
import gen_cases
from drx import chain as chain_model
from drx import packet
from drx.chain import (COEFFICIENT_BITS, COEFFICIENT_FRACTION, DATA, EDGE_PILOT, LOADING_SHIFT, PILOT,
                       PREDICTION_ORDER, REFLECTION_BITS, Chain, block_measures, choose_wide, edge_pilots,
                       estimate_switched, lag_sum, narrowed_pilots, predict, prediction_coefficients)
from drx.numerology import N, PILOTS, kind
from drx.receiver import Config, Receiver

ECHO_SEED = 53
EDGE_BLOCKS = 17

# channels whose continuation rounds a tie: in an update of a coefficient's
# real and its imaginary part (the parity of an odd coefficient decides), in
# the forward run, and in the imaginary part of the backward run
TIE_SEEDS = (7099, 15748, 299, 12250)
TIE_BLOCKS = EDGE_BLOCKS + 5
FORCED_BLOCKS = TIE_BLOCKS + len(TIE_SEEDS)


def packet_varying(rng):
    """Seven blocks of one packet on a fast linearly varying multipath channel."""
    taps = blocks.varying_taps(rng, 1.0)
    spectra = []
    for block in range(7):
        spectra.append(blocks.receive(blocks.symbols(rng), taps, block, centre=3))
    scale = blocks.scale_for(spectra[3], -30)
    return [(blocks.quantize(spectrum, scale), block == 0, block == 6)
            for block, spectrum in enumerate(spectra)]


def packet_levels(rng):
    """Single blocks: the largest value at k = 511, a very weak and a strong block."""
    peak = blocks.receive(blocks.symbols(rng, {511: 3.0}), blocks.peak_taps(511), 0)
    weak = blocks.receive(blocks.symbols(rng), blocks.varying_taps(rng, 0.0), 0)
    strong = blocks.receive(blocks.symbols(rng), blocks.varying_taps(rng, 0.0), 0)
    return [
        (blocks.quantize(peak, blocks.scale_for(peak, -24)), True, True),
        (blocks.quantize(weak, blocks.scale_for(weak, -66)), True, True),
        (blocks.quantize(strong, blocks.scale_for(strong, -12)), True, True),
    ]


def packet_echo():
    """FD1 of every block of the doppler case's echo packet, as the receiver model of
    release 2.0 hands them to the chain."""
    spec = gen_cases.doppler()
    impairments = dict(spec["packets"])[ECHO_SEED]
    made = packet.make_packet(ECHO_SEED, impairments)
    config = Config(threshold=gen_cases.THRESHOLD, carrier=spec["carrier"], rate=spec["rate"],
                    stages=1, release="2.0")
    captured = []
    process_block = chain_model.Chain.process_block

    def capture(self, fd1, first, final):
        captured.append(([(int(re), int(im)) for re, im in fd1], first, final))
        return process_block(self, fd1, first, final)

    chain_model.Chain.process_block = capture
    try:
        Receiver(config).run(made.samples, restart_gap=gen_cases.SERVICE_GAP)
    finally:
        chain_model.Chain.process_block = process_block
    return captured


def packet_edge(rng):
    """Blocks for the continuation past the band's edges: a two-path channel with a
    fractional timing offset, once with a short echo (linear channel) and once with a late
    one (wide channel); a block whose pilots all round to zero, so that det is zero; and
    two channels that clip at the pilots next to the edge, the one linear, the other wide,
    so that virtual pilots saturate."""
    short = blocks.two_path(blocks.symbols(rng), 0.45, 12.3, -0.7)
    late = blocks.two_path(blocks.symbols(rng), 0.45, 90.3, 0.8 * np.exp(1j))
    data = {k: 2000.0 for k in range(N) if kind(k) == DATA}
    tiny = blocks.quantize(blocks.symbols(rng, data), 0.5)
    clipped = blocks.tone(blocks.symbols(rng), 44000, 16, 27 * np.pi / 32, 0.2)
    swinging = blocks.tone(blocks.symbols(rng), 50000, 5, 5 * np.pi / 8, 0.2)
    return [
        (blocks.quantize(short, blocks.scale_for(short, -30)), True, False),
        (blocks.quantize(late, blocks.scale_for(late, -30)), False, True),
        (tiny, True, True),
        (blocks.quantize(clipped, 1.0), True, True),
        (blocks.quantize(swinging, 1.0), True, True),
    ]


def channel_pilots(seed):
    """Pilot values of a channel of one to four paths at a random level."""
    rng = np.random.default_rng(seed)
    paths = rng.integers(1, 5)
    level = 10 ** rng.uniform(2.5, 4.2)
    delays = rng.uniform(0, 110, paths)
    gains = rng.normal(size=paths) + 1j * rng.normal(size=paths)
    gains[0] = abs(gains[0]) * 2
    i = np.arange(N // 4)
    h = sum(g * np.exp(-2j * np.pi * 4 * i * d / N) for g, d in zip(gains, delays))
    h = h / np.max(np.abs(h)) * level
    return [(int(round(v.real)), int(round(v.imag))) for v in h]


def pilot_block(rng, pilots):
    """FD1 words whose narrowed pilots are exactly the given values, with QPSK data on the
    channel of the group and zero nulls."""
    words = []
    for k in range(N):
        hr, hi = pilots[k // 4]
        if kind(k) == PILOT:
            pr, pi = PILOTS[k // 4]
        elif kind(k) == DATA:
            pr, pi = rng.choice([-1, 1]), rng.choice([-1, 1])
        else:
            pr, pi = 0, 0
        words.append((hr * pr - hi * pi, hr * pi + hi * pr))
    return words


def packet_ties():
    return [(pilot_block(np.random.default_rng(seed), channel_pilots(seed)), True, True) for seed in TIE_SEEDS]


def recursion_steps(power, lags):
    """Coefficients after each step of the recursion, a1 to am after step m."""
    order = chain_model.PREDICTION_ORDER
    steps = []
    try:
        for m in range(1, order + 1):
            chain_model.PREDICTION_ORDER = m
            steps.append(prediction_coefficients(power, lags[:m]))
    finally:
        chain_model.PREDICTION_ORDER = order
    return steps


def prediction_sums(coefficients, pilots):
    """The sums that the forward and the backward runs round."""
    one = 1 << COEFFICIENT_FRACTION
    conjugate = [(ar, -ai) for ar, ai in coefficients]
    before = list(pilots[EDGE_PILOT - PREDICTION_ORDER + 1:EDGE_PILOT + 1])
    after = [pilots[EDGE_PILOT + PREDICTION_ORDER - j] for j in range(PREDICTION_ORDER)]
    sums = []
    for taps, history, count in ((coefficients, before, 4), (conjugate, after, 3)):
        run = []
        for _ in range(count):
            re = sum(ar * history[-m][0] - ai * history[-m][1] for m, (ar, ai) in enumerate(taps, start=1))
            im = sum(ar * history[-m][1] + ai * history[-m][0] for m, (ar, ai) in enumerate(taps, start=1))
            run.append((re % one, im % one))
            history.append(predict(taps, history))
        sums.append(run)
    return sums


def tie_kinds(pilots):
    """Which roundings of the continuation meet a tie: 'update re' and 'update im' where
    the coefficient updated is odd, so that its parity decides, 'forward', 'backward re'
    and 'backward im'."""
    half = 1 << (COEFFICIENT_FRACTION - 1)
    power = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    steps = recursion_steps(power, [lag_sum(pilots, lag) for lag in range(1, PREDICTION_ORDER + 1)])
    kinds = set()
    for m in range(2, PREDICTION_ORDER + 1):
        kr, ki = steps[m - 1][m - 1]
        old = steps[m - 2]
        for i, (ar, ai) in enumerate(old, start=1):
            br, bi = old[m - i - 1]
            if (kr * br + ki * bi) % (2 * half) == half and ar % 2:
                kinds.add("update re")
            if (ki * br - kr * bi) % (2 * half) == half and ai % 2:
                kinds.add("update im")
    forward, backward = prediction_sums(steps[-1], pilots)
    if any(half in pair for pair in forward):
        kinds.add("forward")
    if any(re == half for re, _ in backward):
        kinds.add("backward re")
    if any(im == half for _, im in backward):
        kinds.add("backward im")
    return kinds


def error_after(b, rho, coefficients):
    one = 1 << COEFFICIENT_FRACTION
    return b * one - sum(ar * rr + ai * ri for (ar, ai), (rr, ri) in zip(coefficients, rho))


def reflection_quotients(power, rho):
    """floor(|N| 2^15 / E) and the sign of N of each part of each reflection coefficient."""
    b = power + (power >> LOADING_SHIFT)
    one = 1 << COEFFICIENT_FRACTION
    steps = recursion_steps(power, rho)
    quotients = []
    for m in range(1, PREDICTION_ORDER + 1):
        old = steps[m - 2] if m > 1 else []
        error = error_after(b, rho, old)
        if error <= 0:
            break
        num_re = rho[m - 1][0] * one - sum(ar * rho[m - i - 1][0] - ai * rho[m - i - 1][1]
                                           for i, (ar, ai) in enumerate(old, start=1))
        num_im = rho[m - 1][1] * one - sum(ar * rho[m - i - 1][1] + ai * rho[m - i - 1][0]
                                           for i, (ar, ai) in enumerate(old, start=1))
        quotients += [((abs(num) << (COEFFICIENT_FRACTION + 1)) // error, num > 0) for num in (num_re, num_im)]
    return quotients


def solve_goals(power, rho):
    """Branches of the recursion that a power below 2^14 (so that nothing is scaled) and
    lag sums rho reach: the stop at steps 2 to 4, a reflection coefficient saturated either
    way, one whose rounded magnitude is exactly 2^15, and an update saturated either way."""
    b = power + (power >> LOADING_SHIFT)
    steps = recursion_steps(power, rho)
    goals = set()
    top = (1 << (REFLECTION_BITS - 1)) - 1
    coefficient_top = (1 << (COEFFICIENT_BITS - 1)) - 1
    for m in range(1, PREDICTION_ORDER):
        if error_after(b, rho, steps[m - 1]) <= 0:
            if all(error_after(b, rho, steps[j - 1]) > 0 for j in range(1, m)):
                goals.add("stop %d" % (m + 1))
            break
    for m, coefficients in enumerate(steps, start=1):
        for part in coefficients[m - 1]:
            goals.add({top: "reflection high", -top - 1: "reflection low"}.get(part, ""))
        for ar, ai in coefficients[:m - 1]:
            for part in (ar, ai):
                goals.add({coefficient_top: "update high", -coefficient_top - 1: "update low"}.get(part, ""))
    if any(quotient == 2 * top + 1 and positive for quotient, positive in reflection_quotients(power, rho)):
        goals.add("reflection 2^15")
    goals.discard("")
    return goals


FORCED_GOALS = ("stop 2", "stop 3", "stop 4", "reflection high", "reflection low", "reflection 2^15", "update high",
                "update low")


# solve inputs (a, rho) that reach every one of FORCED_GOALS between them. No
# FD1 content reaches these branches, because the loaded system of the circular
# lag sums keeps the error positive and the coefficients small, so the
# testbench sets a and the lag fields at the start of the solve phase; the
# updates saturate on a nearly singular system of a < 64, which is not loaded,
# with rho4 at full scale
SOLVES = (
    (60, [(-49, 30), (23, -45), (3, 41), (-10808, 12311)]),
    (60, [(-42, 39), (4, -50), (25, 32), (5044, -15587)]),
    (8996, [(15758, -11957), (-863, 241), (-537, 15852), (7707, 1648)]),
    (1154, [(-856, 587), (15710, 3993), (-4293, -11609), (-130, 376)]),
    (14034, [(-20, -3271), (2427, -2996), (-13470, -5370), (-5985, -6257)]),
    (8670, [(4887, -2697), (-4471, 7539), (6038, -12629), (-321, 856)]),
)


def packet_forced(rng, count):
    return [(pilot_block(rng, channel_pilots(int(rng.integers(1 << 20)))), True, True) for _ in range(count)]


def case_blocks(seed):
    rng = np.random.default_rng(seed)
    cases = packet_varying(rng) + packet_levels(rng) + packet_echo() + packet_edge(rng) + packet_ties()
    return cases + packet_forced(rng, len(SOLVES))


def continue_pilots(coefficients, pilots):
    """edge_pilots() with the coefficients given."""
    forward = list(pilots[EDGE_PILOT - PREDICTION_ORDER + 1:EDGE_PILOT + 1])
    for _ in range(4):
        forward.append(predict(coefficients, forward))
    conjugate = [(ar, -ai) for ar, ai in coefficients]
    backward = [pilots[EDGE_PILOT + PREDICTION_ORDER - j] for j in range(PREDICTION_ORDER)]
    for _ in range(3):
        backward.append(predict(conjugate, backward))
    return forward[PREDICTION_ORDER:], backward[PREDICTION_ORDER:]


def continuation(fd1, solve=None):
    """Coefficients and virtual pilots of a block: a1 to a4, v64 to v67, u63 to u61. solve
    gives the (a, rho) that the testbench sets in place of the measured ones."""
    pilots = narrowed_pilots(fd1)
    if solve is not None:
        coefficients = prediction_coefficients(*solve)
        forward, backward = continue_pilots(coefficients, pilots)
        return coefficients + forward + backward
    power = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    coefficients = prediction_coefficients(power, [lag_sum(pilots, lag) for lag in range(1, PREDICTION_ORDER + 1)])
    forward, backward = edge_pilots(pilots)
    return coefficients + forward + backward


def saturated(value):
    return any(part in (-32768, 32767) for part in value)


def wide_without_continuation(fd1):
    """The wide channel with the real pilots in place of the virtual ones."""
    def real_pilots(pilots):
        return pilots[64:68], [pilots[63], pilots[62], pilots[61]]

    continued = chain_model.edge_pilots
    chain_model.edge_pilots = real_pilots
    try:
        return chain_model.wide_channel(narrowed_pilots(fd1))
    finally:
        chain_model.edge_pilots = continued


def check_edge(cases, solves):
    """Every block of packet_edge(), packet_ties() and packet_forced() must reach the case
    it was made for."""
    (short, _, _), (late, _, _), (tiny, _, _), (clipped, _, _), (swinging, _, _) = cases[EDGE_BLOCKS:TIE_BLOCKS]
    if is_wide(short) or not is_wide(late):
        raise SystemExit("FAIL: the two-path blocks do not take the linear and the wide channel")
    if continuation(short)[PREDICTION_ORDER] == narrowed_pilots(short)[64]:
        raise SystemExit("FAIL: v64 of the short echo equals pilot 64")
    plain = wide_without_continuation(late)
    continued = chain_model.wide_channel(narrowed_pilots(late))
    if all(plain[k] == continued[k] for k in range(4 * 60, 4 * 64)):
        raise SystemExit("FAIL: the forward continuation leaves groups 60 to 63 of the late echo unchanged")
    if all(plain[k] == continued[k] for k in range(4 * 64, 4 * 67)):
        raise SystemExit("FAIL: the backward continuation leaves groups 64 to 66 of the late echo unchanged")
    if any(pilot != (0, 0) for pilot in narrowed_pilots(tiny)):
        raise SystemExit("FAIL: the tiny block has a pilot that does not round to zero")
    if any(value != (0, 0) for value in continuation(tiny)):
        raise SystemExit("FAIL: the tiny block has a coefficient or a virtual pilot that is not zero")
    if is_wide(clipped) or not saturated(continuation(clipped)[PREDICTION_ORDER]):
        raise SystemExit("FAIL: v64 of the clipped linear block does not saturate")
    values = continuation(swinging)[PREDICTION_ORDER:]
    if not is_wide(swinging) or not any(map(saturated, values[:4])) or not any(map(saturated, values[4:])):
        raise SystemExit("FAIL: the swinging wide block saturates no forward and no backward virtual pilot")
    wanted = ("update re", "update im", "forward", "backward im")
    for (fd1, _, _), kind_wanted in zip(cases[TIE_BLOCKS:FORCED_BLOCKS], wanted):
        if kind_wanted not in tie_kinds(narrowed_pilots(fd1)):
            raise SystemExit("FAIL: no tie in the %s rounding of its block" % kind_wanted)
    reached = set().union(*(solve_goals(*solve) for solve in solves))
    if reached != set(FORCED_GOALS) or len(cases) != FORCED_BLOCKS + len(solves):
        raise SystemExit("FAIL: the set solve inputs reach %s of %s" % (sorted(reached), list(FORCED_GOALS)))


def is_wide(fd1):
    return choose_wide(*block_measures(fd1, narrowed_pilots(fd1)))


def largest_data(soft):
    data = [k for k in range(N) if kind(k) == DATA]
    return max(data, key=lambda k: max(abs(soft[k][0]), abs(soft[k][1])))


def write_case(directory, stages, cases, solves):
    os.makedirs(directory, exist_ok=True)
    chain = Chain(stages, estimate_switched)
    notes = []
    with open(os.path.join(directory, "fd1.hex"), "w") as fd1_file, \
            open(os.path.join(directory, "channel.hex"), "w") as channel_file, \
            open(os.path.join(directory, "edge.hex"), "w") as edge_file, \
            open(os.path.join(directory, "solve.txt"), "w") as solve_file, \
            open(os.path.join(directory, "expect.txt"), "w") as expect_file:
        expect_file.write("%d\n" % len(cases))
        solve_file.write("%d\n" % len(solves))
        for number, (fd1, first, final) in enumerate(cases):
            solve = solves[number - FORCED_BLOCKS] if number >= FORCED_BLOCKS else None
            measured = chain_model.edge_pilots
            if solve is not None:
                coefficients = prediction_coefficients(*solve)
                chain_model.edge_pilots = lambda pilots, power=None: continue_pilots(coefficients, pilots)
                power, rho = solve
                solve_file.write("%d %d %s\n" % (number, power, " ".join("%04x%04x" % (re & 0xFFFF, im & 0xFFFF)
                                                                         for re, im in rho)))
            try:
                symbols, saturations = chain.process_block(fd1, first, final)
            finally:
                chain_model.edge_pilots = measured
            wide = is_wide(fd1)
            changed = sum(1 for k in range(N)
                          if kind(k) == DATA and chain.decisions[0][k] != chain.decisions[-1][k])
            notes.append((number, int(wide), chain.exponent, saturations, changed, largest_data(chain.soft)))
            for re, im in fd1:
                fd1_file.write("%04x%04x\n" % (re & 0xFFFF, im & 0xFFFF))
            for h, g in zip(chain.channel, chain.slope):
                channel_file.write("%04x%04x%04x%04x\n" % tuple(value & 0xFFFF for value in h + g))
            values = continuation(fd1, solve)
            for re, im in values[:PREDICTION_ORDER]:
                edge_file.write("%09x\n" % ((re & 0x3FFFF) << 18 | im & 0x3FFFF))
            for re, im in values[PREDICTION_ORDER:]:
                edge_file.write("%09x\n" % ((re & 0xFFFF) << 16 | im & 0xFFFF))
            expect_file.write("%d %d %d %d %d\n" % (int(first), int(final), saturations, chain.exponent, int(wide)))
            for re, im, exponent, last in symbols:
                expect_file.write("%d %d %d %d\n" % (re, im, exponent, int(last)))
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", type=int, nargs="+", default=[1, 3, 4])
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    cases = case_blocks(args.seed)
    check_edge(cases, SOLVES)
    for stages in args.stages:
        notes = write_case(os.path.join(args.out, "s%d" % stages), stages, cases, SOLVES)
        print("stages %d: block wide exp saturations changed-decisions largest-k" % stages)
        for note in notes:
            print("  %d %d %d %d %d %d" % note)

        varying = [note for note in notes[1:7]]
        if not any(note[4] > 0 for note in varying):
            raise SystemExit("FAIL: the cancellation changes no decision in the varying packet")
        peak = notes[7]
        if peak[5] != N - 1 or peak[3] == 0:
            raise SystemExit("FAIL: the peak block does not saturate at k = 511")
        if not all(note[1] for note in notes[10:EDGE_BLOCKS]):
            raise SystemExit("FAIL: a block of the echo packet takes the linear channel")


if __name__ == "__main__":
    main()
