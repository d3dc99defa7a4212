#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from drx.numerology import BLOCK, BLOCKS, BUFFER_SAMPLES, GUARD, INPUT_PER_SYMBOL, SWEEP, sweep  # noqa: E402
from drx.sync import THRESHOLD_RESET, Sync  # noqa: E402

FULL_SCALE = 32768
NOISE_DBFS = -72.0
SAMPLE_GAP = 4
SINC_HALF = 16


def packet(rng, amplitude, postamble=True):
    chirp = np.array(sweep(amplitude))
    parts = [chirp, np.zeros(GUARD)]
    for _ in range(BLOCKS):
        symbol = rng.normal(size=INPUT_PER_SYMBOL) + 1j * rng.normal(size=INPUT_PER_SYMBOL)
        parts.append(symbol * amplitude * 0.5)
        parts.append(np.zeros(BLOCK - INPUT_PER_SYMBOL))
    parts.append(chirp if postamble else np.zeros(SWEEP))
    return np.concatenate(parts)


def compress(signal, scale):
    """Resample so that nominal time tau lands at received time tau * scale (windowed sinc)."""
    length = int(np.floor((len(signal) - 1) * scale)) + 1
    times = np.arange(length) / scale
    base = np.floor(times).astype(int)
    out = np.zeros(length, dtype=complex)
    for offset in range(-SINC_HALF + 1, SINC_HALF + 1):
        index = base + offset
        distance = times - index
        weight = np.sinc(distance) * (0.5 + 0.5 * np.cos(np.pi * distance / SINC_HALF))
        valid = (index >= 0) & (index < len(signal))
        out[valid] += weight[valid] * signal[index[valid]]
    return out


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.signal = []
        self.arm = []
        self.truth = []

    def quiet(self, count, armed=True):
        self.signal.append(np.zeros(count, dtype=complex))
        self.arm.append(np.full(count, armed))

    def packet(self, dbfs, scale, echo_delay=0, echo_gain=0.0, postamble=True, arm_at=None):
        """Add one packet; arm_at keeps search low for that many of its first samples."""
        amplitude = FULL_SCALE * 10 ** (dbfs / 20)
        received = compress(packet(self.rng, amplitude, postamble), scale)
        if echo_delay:
            delayed = np.concatenate([np.zeros(echo_delay), received])
            received = np.concatenate([received, np.zeros(echo_delay)])
            received = received + echo_gain * np.exp(1j * 0.7) * delayed
        start = sum(len(part) for part in self.signal)
        peaks = [start + (SWEEP - 1) * scale]
        if postamble:
            peaks.append(start + (SWEEP - 1 + 5760) * scale)
        self.truth.append({"peaks": peaks, "scale": scale, "paired": postamble and arm_at is None})
        armed = np.full(len(received), True)
        if arm_at is not None:
            armed[:arm_at] = False
        self.signal.append(received)
        self.arm.append(armed)

    def samples(self):
        signal = np.concatenate(self.signal)
        sigma = FULL_SCALE * 10 ** (NOISE_DBFS / 20) / np.sqrt(2)
        signal = signal + sigma * (self.rng.normal(size=len(signal)) + 1j * self.rng.normal(size=len(signal)))
        re = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE - 1).astype(int)
        im = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE - 1).astype(int)
        return re, im, np.concatenate(self.arm)


def build(rng):
    stream = Stream(rng)

    # three levels, 30-sample echo on each sweep
    stream.quiet(700)
    stream.packet(-6, 1 + 0.9 / 128, echo_delay=30, echo_gain=0.5)
    stream.quiet(1500)
    stream.packet(-30, 1 - 0.6 / 128, echo_delay=30, echo_gain=0.5)
    stream.quiet(1500)
    stream.packet(-50, 1 + 0.3 / 128, echo_delay=30, echo_gain=0.5)

    # packet without postamble, then a good one
    stream.quiet(1500)
    stream.packet(-30, 1 + 0.5 / 128, postamble=False)
    stream.quiet(400)
    stream.packet(-30, 1 - 0.9 / 128)

    # packets 2,000 samples apart, armed after the first preamble
    stream.quiet(200)
    stream.quiet(1000, armed=False)
    stream.packet(-20, 1 + 0.2 / 128, arm_at=2000)
    stream.quiet(2000)
    stream.packet(-20, 1 + 0.2 / 128)
    stream.quiet(2000)
    stream.packet(-20, 1 + 0.2 / 128)

    # postamble echo at 40 samples, capture back after 4 samples
    stream.quiet(1500)
    stream.packet(-12, 1 - 0.3 / 128, echo_delay=40, echo_gain=0.7)
    stream.quiet(2000)
    stream.packet(-12, 1 - 0.3 / 128, echo_delay=40, echo_gain=0.7)
    stream.quiet(600)

    # search stays low for 300 samples after a found, but only 4 after the seventh
    hold = {6: 4}
    return stream, hold


def run(stream, hold, threshold, start_index):
    re, im, armed = stream.samples()
    sync = Sync(threshold)
    index = start_index
    search = True
    held = 0
    founds = 0
    rows = []
    events = []
    for number in range(len(re)):
        search = bool(armed[number]) and held == 0
        if held:
            held -= 1
        rows.append((SAMPLE_GAP, int(re[number]), int(im[number]), index, int(search)))
        for event in sync.push(int(re[number]), int(im[number]), index, search):
            event["number"] = number
            events.append(event)
            if event["kind"] == "found":
                held = hold.get(founds, 300)
                founds += 1
        if search:
            index = (index + 1) % BUFFER_SAMPLES
    return rows, events


def check_scenario(stream, events):
    """Hold the model to the packets that were sent, not only to the RTL."""
    problems = []
    founds = [event for event in events if event["kind"] == "found"]
    misses = [event for event in events if event["kind"] == "miss"]
    wanted = [truth for truth in stream.truth if truth["paired"]]
    if len(founds) != len(wanted):
        problems.append("found %d packets, expected %d" % (len(founds), len(wanted)))
    for event, truth in zip(founds, wanted):
        nominal = 5760 * 16 * truth["scale"]
        if abs(event["dist"] - nominal) > 16:
            problems.append("dist %d against %.1f" % (event["dist"], nominal))
        post = truth["peaks"][1]
        if abs(event["number"] - 1 - post) > 2:
            problems.append("postamble at sample %d against %.1f" % (event["number"] - 1, post))
    unpaired = len(stream.truth) - len(wanted)
    if len(misses) != unpaired:
        problems.append("%d misses, expected %d" % (len(misses), unpaired))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    parser.add_argument("--start-index", type=int, default=5000)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    stream, hold = build(rng)
    rows, events = run(stream, hold, args.threshold, args.start_index)

    # stim.txt has a line per sample (gap in cycles, re, im, index, search),
    # expect.txt a line per event (kind, decision sample number, pre_pos, dist, scale)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.txt"), "w") as stim:
        stim.write("%d %d\n" % (len(rows), args.threshold))
        for gap, re, im, index, search in rows:
            stim.write("%d %d %d %d %d\n" % (gap, re & 0xFFFF, im & 0xFFFF, index, search))
    with open(os.path.join(args.out, "expect.txt"), "w") as expect:
        expect.write("%d\n" % len(events))
        for event in events:
            if event["kind"] == "found":
                expect.write("1 %d %d %d %d\n" % (event["number"], event["pre_pos"], event["dist"], event["scale"]))
            else:
                expect.write("0 %d 0 0 0\n" % event["number"])

    for event in events:
        if event["kind"] == "found":
            print("model: found at sample %d  pre_index %d post_index %d  pre_pos %d dist %d scale %d"
                  % (event["number"], event["pre_index"], event["post_index"], event["pre_pos"],
                     event["dist"], event["scale"]))
        else:
            print("model: miss at sample %d  pre_index %d" % (event["number"], event["pre_index"]))
    problems = check_scenario(stream, events)
    for problem in problems:
        print("FAIL unit-sync model: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
