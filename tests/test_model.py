#!/usr/bin/env python3
# ==============================================================================
# test_model.py
# Checks of the MONAL-FST reference model
# ==============================================================================

import hashlib
import pathlib
import random
import re
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fst_model as model
from fst_model import P

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)

# ==============================================================================
# Reference data
# ==============================================================================

SEED = b"MONAL-FST Poseidon2 KoalaBear t16 rf8 rp20"
PACKAGE = ROOT / "rtl" / "fst_round_constants.sv"

M4 = [
    [5, 7, 1, 3],
    [4, 6, 1, 1],
    [1, 3, 5, 7],
    [1, 1, 4, 6],
]

DIAGONAL_FRACTIONS = [
    (-2, 1), (1, 1), (2, 1), (1, 2), (3, 1), (4, 1), (-1, 2), (-3, 1),
    (-4, 1), (1, 1 << 8), (1, 8), (1, 1 << 24), (-1, 1 << 8), (-1, 8), (-1, 16), (-1, 1 << 24),
]

CUBE_ROOT_EXPONENT = pow(3, -1, P - 1)

# ==============================================================================
# Matrix helpers
# ==============================================================================


def identity(n):
    return [[int(r == c) for c in range(n)] for r in range(n)]


def matrix_product(a, b):
    columns = list(zip(*b))
    return [[sum(x * y for x, y in zip(row, column)) % P for column in columns] for row in a]


def apply(matrix, vector):
    return [sum(m * v for m, v in zip(row, vector)) % P for row in matrix]


def scale(matrix, factor):
    return [[factor * v % P for v in row] for row in matrix]


def block_matrix(blocks):
    size = len(blocks[0][0])
    rows = []
    for block_row in blocks:
        for r in range(size):
            rows.append([v for block in block_row for v in block[r]])
    return rows


def matrix_inverse(matrix):
    n = len(matrix)
    work = [list(row) + unit for row, unit in zip(matrix, identity(n))]
    for column in range(n):
        pivot = next(r for r in range(column, n) if work[r][column] % P)
        work[column], work[pivot] = work[pivot], work[column]
        factor = pow(work[column][column], P - 2, P)
        work[column] = [v * factor % P for v in work[column]]
        for r in range(n):
            if r != column and work[r][column]:
                ratio = work[r][column]
                work[r] = [(v - ratio * w) % P for v, w in zip(work[r], work[column])]
    return [row[n:] for row in work]


def layer_matrix(layer):
    columns = [layer(unit) for unit in identity(16)]
    return [list(row) for row in zip(*columns)]


def fraction(numerator, denominator):
    return numerator * pow(denominator, P - 2, P) % P


def external_matrix():
    doubled = scale(M4, 2)
    return block_matrix([[doubled if g == h else M4 for h in range(4)] for g in range(4)])


def internal_matrix():
    diagonal = [fraction(n, d) for n, d in DIAGONAL_FRACTIONS]
    ones = [[1] * 16 for _ in range(16)]
    return [[ones[r][c] + (diagonal[r] if r == c else 0) for c in range(16)] for r in range(16)]

# ==============================================================================
# Independent permutation pieces
# ==============================================================================


def shake_constants():
    stream = hashlib.shake_256(SEED).digest(4096)
    accepted = []
    for offset in range(0, len(stream), 4):
        word = int.from_bytes(stream[offset:offset + 4], "little") & 0x7FFFFFFF
        if word < P:
            accepted.append(word)
    return accepted[:148]


def inverse_permutation(state):
    full, partial = model.round_constants()
    external_inverse = matrix_inverse(external_matrix())
    internal_inverse = matrix_inverse(internal_matrix())
    x = list(state)

    # Last full rounds
    for r in reversed(range(4, 8)):
        x = apply(external_inverse, x)
        x = [(pow(v, CUBE_ROOT_EXPONENT, P) - c) % P for v, c in zip(x, full[r])]

    # Partial rounds
    for r in reversed(range(20)):
        x = apply(internal_inverse, x)
        x[0] = (pow(x[0], CUBE_ROOT_EXPONENT, P) - partial[r]) % P

    # First full rounds
    for r in reversed(range(4)):
        x = apply(external_inverse, x)
        x = [(pow(v, CUBE_ROOT_EXPONENT, P) - c) % P for v, c in zip(x, full[r])]

    return apply(external_inverse, x)


def squeeze_stream(state, count):
    words = []
    while len(words) < count:
        state = model.poseidon2(state)
        words += state[7::-1]
    return words[:count], state


class ScriptedTranscript(model.Transcript):
    def __init__(self, words):
        super().__init__()
        self.script = list(words)

    def sample(self):
        return self.script.pop(0)

# ==============================================================================
# Field
# ==============================================================================


@check
def field_identities():
    expect(P == 2**31 - 2**24 + 1, "modulus")
    expect(model.add(P - 1, 1) == 0, "p - 1 plus 1")
    expect(model.sub(0, 1) == P - 1, "0 minus 1")
    expect(model.mul(P - 1, P - 1) == 1, "(p - 1) squared")
    expect(model.inverse(P - 1) == P - 1, "inverse of p - 1")
    expect(model.inverse(1) == 1, "inverse of 1")
    expect(model.mul(0, P - 1) == 0 and model.add(0, 0) == 0, "zero products")
    try:
        model.inverse(0)
    except ZeroDivisionError:
        pass
    else:
        raise AssertionError("inverse of 0 accepted")

    rng = random.Random(1)
    for _ in range(200):
        a, b = rng.randrange(P), rng.randrange(1, P)
        for value in (model.add(a, b), model.sub(a, b), model.mul(a, b), model.inverse(b)):
            expect(0 <= value < P, "result not canonical")
        expect(model.mul(b, model.inverse(b)) == 1, "random inverse")
        expect(model.add(model.sub(a, b), b) == a, "sub undoes add")


@check
def diagonal_inverses():
    expect(len(model.INTERNAL_DIAGONAL) == 16, "diagonal length")
    for i, ((numerator, denominator), d) in enumerate(zip(DIAGONAL_FRACTIONS, model.INTERNAL_DIAGONAL)):
        expect(0 <= d < P, f"diagonal {i} not canonical")
        expect(d * denominator % P == numerator % P, f"diagonal {i} value")
        expect(model.inverse(d) == fraction(denominator, numerator), f"diagonal {i} inverse")
    expect(model.INTERNAL_DIAGONAL[11] == P - 127, "1/2^24 is -127")
    expect(model.INTERNAL_DIAGONAL[15] == 127, "-1/2^24 is 127")

# ==============================================================================
# Linear layers
# ==============================================================================


@check
def external_layer_matrix():
    circulant = external_matrix()
    block_diagonal = block_matrix([[M4 if g == h else [[0] * 4] * 4 for h in range(4)] for g in range(4)])
    column_sums = block_matrix([[identity(4)] * 4] * 4)
    product = matrix_product([[a + b for a, b in zip(r1, r2)] for r1, r2 in zip(identity(16), column_sums)],
                             block_diagonal)
    expect(product == circulant, "M_E product differs from circ(2 M4, M4, M4, M4)")
    expect(layer_matrix(model.external_layer) == circulant, "model M_E differs from circ(2 M4, M4, M4, M4)")

    rng = random.Random(2)
    for _ in range(20):
        x = [rng.randrange(P) for _ in range(16)]
        expect(model.external_layer(x) == apply(circulant, x), "M_E on a random state")


@check
def internal_layer_matrix():
    expect(layer_matrix(model.internal_layer) == internal_matrix(), "model M_I differs from ones + diag(d)")

    rng = random.Random(3)
    for _ in range(20):
        x = [rng.randrange(P) for _ in range(16)]
        expect(model.internal_layer(x) == apply(internal_matrix(), x), "M_I on a random state")

# ==============================================================================
# Permutation and constants
# ==============================================================================


@check
def permutation_bijection():
    rng = random.Random(4)
    states = [[0] * 16, [1] * 16, [P - 1] * 16, list(range(16))]
    states += [[rng.randrange(P) for _ in range(16)] for _ in range(4)]
    outputs = []
    for state in states:
        output = model.poseidon2(state)
        expect(all(0 <= v < P for v in output), "output not canonical")
        expect(inverse_permutation(output) == state, "inverse permutation does not round-trip")
        outputs.append(tuple(output))
    expect(len(set(outputs)) == len(states), "distinct inputs collide")


@check
def round_constant_table():
    full, partial = model.round_constants()
    expect(len(full) == 8 and all(len(row) == 16 for row in full), "RC_FULL shape")
    expect(len(partial) == 20, "RC_PARTIAL count")
    flat = [c for row in full for c in row] + partial
    expect(len(flat) == 148, "constant count")
    expect(all(0 <= c < P for c in flat), "constant range")
    expect(flat == shake_constants(), "constants differ from the SHAKE256 stream")


@check
def round_constant_package():
    expect(PACKAGE.exists(), f"{PACKAGE} missing")
    text = PACKAGE.read_text()
    expect(text.splitlines()[0].startswith("// Generated by model/gen_constants.py"), "generated notice")
    sections = re.split(r"localparam logic \[30:0\] RC_PARTIAL", text)
    expect(len(sections) == 2, "RC_PARTIAL declaration")
    full_words = [int(v, 16) for v in re.findall(r"31'h([0-9A-Fa-f]+)", sections[0])]
    partial_words = [int(v, 16) for v in re.findall(r"31'h([0-9A-Fa-f]+)", sections[1])]
    full, partial = model.round_constants()
    expect(full_words == [c for row in full for c in row], "package RC_FULL differs from the model")
    expect(partial_words == partial, "package RC_PARTIAL differs from the model")

# ==============================================================================
# Duplex transcript
# ==============================================================================


@check
def sample_after_reset():
    transcript = model.Transcript()
    expect(transcript.sample() == model.poseidon2([0] * 16)[7], "first sample after reset")


@check
def sample_runs():
    for count in (8, 9, 100):
        transcript = model.Transcript()
        expected, _ = squeeze_stream([0] * 16, count)
        expect([transcript.sample() for _ in range(count)] == expected, f"{count} samples in a row")


@check
def challenges_after_commitment():
    words = [0x7FFFFFFF, P, 0, 1, P - 1, 0x12345678, 0x7F000000, 0x2AAAAAAA]
    reduced = [w - P if w >= P else w for w in words]
    value = sum(w << (31 * i) for i, w in enumerate(words))

    first = model.poseidon2(reduced + [0] * 8)
    second = model.poseidon2(first)
    expected = [first[7:3:-1], first[3::-1], second[7:3:-1]]

    transcript = model.Transcript()
    transcript.observe_commitment(model.split_commitment(value))
    expect([transcript.sample_challenge() for _ in range(3)] == expected, "three challenges after a commitment")

    engine = model.Engine()
    events = engine.command(0x1000, iter([value])) + engine.command(0x2002)
    packed = [sum(w << (31 * j) for j, w in enumerate(words4)) for words4 in expected]
    expect(events == [("chl", v) for v in packed], "engine challenge stream")
    expect(all((v >> (31 * j)) & 0x7FFFFFFF == expected[i][j] for i, v in enumerate(packed) for j in range(4)),
           "challenge packing")


@check
def observe_overwrites_rate_prefix():
    transcript = model.Transcript()
    first = model.poseidon2([0] * 16)
    expect(transcript.sample() == first[7], "first sample")
    for w in (11, 22, 33):
        transcript.observe(w)
    expected = model.poseidon2([11, 22, 33] + first[3:])
    expect(transcript.sample() == expected[7], "partial observe keeps lanes 3..15")
    expect(transcript.output_buffer == expected[:7], "output buffer after sample")

    transcript.observe(44)
    expect(transcript.output_buffer == [], "observe clears the output buffer")
    expect(transcript.sample() == model.poseidon2([44] + expected[1:])[7], "sample after one observe")

# ==============================================================================
# Grinding
# ==============================================================================


def grind_setup(pending):
    transcript = model.Transcript()
    transcript.sample()
    for w in pending:
        transcript.observe(w)
    return transcript


@check
def grind_success():
    for pending, d, start in (([101, 202, 303], 6, 1000), ([1, 2, 3, 4, 5, 6, 7], 5, P - 4000), ([], 0, 77)):
        transcript = grind_setup(pending)
        before = list(transcript.state)
        k = len(pending)
        job = pending + before[k:]
        expect(transcript.job_state() == (job, k), "job state")

        nonce = transcript.grind(d, start)
        expect(nonce is not None and start <= nonce < P, "grind found no nonce")
        for n in range(start, nonce):
            expect(model.poseidon2(job[:k] + [n] + job[k + 1:])[7] >= 1 << (31 - d), f"nonce {n} passes too")
        winner = model.poseidon2(job[:k] + [nonce] + job[k + 1:])
        expect(winner[7] < 1 << (31 - d), "winning word fails")
        expect(transcript.state == winner, "state after grind")
        expect(transcript.input_buffer == [] and transcript.output_buffer == winner[:7],
               "tested word consumed")
        expect(model.grind_first_pass(job, k, d, start, nonce - start + 1) == nonce, "first pass helper")
        expect(model.grind_first_pass(job, k, d, start, nonce - start) is None, "first pass limit")


@check
def grind_exhaustion():
    for pending in ([9, 8], []):
        transcript = grind_setup(pending)
        job, k = transcript.job_state()
        start = P - 3
        expect(all(model.poseidon2(job[:k] + [n] + job[k + 1:])[7] != 0 for n in range(start, P)),
               "chosen exhaustion range has a winner")
        before = transcript.snapshot()
        expect(transcript.grind(31, start) is None, "exhausted grind returned a nonce")
        expect(transcript.snapshot() == before, "exhausted grind changed the transcript")
        expect(transcript.grind(0, P) is None and transcript.snapshot() == before, "start at p")


@check
def grind_registers():
    engine = model.Engine()
    engine.command(0x2000)
    engine.transcript.observe(5)
    job, k = engine.transcript.job_state()
    start = 0x1234
    winner = model.grind_first_pass(job, k, 7, start, 100000)
    expect(winner is not None, "no winner in range")

    engine.reg_write(0x0010, start)
    expect(engine.reg_read(0x0010) == start, "GRIND_START readback")
    expect(engine.command(0x3000 | (0x7F << 5) | 7) == [], "grind emits no events")
    expect(engine.reg_read(0x0014) == winner, "GRIND_NONCE")
    expect(engine.reg_read(0x0008) == 0x4, "STATUS after success")
    expect(engine.reg_read(0x000C) == 0, "ERROR after success")

    before = engine.transcript.snapshot()
    job, k = engine.transcript.job_state()
    expect(all(model.poseidon2(job[:k] + [n] + job[k + 1:])[7] != 0 for n in range(P - 2, P)),
           "chosen exhaustion range has a winner")
    engine.reg_write(0x0010, P - 2)
    engine.command(0x301F)
    expect(engine.reg_read(0x0008) == 0x8 and engine.reg_read(0x000C) == 0x4, "exhausted status and error")
    expect(engine.reg_read(0x0014) == winner, "GRIND_NONCE kept")
    expect(engine.transcript.snapshot() == before, "exhausted grind changed the transcript")

    engine.reg_write(0x000C, 0x4)
    engine.reg_write(0x0010, 0xFFFFFFFF)
    engine.command(0x3000)
    expect(engine.reg_read(0x0008) == 0x8 and engine.reg_read(0x000C) == 0x4, "start above p")

# ==============================================================================
# Queries
# ==============================================================================


@check
def query_thresholds():
    cases = [
        (1, [P - 1, P - 2], 1),
        (24, [P - 1, P - 2], 0xFFFFFF),
        (25, [0x7E000000, 0x7F000000, 0x7DFFFFFF], 0x1FFFFFF),
        (30, [0x40000000, 0x7EFFFFFF, 0x3FFFFFFF], 0x3FFFFFFF),
    ]
    for k, script, index in cases:
        transcript = ScriptedTranscript(script)
        expect(transcript.sample_query(k) == index, f"k = {k} index")
        expect(transcript.script == [], f"k = {k} consumed {len(script) - len(transcript.script)} words")

    for k in (1, 24):
        expect((P >> k) << k == P - 1, f"threshold at k = {k}")
    expect(ScriptedTranscript([0x7DFFFFFF]).sample_query(25) == 0x1FFFFFF, "k = 25 accepts below threshold")

    transcript = model.Transcript()
    words, _ = squeeze_stream([0] * 16, 400)
    expected = []
    position = 0
    while len(expected) < 40:
        w = words[position]
        position += 1
        if w < 1 << 30:
            expected.append(w)
    expect(position > 45, "k = 30 stream saw too few rejections")
    expect([transcript.sample_query(30) for _ in range(40)] == expected, "k = 30 stream")

    engine = model.Engine()
    events = engine.command(0x4000 | (39 << 6) | 30)
    expect(events == [("qry", w) for w in expected], "engine query stream")


@check
def query_range_errors():
    for k in (0, 31, 32):
        transcript = model.Transcript()
        transcript.observe(3)
        before = transcript.snapshot()
        try:
            transcript.sample_query(k)
        except ValueError:
            pass
        else:
            raise AssertionError(f"k = {k} accepted")
        expect(transcript.snapshot() == before, f"k = {k} squeezed")

        engine = model.Engine()
        engine.transcript.observe(3)
        expect(engine.command(0x4000 | (5 << 6) | k) == [], f"k = {k} emitted indices")
        expect(engine.reg_read(0x000C) == 0x2, f"k = {k} error bit")
        expect(engine.transcript.snapshot() == before, f"k = {k} changed the engine transcript")

# ==============================================================================
# Registers and commands
# ==============================================================================


@check
def register_map():
    engine = model.Engine(tiles=12)
    expect(engine.reg_read(0x0000) == 0x4D465354, "ID")
    expect(engine.reg_read(0x0003) == 0x4D465354, "reg_addr[1:0] ignored")
    expect(engine.reg_read(0x0004) == 0x0001000C, "CONFIG")
    expect(model.Engine().reg_read(0x0004) == 0x00010010, "CONFIG with 16 tiles")
    expect(engine.reg_read(0x0018) == 0 and engine.reg_read(0xFFFC) == 0, "unmapped read")
    reset_values = [0x4D465354, 0x0001000C, 0, 0, 0, 0]
    for address in (0x0000, 0x0004, 0x0008, 0x0014, 0x0018):
        engine.reg_write(address, 0xFFFFFFFF)
    expect([engine.reg_read(a) for a in range(0, 0x18, 4)] == reset_values, "read-only writes")

    engine.command(0x6000)
    engine.command(0x4000)
    expect(engine.reg_read(0x000C) == 0x3, "sticky errors")
    engine.reg_write(0x000E, 0x1)
    expect(engine.reg_read(0x000C) == 0x2, "write one to clear")
    engine.command(0xF123)
    engine.reg_write(0x000C, 0x0)
    expect(engine.reg_read(0x000C) == 0x3, "write zero keeps errors")

    engine.reg_write(0x0010, 0xDEADBEEF)
    engine.transcript.observe(1)
    engine.reset_core()
    expect([engine.reg_read(a) for a in range(0, 0x18, 4)] == reset_values, "core reset values")
    expect(engine.transcript.snapshot() == model.Transcript().snapshot(), "core reset clears the transcript")


@check
def command_decoding():
    engine = model.Engine()
    expect(engine.command(0x0FFF) == [], "NOP")
    commitments = iter([(i + 1) * 0x1111111 for i in range(3)])
    engine.command(0x1002, commitments)
    expect(next(commitments, None) is None, "OBSERVE_COMMITMENT takes n commitments")
    expect(len(engine.command(0x2004)) == 5, "SAMPLE_CHALLENGE count")
    expect(len(engine.command(0x4000 | (63 << 6) | 8)) == 64, "SAMPLE_QUERIES count")
    engine.command(0x5ABC)
    expect(engine.transcript.snapshot() == model.Transcript().snapshot(), "RESET_TRANSCRIPT")
    expect(engine.reg_read(0x000C) == 0, "no error from legal commands")
    for opcode in range(6, 16):
        before = engine.transcript.snapshot()
        expect(engine.command(opcode << 12) == [], f"opcode {opcode:#x} emitted events")
        expect(engine.transcript.snapshot() == before, f"opcode {opcode:#x} changed the transcript")
    expect(engine.reg_read(0x000C) == 0x1, "illegal command error")

# ==============================================================================
# Runner
# ==============================================================================


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    if not CHECKS:
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
