#!/usr/bin/env python3
# Reference model self-test

import contextlib
import io
import math
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import modinv_model as model
import gen_vectors

P384 = model.P384
P256 = model.P256
BLS = model.BLS12_381_P
SECP = model.SECP256K1_P

totals = {"passed": 0, "failed": 0}


def run_group(name, cases):
    start = time.monotonic()
    print(f"{name} ...", flush=True)
    count = 0
    failures = []
    while True:
        # a group that cannot build its cases counts as one failure
        try:
            label, case = next(cases)
        except StopIteration:
            break
        except Exception as error:
            count += 1
            failures.append(f"setting up the cases: {type(error).__name__}: {error}")
            break

        count += 1
        try:
            outcome = case()
            detail = "" if outcome is True else f"returned {outcome!r}"
        except Exception as error:
            detail = f"{type(error).__name__}: {error}"
        if detail:
            failures.append(f"{label}: {detail}")
    totals["passed"] += count - len(failures)
    totals["failed"] += len(failures)
    for line in failures[:8]:
        print(f"  FAIL {line}")
    if len(failures) > 8:
        print(f"  ... and {len(failures) - 8} more")
    verdict = "ok" if not failures else f"{len(failures)} failed"
    print(f"{name}: {count} cases, {verdict} ({time.monotonic() - start:.1f} s)", flush=True)


def raises(action):
    def case():
        try:
            action()
        except model.ModelError:
            return True
        return "no error raised"
    return case


def expected(modulus, operand):
    if operand >= modulus:
        return model.Result(model.STATUS_OUT_OF_RANGE, 0)
    if math.gcd(operand, modulus) != 1:
        return model.Result(model.STATUS_NO_INVERSE, 0)
    return model.Result(model.STATUS_OK, pow(operand, -1, modulus))


def inverse_cases(label, pairs):
    for modulus, operand in pairs:
        def case(m=modulus, x=operand):
            return model.invert(m, x) == expected(m, x)
        yield f"{label} p={modulus:#x} x={operand:#x}", case


def random_odd(bits, rng):
    return rng.getrandbits(bits) | 1 << (bits - 1) | 1


# Moduli and configuration

def constant_cases():
    rng = random.Random(1)
    z = -0xd201000000010000
    yield "P-384 formula", lambda: P384 == 2**384 - 2**128 - 2**96 + 2**32 - 1
    yield "P-256 formula", lambda: P256 == 2**256 - 2**224 + 2**192 + 2**96 - 1
    yield "secp256k1 formula", lambda: SECP == 2**256 - 2**32 - 977
    yield "BLS12-381 formula", lambda: BLS == (z - 1) ** 2 * (z**4 - z**2 + 1) // 3 + z
    named = (("P-384", P384, 384), ("P-256", P256, 256), ("secp256k1", SECP, 256), ("BLS12-381", BLS, 381))
    for name, value, bits in named:
        yield f"{name} width", lambda v=value, b=bits: v.bit_length() == b
        yield f"{name} prime", lambda v=value: gen_vectors.is_probable_prime(v, rng)
    yield "P-384 limb 0", lambda: P384 & 0xffffffff == 0xffffffff
    yield "BATCHES 384", lambda: model.batch_count(384) == 35
    yield "BATCHES 381", lambda: model.batch_count(381) == 35
    yield "BATCHES 256", lambda: model.batch_count(256) == 24
    yield "BATCHES 46", lambda: model.batch_count(46) == 5
    yield "BATCHES below 46 refused", raises(lambda: model.batch_count(45))
    for width, count in ((24, 17), (32, 13), (40, 10), (48, 9)):
        yield f"limbs at W={width}", lambda w=width, c=count: model.limb_count(w) == c
    yield "limb width 36 refused", raises(lambda: model.limb_count(36))
    for index in range(200):
        modulus = random_odd(rng.randint(46, 384), rng)
        yield f"NINV {index}", lambda m=modulus: (model.negated_inverse(m) * m + 1) % 2**32 == 0
    yield "even modulus refused", raises(lambda: model.configure(P384 + 1))
    yield "modulus 1 refused", raises(lambda: model.configure(1))
    yield "BATCHES 0 refused", raises(lambda: model.configure(P384, 0))
    yield "BATCHES 64 refused", raises(lambda: model.configure(P384, 64))
    yield "wrong NINV refused", raises(lambda: model.configure(P384, 35, 3))
    yield "operand 2^384 refused", raises(lambda: model.invert(P384, 2**384))


# Batch unit

def full_divsteps(delta, f, g):
    for _ in range(model.BATCH_STEPS):
        if delta > 0 and g & 1:
            delta, f, g = 1 - delta, g, (g - f) // 2
        elif g & 1:
            delta, g = 1 + delta, (g + f) // 2
        else:
            delta, g = 1 + delta, g // 2
    return delta, f, g


def batch_cases():
    rng = random.Random(2)

    def compare(delta, f, g):
        delta_next, matrix = model.batch_unit(delta, f, g)
        full_delta, full_f, full_g = full_divsteps(delta, f, g)
        f_next, g_next = model.fg_pass(matrix, f, g)
        return delta_next == full_delta and f_next == full_f and g_next == full_g

    for index in range(3000):
        bits = rng.randint(33, 384)
        f = rng.getrandbits(bits) | 1
        g = rng.getrandbits(bits)
        if rng.random() < 0.5:
            f = -f
        if rng.random() < 0.5:
            g = -g
        if rng.random() < 0.2:
            g <<= rng.randint(1, 40)
        delta = rng.randint(-200, 200)
        yield f"divsteps {index}", lambda d=delta, a=f, b=g: compare(d, a, b)

    # top row at +2^32
    yield "u = 2^32 held", lambda: model.batch_unit(1, P384, 0) == (33, model.Matrix(1 << 32, 0, 0, 1))
    yield "v = 2^32 held", lambda: model.batch_unit(33, -P384, 1)[1][:2] == (0, 1 << 32)
    yield "delta overflow refused", raises(lambda: model.batch_unit(2047, 1, 0))


# Divstep edge cases

def follows_divsteps(records, modulus, operand):
    # compare delta, f and g after every batch with divsteps on the whole integers
    delta, f, g = 1, modulus, operand
    for record in records:
        delta, f, g = full_divsteps(delta, f, g)
        if (record.delta, record.f, record.g) != (delta, f, g):
            return False
    return True


def edge_cases():
    rng = random.Random(3)

    def zero_operand():
        records = []
        result = model.invert(P384, 0, observer=records.append)
        every_batch_top = all(r.matrix == (1 << 32, 0, 0, 1) for r in records)
        f_kept = all(r.f == P384 for r in records)
        final = records[-1]
        return result == (model.STATUS_NO_INVERSE, 0) and every_batch_top and f_kept and final.delta == 1121

    def trailing_zeros(zeros):
        operand = gen_vectors.with_trailing_zeros(zeros, P384, rng)
        records = []
        result = model.invert(P384, operand, observer=records.append)
        first = records[0]
        u_top = first.matrix[:2] == (1 << 32, 0) and first.f == P384
        v_top = any(r.matrix.u == 0 and r.matrix.v == 1 << 32 for r in records)
        exact = follows_divsteps(records, P384, operand)
        return u_top and (v_top or zeros % 32 != 0) and exact and result == expected(P384, operand)

    yield "x = 0", zero_operand
    for zeros in (32, 33, 63, 64, 65, 95, 96, 128, 200, 352):
        yield f"{zeros} trailing zeros", lambda z=zeros: trailing_zeros(z)

    def unsigned_multiples():
        # swap in unsigned md and me, which the range check must refuse
        original = model.modulus_multiple

        def unsigned(first, second, first_negative, second_negative, first_low, second_low, ninv):
            return ninv * (first * first_low + second * second_low) % 2**32

        model.modulus_multiple = unsigned
        try:
            model.invert(P384, 11)
        finally:
            model.modulus_multiple = original

    yield "x = 11 with unsigned multiples refused", raises(unsigned_multiples)
    yield "d = p refused", raises(lambda: model.check_range(0, P384, 0, P384))
    yield "e = -2p refused", raises(lambda: model.check_range(0, 0, -2 * P384, P384))


# Inverses against pow

def directed_cases():
    pairs = [(m, x) for m, operands in gen_vectors.directed_groups() for x in operands]
    yield from inverse_cases("directed", pairs)


def inverse_groups():
    rng = random.Random(4)
    groups = []
    groups.append(("random P-384", [(P384, rng.randrange(1, P384)) for _ in range(1500)]))
    groups.append(("random P-256", [(P256, rng.randrange(1, P256)) for _ in range(800)]))
    groups.append(("random BLS12-381", [(BLS, rng.randrange(1, BLS)) for _ in range(800)]))
    groups.append(("random secp256k1", [(SECP, rng.randrange(1, SECP)) for _ in range(400)]))

    pairs = []
    for _ in range(800):
        modulus = random_odd(rng.randint(46, 384), rng)
        pairs.append((modulus, rng.randrange(0, modulus)))
    groups.append(("random moduli", pairs))

    pairs = []
    for _ in range(300):
        modulus = rng.choice((P384, P256, BLS, random_odd(rng.randint(46, 384), rng)))
        pairs.append((modulus, rng.randrange(1, modulus // 2) * 2))
    groups.append(("even operands", pairs))

    pairs = []
    for _ in range(300):
        small = rng.choice((3, 5, 7, 9, 15, 105, 3 * 3 * 3 * 7))
        large = random_odd(rng.randint(40, 378 - small.bit_length()), rng)
        modulus = small * large
        if modulus.bit_length() < 46:
            continue
        factor = rng.choice((small, large, 1))
        pairs.append((modulus, factor * rng.randrange(0, modulus // factor) % modulus))
    groups.append(("composite moduli", pairs))

    pairs = []
    for _ in range(200):
        modulus = rng.choice((P384, P256, BLS, random_odd(rng.randint(46, 384), rng)))
        pairs.append((modulus, rng.randrange(modulus, 2**384)))
    pairs += [(P256, 2**383 + 1), (P256, P256), (P256, P256 + 1), (P384, P384), (P384, 2**384 - 1)]
    groups.append(("out of range", pairs))

    for name, pairs in groups:
        run_group(name, inverse_cases(name, pairs))


# Limb passes against the integer maths

def edge_values(modulus, width, rng):
    count = model.limb_count(width)
    top_bits = sum(1 << (j * width + width - 1) for j in range(count - 1))
    values = [0, 1, -1, modulus - 1, -modulus, -2 * modulus + 1, modulus & ~(2**32 - 1), -(modulus >> 1)]
    values += [top_bits % modulus, -(top_bits % modulus), rng.randrange(-2 * modulus + 1, modulus)]
    return values


def limb_pass_cases(width):
    rng = random.Random(5 + width)
    full = 1 << 32
    half = full >> 1
    extreme_rows = ((-full, 0), (0, -full), (full, 0), (0, full), (full - 1, 1), (1, full - 1), (-half, -half),
                    (half, -half), (-1, 1 - full))

    def random_row():
        # keep |u| + |v| <= 2^32, as every matrix from the batch unit does
        if rng.random() < 0.3:
            return rng.choice(extreme_rows)
        first = rng.randint(-full, full - 1)
        room = full - abs(first)
        return first, rng.randint(-room, min(room, full - 1))

    def de_case(modulus, matrix_row, first, second):
        u, v = matrix_row
        ninv = model.negated_inverse(modulus)
        multiple = model.modulus_multiple(u, v, first < 0, second < 0, first % 2**32, second % 2**32, ninv)
        wanted = (u * first + v * second + multiple * modulus) >> 32
        first_words = model.to_words(first, width)
        second_words = model.to_words(second, width)
        words = model.limb_pass(matrix_row, first_words, second_words, width, multiple, modulus)
        return model.from_words(words, width) == wanted

    def fg_case(delta, first, second):
        _, matrix = model.batch_unit(delta, first, second)
        first_words = model.to_words(first, width)
        second_words = model.to_words(second, width)
        wanted = model.fg_pass(matrix, first, second)
        f_words = model.limb_pass((matrix.u, matrix.v), first_words, second_words, width)
        g_words = model.limb_pass((matrix.q, matrix.r), first_words, second_words, width)
        return (model.from_words(f_words, width), model.from_words(g_words, width)) == wanted

    for index in range(1500):
        modulus = rng.choice((P384, BLS, P256, random_odd(rng.randint(46, 384), rng)))
        pool = edge_values(modulus, width, rng)
        first = rng.choice(pool) if rng.random() < 0.5 else rng.randrange(-2 * modulus + 1, modulus)
        second = rng.choice(pool) if rng.random() < 0.5 else rng.randrange(-2 * modulus + 1, modulus)
        row = random_row()
        yield f"W={width} DE {index}", lambda m=modulus, r=row, a=first, b=second: de_case(m, r, a, b)

        odd_first = rng.randrange(-modulus, modulus + 1) | 1
        second = rng.randrange(-modulus, modulus + 1)
        yield f"W={width} FG {index}", lambda d=rng.randint(-100, 100), a=odd_first, b=second: fg_case(d, a, b)

    count = model.limb_count(width)
    zeros = model.to_words(0, width)
    yield f"W={width} words of -1", lambda: model.to_words(-1, width) == [2**width - 1] * (count - 1) + [2**64 - 1]
    yield f"W={width} words of P-384 round trip", lambda: model.from_words(model.to_words(P384, width), width) == P384
    yield f"W={width} overflow refused", raises(lambda: model.to_words(1 << (count * width - 1), width))
    yield f"W={width} dirty lower word refused", raises(lambda: model.from_words([1 << width] + zeros[1:], width))
    yield f"W={width} inexact pass refused", raises(lambda: model.limb_pass((1, 0), model.to_words(3, width), zeros, width))


def limb_run_cases(width):
    rng = random.Random(6 + width)
    pairs = [(P384, x) for x in gen_vectors.directed_groups()[0][1]]
    pairs += [(BLS, rng.randrange(1, BLS)), (P256, rng.randrange(1, P256)), (SECP, rng.randrange(1, SECP))]
    for _ in range(30):
        pairs.append((P384, rng.randrange(1, P384)))
    for _ in range(30):
        modulus = random_odd(rng.randint(46, 384), rng)
        pairs.append((modulus, rng.randrange(0, modulus)))

    def compare(modulus, operand):
        integer_records = []
        limb_records = []
        integer_result = model.invert(modulus, operand, observer=integer_records.append)
        limb_result = model.invert_limbs(modulus, operand, width, observer=limb_records.append)
        return integer_result == limb_result and integer_records == limb_records

    for modulus, operand in pairs:
        yield f"W={width} run p={modulus:#x} x={operand:#x}", lambda m=modulus, x=operand: compare(m, x)


# Packets

def packet_cases():
    rng = random.Random(7)

    def job_layout(instance, job_id, operand):
        flits = model.build_job_packet(instance, job_id, operand)
        tags = [flit >> 64 for flit in flits]
        data = [flit & (2**64 - 1) for flit in flits]
        wanted_tags = [0x90 | instance] + [0x10 | instance] * 5 + [0x50 | instance]
        value = sum(word << (64 * index) for index, word in enumerate(data[1:]))
        return len(flits) == 7 and tags == wanted_tags and data[0] == job_id and value == operand

    def round_trip(instance, job_id, status, value):
        flits = model.build_result_packet(instance, job_id, status, value)
        return model.parse_result_packet(flits) == (instance, job_id, status, value)

    for index in range(100):
        instance, job_id, value = rng.randrange(16), rng.randrange(2**16), rng.getrandbits(384)
        yield f"job layout {index}", lambda i=instance, j=job_id, x=value: job_layout(i, j, x)
        yield f"result round trip {index}", lambda i=instance, j=job_id, x=value: round_trip(i, j, 0, x)
    yield "result NO_INVERSE", lambda: round_trip(15, 0xffff, 1, 0)
    yield "result OUT_OF_RANGE", lambda: round_trip(0, 0, 2, 0)

    good = model.build_result_packet(5, 0x1234, 0, P384 - 1)

    def altered(index, change):
        flits = list(good)
        flits[index] = change(flits[index])
        return flits

    bad_packets = {
        "six flits": good[:6],
        "no head": altered(0, lambda f: f & ~(1 << 71)),
        "second head": altered(3, lambda f: f | 1 << 71),
        "no tail": altered(6, lambda f: f & ~(1 << 70)),
        "early tail": altered(2, lambda f: f | 1 << 70),
        "job kind": altered(0, lambda f: f ^ 3 << 68),
        "mixed instance": altered(4, lambda f: f ^ 1 << 64),
        "header bit 18": altered(0, lambda f: f | 1 << 18),
        "status 3": altered(0, lambda f: f | 3 << 16),
        "data with NO_INVERSE": altered(0, lambda f: f | 1 << 16),
    }
    for name, flits in bad_packets.items():
        yield f"refuse {name}", raises(lambda p=flits: model.parse_result_packet(p))
    yield "refuse job identifier 2^16", raises(lambda: model.build_job_packet(0, 2**16, 1))
    yield "refuse instance 16", raises(lambda: model.build_job_packet(16, 0, 1))


# Trace

def trace_cases():
    def shape():
        lines = model.trace_lines(P384, 11)
        shaped = len(lines) == 3 + 7 * 35 + 1 and lines[3].startswith("batch 0 delta ")
        return shaped and lines[-1].startswith("status 0 ")

    def top_row():
        lines = model.trace_lines(P384, 1 << 32, width=24)
        f_words = " ".join(f"{word:016x}" for word in model.to_words(P384, 24))
        row = "batch 0 u 100000000 v 000000000 q 000000000 r 000000001" in lines
        return row and f"batch 0 f {f_words}" in lines

    yield "trace of x = 11", shape
    yield "trace holds u = 2^32", top_row
    def command():
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = model.main(["p384", "0x0b", "--limb-bits", "40"])
        return status == 0 and output.getvalue().count("\n") == 3 + 7 * 35 + 1

    yield "trace command", command


# Vector files

def vector_cases():
    generated = gen_vectors.generate()
    directory = gen_vectors.CASES_DIRECTORY

    for name, text in generated.items():
        path = directory / name
        yield f"{name} matches the generator", lambda p=path, t=text: p.exists() and p.read_text() == t

        lines = text.splitlines()
        body = lines[1:]
        yield f"{name} header", lambda l=lines: l[0] == gen_vectors.HEADER
        hex_digits = set("0123456789abcdef")
        yield f"{name} line format", lambda b=body: len(b) % 4 == 0 and all(len(x) == 96 and set(x) <= hex_digits for x in b)
        yield f"{name} terminator", lambda b=body: b[-4:] == ["0" * 96] * 4 and len(b) < 500

        records = [[int(line, 16) for line in body[i:i + 4]] for i in range(0, len(body) - 4, 4)]
        moduli = [record[0] for record in records]
        changes = sum(1 for a, b in zip(moduli, moduli[1:]) if a != b)
        yield f"{name} grouped by modulus", lambda c=changes, m=moduli: c == len(set(m)) - 1

        for index, (modulus, operand, value, meta) in enumerate(records):
            def record_case(m=modulus, x=operand, v=value, w=meta):
                want = expected(m, x)
                batches = model.batch_count(m.bit_length())
                wanted_meta = want.status | batches << 8 | model.negated_inverse(m) << 32
                return v == want.value and w == wanted_meta
            yield f"{name} record {index}", record_case


def main():
    start = time.monotonic()
    run_group("moduli and configuration", constant_cases())
    run_group("batch unit", batch_cases())
    run_group("divstep edge cases", edge_cases())
    run_group("directed inverses", directed_cases())
    inverse_groups()
    for width in model.LIMB_WIDTHS:
        run_group(f"limb passes W={width}", limb_pass_cases(width))
    for width in model.LIMB_WIDTHS:
        run_group(f"limb runs W={width}", limb_run_cases(width))
    run_group("packets", packet_cases())
    run_group("trace", trace_cases())
    run_group("vector files", vector_cases())
    print(f"total time {time.monotonic() - start:.1f} s")
    print(f"{totals['passed']} passed, {totals['failed']} failed")
    return 1 if totals["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
