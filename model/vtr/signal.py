import math

import numpy as np

SYMBOL_RATE = 2.2e9
CYCLE_RATE = 1.1e9
SAMPLES_PER_SYMBOL = 2
LANES = 4
POLARIZATIONS = 2
FULL_SCALE = 127


def rrc(t, rolloff):
    """Root-raised-cosine pulse of unit energy, t in symbol periods."""
    t = np.asarray(t, dtype=float)
    beta = rolloff
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1.0 / (4.0 * beta)) < 1e-9
    rest = ~(centre | edge)
    x = t[rest]
    out[rest] = ((np.sin(math.pi * x * (1 - beta)) + 4 * beta * x * np.cos(math.pi * x * (1 + beta)))
                 / (math.pi * x * (1 - (4 * beta * x) ** 2)))
    out[centre] = 1 - beta + 4 * beta / math.pi
    out[edge] = (beta / math.sqrt(2)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                         + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return out


def constellation(rng, count, modulation):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0])
    elif modulation == "16qam":
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    else:
        raise ValueError(f"unknown modulation {modulation}")
    real = rng.choice(levels, size=count)
    imag = rng.choice(levels, size=count)
    power = 2 * np.mean(levels ** 2)
    return (real + 1j * imag) / math.sqrt(power)


class Stimulus:
    """One dual-polarization signal and the timing at which the block samples it.

    offset_ui is a static delay of the signal, ppm a frequency offset of the
    sampling clock (positive: the block samples faster), and tones a list of up
    to two (frequency in MHz, amplitude in UI, phase in radians) jitter tones
    that delay the signal by amplitude * sin(2 pi f t + phase). The signal
    timing offset that the block should measure is the delay, so a band-edge
    phase of -delay turns.
    """

    def __init__(self, symbols, seed=1, modulation="qpsk", rolloff=0.1, span=64,
                 backoff_db=12.0, snr_db=None, offset_ui=0.0, ppm=0.0, tones=()):
        rng = np.random.default_rng(seed)
        self.span = span
        self.rolloff = rolloff
        self.margin = span // 2 + 4
        self.symbols = np.stack([constellation(rng, symbols + 2 * self.margin, modulation)
                                 for _ in range(POLARIZATIONS)])
        self.noise_rng = np.random.default_rng(seed + 7919)
        self.snr_db = snr_db
        self.offset_ui = offset_ui
        self.ppm = ppm
        if len(tones) > 2:
            raise ValueError("at most two jitter tones")
        self.tones = list(tones)
        # unit-power symbols and a unit-energy pulse give a component rms of 1/sqrt(2)
        self.scale = FULL_SCALE * 10 ** (-backoff_db / 20) * math.sqrt(2)
        self.clipped = 0

    # TIMING

    def delay(self, t):
        """Signal delay in UI at block time t (UI)."""
        seconds = np.asarray(t, dtype=float) / SYMBOL_RATE
        tau = np.full_like(seconds, self.offset_ui)
        for frequency, amplitude, phase in self.tones:
            tau = tau + amplitude * np.sin(2 * math.pi * frequency * 1e6 * seconds + phase)
        return tau

    def block_time(self, position):
        """Block time in UI of a sample position (2 positions per UI)."""
        return np.asarray(position, dtype=float) / SAMPLES_PER_SYMBOL / (1 + self.ppm * 1e-6)

    # WAVEFORM

    def waveform(self, t):
        """Shaped signal of both polarizations at signal times t (UI), shape (2, N)."""
        t = np.atleast_1d(np.asarray(t, dtype=float))
        first = np.floor(t).astype(np.int64) - self.span // 2 + 1
        k = first[:, None] + np.arange(self.span)[None, :]
        if k.min() < -self.margin or k.max() >= self.symbols.shape[1] - self.margin:
            raise ValueError("sample time outside the generated symbols")
        pulse = rrc(t[:, None] - k, self.rolloff)
        index = k + self.margin
        return np.stack([np.sum(self.symbols[p][index] * pulse, axis=1)
                         for p in range(POLARIZATIONS)])

    def sample(self, position):
        """Complex samples (2, N) at sample positions, before quantization."""
        t = self.block_time(position)
        values = self.waveform(t - self.delay(t)) * self.scale
        if self.snr_db is not None:
            sigma = self.scale * math.sqrt(0.5 / 10 ** (self.snr_db / 10))
            values = values + sigma * (self.noise_rng.standard_normal(values.shape)
                                       + 1j * self.noise_rng.standard_normal(values.shape))
        return values

    def quantize(self, values, bits=8, gain=1.0):
        full = (1 << (bits - 1)) - 1
        parts = np.stack([values.real, values.imag]) * gain
        rounded = np.floor(parts + 0.5)
        self.clipped += int(np.count_nonzero((rounded > full) | (rounded < -full - 1)))
        return np.clip(rounded, -full - 1, full).astype(np.int64)

    # WORDS

    def words(self, first, count):
        """Input words first .. first + count - 1 as 128-bit ints."""
        position = np.arange(first * LANES, (first + count) * LANES)
        return pack(self.quantize(self.sample(position)), 8)


def pack(parts, bits):
    """Pack quantized parts (part, polarization, sample) into words of 4 lanes."""
    mask = (1 << bits) - 1
    count = parts.shape[2] // LANES
    words = []
    for w in range(count):
        word = 0
        for lane in range(LANES):
            for pol in range(POLARIZATIONS):
                for part in range(2):
                    value = int(parts[part, pol, w * LANES + lane]) & mask
                    word |= value << (bits * (4 * lane + 2 * pol + part))
        words.append(word)
    return words


def unpack(word, bits):
    """Complex samples (2, 4) of one word: polarization, lane."""
    mask = (1 << bits) - 1
    out = np.zeros((POLARIZATIONS, LANES), dtype=complex)
    for lane in range(LANES):
        for pol in range(POLARIZATIONS):
            parts = []
            for part in range(2):
                value = (word >> (bits * (4 * lane + 2 * pol + part))) & mask
                parts.append(value - (1 << bits) if value >> (bits - 1) else value)
            out[pol, lane] = parts[0] + 1j * parts[1]
    return out


def generate(count, seed=1, offset_ui=0.0, ppm=0.0, tones=(), snr_db=None, modulation="qpsk",
             backoff_db=12.0):
    """count in_data words of a new signal; see Stimulus for the arguments."""
    stimulus = Stimulus(count * LANES // SAMPLES_PER_SYMBOL + 8, seed=seed, modulation=modulation,
                        backoff_db=backoff_db, snr_db=snr_db, offset_ui=offset_ui, ppm=ppm,
                        tones=tones)
    return stimulus.words(0, count)
