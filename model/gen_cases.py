#!/usr/bin/env python3
# MINV test vector generator

import random
import sys
from pathlib import Path

import minv_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORKLOAD_SEED = 1101
RANDOM_SEED = 2202
SWEEP_SUBCARRIERS = 32
RANDOM_SUBCARRIERS = 64


def diagonal_r(values, off_diagonal=(0, 0)):
    R = [[(0, 0)] * 4 for _ in range(4)]
    for j, value in enumerate(values):
        R[j][j] = (value, 0)
    for i, j in model.OFF_DIAGONAL:
        R[i][j] = off_diagonal
    return R


def scaled_identity(value):
    return [[(value if j == k else 0, 0) for k in range(4)] for j in range(4)]


def random_q(rng):
    return model.quantize_q(model.random_unitary(rng))


def workload_inputs():
    rng = random.Random(WORKLOAD_SEED)
    return [(model.random_region_r(rng), random_q(rng)) for _ in range(128)]


def random_inputs():
    rng = random.Random(RANDOM_SEED)
    inputs = []

    # scaled identity and the chain matrix
    identity_q = scaled_identity(32767)
    inputs.append((diagonal_r([32768] * 4), identity_q))
    chain = diagonal_r([1024] * 4)
    for j in range(3):
        chain[j][j + 1] = (32767, 32767)
    inputs.append((chain, identity_q))

    # Sweep the diagonal from 0x0400 to 0xFFFF, four values a subcarrier.
    count = 4 * SWEEP_SUBCARRIERS
    sweep = [0x0400 + (0xFFFF - 0x0400) * n // (count - 1) for n in range(count)]
    for n in range(SWEEP_SUBCARRIERS):
        values = [sweep[n + SWEEP_SUBCARRIERS * j] for j in range(4)]
        inputs.append((diagonal_r(values), random_q(rng)))

    # zero and small diagonals outside the region
    for values in ([0, 0, 0, 0], [0, 1024, 2048, 4096], [1, 255, 256, 511],
                   [512, 1023, 0, 40000], [65535, 0, 300, 1]):
        R = diagonal_r(values)
        for i, j in model.OFF_DIAGONAL:
            R[i][j] = (rng.randint(-64, 64), rng.randint(-64, 64))
        inputs.append((R, random_q(rng)))

    # full-scale negative off-diagonals
    for values in ([65535] * 4, [1024] * 4, [32768, 4096, 1024, 65535]):
        inputs.append((diagonal_r(values, (-32768, -32768)), random_q(rng)))

    # Fill the tile with region matrices and unrestricted words.
    while len(inputs) < RANDOM_SUBCARRIERS:
        if len(inputs) % 2:
            inputs.append((model.random_region_r(rng, corners=len(inputs) % 3 == 0),
                           random_q(rng)))
        else:
            r_word = rng.getrandbits(256)
            q_words = (rng.getrandbits(256), rng.getrandbits(256))
            inputs.append((model.unpack_r(r_word), model.unpack_q(*q_words)))
    return inputs


def write_cases(name, inputs, rounding):
    lines = []
    saturated = 0
    for R, Q in inputs:
        qlow, qhigh = model.pack_q(Q)
        r_word = model.pack_r(R)
        wlow, whigh, flag = model.subcarrier(qlow, qhigh, r_word, rounding)
        saturated += flag
        lines += [f"{word:064x}" for word in (qlow, qhigh, r_word, wlow, whigh, int(flag))]
    path = CASES / name
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path.relative_to(CASES.parent.parent)}: {len(inputs)} subcarriers, "
          f"{saturated} saturated, {rounding}")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    workload = workload_inputs()
    tile = random_inputs()
    assert len(tile) == RANDOM_SUBCARRIERS

    # Check that the packed inputs read back unchanged.
    for R, Q in workload + tile:
        assert model.unpack_r(model.pack_r(R)) == R
        assert model.unpack_q(*model.pack_q(Q)) == Q

    write_cases("workload.hex", workload, "truncate")
    write_cases("random.hex", tile, "truncate")
    write_cases("workload_eco.hex", workload, "half_even")
    write_cases("random_eco.hex", tile, "half_even")
    return 0


if __name__ == "__main__":
    sys.exit(main())
