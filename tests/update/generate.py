#!/usr/bin/env python3
"""Bank images and expected results for the update engine testbench.

Two updates run back to back on one set of banks. Each marks a few groups as
written, and the reference model's lane gives their expected words; every
other group must keep its words. Some groups are chosen to reach the norm
floors, the reciprocal floors, saturation and norms above 2^28.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lane  # noqa: E402
from model.block import IDENTITY  # noqa: E402
from model.fixed import (  # noqa: E402
    Q1_11, Q1_15, UQ4_12, from_complex, from_float, pack_bank, pack_observation, pack_sigma,
)

GROUPS = 256

# groups written in the first and in the second update, spread over lanes,
# frames, both halves of a frame and the last pair
WRITTEN = (
    [0, 1, 2, 5, 6, 7, 9, 14, 31, 64, 65, 100, 129, 130, 200, 254, 255],
    [0, 3, 4, 8, 15, 16, 63, 66, 101, 128, 131, 199, 201, 253, 255],
)

# Group 66 is in lane 1 at two and at four lanes. Sigma near full scale, a
# small training vector and the large step of the second update put n of its
# modes in [2^28, 2^30), where g18 is rounded at bit 12 of the scaled sum.
LARGE_NORM_GROUP = 66


def unitary(generator):
    z = generator.standard_normal((4, 4)) + 1j * generator.standard_normal((4, 4))
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / abs(np.diag(r)))


def bank_words(matrix):
    return [pack_bank([from_complex(value, Q1_15) for value in matrix[:, i]]) for i in range(4)]


def observation(vector):
    return pack_observation([from_complex(value, Q1_11) for value in vector])


def random_observations(generator):
    x = 0.2 * (generator.choice([-1, 1], 4) + 1j * generator.choice([-1, 1], 4))
    y = generator.standard_normal(4) * 0.3 + 1j * generator.standard_normal(4) * 0.3
    y = np.clip(y.real, -0.99, 0.99) + 1j * np.clip(y.imag, -0.99, 0.99)
    return observation(y), observation(x)


def initial_state(generator):
    u, v, s = [], [], []
    for group in range(GROUPS):
        u.append(bank_words(unitary(generator)))
        v.append(bank_words(unitary(generator)))
        sigma = np.sort(generator.uniform(0.2, 3.0, 4))[::-1]
        s.append(pack_sigma([from_float(value, UQ4_12) for value in sigma]))

    # floors: zero singular values, a zero v column and a zero observation
    s[5] = pack_sigma([from_float(1.5, UQ4_12), 0, 0, 0])
    v[5][3] = 0
    s[6] = pack_sigma([0, 0, 0, 0])
    v[6] = [0, 0, 0, 0]
    s[129] = pack_sigma([from_float(15.9, UQ4_12)] * 4)

    # large norms
    u[LARGE_NORM_GROUP] = list(IDENTITY)
    v[LARGE_NORM_GROUP] = list(IDENTITY)
    s[LARGE_NORM_GROUP] = pack_sigma([from_float(15.9, UQ4_12)] * 4)
    return u, v, s


def observations(generator, index):
    y, x = [], []
    for group in range(GROUPS):
        y_word, x_word = random_observations(generator)
        y.append(y_word)
        x.append(x_word)

    zero = observation(np.zeros(4))
    full = observation(np.array([0.999 - 0.999j, -0.999 + 0.999j, 0.999 + 0.999j, -0.999 - 0.999j]))
    y[5] = zero
    y[6] = zero
    x[6] = zero
    y[7] = full
    x[7] = zero
    y[129] = full
    x[129] = observation(np.array([0.999, 0.999j, -0.999, -0.999j]))
    if index == 1:
        y[255] = full
        y[LARGE_NORM_GROUP] = observation(np.full(4, 0.95 + 0.95j))
        x[LARGE_NORM_GROUP] = observation(np.full(4, 0.02 + 0.02j))
    return y, x


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, nargs=2, default=(6, 1))
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    u, v, s = initial_state(generator)
    for i in range(4):
        write_words(out / f"u{i}_initial.hex", [u[group][i] for group in range(GROUPS)], 32)
        write_words(out / f"v{i}_initial.hex", [v[group][i] for group in range(GROUPS)], 32)
    write_words(out / "s_initial.hex", s, 16)

    floors = 0
    large_norms = 0
    for index, (written, k) in enumerate(zip(WRITTEN, args.steps)):
        y, x = observations(generator, index)
        write_words(out / f"rx_{index}.hex", y, 32)
        write_words(out / f"tr_{index}.hex", x, 32)
        bits = sum(1 << group for group in written)
        write_words(out / f"written_{index}.hex", [bits], 64)
        write_words(out / f"step_{index}.hex", [k], 1)

        for group in written:
            u[group], v[group], s[group], trace = lane.update_group(y[group], x[group], u[group], v[group], s[group], k)
            floors += sum(mode["g"] is None for mode in trace["modes"])
            floors += sum(mode["g_v"] is None for mode in trace["modes"])
            if group == LARGE_NORM_GROUP:
                large_norms += sum(mode["g"] is not None and mode["g"].exponent == 14 and mode["g"].g24 & 16 != 0
                                   for mode in trace["modes"])

        for i in range(4):
            write_words(out / f"u{i}_expected_{index}.hex", [u[group][i] for group in range(GROUPS)], 32)
            write_words(out / f"v{i}_expected_{index}.hex", [v[group][i] for group in range(GROUPS)], 32)
        write_words(out / f"s_expected_{index}.hex", s, 16)

    print(f"generate: {len(WRITTEN[0]) + len(WRITTEN[1])} group updates, {floors} modes under a norm floor, "
          f"{large_norms} modes of group {LARGE_NORM_GROUP} with n in [2^28, 2^30) and g18 rounded up")
    if large_norms == 0:
        sys.exit(f"generate: no mode of group {LARGE_NORM_GROUP} has n in [2^28, 2^30) with g18 rounded up")


if __name__ == "__main__":
    main()
