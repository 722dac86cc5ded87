#!/usr/bin/env python3
# MINV bit-exact reference model

import argparse
import math
import os
import random
import sys

# Keep the linear algebra on one thread, since the matrices are 4x4.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROUNDINGS = ("truncate", "half_even")
PART_MIN = -32768
PART_MAX = 32767
W_MANTISSA = 32768
W_SHIFT = 30

# Seed numerator of the reciprocal table, as written in the specification
SEED_NUMERATOR = 2 ** 22
SEED = [min(65535, (4 * SEED_NUMERATOR + 2 * (64 + k) + 1) // (2 * (2 * (64 + k) + 1)))
        for k in range(64)]

# region bounds in LSB of 2^-23
X_ERROR_LIMIT = 16
W_ERROR_LIMIT = 80
X_DIAG_MIN = 128


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value):
    return min(PART_MAX, max(PART_MIN, value))


def leading_zeros(value):
    return 16 - value.bit_length()


def reciprocal(r):
    """Mantissa y, shift z and diagonal element x_jj of 1/r for an unsigned 16-bit r."""
    r = r if r != 0 else 1
    z = leading_zeros(r)
    m = r << z
    y0 = SEED[(m >> 9) & 0x3F]
    p = (m * y0) & 0xFFFFFFFF
    e = ((1 << 32) - p) >> 15
    y = min(65535, max(32768, (y0 * e) >> 16))
    x_diag = y >> (8 - z) if z <= 7 else PART_MAX
    return y, z, x_diag


def scale_part(accumulator, mantissa, shift, rounding):
    """Scale one part of an accumulator; returns (result, saturated)."""
    assert fits(accumulator, 36), accumulator
    q = accumulator * mantissa
    assert fits(q, 52), q
    t = q >> shift
    if rounding == "half_even":
        guard = (q >> (shift - 1)) & 1
        sticky = (q & ((1 << (shift - 1)) - 1)) != 0
        if guard and (sticky or t & 1):
            t += 1
    result = saturate(t)
    return result, result != t


def product(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        bi = -bi
    real = ar * br - ai * bi
    imag = ar * bi + ai * br
    assert fits(real, 33) and fits(imag, 33)
    return real, imag


def lane_element(pairs, mantissa, shift, negate, conjugate, rounding):
    """One lane element: sum of products, scaled; returns ((re, im), saturated)."""
    real = imag = 0
    for a, b in pairs:
        pr, pi = product(a, b, conjugate)
        real += pr
        imag += pi
    if negate:
        real, imag = -real, -imag
    real, real_sat = scale_part(real, mantissa, shift, rounding)
    imag, imag_sat = scale_part(imag, mantissa, shift, rounding)
    return (real, imag), real_sat or imag_sat


def invert(R, rounding="truncate"):
    """X = R^-1 for R given as 4x4 (re, im) integer pairs; returns (X, saturated).

    Only lane results are marked saturated. The reciprocal unit's x_jj = 32767 for
    z >= 8 is its defined value and sets no flag.
    """
    X = [[(0, 0)] * 4 for _ in range(4)]
    saturated = [[False] * 4 for _ in range(4)]
    recip = []
    for j in range(4):
        y, z, x_diag = reciprocal(R[j][j][0])
        recip.append((y, z))
        X[j][j] = (x_diag, 0)

    # back-substitution, one column at a time
    for j in range(3, -1, -1):
        for i in range(j - 1, -1, -1):
            y, z = recip[i]
            pairs = [(R[i][k], X[k][j]) for k in range(i + 1, j + 1)]
            X[i][j], saturated[i][j] = lane_element(pairs, y, 31 - z, True, False, rounding)
    return X, saturated


def weights(X, Q, rounding="truncate"):
    """W = X Q^H; returns (W, saturated)."""
    W = [[(0, 0)] * 4 for _ in range(4)]
    saturated = [[False] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            pairs = [(X[i][k], Q[j][k]) for k in range(i, 4)]
            W[i][j], saturated[i][j] = lane_element(pairs, W_MANTISSA, W_SHIFT, False, True,
                                                    rounding)
    return W, saturated


# word layouts

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_complex(word, index):
    entry = (word >> (32 * index)) & 0xFFFFFFFF
    return signed16(entry), signed16(entry >> 16)


def pack_complex(entries):
    word = 0
    for index, (real, imag) in enumerate(entries):
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * index)
    return word


def unpack_q(qlow_word, qhigh_word):
    entries = [unpack_complex(qlow_word, n) for n in range(8)]
    entries += [unpack_complex(qhigh_word, n) for n in range(8)]
    return [entries[4 * j:4 * j + 4] for j in range(4)]


def pack_q(Q):
    entries = [Q[j][k] for j in range(4) for k in range(4)]
    return pack_complex(entries[:8]), pack_complex(entries[8:])


OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def unpack_r(r_word):
    R = [[(0, 0)] * 4 for _ in range(4)]
    for j in range(4):
        R[j][j] = ((r_word >> (16 * j)) & 0xFFFF, 0)
    for n, (i, j) in enumerate(OFF_DIAGONAL):
        R[i][j] = unpack_complex(r_word >> 64, n)
    return R


def pack_r(R):
    word = 0
    for j in range(4):
        word |= (R[j][j][0] & 0xFFFF) << (16 * j)
    word |= pack_complex([R[i][j] for (i, j) in OFF_DIAGONAL]) << 64
    return word


def subcarrier(qlow_word, qhigh_word, r_word, rounding="truncate"):
    """One subcarrier from its three factor words; returns (wlow_word, whigh_word, saturated)."""
    R = unpack_r(r_word)
    Q = unpack_q(qlow_word, qhigh_word)
    X, x_saturated = invert(R, rounding)
    W, w_saturated = weights(X, Q, rounding)
    entries = [W[i][j] for i in range(4) for j in range(4)]
    saturated = any(map(any, x_saturated)) or any(map(any, w_saturated))
    return pack_complex(entries[:8]), pack_complex(entries[8:]), saturated


# float reference

def to_complex(M):
    return np.array([[complex(re, im) for (re, im) in row] for row in M])


def float_reference(R, Q):
    """Exact X and W in LSB of 2^-23 from the integer R and the Q1.15 Q."""
    x_exact = np.linalg.inv(to_complex(R)) * 2.0 ** 23
    q_value = to_complex(Q) / 2.0 ** 15
    return x_exact, x_exact @ q_value.conj().T


def worst_error(result, exact):
    values = to_complex(result)
    return max(np.max(np.abs(values.real - exact.real)), np.max(np.abs(values.imag - exact.imag)))


# random inputs

def random_unitary(rng):
    # Orthonormalise uniform draws by Gram-Schmidt, in plain floats so that every
    # platform quantizes the same Q.
    rows = []
    while len(rows) < 4:
        row = [complex(2 * rng.random() - 1, 2 * rng.random() - 1) for _ in range(4)]
        for basis in rows:
            overlap = sum(a * b.conjugate() for a, b in zip(row, basis))
            row = [a - overlap * b for a, b in zip(row, basis)]
        norm = math.sqrt(sum(a.real * a.real + a.imag * a.imag for a in row))
        if norm > 0.1:
            rows.append([complex(a.real / norm, a.imag / norm) for a in row])
    return rows


def quantize_q(unitary):
    # Truncate toward zero so that no row norm grows above one.
    def part(value):
        return max(-32768, min(32767, int(value * 32768)))
    return [[(part(v.real), part(v.imag)) for v in row] for row in unitary]


def random_region_r(rng, diag_low=1024, diag_high=65535, corners=False):
    R = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        R[i][i] = (rng.randint(diag_low, diag_high), 0)
    for i, j in OFF_DIAGONAL:
        limit = R[i][i][0] // 2
        if corners:
            R[i][j] = (rng.choice((-limit, limit)), rng.choice((-limit, limit)))
        else:
            R[i][j] = (rng.randint(-limit, limit), rng.randint(-limit, limit))
    return R


def in_region(R, Q):
    for i in range(4):
        if not 1024 <= R[i][i][0] <= 65535 or R[i][i][1] != 0:
            return False
    for i, j in OFF_DIAGONAL:
        limit = R[i][i][0] / 2
        if abs(R[i][j][0]) > limit or abs(R[i][j][1]) > limit:
            return False
    return all(sum(re * re + im * im for re, im in row) <= 32768 ** 2 for row in Q)


# checks

class Result:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("  ok    " if condition else "  FAIL  ") + text, flush=True)
        if not condition:
            self.failures += 1


def check_examples(result):
    print("hand-computed cases")
    identity_q = [[(32767 if j == k else 0, 0) for k in range(4)] for j in range(4)]
    scaled = [[(32768 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    X, _ = invert(scaled)
    W, _ = weights(X, identity_q)
    diag = [X[j][j][0] for j in range(4)]
    result.expect(diag == [255] * 4, f"R = 32768 I gives x_jj = 255 (model: {diag})")
    diag = [W[j][j][0] for j in range(4)]
    result.expect(diag == [254] * 4, f"Q = 32767 I gives W_ii = 254 (model: {diag})")

    chain = [[(0, 0)] * 4 for _ in range(4)]
    for j in range(4):
        chain[j][j] = (1024, 0)
    for j in range(3):
        chain[j][j + 1] = (32767, 32767)
    X, saturated = invert(chain)
    result.expect(saturated[0][3], f"chain matrix saturates x_03 (model: x_03 = {X[0][3]})")

    y, z, x_diag = reciprocal(0)
    result.expect(x_diag == PART_MAX and z == 15, f"r_jj = 0 gives x_jj = 32767 (model: {x_diag})")

    R = random_region_r(random.Random(7))
    Q = quantize_q(random_unitary(random.Random(8)))
    words = pack_q(Q) + (pack_r(R),)
    result.expect(unpack_r(words[2]) == R and unpack_q(*words[:2]) == Q, "word packing round trip")


def check_reciprocal(result):
    print("reciprocal and X diagonal, r_jj = 1 to 65535")
    worst = (0.0, None)
    smallest = (PART_MAX, None)
    for r in range(1, 65536):
        y, z, x_diag = reciprocal(r)
        if r >= 1024:
            error = abs(x_diag - 2.0 ** 23 / r)
            worst = max(worst, (error, r))
            smallest = min(smallest, (x_diag, r))
        elif r < 256:
            assert x_diag == PART_MAX
    print(f"  worst x_jj error {worst[0]:.2f} LSB at r_jj = {worst[1]}, "
          f"smallest code {smallest[0]} at r_jj = {smallest[1]}")
    result.expect(worst[0] <= X_ERROR_LIMIT, f"x_jj error <= {X_ERROR_LIMIT} LSB over 1024..65535")
    result.expect(smallest[0] >= X_DIAG_MIN, f"x_jj code >= {X_DIAG_MIN} over 1024..65535")


def check_region(result, count, seed):
    print(f"{count} random matrices of the well-conditioned region, seed {seed}")
    rng = random.Random(seed)
    worst_x = (0.0, None)
    worst_w = (0.0, None)
    saturated_cases = []
    for n in range(count):
        # Mix plain draws, small diagonals and off-diagonals at their limits.
        diag_high = 2047 if n % 4 == 2 else 65535
        R = random_region_r(rng, diag_high=diag_high, corners=n % 4 in (1, 3))
        Q = quantize_q(random_unitary(rng))
        assert in_region(R, Q)
        for rounding in ROUNDINGS:
            X, x_saturated = invert(R, rounding)
            W, w_saturated = weights(X, Q, rounding)
            x_exact, w_exact = float_reference(R, Q)
            if any(map(any, x_saturated)) or any(map(any, w_saturated)):
                saturated_cases.append((rounding, R, Q))
                continue
            error = worst_error(X, x_exact)
            worst_x = max(worst_x, (error, n, rounding), key=lambda item: item[0])
            error = worst_error(W, w_exact)
            worst_w = max(worst_w, (error, n, rounding), key=lambda item: item[0])
        if (n + 1) % 1000 == 0:
            print(f"  {n + 1} matrices, worst X error {worst_x[0]:.2f} LSB, "
                  f"worst W error {worst_w[0]:.2f} LSB", flush=True)
    for rounding, R, _ in saturated_cases[:3]:
        print(f"  saturated ({rounding}): R = {R}")
    print(f"  worst X error {worst_x[0]:.2f} LSB (matrix {worst_x[1]}, {worst_x[2]}), "
          f"worst W error {worst_w[0]:.2f} LSB (matrix {worst_w[1]}, {worst_w[2]})")
    result.expect(not saturated_cases, f"no saturation in the region ({len(saturated_cases)} cases)")
    result.expect(worst_x[0] <= X_ERROR_LIMIT, f"|X error| <= {X_ERROR_LIMIT} LSB")
    result.expect(worst_w[0] <= W_ERROR_LIMIT, f"|W error| <= {W_ERROR_LIMIT} LSB")


def main():
    parser = argparse.ArgumentParser(description="MINV reference model")
    parser.add_argument("action", choices=["selftest"])
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=20240)
    args = parser.parse_args()

    result = Result()
    check_examples(result)
    check_reciprocal(result)
    check_region(result, args.count, args.seed)
    print(f"model self-test {'FAILED' if result.failures else 'passed'} "
          f"({result.failures} failures)")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
