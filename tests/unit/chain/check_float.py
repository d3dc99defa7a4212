"""Decision errors of the head and of each stage in floating point on a fast-varying channel."""

import numpy as np

import blocks
from drx.chain import Chain, DATA, float_decisions, weight, weight_constants, WEIGHT_IMAG, WEIGHT_REAL
from drx.numerology import N, kind

STAGES = 4
TRIALS = 10


def errors(decisions, sent):
    data = [k for k in range(N) if kind(k) == DATA]
    return sum(1 for k in data if decisions[k] != sent[k])


def main():
    if weight_constants() != (WEIGHT_REAL, WEIGHT_IMAG):
        raise SystemExit("FAIL: the weight table differs from round(C(delta) 2^16)")
    for delta in (1, 2, 3):
        if abs(weight(-delta) - (weight(delta).real - 1j * weight(delta).imag)) > 1e-12:
            raise SystemExit("FAIL: C(-delta) is not the mirror of C(delta)")

    counts = np.zeros(STAGES + 1, int)
    for trial in range(TRIALS):
        rng = np.random.default_rng(100 + trial)
        taps = blocks.varying_taps(rng, 0.7)
        chain = Chain(1)
        sent = None
        y = None
        for block in range(2):
            sent = blocks.symbols(rng)
            spectrum = blocks.receive(sent, taps, block, centre=1)
            y = blocks.quantize(spectrum, blocks.scale_for(spectrum, -30))
            chain.process_block(y, block == 0, False)
        h = [complex(*value) for value in chain.channel]
        g = [complex(*value) for value in chain.slope]
        history = float_decisions([complex(*value) for value in y], h, g, STAGES)
        for stage, decisions in enumerate(history):
            counts[stage] += errors(decisions, sent)

    total = TRIALS * 352
    print("decision errors out of %d data symbols, head then stages 1 to %d: %s"
          % (total, STAGES, " ".join(str(count) for count in counts)))
    if not counts[1] < counts[0] or not counts[STAGES] <= 0.8 * counts[0]:
        raise SystemExit("FAIL: the stages do not lower the decision error rate")
    print("PASS: float model, errors fall from %.1f%% to %.1f%%"
          % (100 * counts[0] / total, 100 * counts[STAGES] / total))


if __name__ == "__main__":
    main()
