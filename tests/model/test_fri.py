import random

import pytest

from model import babybear as bb
from model import fri

P = bb.P
SHIFT = 31
OMEGA = pow(31, (P - 1) // 256, P)


def random_coefficients(rng, count):
    return [tuple(rng.randrange(P) for _ in range(4)) for _ in range(count)]


def direct_evaluation(coeffs, x):
    return tuple(sum(c[j] * pow(x, i, P) for i, c in enumerate(coeffs)) % P for j in range(4))


def naive_inverse_dft(codeword, g=SHIFT, omega=OMEGA):
    """a_i = 256^-1 g^-i sum_j c_j w^-ij, written straight from the definition."""
    n = len(codeword)
    n_inv = pow(n, P - 2, P)
    g_inv = pow(g, P - 2, P)
    omega_inv = pow(omega, P - 2, P)
    coefficients = []
    for i in range(n):
        point = pow(omega_inv, i, P)
        scale = n_inv * pow(g_inv, i, P) % P
        limbs = []
        for j in range(4):
            total = 0
            for k in range(n - 1, -1, -1):
                total = (total * point + codeword[k][j]) % P
            limbs.append(total * scale % P)
        coefficients.append(tuple(limbs))
    return coefficients


@pytest.fixture(scope="module")
def table():
    return fri.make_table(SHIFT, OMEGA)


# STREAM WORDS

def test_pack_word_limb_positions():
    assert fri.pack_word((1, 0, 0, 0)) == 1
    assert fri.pack_word((0, 1, 0, 0)) == 1 << 32
    assert fri.pack_word((0, 0, 0, P - 1)) == (P - 1) << 96
    word = fri.pack_word((P - 1,) * 4)
    for j in range(4):
        assert word >> (32 * j + 31) & 1 == 0


def test_unpack_word():
    elem = (5, P - 1, 0, 123456)
    assert fri.unpack_word(fri.pack_word(elem)) == (elem, True)
    assert fri.unpack_word(P << 64) == ((0, 0, P, 0), False)
    assert fri.unpack_word(1 << 63) == ((0, 0, 0, 0), False)
    assert fri.unpack_word(1 << 127) == ((0, 0, 0, 0), False)


# TABLE

def test_table_layout(table):
    assert len(table) == 256
    n_inv = pow(256, P - 2, P)
    r_inv = pow(2**32, P - 2, P)
    for i, word in enumerate(table):
        low = word & 0xFFFFFFFF
        high = word >> 32
        assert low >> 31 == 0 and high >> 31 == 0
        assert low * r_inv * 256 * pow(SHIFT, i, P) % P == 1
        assert low == n_inv * pow(pow(SHIFT, i, P), P - 2, P) * 2**32 % P
        if i < 128:
            assert high * pow(OMEGA, i, P) % P == 2**32 % P
        else:
            assert high == 0


def test_table_halves_order(table):
    halves = fri.table_halves(table)
    assert len(halves) == 512
    for i, word in enumerate(table):
        assert halves[2 * i] == word & 0xFFFFFFFF
        assert halves[2 * i + 1] == word >> 32
    assert halves[1] == 2**32 % P
    assert halves[2 * 128 + 1] == 0


# CODEWORD

def test_evaluate_on_coset_matches_direct_evaluation():
    rng = random.Random(1)
    coeffs = random_coefficients(rng, 40)
    codeword = fri.evaluate_on_coset(coeffs, SHIFT, OMEGA)
    assert len(codeword) == 256
    for j in (0, 1, 77, 255):
        assert codeword[j] == direct_evaluation(coeffs, SHIFT * pow(OMEGA, j, P) % P)


# FINAL LAYER

@pytest.mark.parametrize("seed", range(4))
def test_low_degree_codeword_gives_its_coefficients(table, seed):
    rng = random.Random(100 + seed)
    coeffs = random_coefficients(rng, 32)
    beats, lasts = fri.frame_beats(fri.evaluate_on_coset(coeffs, SHIFT, OMEGA))
    result = fri.final_layer(beats, lasts, table)
    assert result.coefficients == coeffs
    assert result.pass_flag
    assert not result.length_error and not result.canonical_error


def test_positions_after_stage_eight_are_bit_reversed(table):
    rng = random.Random(2)
    codeword = random_coefficients(rng, 256)
    positions = fri.inverse_ntt(codeword, table)
    a = naive_inverse_dft(codeword)
    for k in range(256):
        i = bb.bitrev(k, 8)
        scale = pow(256, P - 2, P) * pow(pow(SHIFT, i, P), P - 2, P) % P
        assert tuple(b * scale % P for b in positions[k]) == a[i]


def test_random_codeword_matches_naive_inverse_dft(table):
    rng = random.Random(3)
    codeword = random_coefficients(rng, 256)
    beats, lasts = fri.frame_beats(codeword)
    result = fri.final_layer(beats, lasts, table)
    assert result.coefficients == naive_inverse_dft(codeword)[:32]
    assert not result.pass_flag


@pytest.mark.parametrize("degree", [32, 100, 255])
def test_degree_at_or_above_32_fails(table, degree):
    rng = random.Random(degree)
    coeffs = random_coefficients(rng, 32) + [(0, 0, 0, 0)] * (degree - 32) + [(0, 0, 1, 0)]
    beats, lasts = fri.frame_beats(fri.evaluate_on_coset(coeffs, SHIFT, OMEGA))
    result = fri.final_layer(beats, lasts, table)
    assert not result.pass_flag
    assert result.coefficients == coeffs[:32]
    assert result.error_bits == 0


def test_zero_codeword_passes(table):
    beats, lasts = fri.frame_beats([(0, 0, 0, 0)] * 256)
    result = fri.final_layer(beats, lasts, table)
    assert result.pass_flag
    assert result.coefficients == [(0, 0, 0, 0)] * 32


def test_other_shift_and_root():
    shift = 7
    omega = pow(OMEGA, 3, P)
    other = fri.make_table(shift, omega)
    coeffs = random_coefficients(random.Random(4), 20)
    beats, lasts = fri.frame_beats(fri.evaluate_on_coset(coeffs, shift, omega))
    result = fri.final_layer(beats, lasts, other)
    assert result.pass_flag
    assert result.coefficients == coeffs + [(0, 0, 0, 0)] * 12


# FRAME ERRORS

@pytest.mark.parametrize("limb", range(4))
@pytest.mark.parametrize("kind", ["equal_to_p", "bit_31"])
def test_non_canonical_limb(table, limb, kind):
    beats, lasts = fri.frame_beats([(1, 2, 3, 4)] * 256)
    bad = P << 32 * limb if kind == "equal_to_p" else 1 << (32 * limb + 31)
    beats[200] = beats[200] & ~(0xFFFFFFFF << 32 * limb) | bad
    result = fri.final_layer(beats, lasts, table)
    assert result.canonical_error and not result.length_error
    assert not result.pass_flag
    assert result.coefficients is None
    assert result.error_bits == 2


def test_largest_canonical_limb_is_accepted(table):
    beats, lasts = fri.frame_beats([(P - 1, P - 1, P - 1, P - 1)] * 256)
    result = fri.final_layer(beats, lasts, table)
    assert not result.canonical_error


@pytest.mark.parametrize("length", [1, 255, 257, 300])
def test_bad_length(table, length):
    beats, lasts = fri.frame_beats([(0, 0, 0, 0)] * length)
    result = fri.final_layer(beats, lasts, table)
    assert result.length_error and not result.canonical_error
    assert not result.pass_flag
    assert result.coefficients is None
    assert result.error_bits == 1


def test_final_layer_rejects_more_than_one_frame(table):
    beats, lasts = fri.frame_beats([(0, 0, 0, 0)] * 256)
    lasts[10] = True
    with pytest.raises(ValueError):
        fri.final_layer(beats, lasts, table)
    with pytest.raises(ValueError):
        fri.final_layer(beats, [False] * 256, table)


def test_frames_from_stream():
    lengths = [100, 256, 300, 256]
    beats = []
    lasts = []
    for number, length in enumerate(lengths):
        beats += [number] * length
        lasts += [False] * (length - 1) + [True]
    beats += [9] * 10
    lasts += [False] * 10
    frames = fri.frames_from_stream(beats, lasts)
    assert [len(b) for b, _ in frames] == lengths
    for number, (frame, frame_lasts) in enumerate(frames):
        assert set(frame) == {number}
        assert frame_lasts[-1] and not any(frame_lasts[:-1])


def test_stream_gives_one_result_per_frame(table):
    good_beats, good_lasts = fri.frame_beats(fri.evaluate_on_coset([(1, 2, 3, 4)], SHIFT, OMEGA))
    short_beats, short_lasts = fri.frame_beats([(0, 0, 0, 0)] * 17)
    long_beats, long_lasts = fri.frame_beats([(0, 0, 0, 0)] * 400)
    beats = short_beats + good_beats + long_beats + good_beats
    lasts = short_lasts + good_lasts + long_lasts + good_lasts
    results = fri.final_layer_stream(beats, lasts, table)
    assert [r.pass_flag for r in results] == [False, True, False, True]
    assert [r.length_error for r in results] == [True, False, True, False]
    assert results[1].coefficients == [(1, 2, 3, 4)] + [(0, 0, 0, 0)] * 31
