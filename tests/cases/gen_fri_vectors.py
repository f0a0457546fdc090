#!/usr/bin/env python3
import random
from pathlib import Path

P = 2**31 - 2**27 + 1
R = 2**32
N = 256
LOW = 32
GENERATOR = 31
SHIFT = 31
SEED = 20240611


def power(x, e):
    return pow(x % P, e, P)


def inverse(x):
    return power(x, P - 2)


def montgomery(x):
    return x * R % P


OMEGA = power(GENERATOR, (P - 1) // N)


def evaluate(coefficients):
    """Evaluations of one limb's polynomial at g * w^j, j = 0 to 255."""
    values = []
    for j in range(N):
        x = SHIFT * power(OMEGA, j) % P
        acc = 0
        for c in reversed(coefficients):
            acc = (acc * x + c) % P
        values.append(acc)
    return values


# The expected coefficients are the polynomial's own, and each codeword is also checked against this
# naive inverse DFT, so nothing here follows the butterfly order of the RTL.
def interpolate(values):
    """a_i = 256^-1 g^-i sum_j c_j w^-ij."""
    n_inverse = inverse(N)
    g_inverse = inverse(SHIFT)
    w_inverse = inverse(OMEGA)
    result = []
    for i in range(N):
        step = power(w_inverse, i)
        acc = 0
        term = 1
        for c in values:
            acc = (acc + c * term) % P
            term = term * step % P
        result.append(acc * n_inverse % P * power(g_inverse, i) % P)
    return result


def make_table():
    words = []
    scale_base = inverse(N)
    g_inverse = inverse(SHIFT)
    w_inverse = inverse(OMEGA)
    for i in range(N):
        scale = montgomery(scale_base * power(g_inverse, i))
        twiddle = montgomery(power(w_inverse, i)) if i < N // 2 else 0
        words.append(twiddle << 32 | scale)
    return words


def pack(limbs):
    word = 0
    for j, limb in enumerate(limbs):
        word |= limb << (32 * j)
    return word


def codeword_of(limb_coefficients):
    """limb_coefficients[j] is the coefficient list of limb j. Returns 256 packed words."""
    limb_values = [evaluate(c) for c in limb_coefficients]
    for j, values in enumerate(limb_values):
        expected = list(limb_coefficients[j]) + [0] * (N - len(limb_coefficients[j]))
        if interpolate(values) != expected:
            raise SystemExit(f"reference mismatch in limb {j}")
    return [pack([limb_values[j][k] for j in range(4)]) for k in range(N)]


def random_polynomial(rng, degree_below, top_nonzero=False):
    limbs = []
    for _ in range(4):
        coefficients = [rng.randrange(P) for _ in range(degree_below)]
        if top_nonzero and coefficients[-1] == 0:
            coefficients[-1] = 1
        limbs.append(coefficients)
    return limbs


def low_words(limbs):
    padded = [list(c) + [0] * (N - len(c)) for c in limbs]
    return [pack([padded[j][i] for j in range(4)]) for i in range(LOW)]


def main():
    rng = random.Random(SEED)
    here = Path(__file__).resolve().parent
    frames = []

    def add(name, beats, expected, passed, length_fault=False, limb_fault=False):
        frames.append((name, beats, expected, passed, length_fault, limb_fault))

    def good(degree_below, top_nonzero=False):
        limbs = random_polynomial(rng, degree_below, top_nonzero)
        return codeword_of(limbs), low_words(limbs)

    # WELL-FORMED FRAMES
    beats, expected = good(LOW)
    add("random degree 31 (latency)", beats, expected, True)
    beats, expected = good(N, True)
    add("random degree 255", beats, expected, False)
    beats, expected = good(LOW, True)
    add("degree exactly 31", beats, expected, True)
    limbs = [[0] * LOW + [0] for _ in range(4)]
    limbs[2][LOW] = rng.randrange(1, P)
    add("single coefficient 32 in limb 2", codeword_of(limbs), low_words(limbs), False)
    limbs = [[0] * (N - 1) + [0] for _ in range(4)]
    limbs[1][N - 1] = 1
    add("single coefficient 255 in limb 1", codeword_of(limbs), low_words(limbs), False)
    limbs = [[P - 1] * LOW for _ in range(4)]
    add("all coefficients p - 1", codeword_of(limbs), low_words(limbs), True)

    # MALFORMED FRAMES
    beats, _ = good(LOW)
    beats[77] = (beats[77] & ~(0x7FFFFFFF << 32)) | (P << 32)
    add("limb equal to p", beats, None, False, limb_fault=True)
    beats, _ = good(LOW)
    beats[255] |= 1 << 127
    add("bit 127 set on the last beat", beats, None, False, limb_fault=True)
    beats, _ = good(LOW)
    add("tlast on beat 200", beats[:200], None, False, length_fault=True)
    beats, _ = good(LOW)
    extra = [pack([rng.randrange(P) for _ in range(4)]) for _ in range(44)]
    add("300 beats", beats + extra, None, False, length_fault=True)
    beats, _ = good(LOW)
    add("tlast on beat 1", beats[:1], None, False, length_fault=True)

    # BACK-TO-BACK TRAFFIC
    for _ in range(5):
        beats, expected = good(LOW)
        add("random degree 31", beats, expected, True)
    beats, expected = good(N, True)
    add("random degree 255", beats, expected, False)
    for _ in range(3):
        beats, expected = good(LOW)
        add("random degree 31", beats, expected, True)

    with open(here / "fri_table.hex", "w") as f:
        for word in make_table():
            f.write(f"{word:016x}\n")
    # One beat a line: {tlast, data}, 33 hex digits.
    with open(here / "fri_frames.hex", "w") as f:
        for _, beats, _, _, _, _ in frames:
            for k, word in enumerate(beats):
                last = 1 if k == len(beats) - 1 else 0
                f.write(f"{last << 128 | word:033x}\n")
    # One frame a line: beats, pass, length fault, limb fault, data checked.
    with open(here / "fri_info.hex", "w") as f:
        for _, beats, expected, passed, length_fault, limb_fault in frames:
            checked = expected is not None
            f.write(f"{len(beats):04x}{int(passed)}{int(length_fault)}{int(limb_fault)}{int(checked)}\n")
    # 32 coefficient words a frame, zero where the data is not specified.
    with open(here / "fri_expected.hex", "w") as f:
        for _, _, expected, _, _, _ in frames:
            for word in expected or [0] * LOW:
                f.write(f"{word:032x}\n")
    for index, frame in enumerate(frames):
        print(f"frame {index}: {frame[0]}, {len(frame[1])} beats")


if __name__ == "__main__":
    main()
