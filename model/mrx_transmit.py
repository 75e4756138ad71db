# ----------------------------------------------------------------------------
# mrx_transmit.py : lane words from symbols and a channel
# ----------------------------------------------------------------------------

import cmath
import math

from mrx_model import BINS, BITS_PER_DIMENSION, HEADER_BINS, LEVEL_SPACING, QPSK

INPUT_UNIT = 256
LEVEL_UNIT = 512


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

def gray_level(bits, q, a):
    magnitude = a
    for k in range(q - 1, 0, -1):
        magnitude = ((1 << q) >> k) * a - (1 - 2 * bits[k]) * magnitude
    return (1 - 2 * bits[0]) * magnitude


def qam_symbol(bits, modulation):
    q = BITS_PER_DIMENSION[modulation]
    a = LEVEL_SPACING[modulation]
    real = gray_level(bits[:q], q, a)
    imag = gray_level(bits[q:], q, a)
    return complex(real, imag) / LEVEL_UNIT


def header_word(modulation, scale, check_error=False):
    low = modulation | (scale << 2)
    check = ~low & 0xFF
    if check_error:
        check ^= 0x01
    return low | (check << 8)


def header_symbols(header):
    return [qam_symbol([(header >> (2 * k)) & 1, (header >> (2 * k + 1)) & 1], QPSK)
            for k in range(HEADER_BINS)]


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class LineOfSightChannel:
    def __init__(self, rng, order=4, spacing=0.9, tilt=0.25):
        self.order = order
        self.spacing = spacing
        self.gain = [rng.uniform(0.85, 1.1) for _ in range(order)]
        self.antenna_phase = [rng.uniform(-math.pi, math.pi) for _ in range(order)]
        self.stream_phase = [rng.uniform(-math.pi, math.pi) for _ in range(order)]
        self.delay = [rng.uniform(-tilt, tilt) for _ in range(order)]
        self.matrices = [self.matrix(b) for b in range(BINS)]

    # The spacing factor moves the array off the optimum, where H^H H would be
    # exactly a multiple of the identity, so that the engine sees real
    # cross terms.
    def matrix(self, b):
        rows = []
        for j in range(self.order):
            row = []
            for i in range(self.order):
                angle = (self.antenna_phase[j] + self.stream_phase[i]
                         - math.pi * self.spacing * (j - i) ** 2 / self.order
                         - 2 * math.pi * self.delay[i] * b / BINS)
                row.append(self.gain[j] * cmath.exp(1j * angle))
            rows.append(row)
        return rows


# ----------------------------------------------------------------------------
# Lane words
# ----------------------------------------------------------------------------

def quantise(value):
    real = min(max(math.floor(value.real * INPUT_UNIT + 0.5), -2048), 2047)
    imag = min(max(math.floor(value.imag * INPUT_UNIT + 0.5), -2048), 2047)
    return real, imag


def pack_word(first, second, flag=0):
    return ((first[0] & 0xFFF)
            | (first[1] & 0xFFF) << 12
            | (second[0] & 0xFFF) << 24
            | (second[1] & 0xFFF) << 36
            | flag << 48)


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

class Transmitter:
    def __init__(self, channel, rng, frame_len, n_train, pilot_offset=8, pilot_spacing=16,
                 snr_db=30.0):
        self.channel = channel
        self.rng = rng
        self.frame_len = frame_len
        self.n_train = n_train
        self.pilots = set(range(pilot_offset, BINS, max(pilot_spacing, 4)))
        self.noise = math.sqrt(10 ** (-snr_db / 10) / 2)
        self.rotation = [1.0] * channel.order
        self.drift = [0.0] * channel.order
        self.data_bins = 0

    # A drift adds an angle growing by the given step from one data bin to
    # the next, counted over every data symbol this transmitter sends.
    def set_rotation(self, angles, drift=None):
        self.rotation = [cmath.exp(1j * angle) for angle in angles]
        if drift is not None:
            self.drift = list(drift)

    def symbol_values(self, symbol, headers, modulations, sent):
        streams = self.channel.order
        if symbol < self.n_train:
            return [[1.0 if i == symbol else 0.0 for i in range(streams)] for _ in range(BINS)]

        header_values = [header_symbols(headers[i]) for i in range(streams)]
        values = []
        for b in range(BINS):
            if symbol == self.n_train and b < HEADER_BINS:
                values.append([header_values[i][b] for i in range(streams)])
            elif b in self.pilots:
                values.append([1.0] * streams)
            else:
                column = []
                for i in range(streams):
                    q = BITS_PER_DIMENSION[modulations[i]]
                    bits = [self.rng.getrandbits(1) for _ in range(2 * q)]
                    column.append(qam_symbol(bits, modulations[i]))
                    if sent is not None:
                        sent[(symbol, b, i)] = bits
                values.append(column)
        return values

    def frame(self, headers, modulations, symbols=None, sent=None):
        antennas = self.channel.order
        words = [[] for _ in range(antennas)]
        for symbol in range(self.frame_len if symbols is None else symbols):
            values = self.symbol_values(symbol, headers, modulations, sent)
            data = symbol >= self.n_train

            # channel, noise and quantiser
            samples = [[] for _ in range(antennas)]
            for b in range(BINS):
                h = self.channel.matrices[b]
                for j in range(antennas):
                    r = sum(h[j][i] * values[b][i] for i in range(antennas))
                    if data:
                        r = r * self.rotation[j]
                        if self.drift[j]:
                            r = r * cmath.exp(1j * self.drift[j] * (self.data_bins + b))
                        r += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
                    samples[j].append(quantise(r))
            if data:
                self.data_bins += BINS

            for j in range(antennas):
                for n in range(BINS // 2):
                    flag = int(symbol == 0 and n == 0)
                    words[j].append(pack_word(samples[j][2 * n], samples[j][2 * n + 1], flag))
        return words
