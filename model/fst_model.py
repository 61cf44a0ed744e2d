#!/usr/bin/env python3
# ==============================================================================
# fst_model.py
# Bit-exact reference model of MONAL-FST
# ==============================================================================

import functools
import hashlib
import sys

# ==============================================================================
# KoalaBear field
# ==============================================================================

P = 0x7F000001

WIDTH = 16
RATE = 8
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 20
SEED = b"MONAL-FST Poseidon2 KoalaBear t16 rf8 rp20"


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def inverse(a):
    if a % P == 0:
        raise ZeroDivisionError("zero has no inverse")
    return pow(a, P - 2, P)


def _signed_fraction(numerator, denominator):
    return numerator * inverse(denominator) % P


INTERNAL_DIAGONAL = [
    _signed_fraction(-2, 1),
    _signed_fraction(1, 1),
    _signed_fraction(2, 1),
    _signed_fraction(1, 2),
    _signed_fraction(3, 1),
    _signed_fraction(4, 1),
    _signed_fraction(-1, 2),
    _signed_fraction(-3, 1),
    _signed_fraction(-4, 1),
    _signed_fraction(1, 1 << 8),
    _signed_fraction(1, 8),
    _signed_fraction(1, 1 << 24),
    _signed_fraction(-1, 1 << 8),
    _signed_fraction(-1, 8),
    _signed_fraction(-1, 16),
    _signed_fraction(-1, 1 << 24),
]

M4 = [
    [5, 7, 1, 3],
    [4, 6, 1, 1],
    [1, 3, 5, 7],
    [1, 1, 4, 6],
]

# ==============================================================================
# Round constants
# ==============================================================================


@functools.cache
def _constant_words():
    count = FULL_ROUNDS * WIDTH + PARTIAL_ROUNDS
    length = 4 * (count + 64)
    while True:
        stream = hashlib.shake_256(SEED).digest(length)
        words = []
        for offset in range(0, length, 4):
            word = int.from_bytes(stream[offset:offset + 4], "little") & 0x7FFFFFFF
            if word < P:
                words.append(word)
                if len(words) == count:
                    return tuple(words)
        length *= 2


def round_constants():
    words = _constant_words()
    full = [list(words[WIDTH * r:WIDTH * (r + 1)]) for r in range(FULL_ROUNDS)]
    partial = list(words[FULL_ROUNDS * WIDTH:])
    return full, partial


_RC_FULL = tuple(tuple(row) for row in round_constants()[0])
_RC_PARTIAL = round_constants()[1]

# ==============================================================================
# Poseidon2 layers
# ==============================================================================


def _external_unreduced(x):
    y = []
    for g in range(0, WIDTH, 4):
        a, b, c, d = x[g], x[g + 1], x[g + 2], x[g + 3]
        y += (5 * a + 7 * b + c + 3 * d,
              4 * a + 6 * b + c + d,
              a + 3 * b + 5 * c + 7 * d,
              a + b + 4 * c + 6 * d)
    s0 = y[0] + y[4] + y[8] + y[12]
    s1 = y[1] + y[5] + y[9] + y[13]
    s2 = y[2] + y[6] + y[10] + y[14]
    s3 = y[3] + y[7] + y[11] + y[15]
    return [y[0] + s0, y[1] + s1, y[2] + s2, y[3] + s3,
            y[4] + s0, y[5] + s1, y[6] + s2, y[7] + s3,
            y[8] + s0, y[9] + s1, y[10] + s2, y[11] + s3,
            y[12] + s0, y[13] + s1, y[14] + s2, y[15] + s3]


def external_layer(x):
    return [v % P for v in _external_unreduced(x)]


def internal_layer(x):
    total = sum(x)
    return [(d * v + total) % P for d, v in zip(INTERNAL_DIAGONAL, x)]


def poseidon2(state16):
    if len(state16) != WIDTH:
        raise ValueError("Poseidon2 state must hold 16 words")
    x = external_layer(state16)

    # First full rounds
    for r in range(FULL_ROUNDS // 2):
        x = [(v + c) % P for v, c in zip(x, _RC_FULL[r])]
        x = external_layer([v * v * v for v in x])

    # Partial rounds
    # Lanes are unrolled into locals because this loop dominates the grind search time.
    d0, d1, d2, d3, d4, d5, d6, d7, d8, d9, d10, d11, d12, d13, d14, d15 = INTERNAL_DIAGONAL
    x0, x1, x2, x3, x4, x5, x6, x7, x8, x9, x10, x11, x12, x13, x14, x15 = x
    for c in _RC_PARTIAL:
        v = (x0 + c) % P
        x0 = v * v * v % P
        t = x0 + x1 + x2 + x3 + x4 + x5 + x6 + x7 + x8 + x9 + x10 + x11 + x12 + x13 + x14 + x15
        x0, x1, x2, x3 = (d0 * x0 + t) % P, (d1 * x1 + t) % P, (d2 * x2 + t) % P, (d3 * x3 + t) % P
        x4, x5, x6, x7 = (d4 * x4 + t) % P, (d5 * x5 + t) % P, (d6 * x6 + t) % P, (d7 * x7 + t) % P
        x8, x9, x10, x11 = (d8 * x8 + t) % P, (d9 * x9 + t) % P, (d10 * x10 + t) % P, (d11 * x11 + t) % P
        x12, x13, x14, x15 = (d12 * x12 + t) % P, (d13 * x13 + t) % P, (d14 * x14 + t) % P, (d15 * x15 + t) % P
    x = [x0, x1, x2, x3, x4, x5, x6, x7, x8, x9, x10, x11, x12, x13, x14, x15]

    # Last full rounds
    for r in range(FULL_ROUNDS // 2, FULL_ROUNDS):
        x = [(v + c) % P for v, c in zip(x, _RC_FULL[r])]
        x = external_layer([v * v * v for v in x])
    return x

# ==============================================================================
# Grinding
# ==============================================================================


def leading_zero_pass(word, d):
    return word < (1 << (31 - d))


def tested_word(job_state16, k, nonce):
    state = list(job_state16)
    state[k] = nonce
    return poseidon2(state)[7]


def grind_first_pass(job_state, k, d, start, limit):
    for nonce in range(start, min(start + limit, P)):
        if leading_zero_pass(tested_word(job_state, k, nonce), d):
            return nonce
    return None

# ==============================================================================
# Duplex transcript
# ==============================================================================


class Transcript:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [0] * WIDTH
        self.input_buffer = []
        self.output_buffer = []

    def snapshot(self):
        return (tuple(self.state), tuple(self.input_buffer), tuple(self.output_buffer))

    def observe(self, w):
        if not 0 <= w < P:
            raise ValueError(f"observed word {w:#x} is not canonical")
        self.output_buffer = []
        self.input_buffer.append(w)
        if len(self.input_buffer) == RATE:
            self.duplex()

    def observe_commitment(self, words8):
        if len(words8) != RATE:
            raise ValueError("a commitment holds 8 words")
        for w in words8:
            if not 0 <= w < (1 << 31):
                raise ValueError(f"commitment word {w:#x} exceeds 31 bits")
            self.observe(w - P if w >= P else w)

    def duplex(self):
        k = len(self.input_buffer)
        self.state[:k] = self.input_buffer
        self.input_buffer = []
        self.state = poseidon2(self.state)
        self.output_buffer = self.state[:RATE]

    def sample(self):
        if self.input_buffer or not self.output_buffer:
            self.duplex()
        return self.output_buffer.pop()

    def sample_challenge(self):
        return [self.sample() for _ in range(4)]

    @staticmethod
    def challenge_bits(words4):
        return sum(w << (31 * j) for j, w in enumerate(words4))

    def sample_query(self, k):
        if not 1 <= k <= 30:
            raise ValueError(f"log domain size {k} outside 1..30")
        threshold = (P >> k) << k
        while True:
            w = self.sample()
            if w < threshold:
                return w & ((1 << k) - 1)

    def job_state(self):
        k = len(self.input_buffer)
        state = list(self.state)
        state[:k] = self.input_buffer
        return state, k

    def grind(self, d, start):
        job, k = self.job_state()
        for nonce in range(start, P):
            word = tested_word(job, k, nonce)
            if leading_zero_pass(word, d):
                self.observe(nonce)
                consumed = self.sample()
                assert consumed == word
                return nonce
        return None

# ==============================================================================
# Block at its ports
# ==============================================================================

ID_VALUE = 0x4D465354

# Layout revisions in CONFIG
BASE_REVISION = 1
METAL_REVISION = 0

ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_STATUS = 0x0008
ADDR_ERROR = 0x000C
ADDR_GRIND_START = 0x0010
ADDR_GRIND_NONCE = 0x0014

STATUS_BUSY = 1 << 0
STATUS_GRINDING = 1 << 1
STATUS_FOUND = 1 << 2
STATUS_EXHAUSTED = 1 << 3

ERROR_ILLEGAL_COMMAND = 1 << 0
ERROR_QUERY_RANGE = 1 << 1
ERROR_EXHAUSTED = 1 << 2

OP_NOP = 0x0
OP_OBSERVE_COMMITMENT = 0x1
OP_SAMPLE_CHALLENGE = 0x2
OP_GRIND = 0x3
OP_SAMPLE_QUERIES = 0x4
OP_RESET_TRANSCRIPT = 0x5


def split_commitment(value):
    return [(value >> (31 * i)) & 0x7FFFFFFF for i in range(RATE)]


class Engine:
    grind_first_pass = staticmethod(grind_first_pass)

    def __init__(self, tiles=16):
        self.tiles = tiles
        self.transcript = Transcript()
        self.reset_core()

    def reset_core(self):
        self.transcript.reset()
        self.status = 0
        self.error = 0
        self.grind_start = 0
        self.grind_nonce = 0

    # Register port
    def reg_read(self, addr):
        registers = {
            ADDR_ID: ID_VALUE,
            ADDR_CONFIG: (BASE_REVISION << 16) | (METAL_REVISION << 8) | (self.tiles & 0xFF),
            ADDR_STATUS: self.status,
            ADDR_ERROR: self.error,
            ADDR_GRIND_START: self.grind_start,
            ADDR_GRIND_NONCE: self.grind_nonce,
        }
        return registers.get(addr & 0xFFFC, 0)

    def reg_write(self, addr, data):
        addr &= 0xFFFC
        if addr == ADDR_ERROR:
            self.error &= ~data & 0x7
        elif addr == ADDR_GRIND_START:
            self.grind_start = data & 0xFFFFFFFF

    # Command stream
    def command(self, cmd, commitments=()):
        opcode = (cmd >> 12) & 0xF
        argument = cmd & 0xFFF
        transcript = self.transcript
        events = []

        if opcode == OP_NOP:
            pass

        elif opcode == OP_OBSERVE_COMMITMENT:
            source = iter(commitments)
            for _ in range(argument + 1):
                value = next(source, None)
                if value is None:
                    raise ValueError("commitment stream ended inside OBSERVE_COMMITMENT")
                transcript.observe_commitment(split_commitment(value))

        elif opcode == OP_SAMPLE_CHALLENGE:
            for _ in range(argument + 1):
                events.append(("chl", Transcript.challenge_bits(transcript.sample_challenge())))

        elif opcode == OP_GRIND:
            d = argument & 0x1F
            nonce = transcript.grind(d, self.grind_start) if self.grind_start < P else None
            self.status &= ~(STATUS_FOUND | STATUS_EXHAUSTED)
            if nonce is None:
                self.status |= STATUS_EXHAUSTED
                self.error |= ERROR_EXHAUSTED
            else:
                self.status |= STATUS_FOUND
                self.grind_nonce = nonce

        elif opcode == OP_SAMPLE_QUERIES:
            k = argument & 0x3F
            count = (argument >> 6) + 1
            if 1 <= k <= 30:
                for _ in range(count):
                    events.append(("qry", transcript.sample_query(k)))
            else:
                self.error |= ERROR_QUERY_RANGE

        elif opcode == OP_RESET_TRANSCRIPT:
            transcript.reset()

        else:
            self.error |= ERROR_ILLEGAL_COMMAND

        return events

# ==============================================================================
# Self test
# ==============================================================================


def _check(condition, label):
    if not condition:
        raise AssertionError(label)


def selftest():
    full, partial = round_constants()
    _check(len(full) == 8 and all(len(row) == 16 for row in full), "full constant shape")
    _check(len(partial) == 20, "partial constant count")
    _check(all(0 <= c < P for row in full for c in row) and all(0 <= c < P for c in partial),
           "constant range")
    _check(round_constants() == (full, partial), "constants stable")

    # Diagonal against its defining fractions
    for d, (numerator, denominator) in zip(INTERNAL_DIAGONAL, [
            (-2, 1), (1, 1), (2, 1), (1, 2), (3, 1), (4, 1), (-1, 2), (-3, 1),
            (-4, 1), (1, 256), (1, 8), (1, 1 << 24), (-1, 256), (-1, 8), (-1, 16), (-1, 1 << 24)]):
        _check(mul(d, denominator % P) == numerator % P, "internal diagonal entry")

    # External layer against the M4 definition
    x = [(i * 0x9E3779B1 + 7) % P for i in range(WIDTH)]
    y = [sum(M4[r][c] * x[4 * g + c] for c in range(4)) for g in range(4) for r in range(4)]
    sums = [sum(y[4 * g + j] for g in range(4)) for j in range(4)]
    _check(external_layer(x) == [(y[i] + sums[i % 4]) % P for i in range(WIDTH)], "external layer")
    _check(internal_layer(x) == [(INTERNAL_DIAGONAL[i] * x[i] + sum(x)) % P for i in range(WIDTH)],
           "internal layer")

    # Duplex and sample ordering
    transcript = Transcript()
    first = poseidon2([0] * WIDTH)
    _check([transcript.sample() for _ in range(8)] == first[7::-1], "first squeeze block")
    _check(transcript.sample() == poseidon2(first)[7], "ninth sample permutes")

    # Grind against the transcript
    transcript = Transcript()
    transcript.observe(5)
    job, k = transcript.job_state()
    winner = grind_first_pass(job, k, 4, 0, 4096)
    _check(winner is not None, "grind finds a nonce")
    _check(transcript.grind(4, 0) == winner, "grind matches first pass")
    reference = Transcript()
    reference.observe(5)
    reference.observe(winner)
    reference.sample()
    _check(reference.snapshot() == transcript.snapshot(), "grind transcript update")

    # Engine against the transcript
    engine = Engine()
    commitment = sum(((i * 0x1234567) & 0x7FFFFFFF) << (31 * i) for i in range(8))
    events = engine.command(0x1000, [commitment])
    events += engine.command(0x2002)
    events += engine.command(0x4000 | (2 << 6) | 20)
    reference = Transcript()
    reference.observe_commitment(split_commitment(commitment))
    expected = [("chl", Transcript.challenge_bits(reference.sample_challenge())) for _ in range(3)]
    expected += [("qry", reference.sample_query(20)) for _ in range(3)]
    _check(events == expected, "engine command stream")
    _check(engine.reg_read(ADDR_ID) == ID_VALUE and engine.reg_read(ADDR_CONFIG) == 0x00010010,
           "identity registers")
    engine.command(0x4000 | 31)
    engine.command(0xF000)
    _check(engine.reg_read(ADDR_ERROR) == ERROR_QUERY_RANGE | ERROR_ILLEGAL_COMMAND, "sticky errors")
    engine.reg_write(ADDR_ERROR, ERROR_QUERY_RANGE)
    _check(engine.reg_read(ADDR_ERROR) == ERROR_ILLEGAL_COMMAND, "write one to clear")
    return True


def main(argv):
    if len(argv) == 2 and argv[1] == "selftest":
        selftest()
        print("selftest passed")
        return 0
    if len(argv) == 2 and argv[1] == "constants":
        full, partial = round_constants()
        for r, row in enumerate(full):
            print(f"RC_FULL[{r}]   " + " ".join(f"{c:08x}" for c in row))
        print("RC_PARTIAL   " + " ".join(f"{c:08x}" for c in partial))
        return 0
    print("usage: fst_model.py selftest | constants", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
