import random

import pytest

from model import babybear as bb

rng = random.Random(7)


def random_elements(count):
    return [rng.randrange(bb.P) for _ in range(count)]


def random_ext(count):
    return [tuple(random_elements(4)) for _ in range(count)]


# PRIME

def test_prime_value():
    assert bb.P == 2**31 - 2**27 + 1 == 0x78000001


def test_prime_is_prime():
    limit = int(bb.P**0.5) + 1
    assert all(bb.P % k for k in range(2, limit))


def test_canonical_range():
    assert bb.is_canonical(0)
    assert bb.is_canonical(bb.P - 1)
    assert not bb.is_canonical(bb.P)
    assert not bb.is_canonical(2**31 - 1)


# BASE FIELD

def test_add_sub_neg():
    for a, b in zip(random_elements(200), random_elements(200)):
        assert bb.add(a, b) == (a + b) % bb.P
        assert bb.sub(a, b) == (a - b) % bb.P
        assert bb.add(a, bb.neg(a)) == 0
        assert bb.is_canonical(bb.add(a, b))


def test_inverse():
    for a in random_elements(200) + [1, bb.P - 1]:
        if a:
            assert a * bb.inv(a) % bb.P == 1
    with pytest.raises(ZeroDivisionError):
        bb.inv(0)


def test_pow():
    a = 123456789
    assert bb.pow_(a, 0) == 1
    assert bb.pow_(a, 5) == a * a * a * a * a % bb.P
    assert bb.pow_(a, bb.P - 1) == 1


# MONTGOMERY FORM

def test_montgomery_round_trip():
    for x in random_elements(200) + [0, 1, bb.P - 1]:
        assert bb.to_mont(x) == x * 2**32 % bb.P
        assert bb.from_mont(bb.to_mont(x)) == x
        assert bb.from_mont(x) * 2**32 % bb.P == x


def test_mont_mul_matches_plain_product():
    for a, b in zip(random_elements(300), random_elements(300)):
        product = bb.mont_mul(a, b)
        assert product * 2**32 % bb.P == a * b % bb.P
        assert bb.is_canonical(product)
        assert bb.mont_mul(a, bb.to_mont(b)) == a * b % bb.P
        assert bb.mont_mul(bb.to_mont(a), bb.to_mont(b)) == bb.to_mont(a * b % bb.P)


# EXTENSION FIELD

def schoolbook_product(a, b):
    product = [0] * 7
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] += x * y
    # Long division by X^4 - 11, top term first.
    for degree in range(6, 3, -1):
        quotient = product[degree]
        product[degree] -= quotient
        product[degree - 4] += 11 * quotient
    assert product[4:] == [0, 0, 0]
    return tuple(x % bb.P for x in product[:4])


def test_ext_mul_matches_schoolbook():
    for a, b in zip(random_ext(200), random_ext(200)):
        assert bb.ext_mul(a, b) == schoolbook_product(a, b)


def test_ext_x_to_the_fourth_is_w():
    x = (0, 1, 0, 0)
    assert bb.ext_pow(x, 4) == (bb.W, 0, 0, 0) == (11, 0, 0, 0)


def test_ext_add_sub():
    for a, b in zip(random_ext(50), random_ext(50)):
        total = bb.ext_add(a, b)
        assert total == tuple((x + y) % bb.P for x, y in zip(a, b))
        assert bb.ext_sub(total, b) == a


def test_ext_inverse():
    for a in random_ext(20) + [(1, 0, 0, 0), (0, 0, 0, 1)]:
        assert bb.ext_mul(a, bb.ext_inv(a)) == (1, 0, 0, 0)
    with pytest.raises(ZeroDivisionError):
        bb.ext_inv((0, 0, 0, 0))


def test_ext_pow():
    a = random_ext(1)[0]
    expected = (1, 0, 0, 0)
    for _ in range(13):
        expected = schoolbook_product(expected, a)
    assert bb.ext_pow(a, 13) == expected


# ROOTS OF UNITY

def test_generator_has_full_order():
    assert bb.GENERATOR == 31
    for q in (2, 3, 5):
        assert pow(31, (bb.P - 1) // q, bb.P) != 1


@pytest.mark.parametrize("log_n", range(0, 28))
def test_two_adic_root_has_exact_order(log_n):
    n = 1 << log_n
    root = bb.two_adic_root(n)
    assert pow(root, n, bb.P) == 1
    if n > 1:
        assert pow(root, n // 2, bb.P) == bb.P - 1


def test_two_adic_root_rejects_bad_orders():
    for n in (0, 3, 384, 1 << 28):
        with pytest.raises(ValueError):
            bb.two_adic_root(n)


def test_bitrev():
    assert bb.bitrev(1, 8) == 128
    assert bb.bitrev(0b00000110, 8) == 0b01100000
    assert bb.bitrev(3, 2) == 3
    assert sorted(bb.bitrev(i, 8) for i in range(256)) == list(range(256))
    assert all(bb.bitrev(bb.bitrev(i, 8), 8) == i for i in range(256))
