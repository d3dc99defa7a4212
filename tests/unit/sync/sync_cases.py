#!/usr/bin/env python3

import argparse
import bisect
import os
import sys
from collections import deque

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from drx.numerology import (BLOCK, BLOCKS, BUFFER_SAMPLES, GUARD, INPUT_PER_SYMBOL, PEAK_DISTANCE,  # noqa: E402
                            POST_WINDOW, SWEEP, sweep)
from drx.sync import THRESHOLD_RESET, Sync  # noqa: E402

FULL_SCALE = 32768
NOISE_DBFS = -72.0
SAMPLE_GAP = 4
SINC_HALF = 16

# clocked edges of the unit from a sample's arrival to its decision and to found
DECISION_EDGES = 10
FOUND_EDGES = 48
TAIL_CYCLES = 69

# the sequencer keeps the clock open three edges after search falls
OPEN_AFTER_FALL = 3

# closest spacing of samples that the unit accepts, in its clocked edges
MIN_SPACING = 4

# a disarm 25 cycles after the pair's decision leaves 124 samples of its
# guard; preamble peaks after the arm in samples, with the outcome, and the
# stop in cycles (300 samples)
GUARD_CASES = ((118, False), (128, True))
REARM_IDLE = 1201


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
        self.disarms = []
        self.triggers = []
        self.rearms = []

    def length(self):
        return sum(len(part) for part in self.signal)

    def disarm(self, delay, idle):
        """Clear ARM delay cycles after the last sample so far, and arm again after idle cycles."""
        self.disarms.append((self.length() - 1, delay, idle))

    def preamble(self, dbfs, scale, disarm=None):
        """A lone sweep, which the sync holds as a candidate; disarm as for packet()."""
        amplitude = FULL_SCALE * 10 ** (dbfs / 20)
        received = compress(np.array(sweep(amplitude)), scale)
        start = self.length()
        self.truth.append({"peaks": [start + (SWEEP - 1) * scale], "scale": scale, "paired": False,
                           "dropped": True})
        if disarm:
            self.triggers.append((start,) + disarm)
        self.signal.append(received)
        self.arm.append(np.full(len(received), True))

    def quiet(self, count, armed=True):
        self.signal.append(np.zeros(count, dtype=complex))
        self.arm.append(np.full(count, armed))

    def rearmed_packet(self, offset, delay, idle, dbfs, scale, paired):
        """A packet whose preamble peak lands offset samples after the arm that
        follows a disarm of the last packet (delay and idle as for disarm).

        Its postamble is a lone candidate unless paired."""
        last = self.truth[-1]
        decision = int(np.floor(last["peaks"][-1])) + 2
        arm = SAMPLE_GAP * (decision + 1) + delay + OPEN_AFTER_FALL + idle + 1
        first = -(-arm // SAMPLE_GAP) - 1
        start = int(round(first + offset - (SWEEP - 1) * scale))
        if start < self.length():
            raise ValueError("peak %d samples after the arm starts before the last packet ends" % offset)
        self.quiet(start - self.length())
        self.packet(dbfs, scale)
        self.truth[-1]["paired"] = paired
        self.rearms.append((first, offset, paired))

    def packet(self, dbfs, scale, echo_delay=0, echo_gain=0.0, postamble=True, arm_at=None, disarm=None):
        """Add one packet; arm_at keeps search low for that many of its first samples.

        disarm is (event, delay, idle): ARM is cleared delay cycles after the
        arrival of the sample that decides the packet's first event of that
        kind ("found" or "candidate"), and set again after idle cycles.
        """
        amplitude = FULL_SCALE * 10 ** (dbfs / 20)
        received = compress(packet(self.rng, amplitude, postamble), scale)
        if echo_delay:
            delayed = np.concatenate([np.zeros(echo_delay), received])
            received = np.concatenate([received, np.zeros(echo_delay)])
            received = received + echo_gain * np.exp(1j * 0.7) * delayed
        start = self.length()
        peaks = [start + (SWEEP - 1) * scale]
        if postamble:
            peaks.append(start + (SWEEP - 1 + 5760) * scale)
        self.truth.append({"peaks": peaks, "scale": scale, "paired": postamble and arm_at is None and not disarm,
                           "dropped": bool(disarm)})
        if disarm:
            self.triggers.append((start,) + disarm)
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

    # ARM cleared and set again with a preamble held as a candidate: no miss
    # when its window ends, and the next preamble, placed inside that window
    # behind the 101 samples missed while disarmed, starts a good packet
    stream.preamble(-20, 1 + 0.2 / 128)
    stream.quiet(1000)
    stream.disarm(1, 401)
    stream.quiet(6000)
    stream.preamble(-20, 1 + 0.2 / 128)
    stream.quiet(1000)
    stream.disarm(1, 401)
    stream.quiet(5760 + 101 - 1256)
    stream.packet(-20, 1 + 0.2 / 128)
    stream.quiet(1500)

    # idle times keep the samples on either side of a stop four clocked edges
    # apart, as the unit requires

    # ARM cleared so that the clock stops on the decision that would give miss
    stream.preamble(-20, 1 - 0.4 / 128, disarm=("candidate", SAMPLE_GAP * POST_WINDOW[1] + 8, 400))
    stream.quiet(6200)

    # ARM cleared during the fit, early in the scale and on its last edges
    for delay in (13, 25, 45):
        stream.packet(-20, 1 - 0.5 / 128, disarm=("found", delay, 401))
        stream.quiet(1500)
    stream.packet(-20, 1 - 0.5 / 128)
    stream.quiet(600)

    # ARM cleared in the scale, so that the dropped pair's guard still counts
    # when ARM is set again; the next preamble has most of its sweep in the
    # stop and its peak inside the guard, then just after it
    for offset, paired in GUARD_CASES:
        stream.packet(-20, 1 + 0.3 / 128, disarm=("found", 25, REARM_IDLE))
        stream.rearmed_packet(offset, 25, REARM_IDLE, -20, 1 - 0.2 / 128, paired)
        stream.quiet(6200)

    # search stays low for 300 samples after a found, but only 4 after the seventh
    hold = {6: 4}
    return stream, hold


class GuardClearedSync(Sync):
    """The sync with its pairing guard dropped on a disarm too, to show that
    the guard cases turn on the guard and not on the threshold."""

    def search_fell(self):
        super().search_fell()
        self.guard = 0


def run(stream, hold, threshold, start_index, unit=Sync):
    """Drive the model on the unit's clocked edges, as the testbench drives the RTL.

    A row is (kind, gap, a, b, c, d): kind 0 is a sample (re, im, index,
    search), kind 1 sets the clock gate (a) and search (d) as the sequencer
    does.
    """
    re, im, armed = stream.samples()
    sync = unit(threshold)

    def arrival(number):
        return SAMPLE_GAP * (number + 1)

    # sequencer changes (cycle, gate open, search)
    controls = []

    def clear_arm(cycle, idle):
        closed = cycle + OPEN_AFTER_FALL
        for change in [(cycle, True, False), (closed, False, False), (closed + idle, True, False),
                       (closed + idle + 1, True, True)]:
            bisect.insort(controls, change)

    for number, delay, idle in stream.disarms:
        clear_arm(arrival(number) + delay, idle)
    triggers = sorted(stream.triggers)

    def trigger(kind, number):
        for request in triggers:
            first, wanted, delay, idle = request
            if wanted == kind and first <= number:
                triggers.remove(request)
                clear_arm(arrival(number) + delay, idle)
                return

    rows = []
    events = []
    edges = []
    in_flight = deque()
    pairs = deque()
    gate = True
    search = True
    sequencer_search = True
    index = start_index
    held = 0
    founds = 0
    number = 0
    last_row = 0
    last_arrival = None
    cycle = 0
    while number < len(re) or controls or cycle <= last_row + TAIL_CYCLES:
        presented = None
        if number < len(re) and arrival(number) == cycle:
            search = sequencer_search and bool(armed[number]) and held == 0
            if held:
                held -= 1
            rows.append((0, cycle - last_row, int(re[number]) & 0xFFFF, int(im[number]) & 0xFFFF, index, int(search)))
            last_row = cycle
            presented = (number, int(re[number]), int(im[number]), index)
            if search:
                index = (index + 1) % BUFFER_SAMPLES
            number += 1
        if controls and controls[0][0] < cycle:
            raise ValueError("a disarm was asked for cycle %d, after it had passed" % controls[0][0])
        while controls and controls[0][0] == cycle:
            _, gate, sequencer_search = controls.pop(0)
            search = sequencer_search
            rows.append((1, cycle - last_row, int(gate), 0, 0, int(search)))
            last_row = cycle

        # the unit's edge, if the gate is open
        if gate:
            edge = len(edges)
            edges.append(search)
            if presented:
                if last_arrival is not None and edge - last_arrival < MIN_SPACING:
                    raise ValueError("samples %d clocked edges apart" % (edge - last_arrival))
                last_arrival = edge
                in_flight.append((edge,) + presented)
            if edge > 0 and edges[edge - 1] and not search:
                sync.search_fell()

            while in_flight and in_flight[0][0] + DECISION_EDGES == edge:
                entry, sample, sample_re, sample_im, sample_index = in_flight.popleft()
                decided = sync.push(sample_re, sample_im, sample_index, all(edges[entry:]))
                if any(candidate["age"] == 0 for candidate in sync.candidates):
                    trigger("candidate", sample)
                for event in decided:
                    event["number"] = sample
                    if event["kind"] == "found":
                        pairs.append((entry + FOUND_EDGES, entry, event))
                        trigger("found", sample)
                    else:
                        events.append(event)

            # a pair is given only if search stayed high until found
            while pairs and pairs[0][0] == edge:
                _, entry, event = pairs.popleft()
                if all(edges[entry:]):
                    events.append(event)
                    held = hold.get(founds, 300)
                    founds += 1
        cycle += 1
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
    unpaired = len([truth for truth in stream.truth if not truth["paired"] and not truth["dropped"]])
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
    noise = rng.bit_generator.state
    rows, events = run(stream, hold, args.threshold, args.start_index)

    # stim.txt has a line per row as run() gives it,
    # expect.txt a line per event (kind, decision sample number, pre_pos, dist, scale)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.txt"), "w") as stim:
        stim.write("%d %d\n" % (len(rows), args.threshold))
        for row in rows:
            stim.write("%d %d %d %d %d %d\n" % row)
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
    for first, offset, paired in stream.rearms:
        print("model: armed again at sample %d, preamble peak %d samples later, %s"
              % (first, offset, "paired" if paired else "held off by the guard"))
    problems = check_scenario(stream, events)

    # the same stream with the guard dropped on a disarm pairs every guard case
    rng.bit_generator.state = noise
    _, cleared = run(stream, hold, args.threshold, args.start_index, GuardClearedSync)
    for first, offset, paired in stream.rearms:
        after = [event["number"] - first - offset for event in cleared if event["kind"] == "found"]
        if not any(abs(distance - PEAK_DISTANCE) < 100 for distance in after):
            problems.append("the preamble %d samples after the arm at sample %d is not paired with the guard dropped"
                            % (offset, first))
    for problem in problems:
        print("FAIL unit-sync model: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
