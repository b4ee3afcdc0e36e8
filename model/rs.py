#!/usr/bin/env python3
"""Bit-exact reference model of the RS(544,514) decoder over GF(2^10).

The field is GF(2^10) with p(x) = x^10 + x^3 + 1 (0x409) and alpha = x (integer 2).
Bit i of a symbol is the coefficient of alpha^i. The generator is
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^29), so t = 15. A codeword is a
list c[0..543] in line order, and c[0] is the coefficient of x^543. The message
is c[0..513] and the parity c[514..543] holds m(x) x^30 mod g(x), highest
degree first. The syndromes are S_j = r(alpha^j) for j = 0..29.

ribm() follows the solver's registers step by step. We start with
delta_i = theta_i = S_i (i < 30), delta_45 = theta_45 = 1, all others 0,
gamma = 1 and k = 0, and run 30 steps:

    delta_i <- gamma * delta_(i+1) + delta_0 * theta_i     (delta_46 = 0)
    if delta_0 != 0 and k >= 0:
        theta_i <- delta_(i+1), gamma <- delta_0, k <- -k - 1
    else:
        k <- k + 1

All right-hand sides use the values before the step. The outputs are
lambda_i = delta_(15+i), i = 0..15, and omega_i = delta_i, i = 0..14. k stays in
-30..30, so a 6-bit two's complement register holds it.

Chien search and Forney. The error at codeword index p has locator
X = alpha^(543-p), and the search evaluates at x = X^-1 = alpha^(p-543). With
Lambda_odd(x) = lambda_1 x + lambda_3 x^3 + ... + lambda_15 x^15 (which equals
x Lambda'(x) in characteristic 2), the error value is

    e_p = x^30 * Omega(x) / Lambda_odd(x),   x = alpha^(p-543),

where p is an error position exactly when Lambda(x) = 0 there. RiBM's omega is
the high-order evaluator, which is why x^30 appears: the classical evaluator
would give Omega(x) / Lambda_odd(x) for this first root alpha^0. The common
scale factor of RiBM's lambda and omega cancels in the ratio.

Uncorrectable rule. Let deg be the index of the highest nonzero lambda_i
(0..15), and let roots be the number of positions p in 0..543 where
Lambda(alpha^(p-543)) = 0. The codeword is uncorrectable exactly when
roots != deg, or when every lambda_i is zero. A zero lambda_0 needs no check of
its own, because Lambda then has at most deg - 1 nonzero roots. A correctable
codeword has deg errors, and every root's e_p is added to the received symbol. An
uncorrectable codeword is passed on unchanged and reported with error count 0.
"""

import argparse
import random
import sys

FIELD_POLY = 0x409
FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
ORDER = FIELD_SIZE - 1
N = 544
K = 514
T = 15
TWO_T = 2 * T
PE_COUNT = 3 * T + 1


class Field:
    """GF(2^10) by exponent and logarithm tables."""

    def __init__(self, poly=FIELD_POLY):
        self.poly = poly
        self.exp = [0] * (2 * ORDER)
        self.log = [None] * FIELD_SIZE
        value = 1
        for power in range(ORDER):
            self.exp[power] = value
            if self.log[value] is None:
                self.log[value] = power
            value <<= 1
            if value & FIELD_SIZE:
                value ^= poly
        for power in range(ORDER, 2 * ORDER):
            self.exp[power] = self.exp[power - ORDER]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inv(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.exp[(ORDER - self.log[a]) % ORDER]

    def pow(self, a, n):
        if a == 0:
            return 1 if n == 0 else 0
        return self.exp[(self.log[a] * n) % ORDER]

    def alpha(self, n):
        return self.exp[n % ORDER]

    def poly_eval(self, coefficients, x):
        """Evaluate sum coefficients[i] x^i."""
        result = 0
        for coefficient in reversed(coefficients):
            result = self.mul(result, x) ^ coefficient
        return result


DEFAULT_FIELD = Field()


def gf_mul(a, b):
    return DEFAULT_FIELD.mul(a, b)


def gf_inv(a):
    return DEFAULT_FIELD.inv(a)


def gf_pow(a, n):
    return DEFAULT_FIELD.pow(a, n)


def gf_mul_bitwise(a, b, poly=FIELD_POLY):
    """Shift-and-add product, the form the hardware multiplier takes."""
    product = 0
    partial = a
    for j in range(FIELD_BITS):
        if (b >> j) & 1:
            product ^= partial
        partial <<= 1
        if partial & FIELD_SIZE:
            partial ^= poly
    return product


def generator(field):
    """g(x) lowest degree first, monic, degree 30."""
    g = [1]
    for j in range(TWO_T):
        root = field.alpha(j)
        shifted = [0] + g
        scaled = [field.mul(root, c) for c in g] + [0]
        g = [a ^ b for a, b in zip(shifted, scaled)]
    return g


def encode(message, field=None):
    field = field or Field()
    assert len(message) == K
    g_high = list(reversed(generator(field)))
    remainder = list(message) + [0] * TWO_T
    for i in range(K):
        coefficient = remainder[i]
        if coefficient:
            for j in range(1, TWO_T + 1):
                remainder[i + j] ^= field.mul(coefficient, g_high[j])
    return list(message) + remainder[K:]


def syndromes(codeword, field=None):
    field = field or Field()
    result = []
    for j in range(TWO_T):
        x = field.alpha(j)
        value = 0
        for symbol in codeword:
            value = field.mul(value, x) ^ symbol
        result.append(value)
    return result


def ribm(syndrome, field=None):
    field = field or Field()
    delta = list(syndrome) + [0] * (PE_COUNT - TWO_T - 1) + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(TWO_T):
        delta0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [field.mul(gamma, shifted[i]) ^ field.mul(delta0, theta[i])
                     for i in range(PE_COUNT)]
        if delta0 != 0 and k >= 0:
            theta = shifted
            gamma = delta0
            k = -k - 1
        else:
            k = k + 1
        assert -32 <= k <= 31
        delta = new_delta
    return delta[T:2 * T + 1], delta[0:T]


def chien_forney(lam, omega, field=None):
    """Return (positions, values, uncorrectable)."""
    field = field or Field()
    degree = max((i for i, c in enumerate(lam) if c), default=-1)
    lambda_odd = [c if i % 2 else 0 for i, c in enumerate(lam)]
    positions = []
    values = []
    for p in range(N):
        x = field.alpha(p - (N - 1))
        if field.poly_eval(lam, x) == 0:
            numerator = field.mul(field.pow(x, TWO_T), field.poly_eval(omega, x))
            denominator = field.poly_eval(lambda_odd, x)
            value = field.mul(numerator, field.inv(denominator)) if denominator else 0
            positions.append(p)
            values.append(value)
    uncorrectable = degree < 0 or len(positions) != degree
    return positions, values, uncorrectable


def decode(codeword, field=None):
    """Return (corrected, error_count, uncorrectable)."""
    field = field or Field()
    lam, omega = ribm(syndromes(codeword, field), field)
    positions, values, uncorrectable = chien_forney(lam, omega, field)
    if uncorrectable:
        return list(codeword), 0, True
    corrected = list(codeword)
    for p, value in zip(positions, values):
        corrected[p] ^= value
    return corrected, len(positions), False


def add_errors(codeword, count, rng):
    received = list(codeword)
    for p in rng.sample(range(N), count):
        received[p] ^= rng.randrange(1, FIELD_SIZE)
    return received


def known_answer_failures(field):
    """A wrong but primitive polynomial passes encode and decode, so pin the field."""
    failures = []
    if field.alpha(10) != 0x009:
        failures.append("alpha^10 != alpha^3 + 1")
    if None in field.log[1:]:
        failures.append("alpha is not primitive under this polynomial")
        return failures
    for a, b in ((0x3ff, 0x3ff), (0x200, 0x002), (0x123, 0x2a5)):
        if field.mul(a, b) != gf_mul_bitwise(a, b):
            failures.append("table product differs from the 0x409 shift-and-add product")
            break
    return failures


def self_test(poly, trials, seed):
    field = Field(poly)
    rng = random.Random(seed)
    failures = known_answer_failures(field)
    for failure in failures:
        print("FAIL known answer: " + failure)
    if None in field.log[1:]:
        print("self-test FAIL")
        return False

    generator_ok = all(field.poly_eval(generator(field), field.alpha(j)) == 0
                       for j in range(TWO_T))
    if not generator_ok:
        print("FAIL generator roots")
        failures.append("generator")

    correctable_fail = 0
    correctable_total = 0
    miscorrected = 0
    detected = 0
    heavy_total = 0
    not_a_codeword = 0
    for count in range(0, TWO_T + 1):
        for _ in range(trials):
            message = [rng.randrange(FIELD_SIZE) for _ in range(K)]
            codeword = encode(message, field)
            if any(syndromes(codeword, field)):
                correctable_fail += 1
                continue
            received = add_errors(codeword, count, rng)
            corrected, error_count, uncorrectable = decode(received, field)
            if count <= T:
                correctable_total += 1
                if uncorrectable or corrected != codeword or error_count != count:
                    correctable_fail += 1
            else:
                heavy_total += 1
                if uncorrectable:
                    detected += 1
                else:
                    miscorrected += 1
                    if any(syndromes(corrected, field)):
                        not_a_codeword += 1

    print("0..15 errors: %d codewords, %d failed" % (correctable_total, correctable_fail))
    print("16..30 errors: %d codewords, %d flagged uncorrectable, %d miscorrected "
          "(%d of them not a codeword)" % (heavy_total, detected, miscorrected, not_a_codeword))
    passed = (not failures and correctable_fail == 0 and not_a_codeword == 0
              and detected >= 0.99 * heavy_total)
    print("self-test " + ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--poly", type=lambda s: int(s, 0), default=FIELD_POLY,
                        help="field polynomial, to check that the self-test fails on a wrong one")
    parser.add_argument("--trials", type=int, default=40, help="codewords per error count")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(arguments.poly, arguments.trials, arguments.seed) else 1


if __name__ == "__main__":
    sys.exit(main())
