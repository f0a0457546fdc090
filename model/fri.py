from dataclasses import dataclass

from .babybear import (P, add, bitrev, ext_add, ext_scale, inv, mont_mul, mul, sub,
                       to_mont, two_adic_root)

CODEWORD_LENGTH = 256
STAGES = 8
COEFFICIENTS_OUT = 32
TWIDDLE_WORDS = 128
LIMB_MASK = (1 << 31) - 1

DEFAULT_SHIFT = 31
DEFAULT_OMEGA = two_adic_root(CODEWORD_LENGTH)

ERROR_LENGTH = 1 << 0
ERROR_CANONICAL = 1 << 1


@dataclass
class FrameResult:
    coefficients: list | None
    pass_flag: bool
    length_error: bool
    canonical_error: bool

    @property
    def error_bits(self):
        return ERROR_LENGTH * self.length_error | ERROR_CANONICAL * self.canonical_error


# TABLE

def make_table(g=DEFAULT_SHIFT, omega=DEFAULT_OMEGA):
    size_inv = inv(CODEWORD_LENGTH)
    g_inv = inv(g)
    omega_inv = inv(omega)
    words = []
    for i in range(CODEWORD_LENGTH):
        scale = mul(size_inv, pow(g_inv, i, P))
        twiddle = pow(omega_inv, i, P) if i < TWIDDLE_WORDS else 0
        words.append(to_mont(scale) | to_mont(twiddle) << 32)
    return words


def table_halves(words):
    halves = []
    for word in words:
        halves.append(word & 0xFFFFFFFF)
        halves.append(word >> 32 & 0xFFFFFFFF)
    return halves


def table_scale(words, i):
    return words[i] & 0xFFFFFFFF


def table_twiddle(words, i):
    return words[i] >> 32 & 0xFFFFFFFF


# STREAM WORDS

def pack_word(elem):
    word = 0
    for j, limb in enumerate(elem):
        word |= (limb & LIMB_MASK) << 32 * j
    return word


def unpack_word(word):
    limbs = []
    canonical = True
    for j in range(4):
        field = word >> 32 * j & 0xFFFFFFFF
        limb = field & LIMB_MASK
        if field >> 31 or limb >= P:
            canonical = False
        limbs.append(limb)
    return tuple(limbs), canonical


def frame_beats(elements):
    """Stream beats and TLAST flags of one well-formed frame of extension elements."""
    beats = [pack_word(e) for e in elements]
    lasts = [False] * (len(beats) - 1) + [True]
    return beats, lasts


def frames_from_stream(beats, lasts):
    """Split a stream at each TLAST. Trailing beats without TLAST form no frame yet."""
    frames = []
    current_beats = []
    current_lasts = []
    for beat, last in zip(beats, lasts):
        current_beats.append(beat)
        current_lasts.append(bool(last))
        if last:
            frames.append((current_beats, current_lasts))
            current_beats = []
            current_lasts = []
    return frames


# CODEWORD

def evaluate_on_coset(coeffs, g=DEFAULT_SHIFT, omega=DEFAULT_OMEGA):
    codeword = []
    point = g % P
    for _ in range(CODEWORD_LENGTH):
        value = (0, 0, 0, 0)
        for coeff in reversed(coeffs):
            value = ext_add(ext_scale(value, point), coeff)
        codeword.append(value)
        point = mul(point, omega)
    return codeword


# INVERSE NTT

def gs_stage(values, stage, words):
    half = CODEWORD_LENGTH >> stage
    step = 1 << (stage - 1)
    out = list(values)
    for block in range(0, CODEWORD_LENGTH, 2 * half):
        for k in range(block, block + half):
            twiddle = table_twiddle(words, (k % half) * step)
            x = values[k]
            y = values[k + half]
            out[k] = add(x, y)
            out[k + half] = mont_mul(sub(x, y), twiddle)
    return out


def inverse_ntt_limb(values, words):
    for stage in range(1, STAGES + 1):
        values = gs_stage(values, stage, words)
    return values


def inverse_ntt(elements, words):
    """All 256 positions after stage 8, position k holding b_bitrev8(k)."""
    columns = [inverse_ntt_limb([e[j] for e in elements], words) for j in range(4)]
    return [tuple(columns[j][k] for j in range(4)) for k in range(CODEWORD_LENGTH)]


def low_coefficients(positions, words):
    coefficients = []
    for i in range(COEFFICIENTS_OUT):
        b = positions[bitrev(i, STAGES)]
        coefficients.append(tuple(mont_mul(limb, table_scale(words, i)) for limb in b))
    return coefficients


def high_coefficients_zero(positions):
    for i in range(COEFFICIENTS_OUT, CODEWORD_LENGTH):
        if any(positions[bitrev(i, STAGES)]):
            return False
    return True


# FINAL LAYER

def final_layer(beats, lasts, table_words):
    """Takes one frame as frames_from_stream splits it, with 128-bit stream words as beats."""
    if len(beats) != len(lasts) or not lasts or not lasts[-1] or any(lasts[:-1]):
        raise ValueError("beats must form exactly one frame ending on TLAST")

    length_error = len(beats) != CODEWORD_LENGTH
    elements = []
    canonical_error = False
    for word in beats[:CODEWORD_LENGTH]:
        limbs, canonical = unpack_word(word)
        elements.append(limbs)
        canonical_error |= not canonical
    if length_error or canonical_error:
        return FrameResult(None, False, length_error, canonical_error)

    positions = inverse_ntt(elements, table_words)
    coefficients = low_coefficients(positions, table_words)
    return FrameResult(coefficients, high_coefficients_zero(positions), False, False)


def final_layer_stream(beats, lasts, table_words):
    return [final_layer(b, l, table_words) for b, l in frames_from_stream(beats, lasts)]
