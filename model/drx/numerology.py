"""Packet numerology and the known sequences shared by generator and receiver."""

N = 512
INPUT_PER_SYMBOL = 640
GUARD = 128
BLOCK = INPUT_PER_SYMBOL + GUARD
SWEEP = 256
BLOCKS = 7
PEAK_DISTANCE = SWEEP + GUARD + BLOCKS * BLOCK
PEAK_DISTANCE_16 = PEAK_DISTANCE * 16
FIRST_BLOCK_OFFSET = GUARD + 1
BUFFER_SAMPLES = 6144
BUFFER_ROWS = 512
ROW_SAMPLES = 12
TAIL_OUTPUTS = 102
POST_WINDOW = (5714, 5806)
CANDIDATES = 8


def kind(k):
    """Subcarrier kind: 0 data, 1 pilot, 2 null."""
    if k % 4 == 0:
        return 1
    if k % 16 == 2:
        return 2
    return 0


DATA_CARRIERS = [k for k in range(N) if kind(k) == 0]
PILOT_CARRIERS = [k for k in range(N) if kind(k) == 1]
NULL_CARRIERS = [k for k in range(N) if kind(k) == 2]


def prbs7(count, seed=0x7F):
    """PRBS7, x^7 + x^6 + 1, one output bit per step (bit 6 of the register)."""
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> 6) & 1
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
        bits.append(out)
    return bits


def pilot_symbols():
    """Pilot p_i = (1 - 2 b[2i], 1 - 2 b[2i+1]) for pilot i = k / 4."""
    bits = prbs7(2 * len(PILOT_CARRIERS))
    return [(1 - 2 * bits[2 * i], 1 - 2 * bits[2 * i + 1]) for i in range(len(PILOT_CARRIERS))]


PILOTS = pilot_symbols()


def sweep(amplitude=1.0):
    """Linear FM from -4 kHz to +4 kHz over 256 samples at 10 kHz, as complex floats."""
    import cmath
    start = -0.4
    stop = 0.4
    values = []
    for n in range(SWEEP):
        phase = 2 * cmath.pi * (start * n + (stop - start) * n * n / (2 * SWEEP))
        values.append(amplitude * cmath.exp(1j * phase))
    return values


def sweep_signs():
    """Signs of the sweep's real and imaginary parts (+1 for zero), the correlator's reference.

    The phase is (n^2 - 256 n) / 640 cycles, so the signs follow exactly from q = (n^2 - 256 n) mod 640.
    """
    signs = []
    for n in range(SWEEP):
        q = (n * n - 256 * n) % 640
        real = 1 if (q <= 160 or q >= 480) else -1
        imag = 1 if q <= 320 else -1
        signs.append((real, imag))
    return signs
