P = 0x78000001
W = 11
R = 2**32
GENERATOR = 31
TWO_ADICITY = 27

R_INV = pow(R, -1, P)


# BASE FIELD

def is_canonical(x):
    return 0 <= x < P


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def neg(a):
    return -a % P


def mul(a, b):
    return a * b % P


def pow_(a, e):
    return pow(a, e, P)


def inv(a):
    if a % P == 0:
        raise ZeroDivisionError("zero has no inverse")
    return pow(a, P - 2, P)


# MONTGOMERY FORM

def to_mont(x):
    return x * R % P


def from_mont(x):
    return x * R_INV % P


def mont_mul(a, b):
    return a * b * R_INV % P


# EXTENSION FIELD

ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)


def ext(x):
    if isinstance(x, int):
        return (x % P, 0, 0, 0)
    return tuple(limb % P for limb in x)


def ext_add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def ext_sub(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


def ext_neg(a):
    return tuple(-x % P for x in a)


def ext_scale(a, k):
    return tuple(x * k % P for x in a)


def ext_mul(a, b):
    product = [0] * 7
    for i in range(4):
        for j in range(4):
            product[i + j] += a[i] * b[j]
    for k in range(6, 3, -1):
        product[k - 4] += W * product[k]
    return tuple(x % P for x in product[:4])


def ext_pow(a, e):
    result = ONE
    base = a
    while e:
        if e & 1:
            result = ext_mul(result, base)
        base = ext_mul(base, base)
        e >>= 1
    return result


def ext_inv(a):
    if all(x % P == 0 for x in a):
        raise ZeroDivisionError("zero has no inverse")
    return ext_pow(a, P**4 - 2)


# ROOTS OF UNITY

def two_adic_root(n):
    """Primitive n-th root of unity for n a power of two, taken from generator 31."""
    if n < 1 or n & (n - 1) or n > 1 << TWO_ADICITY:
        raise ValueError(f"no two-adic root of order {n}")
    return pow(GENERATOR, (P - 1) // n, P)


def bitrev(i, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (i & 1)
        i >>= 1
    return result
