#!/usr/bin/env python3
"""Write the operand and result vectors of the FMA lane's unit testbench."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32

SEED = 1
MASK = 0xFFFFFFFF


def word(sign, biased, fraction):
    return ((sign & 1) << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def split(value):
    return value >> 31, (value >> 23) & 0xFF, value & 0x7FFFFF


def class_members(rng):
    # zeros, denormals, infinities, quiet and signalling NaNs, ones, the
    # smallest normals and the largest finite numbers, of both signs
    members = [
        0x00000000, 0x80000000,
        0x00000001, 0x807FFFFF, 0x00400000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00001, 0x7F800001, 0x7FBFFFFF,
        0x3F800000, 0xBF800000,
        0x00800000, 0x80800000,
        0x7F7FFFFF, 0xFF7FFFFF,
    ]
    members.append(random_normal(rng))
    return members


def special_classes(rng):
    members = class_members(rng)
    for a in members:
        for b in members:
            for c in members:
                yield a, b, c


def random_normals(rng, count):
    for _ in range(count):
        yield random_normal(rng), random_normal(rng), random_normal(rng)


def random_bits(rng, count):
    for _ in range(count):
        yield rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def moderate_normals(rng, count):
    # products and addends of similar size, where most bits of both reach the sum
    for _ in range(count):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        product_biased = split(a)[1] + split(b)[1] - 127
        c_biased = min(254, max(1, product_biased + rng.randint(-30, 30)))
        yield a, b, word(rng.getrandbits(1), c_biased, rng.getrandbits(23))


def short_significand(rng, bits):
    return (1 << 23) | (rng.getrandbits(bits) << (23 - bits))


def exact_cancellations(rng, count):
    # short significands make the product exact in 24 bits, so c = -a*b
    for _ in range(count):
        a_fraction = short_significand(rng, rng.randint(0, 11)) & 0x7FFFFF
        b_fraction = short_significand(rng, rng.randint(0, 11)) & 0x7FFFFF
        a = word(rng.getrandbits(1), rng.randint(64, 190), a_fraction)
        b = word(rng.getrandbits(1), rng.randint(64, 190), b_fraction)
        product = fp32.mul(a, b)
        if fp32.is_zero(product) or (product >> 23) & 0xFF == 0xFF:
            continue
        yield a, b, product ^ 0x80000000


def near_cancellations(rng, count):
    # c is the rounded product with the other sign, so the result is the
    # rounding error of the product and falls far below both terms
    for _ in range(count):
        a = random_normal(rng, 80, 174)
        b = random_normal(rng, 80, 174)
        product = fp32.mul(a, b)
        if fp32.is_zero(product) or (product >> 23) & 0xFF == 0xFF:
            continue
        offset = rng.choice([0, 0, 0, 1, -1, 2, -2])
        c = (product + offset) & 0x7FFFFFFF | (~product & 0x80000000)
        yield a, b, c


def near_overflow(rng, count):
    for index in range(count):
        if index % 4 == 0:
            # products that round up to 2**128
            a, b = rounds_to_power(rng, 128)
            yield a, b, rng.choice([0, 0x80000000])
            continue
        a_biased = rng.randint(127, 254)
        b_biased = 254 + 127 - a_biased + rng.choice([-1, 0, 0, 1])
        b_biased = min(254, max(1, b_biased))
        fraction_a = rng.choice([0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)])
        fraction_b = rng.choice([0x7FFFFF, 0x000001, rng.getrandbits(23)])
        a = word(rng.getrandbits(1), a_biased, fraction_a)
        b = word(rng.getrandbits(1), b_biased, fraction_b)
        if rng.random() < 0.5:
            c = word(rng.getrandbits(1), rng.randint(230, 254), rng.getrandbits(23))
        else:
            c = rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFF000000, 0])
        yield a, b, c


def rounds_to_power(rng, target_exponent):
    """a and b whose exact product lies within about one last place of 2**target_exponent."""
    while True:
        threshold = (1 << 47) - (1 << 22) - rng.randint(-2, 2)
        a_significand = rng.randint(0xB504F3, 0xFFFFFF)
        b_significand = -(-threshold // a_significand)
        if (1 << 23) <= b_significand < (1 << 24):
            break
    biased_sum = target_exponent + 253
    a_biased = rng.randint(max(1, biased_sum - 254), min(254, biased_sum - 1))
    b_biased = biased_sum - a_biased
    a = word(rng.getrandbits(1), a_biased, a_significand & 0x7FFFFF)
    b = word(rng.getrandbits(1), b_biased, b_significand & 0x7FFFFF)
    return a, b


def near_underflow(rng, count):
    for index in range(count):
        kind = index % 4
        if kind == 0:
            # products whose rounding decides between 2**-126 and a zero
            a, b = rounds_to_power(rng, -126)
            yield a, b, rng.choice([0, 0x80000000])
        elif kind == 1:
            # a small addend moves the exact result across the rounding point
            a, b = rounds_to_power(rng, -126)
            c = word(rng.getrandbits(1), 1, rng.getrandbits(rng.randint(0, 4)))
            yield a, b, c
        elif kind == 2:
            # a difference of two normals that lands just below 2**-126
            c = word(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
            a = random_normal(rng, 40, 90)
            result = (1 - rng.random() * 2 ** -20) * 2.0 ** -126
            if c >> 31:
                result = -result
            b = from_float((result - fp32.to_float(c)) / fp32.to_float(a))
            yield a, b, c
        else:
            # plain products around the smallest normal
            a_biased = rng.randint(1, 126)
            b_biased = 127 - 126 + 127 - a_biased + rng.randint(-2, 1)
            b_biased = min(254, max(1, b_biased))
            a = word(rng.getrandbits(1), a_biased, rng.getrandbits(23))
            b = word(rng.getrandbits(1), b_biased, rng.getrandbits(23))
            yield a, b, rng.choice([0, 0x80000000, word(rng.getrandbits(1), 1, rng.getrandbits(23))])


def rounding_carries(rng, count):
    for index in range(count):
        if index % 2 == 0:
            a, b = rounds_to_power(rng, rng.randint(-100, 100))
            yield a, b, rng.choice([0, 0x80000000])
        else:
            # an addend of all ones plus a product just over half its last place
            c = word(rng.getrandbits(1), rng.randint(30, 220), 0x7FFFFF)
            c_biased = split(c)[1]
            a = random_normal(rng, 100, 154)
            product_biased = c_biased - 24 - rng.randint(0, 2)
            b_biased = min(254, max(1, product_biased - split(a)[1] + 127))
            b = word(rng.getrandbits(1), b_biased, rng.getrandbits(23))
            yield a, b, c


def odd_significand(rng, bits):
    return (1 << (bits - 1)) | rng.getrandbits(bits - 1) | 1


def rounding_ties(rng, count):
    # products of exactly 25 significant bits sit halfway between two
    # results, and a far addend of either sign breaks the tie
    made = 0
    while made < count:
        a_bits = rng.randint(2, 23)
        b_bits = 26 - a_bits - rng.randint(0, 1)
        if not 2 <= b_bits <= 24:
            continue
        a_odd = odd_significand(rng, a_bits)
        b_odd = odd_significand(rng, b_bits)
        if (a_odd * b_odd).bit_length() != 25:
            continue
        a = word(rng.getrandbits(1), rng.randint(90, 164), (a_odd << (24 - a_bits)) & 0x7FFFFF)
        b = word(rng.getrandbits(1), rng.randint(90, 164), (b_odd << (24 - b_bits)) & 0x7FFFFF)
        product_biased = split(a)[1] + split(b)[1] - 127
        if made % 3 == 0:
            c = rng.choice([0, 0x80000000])
        else:
            c_biased = max(1, product_biased - rng.randint(26, 120))
            c = word(rng.getrandbits(1), c_biased, rng.getrandbits(23))
        made += 1
        yield a, b, c


def far_addend_borrows(rng, count):
    # products that end in 22 bits of 0...01 or 1...11, so an addend far
    # below them borrows or carries across every bit under the guard bit
    for index in range(count):
        a_significand = (1 << 23) | rng.getrandbits(23) | 1
        inverse = pow(a_significand, -1, 1 << 22)
        if index % 2:
            inverse = (1 << 22) - inverse
        b_significand = (rng.randint(2, 3) << 22) | inverse
        a = word(rng.getrandbits(1), rng.randint(90, 164), a_significand & 0x7FFFFF)
        b = word(rng.getrandbits(1), rng.randint(90, 164), b_significand & 0x7FFFFF)
        product_biased = split(a)[1] + split(b)[1] - 127
        c_biased = max(1, product_biased - rng.randint(45, 60))
        fraction = rng.choice([0, rng.getrandbits(23)])
        yield a, b, word(rng.getrandbits(1), c_biased, fraction)


def exponent_differences(rng, count):
    # every alignment shift from far below 0 to far beyond the sum field
    for index in range(count):
        difference = index % 121 - 40
        a = random_normal(rng, 90, 164)
        b = random_normal(rng, 90, 164)
        product_biased = split(a)[1] + split(b)[1] - 127
        c_biased = product_biased - difference
        if not 1 <= c_biased <= 254:
            continue
        if rng.random() < 0.3:
            fraction = rng.choice([0, 0x7FFFFF, 1 << rng.randint(0, 22)])
        else:
            fraction = rng.getrandbits(23)
        yield a, b, word(rng.getrandbits(1), c_biased, fraction)


def power_of_two_addends(rng, count):
    # an addend of 2**k minus a tiny product sits on a binade edge
    for _ in range(count):
        c = word(rng.getrandbits(1), rng.randint(60, 200), 0)
        a = random_normal(rng, 90, 164)
        distance = rng.randint(20, 60)
        b_biased = min(254, max(1, split(c)[1] - distance - split(a)[1] + 127))
        b = word(rng.getrandbits(1), b_biased, rng.getrandbits(23))
        yield a, b, c


def matrix_products(rng, count):
    # transform and determinant chains as the views run them
    made = 0
    while made < count:
        matrix = [[rng.uniform(-2.0, 2.0) for _ in range(4)] for _ in range(4)]
        if rng.random() < 0.5:
            near = rng.uniform(0.01, 1.0)
            far = rng.uniform(10.0, 10000.0)
            matrix[2][2] = -(far + near) / (far - near)
            matrix[2][3] = -2.0 * far * near / (far - near)
            matrix[3] = [0.0, 0.0, -1.0, 0.0]
        words = [[from_float(value) for value in row] for row in matrix]
        vertex = [from_float(rng.uniform(-1000.0, 1000.0)) for _ in range(3)] + [0x3F800000]
        for row in words:
            partial = fp32.NEG_ZERO
            for column in range(4):
                yield row[column], vertex[column], partial
                partial = fp32.fma(row[column], vertex[column], partial)
                made += 1
        clip = [from_float(rng.uniform(-500.0, 500.0)) for _ in range(9)]
        x0, y0, w0, x1, y1, w1, x2, y2, w2 = clip
        p0 = fp32.mul(w1, y2)
        yield w1, y2, fp32.NEG_ZERO
        yield y1, w2, fp32.neg(p0)
        c0 = fp32.fma(y1, w2, fp32.neg(p0))
        p1 = fp32.mul(w2, y0)
        yield y2, w0, fp32.neg(p1)
        c1 = fp32.fma(y2, w0, fp32.neg(p1))
        d0 = fp32.mul(x0, c0)
        yield x0, c0, fp32.NEG_ZERO
        yield x1, c1, d0
        made += 5


def generate(rng):
    groups = [
        special_classes(rng),
        random_normals(rng, 3000),
        random_bits(rng, 1000),
        moderate_normals(rng, 3000),
        exact_cancellations(rng, 1200),
        near_cancellations(rng, 1200),
        near_overflow(rng, 1000),
        near_underflow(rng, 1600),
        rounding_carries(rng, 800),
        rounding_ties(rng, 900),
        far_addend_borrows(rng, 600),
        exponent_differences(rng, 2400),
        power_of_two_addends(rng, 600),
        matrix_products(rng, 1500),
    ]
    for group in groups:
        for a, b, c in group:
            a &= MASK
            b &= MASK
            c &= MASK
            yield a, b, c, fp32.fma(a, b, c)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    vectors = list(generate(rng))
    with open(arguments.output, "w") as handle:
        handle.write("// generated by model/gen_fma_vectors.py from model/fp32.py: a b c result\n")
        for vector in vectors:
            handle.write("%08x %08x %08x %08x\n" % vector)
    print("%d vectors written to %s" % (len(vectors), arguments.output))


if __name__ == "__main__":
    main()
