"""Zero-padded OFDM packets as the front end delivers them, with channel impairments."""

from dataclasses import dataclass

import numpy as np

from .fixed import sat
from .numerology import (BLOCK, BLOCKS, DATA_CARRIERS, GUARD, INPUT_PER_SYMBOL, N, PILOTS,
                         PILOT_CARRIERS, SWEEP, sweep)

SAMPLE_RATE = 10000.0
FULL_SCALE = 32767.0
PACKET_SAMPLES = SWEEP + GUARD + BLOCKS * BLOCK + SWEEP
PRE_PEAK = SWEEP - 1
POST_PEAK = PACKET_SAMPLES - 1
INTERPOLATOR_HALF = 24
KAISER_BETA = 8.0


@dataclass
class Impairments:
    """Channel and front-end conditions of one packet.

    paths holds (delay in samples, gain at the packet start, gain at its end); the gain
    of each path moves linearly between the two. compression is a in
    rx(t) = tx((1 + a) t) exp(+j 2 pi fc a t), and rate adds rate t^2 / 2 to the time
    map (t in samples from the preamble's first sample). offset turns the baseband by
    that many hertz on top, as a carrier error of the front end would. Levels are in dBFS: level is
    the sweep's amplitude and the data blocks' RMS (data_level, where given, sets the
    data blocks' RMS apart), noise the RMS of the complex noise.
    """

    paths: tuple = ((0.0, 1.0, 1.0),)
    compression: float = 0.0
    rate: float = 0.0
    carrier: float = 0.0
    offset: float = 0.0
    level: float = -30.0
    data_level: float = None
    noise: float = None
    pre_echo: tuple = None
    post_echo: tuple = None
    preamble: bool = True
    postamble: bool = True
    lead: int = 64
    trail: int = 64


@dataclass
class Packet:
    """One received packet: the quantized samples and what was sent."""

    samples: list
    data: list
    spectra: list
    impairments: Impairments
    pre_peak: float
    post_peak: float
    seed: int = 0


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return [complex(1 - 2 * int(b[0]), 1 - 2 * int(b[1])) for b in bits]


def block_spectrum(data):
    """512 bins of one block: pilots, nulls at zero, data (+-1 +-j)."""
    spectrum = np.zeros(N, dtype=complex)
    for index, k in enumerate(PILOT_CARRIERS):
        spectrum[k] = complex(*PILOTS[index])
    for index, k in enumerate(DATA_CARRIERS):
        spectrum[k] = data[index]
    return spectrum


def symbol_samples(spectrum):
    """The 640-sample, 10 kHz time signal of a 512-bin, 8 kHz spectrum.

    Bin k sits at k x 15.625 Hz for k < 256 and at (k - 512) x 15.625 Hz above, so the
    spectrum is zero-padded in the middle to 640 bins and inverse transformed. Every
    fourth output of five equals the 512-point inverse transform, which is the
    band-limited resampling by 5/4.
    """
    wide = np.zeros(INPUT_PER_SYMBOL, dtype=complex)
    half = N // 2
    wide[:half] = spectrum[:half]
    wide[INPUT_PER_SYMBOL - half:] = spectrum[half:]
    return np.fft.ifft(wide) * INPUT_PER_SYMBOL


def transmit(spectra, preamble=True, postamble=True, pre_echo=None, post_echo=None, data_gain=1.0):
    """Nominal 10 kHz packet at unit sweep amplitude and a data RMS of data_gain."""
    signal = np.zeros(PACKET_SAMPLES, dtype=complex)
    chirp = np.array(sweep())
    power = 2.0 * (len(PILOT_CARRIERS) + len(DATA_CARRIERS))
    post_start = PACKET_SAMPLES - SWEEP

    if preamble:
        signal[:SWEEP] += chirp
    if postamble:
        signal[post_start:] += chirp
    for block, spectrum in enumerate(spectra):
        start = SWEEP + GUARD + block * BLOCK
        signal[start:start + INPUT_PER_SYMBOL] = data_gain * symbol_samples(spectrum) / np.sqrt(power)

    # sweep echoes may run past the packet's end
    tail = max([echo[0] for echo in (pre_echo, post_echo) if echo] + [0])
    signal = np.concatenate([signal, np.zeros(int(np.ceil(tail)) + 1, dtype=complex)])
    if pre_echo and preamble:
        signal += pre_echo[1] * shifted(chirp, 0, pre_echo[0], len(signal))
    if post_echo and postamble:
        signal += post_echo[1] * shifted(chirp, post_start, post_echo[0], len(signal))
    return signal


def shifted(chirp, start, delay, length):
    return interpolate(chirp, np.arange(length) - start - delay)


def interpolate(signal, times):
    """Band-limited value of a 10 kHz sequence at fractional sample times (zero outside)."""
    taps = np.arange(-INTERPOLATOR_HALF + 1, INTERPOLATOR_HALF + 1)
    base = np.floor(times).astype(int)
    fraction = times - base
    index = base[:, None] + taps[None, :]
    offset = fraction[:, None] - taps[None, :]
    position = np.clip(offset / INTERPOLATOR_HALF, -1.0, 1.0)
    window = np.i0(KAISER_BETA * np.sqrt(1.0 - position * position)) / np.i0(KAISER_BETA)
    weights = np.sinc(offset) * window
    inside = (index >= 0) & (index < len(signal))
    values = np.where(inside, signal[np.clip(index, 0, len(signal) - 1)], 0)
    return (values * weights).sum(axis=1)


def receive(signal, impairments, rng):
    """Apply multipath, time variation, compression, Doppler, level and noise."""
    a = impairments.compression
    if abs(a) > 2.0 ** -7:
        raise ValueError("compression outside +-2^-7")
    scale = FULL_SCALE * 10.0 ** (impairments.level / 20.0)
    longest = max(path[0] for path in impairments.paths)
    count = int(np.ceil((len(signal) + longest + 2 * INTERPOLATOR_HALF) / (1 + a)))
    count += impairments.lead + impairments.trail

    t = np.arange(count, dtype=float) - impairments.lead
    tau = (1.0 + a) * t + 0.5 * impairments.rate * t * t
    length = float(PACKET_SAMPLES)
    out = np.zeros(count, dtype=complex)
    for delay, start_gain, end_gain in impairments.paths:
        gain = start_gain + (end_gain - start_gain) * np.clip(tau / length, 0.0, 1.0)
        out += gain * interpolate(signal, tau - delay)
    out *= np.exp(2j * np.pi * (impairments.carrier * (tau - t) + impairments.offset * t) / SAMPLE_RATE)
    out *= scale

    if impairments.noise is not None:
        sigma = FULL_SCALE * 10.0 ** (impairments.noise / 20.0) / np.sqrt(2.0)
        out += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return out


def quantize(values):
    return [(sat(int(np.rint(v.real)), 16), sat(int(np.rint(v.imag)), 16)) for v in values]


def rx_time(tau, impairments):
    """Received sample index (from the preamble's first sample) of tx time tau."""
    a = impairments.compression
    r = impairments.rate
    if r == 0.0:
        return tau / (1.0 + a)
    return (-(1.0 + a) + np.sqrt((1.0 + a) ** 2 + 2.0 * r * tau)) / r


def make_packet(seed, impairments=None):
    """A packet with seeded data and noise; the same seed gives the same samples."""
    impairments = impairments or Impairments()
    rng = np.random.default_rng(seed)
    data = [qpsk(rng, len(DATA_CARRIERS)) for _ in range(BLOCKS)]
    spectra = [block_spectrum(block) for block in data]
    data_gain = 1.0
    if impairments.data_level is not None:
        data_gain = 10.0 ** ((impairments.data_level - impairments.level) / 20.0)
    signal = transmit(spectra, impairments.preamble, impairments.postamble,
                      impairments.pre_echo, impairments.post_echo, data_gain)
    values = receive(signal, impairments, rng)
    first = min(path[0] for path in impairments.paths)
    return Packet(
        samples=quantize(values),
        data=data,
        spectra=spectra,
        impairments=impairments,
        pre_peak=impairments.lead + rx_time(PRE_PEAK + first, impairments),
        post_peak=impairments.lead + rx_time(POST_PEAK + first, impairments),
        seed=seed,
    )


def noise(seed, count, level=None):
    """Noise-only samples, for gaps between packets (zeros without a level)."""
    if level is None:
        return [(0, 0)] * count
    rng = np.random.default_rng(seed)
    sigma = FULL_SCALE * 10.0 ** (level / 20.0) / np.sqrt(2.0)
    values = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(values)
