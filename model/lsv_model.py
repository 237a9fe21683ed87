"""Bit-exact reference model of the link solver's arithmetic and solve."""

LANES = 4
ROWS = 64
ROWS_PER_LANE = ROWS // LANES
PARTIAL_SUMS = 8
FIRST_CHECKED_SWEEP = 5
MOST_SWEEPS = 10

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN = 0x80000000


# FP32 arithmetic on 32-bit patterns

def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_infinite(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_zero(bits):
    # Subnormal operands are taken as zero of the same sign.
    return (bits & 0x7F800000) == 0


def significand(bits):
    """(integer significand, exponent) of a normal number, value = m * 2**e."""
    field = (bits >> 23) & 0xFF
    return (bits & 0x007FFFFF) | 0x00800000, field - 150


def round_to_fp32(negative, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to nearest even, then apply overflow and flush."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    sign = SIGN if negative else 0
    leading = exponent + 23
    if leading >= 128:
        return sign | POSITIVE_INFINITY
    if leading < -126:
        return sign
    return sign | ((leading + 127) << 23) | (kept & 0x007FFFFF)


def fp_mul(a, b):
    sign = (a ^ b) & SIGN
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return sign | POSITIVE_INFINITY
    if is_zero(a) or is_zero(b):
        return sign
    mantissa_a, exponent_a = significand(a)
    mantissa_b, exponent_b = significand(b)
    return round_to_fp32(bool(sign), mantissa_a * mantissa_b, exponent_a + exponent_b)


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) and is_infinite(b):
        return a if (a ^ b) & SIGN == 0 else CANONICAL_NAN
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b
    if is_zero(a) and is_zero(b):
        return SIGN if a & b & SIGN else 0
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    mantissa_a, exponent_a = significand(a)
    mantissa_b, exponent_b = significand(b)
    lowest = min(exponent_a, exponent_b)
    total = (-1 if a & SIGN else 1) * (mantissa_a << (exponent_a - lowest))
    total += (-1 if b & SIGN else 1) * (mantissa_b << (exponent_b - lowest))
    if total == 0:
        return 0
    return round_to_fp32(total < 0, abs(total), lowest)


def fp_sub(a, b):
    return fp_add(a, b ^ SIGN)


def magnitude(bits):
    return bits & 0x7FFFFFFF


# Row order and the solve

def column_order(lane, local_row):
    """Columns that local row k of a lane reads at positions 0 to 63."""
    columns = [ROWS_PER_LANE * ((lane + 1 + n) % LANES) + local_row for n in range(LANES - 1)]
    for n in range(LANES - 1, ROWS - 1):
        group, step = divmod(n - (LANES - 1), LANES)
        row = (local_row + 1 + group) % ROWS_PER_LANE
        owner = (lane + 1 + step) % LANES if step < LANES - 1 else lane
        columns.append(ROWS_PER_LANE * owner + row)
    columns.append(ROWS_PER_LANE * lane + local_row)
    return columns


COLUMN_ORDER = [[column_order(lane, k) for k in range(ROWS_PER_LANE)] for lane in range(LANES)]


def row_update(coefficients, voltage, values, x_old):
    """New current and |delta| of one row. values[n] is the current read at position n (0 to 62)."""
    partial = [0] * PARTIAL_SUMS
    for n, value in enumerate(values):
        partial[n % PARTIAL_SUMS] = fp_add(partial[n % PARTIAL_SUMS], fp_mul(coefficients[n], value))
    total = fp_add(fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3])),
                   fp_add(fp_add(partial[4], partial[5]), fp_add(partial[6], partial[7])))
    x_new = fp_mul(fp_sub(voltage, total), coefficients[ROWS - 1])
    return x_new, magnitude(fp_sub(x_new, x_old))


def sweep(page, voltages, previous):
    """One sweep. Returns the new currents and each row's |delta|."""
    current = list(previous)
    change = [0] * ROWS
    for lane in range(LANES):
        base = ROWS_PER_LANE * lane
        for k in range(ROWS_PER_LANE):
            row = base + k
            order = COLUMN_ORDER[lane][k]
            values = []
            for column in order[:-1]:
                own = base <= column < base + ROWS_PER_LANE
                fresh = own and column - base < k
                values.append(current[column] if fresh else previous[column])
            coefficients = [page[row][column] for column in order]
            current[row], change[row] = row_update(coefficients, voltages[row], values, previous[row])
    return current, change


def solve(page, voltages, start, threshold):
    """Solve one step.

    page is 64 rows of 64 stored patterns (the reciprocal in the diagonal slot), voltages 64 patterns,
    start the previous step's final currents or None for a cold start, threshold the register value.
    """
    threshold &= 0x7FFFFFFF
    previous = [0] * ROWS if start is None else list(start)
    residuals = []
    nonfinite = False
    for number in range(MOST_SWEEPS):
        previous, change = sweep(page, voltages, previous)
        residual = max(change)
        residuals.append(residual)
        nonfinite |= residual >= POSITIVE_INFINITY
        if number >= FIRST_CHECKED_SWEEP and not (residual > threshold or residual >= POSITIVE_INFINITY):
            break
    sweeps = len(residuals)
    return {
        "currents": previous,
        "sweeps": sweeps,
        "residual": residuals[-1],
        "residuals": residuals,
        "nonfinite": nonfinite,
        "fallback": sweeps > FIRST_CHECKED_SWEEP + 1,
        "cold": start is None,
    }


def all_residuals(page, voltages, start):
    """Residuals of all ten sweeps, whatever the threshold."""
    previous = [0] * ROWS if start is None else list(start)
    residuals = []
    for _ in range(MOST_SWEEPS):
        previous, change = sweep(page, voltages, previous)
        residuals.append(max(change))
    return residuals


# Packets

def header_word(result, step_number, page):
    word = 0x81 << 120
    word |= (step_number & 0xFFFFFFFF) << 64
    word |= result["residual"] << 32
    word |= result["sweeps"] << 8
    word |= int(result["cold"]) << 4
    word |= int(result["nonfinite"]) << 3
    word |= int(result["fallback"]) << 2
    word |= page & 3
    return word


def lane_beats(values):
    """Sixteen beats of four 32-bit values, element 4 t + i in lane i of beat t."""
    return [sum(values[4 * t + i] << (32 * i) for i in range(4)) for t in range(16)]


def current_packet(result, step_number, page):
    return [header_word(result, step_number, page)] + lane_beats(result["currents"])
