"""The whole receive chain, sample by sample, built from the unit models."""

from dataclasses import dataclass, field

from .numerology import BLOCKS, BUFFER_SAMPLES
from . import chain as chain_model
from . import fft as fft_model
from . import resamp as resamp_model
from . import sync as sync_model


@dataclass
class Config:
    """Register values that the sequencer shadows at packet start, the release
    whose fold and pilot estimator the model follows ("1.2" or "2.0"), and an
    estimator that overrides the release's ("linear" or "switched")."""

    threshold: int = 64
    carrier: int = 0
    rate: int = 0
    stages: int = 3
    release: str = "1.2"
    estimator: str = ""


@dataclass
class PacketResult:
    """What the receiver gives for one found packet."""

    pre_pos: int
    dist: int
    scale: int
    pre_index: int
    post_index: int
    decided_index: int
    post_stream: int
    decided_stream: int
    write_pointer: int
    candidates: list = field(default_factory=list)
    exponents: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    saturations: int = 0
    channels: list = field(default_factory=list)


@dataclass
class Counters:
    found: int = 0
    missed: int = 0
    dropped: int = 0
    saturated: int = 0


class Receiver:
    """Packet buffer, capture control and the block schedule around the unit models.

    Processing takes no samples in this model. The caller says how many samples
    arrive after the decision sample before the packet's last soft symbol has left
    (restart_gap); those samples are dropped and counted, and capture restarts with
    the next one. Samples before armed_at are neither captured nor searched.
    """

    def __init__(self, config=None):
        self.config = config or Config()
        self.sync = sync_model.Sync(self.config.threshold)
        self.buffer = [(0, 0)] * BUFFER_SAMPLES
        self.write_pointer = 0
        self.counters = Counters()
        self.packets = []
        self.stream_index = 0
        self.capture = False
        self.busy_left = 0

    def run(self, samples, restart_gap=2, armed_at=0):
        for re, im in samples:
            self.push(re, im, restart_gap, armed_at)
        return self.packets

    def disarm(self):
        """ARM cleared while searching: capture stops and the candidates are dropped."""
        self.capture = False
        self.sync.disarm()

    def arm(self, threshold):
        """ARM set again; the threshold is shadowed as capture starts."""
        self.capture = True
        self.sync.threshold = threshold

    def push(self, re, im, restart_gap, armed_at):
        if self.stream_index == armed_at:
            self.capture = True

        if self.busy_left > 0:
            self.counters.dropped += 1
            self.busy_left -= 1
            if self.busy_left == 0:
                self.capture = True
        index = self.write_pointer
        if self.capture:
            self.buffer[index] = (re, im)
            self.write_pointer = (index + 1) % BUFFER_SAMPLES

        events = self.sync.push(re, im, index, self.capture)
        for event in events:
            if event["kind"] == "miss":
                self.counters.missed += 1
            elif event["kind"] == "found" and self.capture:
                self.counters.found += 1
                self.capture = False
                self.packets.append(self.process(event))
                self.busy_left = restart_gap
                if restart_gap == 0:
                    self.capture = True
        self.stream_index += 1

    def process(self, event):
        lag = (event["decided_index"] - event["post_index"]) % BUFFER_SAMPLES
        result = PacketResult(
            pre_pos=event["pre_pos"],
            dist=event["dist"],
            scale=event["scale"],
            pre_index=event["pre_index"],
            post_index=event["post_index"],
            decided_index=event["decided_index"],
            post_stream=self.stream_index - lag,
            decided_stream=self.stream_index,
            write_pointer=self.write_pointer,
        )
        wide = self.config.release == "2.0"
        switched = self.config.estimator == "switched" or (wide and self.config.estimator != "linear")
        if switched:
            estimator = chain_model.estimate_switched
        elif wide:
            estimator = chain_model.estimate
        else:
            estimator = chain_model.estimate_release12
        chain = chain_model.Chain(self.config.stages, estimator)
        coarse = fft_model.coarse_step(event["dist"], self.config.carrier)
        start = fft_model.INDEX_ROUNDING
        for block in range(BLOCKS):
            if wide:
                outputs = resamp_model.resample_outputs(self.buffer, event["pre_pos"], event["scale"],
                                                        self.config.rate, block, coarse)
                cand, fd0 = fft_model.search_folded(outputs, event["dist"], self.config.carrier)
                if block > 0:
                    start = (start + fft_model.block_turn(coarse, cand)) % (1 << fft_model.PHASE_BITS)
            else:
                fd0 = resamp_model.resample_block(self.buffer, event["pre_pos"], event["scale"],
                                                  self.config.rate, block)
                cand = fft_model.search(fd0, event["dist"], self.config.carrier)
            fd1 = fft_model.transform(fd0, event["dist"], self.config.carrier, cand, start)
            symbols, saturations = chain.process_block(fd1, block == 0, block == BLOCKS - 1)
            result.candidates.append(cand)
            result.exponents.append(symbols[0][2] if symbols else 0)
            result.symbols.extend(symbols)
            result.saturations += saturations
            result.channels.append("wide" if switched and chain_model.takes_wide(fd1) else "linear")
        self.counters.saturated += result.saturations
        return result


def symbol_errors(symbols, data):
    """Soft symbols whose signs disagree with the sent QPSK symbols, block by block."""
    errors = 0
    for (re, im, _, _), sent in zip(symbols, [d for block in data for d in block]):
        if (re >= 0) != (sent.real > 0) or (im >= 0) != (sent.imag > 0):
            errors += 1
    return errors
