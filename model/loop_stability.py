# ----------------------------------------------------------------------------
# loop_stability.py : phase loop stability against KP_SHIFT and KI_SHIFT
# ----------------------------------------------------------------------------
import argparse
import math

import numpy as np

BINS = 512
LATENCY = 24
PHASE_UNIT = 2 * math.pi / 2 ** 24


def symbol_map(kp_shift, ki_shift, power, offset, spacing):
    """Linear map of (phase error, frequency, pending error) over one symbol."""
    pilots = set(range(offset, BINS, spacing))
    last = max(pilots)
    late = last + LATENCY >= BINS

    def step(state):
        error, freq, pending = state
        accumulated = 0.0
        update = None
        for bin_index in range(BINS):
            if late and bin_index == last + LATENCY - BINS:
                update = pending
            if not late and bin_index == last + LATENCY:
                update = accumulated / 4096
            if update is not None:
                freq += update * 256 / 2 ** ki_shift * PHASE_UNIT
                error -= update * 256 / 2 ** kp_shift * PHASE_UNIT
                update = None
            if bin_index in pilots:
                accumulated += 2 * (256 ** 2) * power * error
            error -= freq
        return np.array([error, freq, accumulated / 4096 if late else 0.0])

    columns = [step(np.eye(3)[i]) for i in range(3)]
    return np.column_stack(columns)


def radius(kp_shift, ki_shift, power, offset, spacing):
    matrix = symbol_map(kp_shift, ki_shift, power, offset, spacing)
    return max(abs(np.linalg.eigvals(matrix)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=float, default=1.0)
    parser.add_argument("--offset", type=int, default=8)
    parser.add_argument("--spacing", type=int, default=16)
    args = parser.parse_args()

    print(f"pilots {len(range(args.offset, BINS, args.spacing))}, row-sum power {args.power}")
    print("KP\\KI " + " ".join(f"{ki:6d}" for ki in range(16)))
    for kp_shift in range(16):
        row = [radius(kp_shift, ki_shift, args.power, args.offset, args.spacing)
               for ki_shift in range(16)]
        print(f"{kp_shift:5d} " + " ".join(f"{value:6.4f}" for value in row))


if __name__ == "__main__":
    main()
