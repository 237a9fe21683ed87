#!/usr/bin/env python3
"""Compares the model's FP32 add and multiply with NumPy's float32 on normal-range values."""

import argparse
import sys

import numpy

import lsv_model as model

SMALLEST_NORMAL = 0x00800000


def as_bits(values):
    return values.astype(numpy.float32).view(numpy.uint32).astype(numpy.int64)


def from_bits(bits):
    return numpy.array(bits, dtype=numpy.uint32).view(numpy.float32)


def random_operands(generator, count):
    """Normal patterns over the whole exponent range, and near ones that cancel or round at a tie."""
    sign = generator.integers(0, 2, count) << 31
    exponent = generator.integers(1, 255, count) << 23
    fraction = generator.integers(0, 1 << 23, count)
    wide = sign | exponent | fraction
    near = wide.copy()
    near[: count // 2] ^= generator.integers(0, 8, count // 2)
    near[count // 2:] = (near[count // 2:] & 0xFF800000) + (generator.integers(-3, 4, count - count // 2) << 23)
    near[count // 2:] |= generator.integers(0, 1 << 23, count - count // 2)
    return wide, near


def usable(bits):
    """Both a normal number or zero: no subnormal, infinity or NaN, where the rules differ from IEEE."""
    field = (bits >> 23) & 0xFF
    return ((field > 0) & (field < 255)) | ((bits & 0x7FFFFFFF) == 0)


def compare(name, operation, reference, a, b, shown):
    with numpy.errstate(all="ignore"):
        expected = as_bits(reference(from_bits(a), from_bits(b)))
    keep = usable(a) & usable(b) & usable(expected)
    misses = 0
    for first, second, wanted in zip(a[keep], b[keep], expected[keep]):
        got = operation(int(first), int(second))
        if got != int(wanted):
            misses += 1
            if misses <= shown:
                print(f"{name} {int(first):08x} {int(second):08x}: model {got:08x}, float32 {int(wanted):08x}")
    print(f"{name}: {int(keep.sum())} compared, {misses} differ")
    return misses


# Cases of the specification's own rules, which NumPy does not follow
RULES = [
    ("add", 0x00000001, 0x3F800000, 0x3F800000),  # subnormal operand taken as zero
    ("add", 0x80000001, 0x80000000, 0x80000000),  # -subnormal plus -0 is -0
    ("add", 0x80000000, 0x00000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),  # exact cancellation gives +0
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),  # inf - inf
    ("add", 0x7FC00001, 0x3F800000, 0x7FC00000),  # NaN payload is not kept
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),  # rounds up to 2**128
    ("add", 0x00800001, 0x80800000, 0x00000000),  # 2**-149 flushed, sign of the exact result
    ("add", 0x80800001, 0x00800000, 0x80000000),
    ("mul", 0x00000000, 0x7F800000, 0x7FC00000),  # 0 x inf
    ("mul", 0x00400000, 0xFF800000, 0x7FC00000),  # subnormal x inf
    ("mul", 0x80000000, 0x3F800000, 0x80000000),
    ("mul", 0x00400000, 0xBF800000, 0x80000000),  # subnormal operand keeps its sign
    ("mul", 0x1F800000, 0x1F800000, 0x00000000),  # 2**-128 flushed
    ("mul", 0x9F800000, 0x1F800000, 0x80000000),
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),  # below 2**-126 after rounding
    ("mul", 0x3F7FFFFF, 0x00800001, 0x00800000),  # rounds up to 2**-126 and is kept
    ("mul", 0x3F800001, 0x007FFFFF, 0x00000000),
    ("mul", 0x3F800003, 0x3FC00000, 0x3FC00004),  # tie kept at even
    ("mul", 0x3F800001, 0x3FC00000, 0x3FC00002),  # tie rounded up to even
    ("mul", 0x5F000000, 0x60000000, 0x7F800000),  # 2**128 overflows
    ("mul", 0x5EFFFFFF, 0x60000000, 0x7F7FFFFF),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = numpy.random.default_rng(arguments.seed)
    wide, near = random_operands(generator, arguments.count)
    other, _ = random_operands(generator, arguments.count)
    close = (wide & 0x807FFFFF) | (((wide >> 23) & 0xFF).clip(40, 214) << 23)
    partner = (other & 0x807FFFFF) | (((other >> 23) & 0xFF).clip(40, 214) << 23)

    misses = 0
    misses += compare("add", model.fp_add, numpy.add, wide, near, 10)
    misses += compare("add", model.fp_add, numpy.add, wide, other, 10)
    misses += compare("mul", model.fp_mul, numpy.multiply, wide, other, 10)
    misses += compare("mul", model.fp_mul, numpy.multiply, close, partner, 10)
    for name, a, b, wanted in RULES:
        got = (model.fp_add if name == "add" else model.fp_mul)(a, b)
        if got != wanted:
            misses += 1
            print(f"rule {name} {a:08x} {b:08x}: model {got:08x}, specification {wanted:08x}")
    print(f"rules: {len(RULES)} checked")
    if misses:
        print("FP32 CHECK FAIL")
        return 1
    print("FP32 CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
