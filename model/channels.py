"""Symbol source, T/2-spaced multipath channels and noise for the test cases."""

import numpy as np

LEVELS = np.arange(-31, 32, 2)
ROLLOFF = 0.2
PULSE_SPAN = 6
SIGNAL_POWER = 682.0 * 64.0
BLOCK = 16


def raised_cosine(rolloff=ROLLOFF, span=PULSE_SPAN):
    t = np.arange(-2 * span, 2 * span + 1) / 2.0
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    shaping = np.where(singular, np.pi / 4,
                       np.cos(np.pi * rolloff * t) / np.where(singular, 1.0, denominator))
    return np.sinc(t) * shaping


class Channel:
    """Pulse and echoes at T/2 delays from the main path (gain 1), main cursor on odd samples."""

    def __init__(self, paths=(), gain_db=0.0):
        first = min([0] + [delay for delay, _ in paths])
        last = max([0] + [delay for delay, _ in paths])
        echo = np.zeros(last - first + 1, dtype=complex)
        echo[-first] = 1.0
        for delay, gain in paths:
            echo[delay - first] += gain
        self.response = np.convolve(raised_cosine(), echo) * 10 ** (gain_db / 20)
        if (2 * PULSE_SPAN - first) % 2 == 0:
            self.response = np.concatenate(([0.0], self.response))


# pre-cursor echo one symbol early, two post-cursor echoes
NOMINAL = Channel([(-2, 0.020 * np.exp(0.9j)), (3, 0.036 * np.exp(-2.1j)), (7, 0.014 * np.exp(0.4j))])

# fades: strong echoes, or a loss of level
FADE = Channel([(-2, 0.10 * np.exp(0.9j)), (2, 0.30 * np.exp(2.6j)), (5, 0.20 * np.exp(-1.3j))])
DEEP_FADE = Channel([], gain_db=-8.0)

# a ray of half the main ray's amplitude one symbol ahead of it
EARLY_RAY = Channel([(-2, 0.5)])


class Stream:
    """Random 1024-QAM symbols through a channel that can change between blocks, as 10-bit samples."""

    def __init__(self, seed, channel=NOMINAL, level_db=0.0, snr_db=38.0):
        self.rng = np.random.default_rng(seed)
        self.channel = channel
        self.level_db = level_db
        self.snr_db = snr_db
        self.upsampled = np.zeros(0, dtype=complex)
        self.buffer = []
        self.position = 0
        self.clipped = 0

    def set_channel(self, channel, level_db=None):
        """Applies from the next block of samples that is generated."""
        self.channel = channel
        if level_db is not None:
            self.level_db = level_db

    def generate(self):
        symbols = self.rng.choice(LEVELS, BLOCK) + 1j * self.rng.choice(LEVELS, BLOCK)
        start = len(self.upsampled)
        block = np.zeros(2 * BLOCK, dtype=complex)
        block[0::2] = symbols
        self.upsampled = np.concatenate((self.upsampled, block))
        response = self.channel.response
        first = max(0, start - len(response))
        received = np.convolve(self.upsampled[first:], response)[start - first:start - first + 2 * BLOCK]
        noise = self.rng.normal(size=(2, 2 * BLOCK)) * np.sqrt(SIGNAL_POWER / 10 ** (self.snr_db / 10) / 2)
        amplitude = 10 ** (self.level_db / 20)
        x = (received * 8.0 + noise[0] + 1j * noise[1]) * amplitude
        self.clipped += int(np.sum(np.abs(x.real) > 511.5) + np.sum(np.abs(x.imag) > 511.5))
        xi = np.clip(np.rint(x.real), -512, 511).astype(int).tolist()
        xq = np.clip(np.rint(x.imag), -512, 511).astype(int).tolist()
        self.buffer.extend(zip(xi, xq))

    def next(self):
        while self.position >= len(self.buffer):
            self.generate()
        sample = self.buffer[self.position]
        self.position += 1
        return sample

    def align(self):
        """Skips one sample if needed so that the next one is a symbol-instant pair start."""
        if self.position & 1:
            self.next()
