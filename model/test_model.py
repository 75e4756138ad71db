# ----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import random
from pathlib import Path

import pytest

from gen_cases import Case, check_case, lane_words, loop, receive, write_case
from mrx_model import (BINS, COSINE, PHASOR_LAG, SINE, Receiver, cmul, column_multiply, combine,
                       decode_header, demap, derotate, header_bits, invert, llr_word,
                       nco_cycle, pilot_error, pilot_expected, pilot_output, rnd, sat,
                       signed, symbol_phase, training_estimate)
from mrx_transmit import (LineOfSightChannel, Transmitter, gray_level, header_symbols,
                          header_word, qam_symbol)

PHASE_QUARTER = 256 << 14


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def float_mmse(channel, sigma2, n):
    h = [[complex(*channel[j][i]) / 256 for i in range(n)] for j in range(n)]
    noise = sigma2 / 65536
    rows = []
    for a in range(n):
        gram = [sum(h[j][a].conjugate() * h[j][b] for j in range(n)) for b in range(n)]
        gram[a] += noise
        rows.append(gram + [h[j][a].conjugate() for j in range(n)])
    for k in range(n):
        pivot = rows[k][k]
        rows[k] = [value / pivot for value in rows[k]]
        for i in range(n):
            if i != k:
                factor = rows[i][k]
                rows[i] = [value - factor * other for value, other in zip(rows[i], rows[k])]
    return [[rows[i][n + j] * 128 for j in range(n)] for i in range(n)]


def integer_channel(rng, n):
    channel = LineOfSightChannel(rng, order=n).matrix(rng.randrange(BINS))
    estimate = [[(0, 0)] * 4 for _ in range(4)]
    for j in range(n):
        for i in range(n):
            estimate[j][i] = (round(channel[j][i].real * 256), round(channel[j][i].imag * 256))
    return estimate


def short_frame(modulation, scale=8, seed=7, rotation=None):
    rng = random.Random(seed)
    channel = LineOfSightChannel(rng)
    transmitter = Transmitter(channel, rng, frame_len=6, n_train=4)
    if rotation:
        transmitter.set_rotation(rotation)
    sent = {}
    words = transmitter.frame([header_word(modulation, scale)] * 4, [modulation] * 4, sent=sent)
    receiver = Receiver(frame_len=6, n_train=4, pilot_offset=8, pilot_spacing=16, sigma2=64,
                        trace=True)
    outputs = receiver.run(words)
    return receiver, outputs, sent


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_rounding_and_saturation():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(7, 0) == 7
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-100, 16) == -100
    assert signed(0xFFF, 12) == -1
    assert signed(0x800, 12) == -2048
    assert cmul((3, 4), (1, -2)) == (11, -2)


def test_derotator_and_nco():
    assert (COSINE[0], SINE[0]) == (2047, 0)
    assert (COSINE[128], SINE[128]) == (1447, 1447)
    assert (COSINE[256], SINE[256]) == (0, 2047)
    assert derotate((256, -100)) == (512, -200)
    assert derotate((256, 0), PHASE_QUARTER) == (0, -512)
    assert derotate((0, 256), PHASE_QUARTER) == (512, 0)

    assert nco_cycle(0xFFFFFF, 2, pop=True) == (1, 2)
    assert nco_cycle(0, 0x100, pop=True, error=1, kp_shift=3, ki_shift=8) == (0x120, 0x101)
    assert nco_cycle(0, 0x100, pop=False, error=-1, kp_shift=3, ki_shift=8) == (0xFFFFE0, 0xFF)

    assert symbol_phase(100, 10, 0) == 100
    assert symbol_phase(100, 10, PHASOR_LAG) == 100
    assert symbol_phase(100, 10, PHASOR_LAG + 3) == 130
    assert symbol_phase(0, -1 & 0xFFFFFF, PHASOR_LAG + 1) == 0xFFFFFF


def test_column_multiply_and_combiner():
    column = [(64, 0), (0, 128), (511, 511), (0, 0)]
    sums = column_multiply(column, (512, -512))
    assert sums[0] == (256, -256)
    assert sums[1] == (512, 512)
    assert column_multiply([(511, 511)], (8191, 8191))[0] == (0, 32767)
    assert combine([[(32767, -32768)] * 4] * 4)[2] == (131068, -131072)


def test_training_and_pilot():
    assert training_estimate((513, -513)) == (257, -256)
    assert training_estimate((5000, -5000)) == (2047, -2048)
    row = [(100, 0), (0, 50), (10, 10), (1, 1)]
    assert pilot_expected(row, 4) == (111, 61)
    assert pilot_expected(row, 2) == (100, 50)
    assert pilot_error((3, 4), (100, 50)) == 250
    assert pilot_output(5 * 4096 + 100) == 5
    assert pilot_output(-1) == -1
    assert pilot_output(1 << 30) == 32767


# ----------------------------------------------------------------------------
# Demapper and header
# ----------------------------------------------------------------------------

def test_demapper_hand_values():
    llrs = demap((486, -162), 1, 8)
    assert llrs == [15, -10, -10, 10]
    assert llr_word(llrs) == 0x0F | 0x16 << 5 | 0x16 << 10 | 0x0A << 15
    assert demap((362, -362), 0, 8) == [11, -11]
    assert demap((362, -362), 0, 0) == [0, 0]


@pytest.mark.parametrize("modulation", range(4))
def test_llr_signs_match_hard_decisions(modulation):
    q = modulation + 1
    a = (362, 162, 79, 39)[modulation]
    levels = {}
    for pattern in range(1 << q):
        bits = [(pattern >> (q - 1 - k)) & 1 for k in range(q)]
        level = gray_level(bits, q, a)
        levels[level] = bits
        for offset in (-a // 2, 0, a // 2):
            llrs = demap((level + offset, level - offset), modulation, 15)
            for llr, bit in zip(llrs, bits + bits):
                assert llr != 0 and (llr < 0) == bool(bit)

    # square Gray map at (2k + 1 - L) a
    ordered = sorted(levels)
    assert ordered == [(2 * k + 1 - (1 << q)) * a for k in range(1 << q)]
    for lower, upper in zip(ordered, ordered[1:]):
        assert sum(x != y for x, y in zip(levels[lower], levels[upper])) == 1


def test_header_decode():
    header = header_word(3, 8)
    assert header == 0xDC23
    assert decode_header(header) == (3, 8)
    assert decode_header(header_word(3, 8, check_error=True)) is None
    values = [(round(v.real * 512), round(v.imag * 512)) for v in header_symbols(header)]
    assert header_bits(values) == header


# ----------------------------------------------------------------------------
# Inversion engine
# ----------------------------------------------------------------------------

def test_engine_hand_worked():
    channel = [[(256, 0) if i == j else (0, 0) for i in range(4)] for j in range(4)]
    w = invert(channel, 65536, 2)
    assert w[0][:2] == [(64, 0), (0, 0)]
    assert w[1][:2] == [(0, 0), (64, 0)]
    assert all(w[i][j] == (0, 0) for i in range(4) for j in range(4) if i >= 2 or j >= 2)


@pytest.mark.parametrize("n", [4, 2])
def test_engine_against_float_mmse(n):
    rng = random.Random(n)
    for _ in range(40):
        channel = integer_channel(rng, n)
        sigma2 = rng.choice((64, 1024, 8192))
        exact = float_mmse(channel, sigma2, n)
        w = invert(channel, sigma2, n)
        for i in range(n):
            for j in range(n):
                assert abs(w[i][j][0] - exact[i][j].real) <= 1.5
                assert abs(w[i][j][1] - exact[i][j].imag) <= 1.5


# ----------------------------------------------------------------------------
# Bin path from lane words
# ----------------------------------------------------------------------------

def test_equalised_value_is_symbol_times_512():
    receiver, _, sent = short_frame(3)
    gain = 0
    power = 0
    error = 0
    count = 0
    for _, symbol, b, z in receiver.trace:
        for i in range(4):
            bits = sent.get((symbol, b, i))
            if bits is None:
                continue
            level = qam_symbol(bits, 3) * 512
            value = complex(*z[i])
            gain += value * level.conjugate()
            power += abs(level) ** 2
            error += abs(value - level) ** 2
            count += 1
    assert abs(gain / power - 1) < 0.01
    assert (error / count) ** 0.5 < 0.05 * 512


@pytest.mark.parametrize("modulation", range(4))
def test_hard_decisions_at_30db(modulation):
    receiver, outputs, sent = short_frame(modulation)
    assert receiver.modulation == [modulation] * 4
    q = modulation + 1
    position = {(symbol, b): index for index, (_, symbol, b, _) in enumerate(receiver.trace)}
    for (symbol, b, i), bits in sent.items():
        word = outputs[i][position[(symbol, b)]]
        llrs = [signed(word >> (5 * k), 5) for k in range(8)]
        assert llrs[2 * q:] == [0] * (8 - 2 * q)
        for llr, bit in zip(llrs, bits):
            assert llr != 0 and (llr < 0) == bool(bit)


def test_pilot_error_follows_phase_step():
    receiver, _, _ = short_frame(1, rotation=[0.05, 0.0, 0.0, -0.05])
    for _, _, errors in receiver.phase_errors:
        assert errors[0] > 50 and errors[3] < -50
        assert abs(errors[1]) < errors[0] / 4 and abs(errors[2]) < errors[0] / 4


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_check_case_detects_corruption(tmp_path):
    header = header_word(2, 8)
    case = Case(name="small", seed=11, frame_len=6, n_train=4,
                headers=[[header] * 4] * 2, modulations=[[2] * 4] * 2,
                last_symbols=6, expect_symbols=2)
    directory = tmp_path / case.name
    write_case(case, directory)
    assert check_case(directory) == []

    path = directory / "expect2.hex"
    lines = path.read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 0x20:010x}"
    path.write_text("\n".join(lines) + "\n")
    problems = check_case(directory)
    assert len(problems) == 1 and problems[0].startswith("expect2.hex line 100:")


def test_loop_case_tracks_the_rotation():
    case = Case(name="small_loop", seed=459, frame_len=12, n_train=4,
                headers=[[header_word(1, 8)] * 4], modulations=[[1] * 4],
                last_symbols=12, expect_symbols=8, pilot_offset=11, pilot_spacing=2,
                loop=(1, 12), angles=(6, -8, 10, -12), drifts=(12, -24, 30, -36))
    sent = {}
    receiver, outputs = receive(case.registers(), lane_words(case, sent))
    assert receiver.pilots == range(11, BINS, 4)
    first = receiver.phase_errors[0][2]
    last = receiver.phase_errors[-1][2]
    assert all(abs(error) > 2000 for error in first)
    assert all(abs(error) < abs(before) / 4 for error, before in zip(last, first))

    # the last symbol is received without a wrong hard decision
    wrong = 0
    data_symbols = case.frame_len - case.n_train
    for (symbol, b, i), bits in sent.items():
        if symbol == case.frame_len - 1:
            word = outputs[i][(data_symbols - 1) * BINS + b]
            llrs = [signed(word >> (5 * k), 5) for k in range(2)]
            wrong += sum((llr < 0) != bool(bit) or llr == 0 for llr, bit in zip(llrs, bits))
    assert wrong == 0


def test_loop_case_shares_the_modulations_training():
    case = loop()
    lanes = lane_words(case)
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for j in range(4):
        stored = (cases / "modulations" / f"lane{j}.hex").read_text().split()[:case.n_train * BINS // 2]
        assert [int(word, 16) for word in stored] == lanes[j][:case.n_train * BINS // 2]


def test_loop_case_depends_on_the_lag(tmp_path, monkeypatch):
    case = loop()
    directory = tmp_path / case.name
    write_case(case, directory)
    assert check_case(directory) == []

    monkeypatch.setattr("mrx_model.PHASOR_LAG", PHASOR_LAG + 1)
    problems = check_case(directory)
    assert problems and all(problem.startswith("expect") for problem in problems)
