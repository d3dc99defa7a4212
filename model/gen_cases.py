"""Write the top-level testbench's sample streams and expected outputs into tests/cases."""

import argparse
import cmath
import math
import os
import sys

from drx import packet
from drx.packet import Impairments
from drx.receiver import Config, Counters, Receiver, symbol_errors

STAMP = "// made by python3 model/gen_cases.py"
HEADER_WORDS = 16
PACKET_WORDS = 16
THRESHOLD = 128
SERVICE_GAP = 2
NOMINAL_DISTANCE = 5760
ERROR_BOUND = 24
# bit 16 of a packet's bound word marks it judged, so that a bound of zero can be asked
JUDGED = 1 << 16
TAIL_WRAP_LEAD = 3544


def rate_register(rate):
    """Loop rate term for a physical compression rate (per sample): -1.25^2 r 2^40."""
    return int(round(-1.5625 * rate * 2.0 ** 40))


def peaked_paths(taps, bin_index):
    """Equal paths one sample apart, phased so that the channel peaks at subcarrier bin_index."""
    frequency = (bin_index - 512 if bin_index >= 256 else bin_index) * 15.625
    paths = []
    for delay in range(taps):
        gain = cmath.exp(2j * math.pi * frequency * delay / packet.SAMPLE_RATE) / taps
        paths.append((float(delay), gain, gain))
    return tuple(paths)


def workload():
    floor = -82.0
    return dict(carrier=11000, rate=0, packets=[
        (11, Impairments(paths=((0, 1, 1), (6.3, 0.35j, 0.3)), compression=2 ** -9,
                         carrier=11000, noise=floor, lead=400, trail=160)),
        (12, Impairments(paths=((0, 0.9, 1), (2.5, -0.3, 0.2j), (17.0, 0.2, 0.25)),
                         compression=-2 ** -8, carrier=11000, noise=floor, lead=100, trail=160)),
        (13, Impairments(compression=0.0, carrier=11000, noise=floor, lead=100, trail=200)),
    ])


def levels():
    # signal levels from -6 to -66 dBFS, then sweep echoes, a missing
    # postamble and a packet below its noise, all at carrier 0 and rate 0
    return dict(carrier=0, rate=0, packets=[
        (21, Impairments(level=-6.0, paths=((0, 1, 1), (4.0, 0.3, 0.3)), compression=2 ** -10,
                         noise=-86.0, lead=400, trail=160)),
        (22, Impairments(level=-30.0, compression=-2 ** -10, noise=-86.0, lead=100, trail=160)),
        (23, Impairments(level=-50.0, compression=2 ** -11, noise=-86.0, lead=100, trail=200)),
        # small enough that some head products Y conj(H) sum to within a few
        # units of zero, where a decision rests on the exact comparison
        (24, Impairments(level=-66.0, paths=((0, 1, 0.6), (3.0, 0.5j, 0.9)), compression=2 ** -9,
                         noise=-86.0, lead=100, trail=200)),
        (31, Impairments(pre_echo=(30.0, 0.6), post_echo=(30.0, 0.6), noise=-84.0,
                         lead=400, trail=160)),
        (32, Impairments(postamble=False, noise=-84.0, lead=100, trail=100)),
        (33, Impairments(compression=2 ** -9, noise=-84.0, lead=100, trail=160)),
        (34, Impairments(post_echo=(40.0, 0.7), noise=-84.0, lead=100, trail=400)),
        (35, Impairments(compression=-2 ** -9, noise=-84.0, lead=100, trail=200)),
        # 6 dB below its noise; the postamble peak passes the threshold by
        # less than 16 units of the window amplitude
        (40, Impairments(compression=2 ** -10, noise=-24.0, lead=300, trail=300)),
    ])


def arming():
    floor = -82.0
    return dict(carrier=0, rate=0, armed_at=400 + 256 + 128 + 3 * 768, packets=[
        (41, Impairments(noise=floor, lead=400, trail=1000)),
        (42, Impairments(compression=2 ** -9, noise=floor, lead=1000, trail=1000)),
        (43, Impairments(compression=-2 ** -10, noise=floor, lead=1000, trail=200)),
    ])


def doppler_echo(delay):
    return Impairments(paths=((0, 1, 1), (float(delay), 0.5, 0.45)), compression=2 ** -8,
                       rate=2e-8, carrier=10500, noise=-82.0, lead=100, trail=260)


def doppler():
    floor = -82.0
    carrier = 10500
    rate = 2e-8
    packets = [
        (51, Impairments(paths=((0, 1, 1), (3.0, 0.4j, 0.3j)), compression=2 ** -7,
                         rate=rate, carrier=carrier, noise=floor, lead=400, trail=160)),
        (52, Impairments(paths=((0, 1, 1), (5.0, -0.3, -0.3)), compression=-2 ** -7,
                         rate=rate, carrier=carrier, noise=floor, lead=100, trail=160)),
        (53, doppler_echo(100)),
        # the lead puts the start of block 6 at buffer index 2, so that its
        # first window sample (n - 3) wraps to 6,143
        (54, Impairments(paths=peaked_paths(4, 511), compression=-2 ** -9, rate=rate,
                         carrier=carrier, noise=floor, lead=115, trail=200)),
        # D = 92,430, for which the carry into bit 15 of the loop's fraction
        # sum decides the phase of one output in every block
        (55, Impairments(paths=((0, 1, 1), (2.0, 0.3, 0.4j)), compression=-0.002974, rate=rate,
                         carrier=carrier, noise=floor, lead=100, trail=200)),
    ]

    # the echo packet again with its echo moved (same seed, so the same data)
    judged = [2]
    for delay in (60, 80, 120):
        judged.append(len(packets))
        packets.append((53, doppler_echo(delay)))

    # a loud echo packet, whose wide channel reaches the narrowings' limits;
    # the lead puts its preamble peak at buffer index 200, so that the
    # tail's rows start at row 508 and wrap to row 0
    loud = doppler_echo(100)
    loud.level = -6.0
    loud.lead = TAIL_WRAP_LEAD
    packets.append((56, loud))
    return dict(carrier=carrier, rate=rate_register(rate), packets=packets, judged=judged)


def offsets():
    # clean single-path packets at 23,523 Hz with sweeps at -12 dBFS and no
    # noise, every one judged with no symbol error allowed. 91 to 93: a carrier
    # that turns between blocks, by 3.5 candidates at a = 0 and by half a
    # cycle a block at a = 45.6 Hz / 23,523 Hz. 94 to 96: 184 Hz of carrier
    # Doppler at +-2^-7, which moves the sweeps' peaks by 5.9 samples, with
    # data at +-100 a part and, for 95, at +-38 a part
    carrier = 23523
    sweep = -12.25
    def clean(compression, offset, data, lead=100):
        return Impairments(compression=compression, offset=offset, carrier=carrier, level=sweep,
                           data_level=data, lead=lead, trail=200)
    packets = [
        (91, clean(0.0, 3.5 * 1.953125, -22.72, lead=400)),
        (92, clean(0.0, -3.5 * 1.953125, -22.72)),
        (93, clean(45.6 / carrier, 0.0, -22.72)),
        (94, clean(2 ** -7, 0.0, -20.79)),
        (95, clean(-2 ** -7, 0.0, -29.19)),
        (96, clean(-2 ** -7, 0.0, -20.79)),
    ]
    return dict(carrier=carrier, rate=0, packets=packets, judged=list(range(len(packets))), bound=0)


def band_edge(carrier, packets):
    # clean packets on two static paths, the echo at half the direct path's
    # amplitude, sweeps at an envelope of 8,000 and data at +-100 a part; the
    # offset puts the residual carrier on candidate 4 (+0.98 Hz after
    # resampling), and every packet is judged with no symbol error allowed
    def clean(seed, compression, delay, turn, lead=100):
        gain = 0.5 * cmath.exp(2j * math.pi * turn)
        return seed, Impairments(paths=((0, 1, 1), (float(delay), gain, gain)), compression=compression,
                                 carrier=carrier, offset=0.9765625 * (1 + compression), level=-12.25,
                                 data_level=-20.79, lead=lead, trail=200)
    made = [clean(*entry) for entry in packets]
    return dict(carrier=carrier, rate=0, packets=made, judged=list(range(len(made))), bound=0)


def three_path_edge(carrier, packets):
    # clean packets on three static paths, judged with no symbol error allowed:
    # (seed, compression, candidate of the residual carrier, pilot level a part,
    # echoes as (delay, amplitude, phase))
    def clean(seed, compression, candidate, pilot, echoes, lead=100):
        paths = ((0, 1, 1),) + tuple((float(delay), amplitude * cmath.exp(1j * phase),
                                      amplitude * cmath.exp(1j * phase)) for delay, amplitude, phase in echoes)
        return seed, Impairments(paths=paths, compression=compression, carrier=carrier,
                                 offset=(2 * candidate - 7) * 0.9765625 * (1 + compression), level=-12.25,
                                 data_level=-20.79 + 20 * math.log10(pilot / 100), lead=lead, trail=200)
    made = [clean(*entry) for entry in packets]
    return dict(carrier=carrier, rate=0, packets=made, judged=list(range(len(made))), bound=0)


def edges():
    # k = 253 to 255 at 10,500 Hz: 101 takes the linear channel at a = 0 with
    # its echo 48 transform samples late, 102 to 107 the wide one, of which
    # 103 to 106 have echoes that are no whole number of transform samples
    # late, so that the phase step differs between the paths
    return band_edge(10500, [(101, 0.0, 60, 0.0, 400), (102, 2 ** -7, 120, 0.75), (103, -2 ** -8, 73, 0.1),
                             (104, 2 ** -8, 97, 0.6), (105, -2 ** -7, 111, 0.35), (106, 0.0, 89, 0.85),
                             (107, 2 ** -7, 64, 0.45)])


def edges_7867():
    return band_edge(7867, [(108, 2 ** -8, 60, 0.25, 400)])


def edges_20446():
    return band_edge(20446, [(109, -2 ** -7, 80, 0.5, 400)])


def edges_three():
    # two echoes each at 10,500 Hz: 110 takes the linear channel at a = 0, 111
    # and 113 the wide one at a = 2^-8, with the same echoes at opposite phases
    return three_path_edge(10500, [(110, 0.0, 2, 100, ((36, 0.455, -0.844), (103, 0.206, 1.642)), 400),
                                   (111, 2 ** -8, 3, 81, ((44, 0.437, 0.757), (97, 0.341, 1.038))),
                                   (113, 2 ** -8, 3, 81, ((44, 0.437, -0.757), (97, 0.341, -1.038)))])


def edges_15157():
    return three_path_edge(15157, [(112, 0.0, 3, 105, ((38, 0.305, 2.690), (96, 0.292, -1.591)), 400)])


def wide():
    # the doppler case's echo packet with new data and its echo at 80 to 120
    # samples, back to back as in workload(). Every block must take the wide
    # channel, and write_case() checks it
    packets = [(seed, doppler_echo(delay)) for seed, delay in ((71, 100), (72, 80), (73, 120), (74, 100))]
    packets[0][1].lead = 400
    return dict(carrier=10500, rate=rate_register(2e-8), packets=packets, all_wide=True)


def rearming():
    # each segment starts from a core reset: the first held samples of the
    # packet, a disarm and rearm with no sample between, then the whole packet
    floor = -82.0
    return dict(carrier=0, rate=0, rearm=True,
                packet=(61, Impairments(noise=floor, lead=400, trail=100)),
                segments=[("peak", 8, THRESHOLD), ("start", NOMINAL_DISTANCE, THRESHOLD),
                          ("start", 380, 1)])


CASES = {
    "workload": workload,
    "levels": levels,
    "arming": arming,
    "doppler": doppler,
    "rearming": rearming,
    "wide": wide,
    "offsets": offsets,
    "edges": edges,
    "edges_7867": edges_7867,
    "edges_20446": edges_20446,
    "edges_three": edges_three,
    "edges_15157": edges_15157,
}


def run_segments(spec, stages, release):
    """The rearming stream: per segment the held samples, then the packet, each from a reset."""
    seed, impairments = spec["packet"]
    made = packet.make_packet(seed, impairments)
    config = Config(threshold=THRESHOLD, carrier=spec["carrier"], rate=spec["rate"], stages=stages,
                    release=release)
    alone = Receiver(config).run(made.samples, restart_gap=SERVICE_GAP)
    pre_index = alone[0].pre_index

    samples = []
    results = []
    counters = Counters()
    extras = []
    for origin, held, threshold in spec["segments"]:
        count = held + (pre_index if origin == "peak" else 0)
        start = len(samples)
        receiver = Receiver(Config(threshold=threshold, carrier=spec["carrier"],
                                   rate=spec["rate"], stages=stages, release=release))
        for re, im in made.samples[:count]:
            receiver.push(re, im, SERVICE_GAP, 0)
        receiver.disarm()
        receiver.arm(THRESHOLD)
        for re, im in made.samples:
            receiver.push(re, im, SERVICE_GAP, 0)
        for result in receiver.packets:
            result.post_stream += start
            result.decided_stream += start
            results.append(result)
            extras.append((start, count, threshold))
        for field in ("found", "missed", "dropped", "saturated"):
            setattr(counters, field, getattr(counters, field) + getattr(receiver.counters, field))
        samples.extend(made.samples[:count])
        samples.extend(made.samples)
    sent = [(start + count + made.post_peak, made) for start, count, _ in extras]
    return samples, sent, results, counters, extras



def build_stream(spec):
    samples = []
    sent = []
    for seed, impairments in spec["packets"]:
        made = packet.make_packet(seed, impairments)
        sent.append((len(samples) + made.post_peak, made))
        samples.extend(made.samples)
    return samples, sent


def word(value):
    return "%08x" % (value & 0xFFFFFFFF)


def symbol_word(symbol):
    re, im, exp, last = symbol
    return "%07x" % ((last << 24) | (exp << 20) | ((re & 0x3FF) << 10) | (im & 0x3FF))


def sign_word(data):
    return "%x" % ((int(data.real < 0) << 1) | int(data.imag < 0))


def write_case(name, spec, directory, stages, release, verbose):
    armed_at = spec.get("armed_at", 0)
    extras = []
    if spec.get("rearm"):
        samples, sent, results, counters, extras = run_segments(spec, stages, release)
    else:
        samples, sent = build_stream(spec)
        config = Config(threshold=THRESHOLD, carrier=spec["carrier"], rate=spec["rate"],
                        stages=stages, release=release)
        receiver = Receiver(config)
        results = receiver.run(samples, restart_gap=SERVICE_GAP, armed_at=armed_at)
        counters = receiver.counters

    # release 1.2 has no wide channel, so its copy of the case is left unchecked
    if spec.get("all_wide") and release != "1.2":
        for number, result in enumerate(results):
            if "linear" in result.channels:
                sys.exit("%s packet %d: block %d takes the linear channel"
                         % (name, number, result.channels.index("linear")))

    header = [0] * HEADER_WORDS
    header[0] = len(samples)
    header[1] = len(results)
    header[2] = THRESHOLD
    header[3] = spec["carrier"]
    header[4] = spec["rate"] & 0xFFFFFF
    header[5] = armed_at
    header[6] = SERVICE_GAP
    header[7] = counters.found
    header[8] = counters.missed
    header[9] = counters.dropped
    header[10] = counters.saturated
    header[11] = sum(len(result.symbols) for result in results)

    records = []
    symbols = []
    signs = []
    judged = spec.get("judged", ())
    for number, result in enumerate(results):
        index = min(range(len(sent)), key=lambda item: abs(sent[item][0] - result.post_stream))
        matched = sent[index]
        errors = -1
        data = [0] * len(result.symbols)
        # a carrier shift moves a sweep's peak by its frequency over 31.25 Hz,
        # up to 17 samples in the compression range
        if abs(matched[0] - result.post_stream) < 24:
            errors = symbol_errors(result.symbols, matched[1].data)
            data = [symbol for block in matched[1].data for symbol in block][:len(result.symbols)]
        judged_here = index in judged
        bound = spec.get("bound", ERROR_BOUND) if judged_here else 0
        if judged_here and errors < 0:
            sys.exit("%s packet %d: judged against the sent data but found away from its peak"
                     % (name, number))
        candidates = sum(cand << (3 * block) for block, cand in enumerate(result.candidates))
        exponents = sum(exp << (4 * block) for block, exp in enumerate(result.exponents))
        record = [0] * PACKET_WORDS
        record[0] = result.post_stream
        record[1] = result.decided_stream
        record[2] = result.pre_pos
        record[3] = result.dist
        record[4] = result.scale
        record[5] = candidates
        record[6] = exponents
        record[7] = result.saturations
        record[8] = len(symbols)
        record[9] = errors
        record[10] = result.pre_index
        record[11] = result.write_pointer
        if extras:
            record[12], record[13], record[14] = extras[number]
        record[15] = (JUDGED | bound) if judged_here else 0
        records.extend(record)
        symbols.extend(result.symbols)
        signs.extend(data)
        if verbose:
            print("%s packet %d: seed %d post %d dist %d candidates %s exponents %s "
                  "channels %s saturations %d symbol errors %d of %d%s"
                  % (name, number, matched[1].seed, result.post_stream, result.dist,
                     result.candidates, result.exponents,
                     "".join("W" if channel == "wide" else "L" for channel in result.channels),
                     result.saturations, errors, len(result.symbols),
                     ", at most %d" % bound if judged_here else ""))
    if verbose:
        print("%s: %d samples, found %d, missed %d, dropped %d, saturated %d"
              % (name, len(samples), counters.found, counters.missed, counters.dropped,
                 counters.saturated))

    def dump(suffix, lines):
        with open(os.path.join(directory, name + suffix), "w") as handle:
            handle.write(STAMP + "\n")
            handle.write("\n".join(lines) + "\n")

    dump(".smp.hex", ["%04x%04x" % (re & 0xFFFF, im & 0xFFFF) for re, im in samples])
    dump(".exp.hex", [word(value) for value in header + records])
    dump(".sym.hex", [symbol_word(symbol) for symbol in symbols] or ["0000000"])
    dump(".sgn.hex", [sign_word(value) for value in signs] or ["0"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--stages", type=int, default=1, help="canceller stages (ICI_STAGES)")
    parser.add_argument("--release", default="2.0", choices=("1.2", "2.0"),
                        help="release whose fold and pilot estimator the model follows")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    names = args.names or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit("unknown case " + name)
        write_case(name, CASES[name](), args.out, args.stages, args.release, not args.quiet)


if __name__ == "__main__":
    main()
