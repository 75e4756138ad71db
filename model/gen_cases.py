# ----------------------------------------------------------------------------
# gen_cases.py : writes and checks the cases in tests/cases
# ----------------------------------------------------------------------------

import argparse
import math
import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

from mrx_model import BINS, AlignmentError, Receiver
from mrx_transmit import LineOfSightChannel, Transmitter, header_word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SCALES = (0, 1, 8, 15)
SILENT = "0000000000"
LOOP_DEFAULT = 3 | (8 << 8)
CTRL_LOOP_EN = 0x4


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    seed: int
    frame_len: int
    n_train: int
    headers: list
    modulations: list
    last_symbols: int
    expect_symbols: int
    mode_2x2: bool = False
    frame_gap: int = 16
    pilot_offset: int = 8
    pilot_spacing: int = 16
    sigma2: int = 64
    loop: tuple = None
    angles: tuple = (0, 0, 0, 0)
    drifts: tuple = (0, 0, 0, 0)

    @property
    def streams(self):
        return 2 if self.mode_2x2 else 4

    def registers(self):
        loop = LOOP_DEFAULT if self.loop is None else self.loop[0] | (self.loop[1] << 8)
        return [self.frame_len | (self.n_train << 8) | (self.frame_gap << 16),
                self.pilot_offset | (self.pilot_spacing << 16),
                loop,
                self.sigma2,
                1 | (int(self.mode_2x2) << 1) | (CTRL_LOOP_EN if self.loop else 0)]


# The expected words must not depend on when the first engine pass ends, so
# every case runs a whole frame first and takes its expected words from a
# later frame, whose header is received with valid coefficients. The last
# frame is cut after the expected symbols.
def workload():
    header = header_word(3, 8)
    return Case(name="workload", seed=101, frame_len=200, n_train=4,
                headers=[[header] * 4] * 2, modulations=[[3] * 4] * 2,
                last_symbols=4 + 64, expect_symbols=64)


def modulations():
    frames = 22
    headers = []
    in_force = []
    for frame in range(frames):
        header_row = []
        modulation_row = []
        for s in range(4):
            modulation = (frame + s) % 4
            scale = SCALES[(frame // 4 + frame + s) % 4]
            if frame == 20 and s == 1:
                header_row.append(header_word(modulation, scale, check_error=True))
                modulation_row.append(in_force[-1][s])
            else:
                header_row.append(header_word(modulation, scale))
                modulation_row.append(modulation)
        headers.append(header_row)
        in_force.append(modulation_row)
    return Case(name="modulations", seed=202, frame_len=12, n_train=4,
                headers=headers, modulations=in_force,
                last_symbols=12, expect_symbols=8 * 8)


def twobytwo():
    header = header_word(2, 8)
    return Case(name="twobytwo", seed=303, frame_len=200, n_train=2, mode_2x2=True,
                headers=[[header] * 2] * 2, modulations=[[2] * 2] * 2,
                last_symbols=2 + 64, expect_symbols=64)


# One frame of the modulations case's channel, sent after that case on the
# same link. Its training words equal that case's, so the channel store and
# the coefficients stay as they were. The loop is on, with KP_SHIFT 0 and
# KI_SHIFT 10, and every antenna turns by its own angle and rate, so that
# every phasor moves well away from zero and two go round the whole circle.
def loop():
    fields = ((3, 8), (2, 15), (1, 1), (0, 8))
    headers = [header_word(modulation, scale) for modulation, scale in fields]
    modulations = [modulation for modulation, _ in fields]
    return Case(name="loop", seed=202, frame_len=12, n_train=4,
                headers=[headers], modulations=[modulations],
                last_symbols=12, expect_symbols=8,
                loop=(0, 10), angles=(45, -35, 30, -100), drifts=(0, -10, 25, -15))


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def lane_words(case, sent=None):
    rng = random.Random(case.seed)
    channel = LineOfSightChannel(rng, order=case.streams)
    transmitter = Transmitter(channel, rng, case.frame_len, case.n_train,
                              case.pilot_offset, case.pilot_spacing)
    if any(case.angles) or any(case.drifts):
        transmitter.set_rotation([math.radians(angle) for angle in case.angles],
                                 [math.radians(rate) / BINS for rate in case.drifts])
    lanes = [[] for _ in range(4)]
    frames = len(case.headers)
    for frame in range(frames):
        symbols = case.last_symbols if frame == frames - 1 else None
        words = transmitter.frame(case.headers[frame], case.modulations[frame], symbols, sent)
        for j in range(case.streams):
            lanes[j] += words[j]

    # Lanes left out of 2x2 mode carry random words with the same frame starts.
    for j in range(case.streams, 4):
        lanes[j] = [rng.getrandbits(48) | (word & (1 << 48)) for word in lanes[0]]
    return lanes


# LOOP_EN in the CTRL line runs the loop from the first bin, with KP_SHIFT
# and KI_SHIFT from the LOOP line.
def receive(registers, lanes):
    frame, pilot, loop, noise, ctrl = registers
    shifts = (loop & 0xF, (loop >> 8) & 0xF) if ctrl & CTRL_LOOP_EN else None
    receiver = Receiver.from_registers(frame, pilot, noise, ctrl, loop=shifts)
    return receiver, receiver.run(lanes)


def expected_words(registers, lanes, expect_lines):
    receiver, outputs = receive(registers, lanes)
    if receiver.coefficient_changes != 1:
        raise ValueError("engine passes disagree, so the expected words depend on pass timing")
    total = len(outputs[0])
    tails = [words[total - expect_lines:] for words in outputs[:receiver.active]]
    return receiver, total, tails


def write_case(case, directory):
    lanes = lane_words(case)
    registers = case.registers()
    expect_lines = case.expect_symbols * BINS
    receiver, total, tails = expected_words(registers, lanes, expect_lines)
    if total < expect_lines:
        raise ValueError(f"{case.name}: {total} output bins, fewer than {expect_lines}")

    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    header = registers + [len(lanes[0]), expect_lines,
                          case.frame_len - case.n_train, total - expect_lines]
    (directory / "case.hex").write_text("".join(f"{value:08x}\n" for value in header))
    for j in range(4):
        (directory / f"lane{j}.hex").write_text("".join(f"{word:013x}\n" for word in lanes[j]))
    for s in range(4):
        if s < case.streams:
            text = "".join(f"{word:010x}\n" for word in tails[s])
        else:
            text = SILENT + "\n"
        (directory / f"expect{s}.hex").write_text(text)
    return receiver


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------

def read_hex(path, digits, problems):
    values = []
    for number, line in enumerate(path.read_text().splitlines()):
        try:
            if len(line) != digits:
                raise ValueError
            values.append(int(line, 16))
        except ValueError:
            problems.append(f"{path.name} line {number}: '{line}' is not {digits} hex digits")
            values.append(0)
    return values


def check_case(directory):
    problems = []
    header = read_hex(directory / "case.hex", 8, problems)
    if len(header) != 9:
        return problems + [f"case.hex holds {len(header)} lines, not 9"]
    registers = header[:5]
    lane_lines, expect_lines, data_symbols, first_bin = header[5:]
    streams = 2 if (registers[4] >> 1) & 1 else 4

    # file shapes
    lanes = []
    for j in range(4):
        words = read_hex(directory / f"lane{j}.hex", 13, problems)
        if len(words) != lane_lines:
            problems.append(f"lane{j}.hex holds {len(words)} lines, not {lane_lines}")
        if not words or not words[0] >> 48:
            problems.append(f"lane{j}.hex does not begin with a frame start")
        lanes.append(words)
    expected = []
    for s in range(4):
        path = directory / f"expect{s}.hex"
        if s >= streams:
            if path.read_text() != SILENT + "\n":
                problems.append(f"{path.name} of a silent stream is not a single zero line")
            continue
        words = read_hex(path, 10, problems)
        if len(words) != expect_lines:
            problems.append(f"{path.name} holds {len(words)} lines, not {expect_lines}")
        expected.append(words)
    frame_len = registers[0] & 0xFF
    n_train = min((registers[0] >> 8) & 0x7, 4)
    if data_symbols != frame_len - n_train:
        problems.append(f"case.hex line 7 is {data_symbols}, not {frame_len - n_train}")
    if problems:
        return problems

    # expected words
    try:
        _, total, tails = expected_words(registers, lanes, expect_lines)
    except (AlignmentError, ValueError) as error:
        return [str(error)]
    if first_bin != total - expect_lines:
        problems.append(f"case.hex line 8 is {first_bin}, not {total - expect_lines}")
    for s in range(streams):
        for line, (model, stored) in enumerate(zip(tails[s], expected[s])):
            if model != stored:
                problems.append(f"expect{s}.hex line {line}: {stored:010x}, model gives {model:010x}")
                break
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the cases in tests/cases.")
    parser.add_argument("--check", action="store_true", help="check the stored cases against the model")
    parser.add_argument("--out", type=Path, default=CASES, help="cases folder")
    parser.add_argument("names", nargs="*", help="cases to write or check (default all)")
    arguments = parser.parse_args(argv)

    cases = {case.name: case for case in (workload(), modulations(), twobytwo(), loop())}
    names = arguments.names or list(cases)
    failed = False
    for name in names:
        directory = arguments.out / name
        if arguments.check:
            problems = check_case(directory)
            for problem in problems:
                print(f"{name}: {problem}")
            failed |= bool(problems)
            print(f"{name}: {'FAIL' if problems else 'ok'}")
        else:
            receiver = write_case(cases[name], directory)
            size = sum(path.stat().st_size for path in directory.iterdir())
            print(f"{name}: {size / 1e6:.1f} MB, {receiver.passes} passes, "
                  f"header errors {receiver.header_errors}")
            for _, symbol, errors in receiver.phase_errors if receiver.loop else []:
                print(f"{name}: symbol {symbol:2d}, phase errors {errors}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
