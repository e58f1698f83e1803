#!/usr/bin/env python3
# Tifton-MODINV reference model

import argparse
import sys
from typing import NamedTuple

# status codes
STATUS_OK = 0
STATUS_NO_INVERSE = 1
STATUS_OUT_OF_RANGE = 2

# sizes
MOD_BITS = 384
VALUE_BITS = 386
BATCH_STEPS = 32
MATRIX_BITS = 34
MULTIPLE_BITS = 34
DELTA_BITS = 12
WORD_BITS = 64
LIMB_WIDTHS = (24, 32, 40, 48)
MAX_BATCHES = 63

LOW_MASK = (1 << BATCH_STEPS) - 1
WORD_MASK = (1 << WORD_BITS) - 1

# well-known moduli
P384 = 0xfffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffeffffffff0000000000000000ffffffff
P256 = 0xffffffff00000001000000000000000000000000ffffffffffffffffffffffff
SECP256K1_P = 0xfffffffffffffffffffffffffffffffffffffffffffffffffffffffefffffc2f
BLS12_381_P = 0x1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab

NAMED_MODULI = {
    "p384": P384,
    "p256": P256,
    "secp256k1": SECP256K1_P,
    "bls12-381": BLS12_381_P,
}


class ModelError(Exception):
    pass


class Matrix(NamedTuple):
    u: int
    v: int
    q: int
    r: int


class BatchRecord(NamedTuple):
    index: int
    delta: int
    matrix: Matrix
    md: int
    me: int
    f: int
    g: int
    d: int
    e: int


class Result(NamedTuple):
    status: int
    value: int


def require(condition, message):
    if not condition:
        raise ModelError(message)


def mask(bits):
    return (1 << bits) - 1


def signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def limb_count(width):
    require(width in LIMB_WIDTHS, f"limb width {width} is not one of {LIMB_WIDTHS}")
    return -(-VALUE_BITS // width)


def batch_count(bits):
    require(bits >= 46, f"a {bits}-bit modulus is below the 46-bit minimum")
    steps = -(-(49 * bits + 57) // 17)
    return -(-steps // BATCH_STEPS)


def negated_inverse(modulus):
    return -pow(modulus, -1, 1 << 32) % (1 << 32)


def configure(modulus, batches=None, ninv=None):
    require(modulus % 2 == 1 and 3 <= modulus < (1 << MOD_BITS), "modulus must be odd, at least 3 and below 2^384")
    if batches is None:
        batches = batch_count(modulus.bit_length())
    if ninv is None:
        ninv = negated_inverse(modulus)
    require(1 <= batches <= MAX_BATCHES, f"BATCHES {batches} is outside 1 to {MAX_BATCHES}")
    require(0 <= ninv <= LOW_MASK and (ninv * modulus + 1) & LOW_MASK == 0, "NINV is not -p^-1 mod 2^32")
    return batches, ninv


# Batch unit

def batch_unit(delta, f_low, g_low):
    u, v, q, r = 1, 0, 0, 1
    f = f_low & LOW_MASK
    g = g_low & LOW_MASK

    # run 32 divsteps on the low words
    for _ in range(BATCH_STEPS):
        if delta > 0 and g & 1:
            delta, f, g = 1 - delta, g, ((g - f) & LOW_MASK) >> 1
            u, v, q, r = 2 * q, 2 * r, q - u, r - v
        elif g & 1:
            delta, g = 1 + delta, ((g + f) & LOW_MASK) >> 1
            u, v, q, r = 2 * u, 2 * v, q + u, r + v
        else:
            delta, g = 1 + delta, g >> 1
            u, v = 2 * u, 2 * v

    # check the entry range
    # Only the top row can reach +2^32, as (2^32, 0) in a batch without a
    # swap or as (0, 2^32) when the only swap is the first step.
    for name, value in zip("uvqr", (u, v, q, r)):
        top = value == 1 << 32 and name in "uv" and u + v == value
        require(-(1 << 32) <= value < 1 << 32 or top, f"matrix entry {name} = {value} is outside [-2^32, 2^32]")
    require(fits_signed(delta, DELTA_BITS), f"delta {delta} does not fit {DELTA_BITS} signed bits")

    return delta, Matrix(u, v, q, r)


# Multiply-add unit, integer form

def modulus_multiple(first, second, first_negative, second_negative, first_low, second_low, ninv):
    multiple = (first if first_negative else 0) + (second if second_negative else 0)
    multiple -= (multiple - ninv * (first * first_low + second * second_low)) & LOW_MASK
    require(-(1 << 33) < multiple <= 1 << 32, f"modulus multiple {multiple} is outside (-2^33, 2^32]")
    return multiple


def modulus_multiples(matrix, d, e, ninv):
    d_low = d & LOW_MASK
    e_low = e & LOW_MASK
    md = modulus_multiple(matrix.u, matrix.v, d < 0, e < 0, d_low, e_low, ninv)
    me = modulus_multiple(matrix.q, matrix.r, d < 0, e < 0, d_low, e_low, ninv)
    return md, me


def exact_shift(total, name):
    require(total & LOW_MASK == 0, f"{name} is not divisible by 2^32")
    return total >> BATCH_STEPS


def fg_pass(matrix, f, g):
    f_next = exact_shift(matrix.u * f + matrix.v * g, "u f + v g")
    g_next = exact_shift(matrix.q * f + matrix.r * g, "q f + r g")
    return f_next, g_next


def de_pass(matrix, d, e, modulus, ninv):
    md, me = modulus_multiples(matrix, d, e, ninv)
    d_next = exact_shift(matrix.u * d + matrix.v * e + md * modulus, "u d + v e + md p")
    e_next = exact_shift(matrix.q * d + matrix.r * e + me * modulus, "q d + r e + me p")
    return d_next, e_next, md, me


def check_range(index, d, e, modulus):
    require(-2 * modulus < d < modulus, f"batch {index}: d left (-2p, p)")
    require(-2 * modulus < e < modulus, f"batch {index}: e left (-2p, p)")


def result_stage(f, d, modulus):
    if f in (1, -1):
        return Result(STATUS_OK, f * d % modulus)
    return Result(STATUS_NO_INVERSE, 0)


def check_operand(operand):
    require(0 <= operand < (1 << MOD_BITS), "operand must lie in [0, 2^384)")


def invert(modulus, operand, batches=None, ninv=None, observer=None):
    batches, ninv = configure(modulus, batches, ninv)
    check_operand(operand)
    if operand >= modulus:
        return Result(STATUS_OUT_OF_RANGE, 0)

    delta, f, g, d, e = 1, modulus, operand, 0, 1
    for index in range(batches):
        delta, matrix = batch_unit(delta, f, g)
        f, g = fg_pass(matrix, f, g)
        d, e, md, me = de_pass(matrix, d, e, modulus, ninv)
        check_range(index, d, e, modulus)
        if observer is not None:
            observer(BatchRecord(index, delta, matrix, md, me, f, g, d, e))

    return result_stage(f, d, modulus)


# Limb form: memory words and multiplicands

def to_words(value, width):
    count = limb_count(width)
    require(fits_signed(value, count * width), f"value does not fit {count} limbs of {width} bits")
    words = []
    for index in range(count):
        limb = (value >> (index * width)) & mask(width)
        if index == count - 1:
            limb = signed(limb, width) & WORD_MASK
        words.append(limb)
    return words


def from_words(words, width):
    count = limb_count(width)
    require(len(words) == count, f"expected {count} words, got {len(words)}")
    value = 0
    for index, word in enumerate(words):
        require(0 <= word <= WORD_MASK, f"word {index} is not 64 bits")
        if index == count - 1:
            limb = signed(word, width)
            require(limb & WORD_MASK == word, f"top word {word:#x} is not sign-extended from {width} bits")
        else:
            limb = word
            require(word >> width == 0, f"word {index} = {word:#x} is not zero-extended from {width} bits")
        value += limb << (index * width)
    return value


def multiplicand(word, width):
    # Bit W is zero in a lower limb and the sign in the top limb, so one
    # (W + 1)-bit signed read serves both.
    return signed(word, width + 1)


def low_word(words, width):
    low = 0
    for index, word in enumerate(words):
        shift = index * width
        if shift >= BATCH_STEPS:
            break
        low |= (word & mask(width)) << shift
    return low & LOW_MASK


def is_negative(words):
    return words[-1] >> (WORD_BITS - 1) == 1


def limb_pass(row, first_words, second_words, width, multiple=0, modulus=0, probe=None):
    count = limb_count(width)
    whole, offset = divmod(BATCH_STEPS, width)
    flush = whole + (1 if offset else 0)
    limb_mask = mask(width)
    outputs = []
    carry = 0
    held = 0

    for index in range(count + flush):
        # accumulate one column, then zero products while flushing
        total = carry
        if index < count:
            total += row[0] * multiplicand(first_words[index], width)
            total += row[1] * multiplicand(second_words[index], width)
            total += multiple * ((modulus >> (index * width)) & limb_mask)
        if probe is not None:
            probe(total)
        digit = total & limb_mask
        carry = total >> width

        # drop the low 32 bits and realign the rest to output limbs
        if index < whole:
            require(digit == 0, f"limb {index} of the sum is not zero")
        elif offset == 0:
            outputs.append(digit)
        elif index == whole:
            require(digit & mask(offset) == 0, f"low {offset} bits of limb {index} of the sum are not zero")
            held = digit >> offset
        else:
            outputs.append(held | (digit & mask(offset)) << (width - offset))
            held = digit >> offset

    # check that the sum fits the limbs and sign-extend the top one
    top = signed(outputs[-1], width)
    require(carry == (-1 if top < 0 else 0), "pass result does not fit the limbs")
    outputs[-1] = top & WORD_MASK
    return outputs


def invert_limbs(modulus, operand, width=32, batches=None, ninv=None, observer=None, probe=None):
    batches, ninv = configure(modulus, batches, ninv)
    check_operand(operand)
    if operand >= modulus:
        return Result(STATUS_OUT_OF_RANGE, 0)

    delta = 1
    f = to_words(modulus, width)
    g = to_words(operand, width)
    d = to_words(0, width)
    e = to_words(1, width)

    for index in range(batches):
        delta, matrix = batch_unit(delta, low_word(f, width), low_word(g, width))

        # FG pass
        f_next = limb_pass((matrix.u, matrix.v), f, g, width, probe=probe)
        g_next = limb_pass((matrix.q, matrix.r), f, g, width, probe=probe)
        f, g = f_next, g_next

        # DE pass, with the signs of d and e from their top words
        d_negative = is_negative(d)
        e_negative = is_negative(e)
        d_low = low_word(d, width)
        e_low = low_word(e, width)
        md = modulus_multiple(matrix.u, matrix.v, d_negative, e_negative, d_low, e_low, ninv)
        me = modulus_multiple(matrix.q, matrix.r, d_negative, e_negative, d_low, e_low, ninv)
        d_next = limb_pass((matrix.u, matrix.v), d, e, width, md, modulus, probe)
        e_next = limb_pass((matrix.q, matrix.r), d, e, width, me, modulus, probe)
        d, e = d_next, e_next

        record = BatchRecord(index, delta, matrix, md, me, *(from_words(words, width) for words in (f, g, d, e)))
        check_range(index, record.d, record.e, modulus)
        if observer is not None:
            observer(record)

    return result_stage(from_words(f, width), from_words(d, width), modulus)


# Ring packets

PACKET_FLITS = 7
KIND_JOB = 1
KIND_RESULT = 2


def make_flit(head, tail, kind, instance, data):
    tag = head << 7 | tail << 6 | kind << 4 | instance
    return tag << WORD_BITS | data


def build_packet(kind, instance, header, value):
    require(0 <= instance < 16, f"instance {instance} is outside 0 to 15")
    require(0 <= value < (1 << MOD_BITS), "packet value must lie in [0, 2^384)")
    flits = [make_flit(1, 0, kind, instance, header)]
    for index in range(PACKET_FLITS - 1):
        tail = 1 if index == PACKET_FLITS - 2 else 0
        flits.append(make_flit(0, tail, kind, instance, (value >> (index * WORD_BITS)) & WORD_MASK))
    return flits


def build_job_packet(instance, job_id, operand):
    require(0 <= job_id < (1 << 16), f"job identifier {job_id} does not fit 16 bits")
    return build_packet(KIND_JOB, instance, job_id, operand)


def build_result_packet(instance, job_id, status, value):
    require(0 <= job_id < (1 << 16), f"job identifier {job_id} does not fit 16 bits")
    require(status in (STATUS_OK, STATUS_NO_INVERSE, STATUS_OUT_OF_RANGE), f"status {status} is not defined")
    return build_packet(KIND_RESULT, instance, status << 16 | job_id, value)


class ResultPacket(NamedTuple):
    instance: int
    job_id: int
    status: int
    value: int


def parse_result_packet(flits):
    require(len(flits) == PACKET_FLITS, f"result packet has {len(flits)} flits, not {PACKET_FLITS}")
    instance = (flits[0] >> WORD_BITS) & 0xf
    value = 0

    # check every tag
    for index, flit in enumerate(flits):
        require(0 <= flit < (1 << 72), f"flit {index} is not 72 bits")
        tag = flit >> WORD_BITS
        require(tag >> 7 == (1 if index == 0 else 0), f"flit {index} has a wrong head bit")
        require(tag >> 6 & 1 == (1 if index == PACKET_FLITS - 1 else 0), f"flit {index} has a wrong tail bit")
        require(tag >> 4 & 3 == KIND_RESULT, f"flit {index} is not of kind result")
        require(tag & 0xf == instance, f"flit {index} names instance {tag & 0xf}, not {instance}")
        if index > 0:
            value |= (flit & WORD_MASK) << ((index - 1) * WORD_BITS)

    # check the header and the data against the status
    header = flits[0] & WORD_MASK
    status = header >> 16 & 3
    require(header >> 18 == 0, "result header bits [63:18] are not zero")
    require(status in (STATUS_OK, STATUS_NO_INVERSE, STATUS_OUT_OF_RANGE), f"status {status} is not defined")
    require(status == STATUS_OK or value == 0, "result data is not zero for a failed job")
    return ResultPacket(instance, header & 0xffff, status, value)


# Trace for comparison with the RTL

def trace_lines(modulus, operand, width=32, batches=None, ninv=None):
    batches, ninv = configure(modulus, batches, ninv)
    lines = [
        f"modulus {modulus:#098x}",
        f"operand {operand:#098x}",
        f"batches {batches} ninv {ninv:#010x} limb_bits {width} limbs {limb_count(width)}",
    ]

    def word_list(value):
        return " ".join(f"{word:016x}" for word in to_words(value, width))

    def record(entry):
        prefix = f"batch {entry.index}"
        lines.append(f"{prefix} delta {entry.delta & mask(DELTA_BITS):03x}")
        entries = " ".join(f"{name} {value & mask(MATRIX_BITS):09x}" for name, value in zip("uvqr", entry.matrix))
        lines.append(f"{prefix} {entries}")
        lines.append(f"{prefix} md {entry.md & mask(MULTIPLE_BITS):09x} me {entry.me & mask(MULTIPLE_BITS):09x}")
        for name in "fgde":
            lines.append(f"{prefix} {name} {word_list(getattr(entry, name))}")

    result = invert_limbs(modulus, operand, width, batches, ninv, observer=record)
    lines.append(f"status {result.status} result {result.value:#098x}")
    return lines


def parse_number(text):
    return NAMED_MODULI.get(text.lower()) or int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the per-batch trace of one inversion.")
    parser.add_argument("modulus", help="modulus as a number or one of " + ", ".join(NAMED_MODULI))
    parser.add_argument("operand", help="operand x as a number")
    parser.add_argument("--limb-bits", type=int, default=32, choices=LIMB_WIDTHS)
    parser.add_argument("--batches", type=int, help="batch count, from the modulus width by default")
    arguments = parser.parse_args(argv)

    try:
        modulus = parse_number(arguments.modulus)
        operand = int(arguments.operand, 0)
        lines = trace_lines(modulus, operand, arguments.limb_bits, arguments.batches)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
