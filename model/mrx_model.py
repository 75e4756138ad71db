# ----------------------------------------------------------------------------
# mrx_model.py : bit-accurate reference of the bin path
# ----------------------------------------------------------------------------

import copy
import math

BINS = 512
STREAMS = 4
HEADER_BINS = 8
QPSK = 0
BITS_PER_DIMENSION = (1, 2, 3, 4)
LEVEL_SPACING = (362, 162, 79, 39)
PHASE_MASK = (1 << 24) - 1

# The phasor that derotates a bin takes in the advances of the pops made at
# least this many pops before it, so within a run of pops in consecutive
# cycles bin k of the run sees max(0, k - PHASOR_LAG) of the run's advances.
# The design specification leaves this free (section 2.3), and the value
# is the lane's.
PHASOR_LAG = 3


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


# ----------------------------------------------------------------------------
# NCO and derotator
# ----------------------------------------------------------------------------

COSINE = tuple(round(2047 * math.cos(2 * math.pi * k / 1024)) for k in range(1024))
SINE = tuple(round(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(1024))


def phasor(phase):
    index = (phase >> 14) & 0x3FF
    return COSINE[index], SINE[index]


def derotate(x, phase=0):
    c, s = phasor(phase)
    return (sat(rnd(x[0] * c + x[1] * s, 10), 14),
            sat(rnd(x[1] * c - x[0] * s, 10), 14))


def symbol_phase(start, freq, b):
    return (start + freq * max(0, b - PHASOR_LAG)) & PHASE_MASK


def nco_cycle(phase, freq, pop, error=None, kp_shift=3, ki_shift=8):
    # A pop in the same cycle as a taken error adds the frequency word held
    # before the update.
    step = freq if pop else 0
    if error is not None:
        g = error * 256
        step += g >> kp_shift
        freq = (freq + (g >> ki_shift)) & PHASE_MASK
    return (phase + step) & PHASE_MASK, freq


# ----------------------------------------------------------------------------
# Column multiply and combiner
# ----------------------------------------------------------------------------

def column_multiply(column, y):
    return [csat(crnd(cmul(w, y), 7), 16) for w in column]


def combine(partial_sums):
    return [(sum(lane[i][0] for lane in partial_sums),
             sum(lane[i][1] for lane in partial_sums)) for i in range(STREAMS)]


# ----------------------------------------------------------------------------
# Training estimate and pilot error
# ----------------------------------------------------------------------------

def training_estimate(y):
    return csat(crnd(y, 1), 12)


def pilot_expected(row, streams):
    return (sum(row[i][0] for i in range(streams)),
            sum(row[i][1] for i in range(streams)))


def pilot_error(y, expected):
    return y[1] * expected[0] - y[0] * expected[1]


def pilot_output(accumulator):
    return sat(accumulator >> 12, 16)


# ----------------------------------------------------------------------------
# Inversion engine
# ----------------------------------------------------------------------------

def invert(channel, sigma2, n):
    # Gram matrix and augmented rows
    m = [[None] * (2 * n) for _ in range(n)]
    for a in range(n):
        for b in range(n):
            real = 0
            imag = 0
            for j in range(n):
                product = cmul(conj(channel[j][a]), channel[j][b])
                real += product[0]
                imag += product[1]
            if a == b:
                real += sigma2
            m[a][b] = (sat(real >> 4, 24), sat(imag >> 4, 24))
        for j in range(n):
            m[a][n + j] = (channel[j][a][0] * 16, -channel[j][a][1] * 16)

    # elimination
    for k in range(n):
        pivot = max(m[k][k][0], 1)
        shift = pivot.bit_length() - 1
        for i in range(n):
            if i == k:
                continue
            factor = m[i][k]
            for c in range(k + 1, 2 * n):
                product = cmul(factor, m[k][c])
                t = (pivot * m[i][c][0] - product[0], pivot * m[i][c][1] - product[1])
                m[i][c] = csat(crnd(t, shift), 24)

            # The diagonal of a row above k lies left of column k but must take
            # the same pivot scaling as the rest of its row, or its final
            # divisor is short by the product of the later pivot factors.
            # Column i of row k was eliminated in step i and counts as zero.
            if i < k:
                t = (pivot * m[i][i][0], pivot * m[i][i][1])
                m[i][i] = csat(crnd(t, shift), 24)

    # reciprocal and coefficients
    w = [[(0, 0)] * STREAMS for _ in range(STREAMS)]
    for i in range(n):
        d = max(m[i][i][0], 1)
        e = d.bit_length() - 1
        if e >= 15:
            mantissa = d >> (e - 15)
        else:
            mantissa = d << (15 - e)
        reciprocal = (1 << 30) // mantissa
        for j in range(n):
            value = m[i][n + j]
            w[i][j] = (sat(rnd(value[0] * reciprocal, 8 + e), 10),
                       sat(rnd(value[1] * reciprocal, 8 + e), 10))
    return w


# ----------------------------------------------------------------------------
# Demapper and header
# ----------------------------------------------------------------------------

def raw_llrs(v, q, a):
    levels = 1 << q
    llrs = [v]
    for k in range(1, q):
        llrs.append((levels >> k) * a - abs(llrs[-1]))
    return llrs


def demap(z, modulation, scale):
    q = BITS_PER_DIMENSION[modulation]
    a = LEVEL_SPACING[modulation]
    raw = raw_llrs(z[0], q, a) + raw_llrs(z[1], q, a)
    return [min(max(rnd(llr * scale, 9 - q), -15), 15) for llr in raw]


def llr_word(llrs):
    word = 0
    for b, llr in enumerate(llrs):
        word |= (llr & 0x1F) << (5 * b)
    return word


def header_bits(values):
    header = 0
    for k, z in enumerate(values):
        header |= (z[0] < 0) << (2 * k)
        header |= (z[1] < 0) << (2 * k + 1)
    return header


def decode_header(header):
    low = header & 0xFF
    if header >> 8 != (~low & 0xFF):
        return None
    return low & 0x3, (low >> 2) & 0xF


# ----------------------------------------------------------------------------
# Lane words
# ----------------------------------------------------------------------------

def unpack_word(word):
    first = (signed(word, 12), signed(word >> 12, 12))
    second = (signed(word >> 24, 12), signed(word >> 36, 12))
    return (word >> 48) & 1, first, second


def lane_bins(words):
    bins = []
    for word in words:
        flag, first, second = unpack_word(word)
        bins.append((flag, first))
        bins.append((0, second))
    return bins


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class AlignmentError(Exception):
    pass


# With loop set to (KP_SHIFT, KI_SHIFT) the phase loop runs from the first
# bin. The bins of every symbol are then taken as popped in consecutive
# cycles, and symbols as further apart than the phasor lag and the loop
# latency, so that each error is applied between two symbols.
class Receiver:
    def __init__(self, frame_len, n_train, pilot_offset, pilot_spacing, sigma2,
                 mode_2x2=False, phases=(0, 0, 0, 0), loop=None, trace=False):
        self.frame_len = frame_len
        self.n_train = min(n_train, 4)
        if self.frame_len <= self.n_train:
            raise ValueError("FRAME_LEN must be larger than N_TRAIN")
        self.pilots = range(pilot_offset, BINS, max(pilot_spacing, 4))
        self.sigma2 = sigma2
        self.active = 2 if mode_2x2 else 4
        self.phases = list(phases)
        self.freqs = [0] * STREAMS
        self.loop = loop

        self.channel = [[[(0, 0)] * STREAMS for _ in range(STREAMS)] for _ in range(BINS)]
        self.coefficients = None
        self.pass_channel = None
        self.passes = 0
        self.coefficient_changes = 0

        self.modulation = [QPSK] * STREAMS
        self.scale = [8] * STREAMS
        self.header_errors = []
        self.phase_errors = []
        self.trace = [] if trace else None

    @classmethod
    def from_registers(cls, frame, pilot, noise, ctrl, **options):
        return cls(frame_len=frame & 0xFF,
                   n_train=(frame >> 8) & 0x7,
                   pilot_offset=pilot & 0x1FF,
                   pilot_spacing=(pilot >> 16) & 0x1FF,
                   sigma2=noise & 0xFFFF,
                   mode_2x2=bool((ctrl >> 1) & 1),
                   **options)

    def engine_pass(self):
        self.passes += 1
        if self.channel == self.pass_channel:
            return
        self.pass_channel = copy.deepcopy(self.channel)
        self.coefficients = [invert(self.channel[b], self.sigma2, self.active) for b in range(BINS)]
        self.coefficient_changes += 1

    def run(self, lanes):
        # acquire
        streams = []
        for j in range(self.active):
            bins = lane_bins(lanes[j])
            start = next((index for index, item in enumerate(bins) if item[0]), None)
            if start is None:
                raise AlignmentError(f"lane {j} holds no frame start")
            streams.append(bins[start:])
        count = min(len(bins) for bins in streams)

        outputs = [[] for _ in range(STREAMS)]
        accumulators = [0] * self.active
        last_pilot = self.pilots[-1] if len(self.pilots) else None
        header = [[] for _ in range(STREAMS)]
        symbol_start = list(self.phases)
        errors = None

        if self.n_train == 0:
            self.engine_pass()

        for index in range(count):
            frame, within = divmod(index, self.frame_len * BINS)
            symbol, b = divmod(within, BINS)

            # pops of the symbol before, and its loop update
            if b == 0 and index > 0:
                for j in range(self.active):
                    self.phases[j] = (symbol_start[j] + self.freqs[j] * BINS) & PHASE_MASK
                    if self.loop is not None and errors is not None:
                        self.phases[j], self.freqs[j] = nco_cycle(self.phases[j], self.freqs[j], False, errors[j],
                                                                  *self.loop)
                errors = None

            # derotate
            if b == 0:
                symbol_start = list(self.phases)
            y = []
            for j in range(self.active):
                flag, x = streams[j][index]
                if flag != (within == 0):
                    raise AlignmentError(f"lane {j} frame flag at frame {frame} symbol {symbol} bin {b}")
                y.append(derotate(x, symbol_phase(symbol_start[j], self.freqs[j], b)))

            # training symbols
            if symbol < self.n_train:
                if symbol < self.active:
                    for j in range(self.active):
                        self.channel[b][j][symbol] = training_estimate(y[j])
                if symbol == self.n_train - 1 and b == BINS - 1:
                    self.engine_pass()
                continue

            # equalise
            w = self.coefficients[b]
            partial_sums = [column_multiply([w[i][j] for i in range(STREAMS)], y[j])
                            for j in range(self.active)]
            z = combine(partial_sums)
            if self.trace is not None:
                self.trace.append((frame, symbol, b, z))

            # pilot error
            if b in self.pilots:
                for j in range(self.active):
                    expected = pilot_expected(self.channel[b][j], self.active)
                    accumulators[j] += pilot_error(y[j], expected)
                if b == last_pilot:
                    errors = [pilot_output(acc) for acc in accumulators]
                    self.phase_errors.append((frame, symbol, errors))
                    accumulators = [0] * self.active

            # demap and header
            is_header = symbol == self.n_train and b < HEADER_BINS
            for s in range(self.active):
                if is_header:
                    llrs = demap(z[s], QPSK, 8)
                    header[s].append(z[s])
                else:
                    llrs = demap(z[s], self.modulation[s], self.scale[s])
                outputs[s].append(llr_word(llrs))
            if is_header and b == HEADER_BINS - 1:
                for s in range(self.active):
                    fields = decode_header(header_bits(header[s]))
                    if fields is None:
                        self.header_errors.append((frame, s))
                    else:
                        self.modulation[s], self.scale[s] = fields
                    header[s] = []
        return outputs
