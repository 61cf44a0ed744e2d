#!/usr/bin/env python3
# ==============================================================================
# gen_top_cases.py
# Scripts and expected streams for the top testbench
# ==============================================================================

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import fst_model as model  # noqa: E402

P = model.P
TILES = 16
SLOT_NONCES = TILES * 4
OUTPUT_DIR = os.path.join(ROOT, "tests", "cases")

# Run names in the order of the bench's run table
RUNS = ["workload", "duplex", "grind", "grind_drain", "queries", "regs",
        "reset_core", "reset_edge", "reset_crossing", "reset_cfg", "reset_both", "stalls"]

# ==============================================================================
# Script encoding
# ==============================================================================

OP_END = 0x00
OP_SEG = 0x01
OP_DRAIN = 0x02
OP_RD = 0x03
OP_WR = 0x04
OP_IDLE = 0x05
OP_STALL = 0x06
OP_MARK = 0x07
OP_FIG_NONCE = 0x08
OP_FIG_TIME = 0x09
OP_CORE_RESET = 0x0A
OP_CFG_RESET = 0x0B
OP_SKIP = 0x0C
OP_WAIT_PTR = 0x0D
OP_PORT_RESET = 0x0E
OP_CORE_SWEEP = 0x0F
OP_CFG_SWEEP = 0x10
OP_BOTH_RESET = 0x11
OP_CFG_EDGE = 0x13

STREAM_CMD = 0
STREAM_CMT = 1
STREAM_CHL = 2
STREAM_QRY = 3

ADDR_ID = model.ADDR_ID
ADDR_CONFIG = model.ADDR_CONFIG
ADDR_STATUS = model.ADDR_STATUS
ADDR_ERROR = model.ADDR_ERROR
ADDR_GRIND_START = model.ADDR_GRIND_START
ADDR_GRIND_NONCE = model.ADDR_GRIND_NONCE

# ==============================================================================
# Command words
# ==============================================================================


def nop(argument=0):
    return argument & 0xFFF


def observe(n):
    return 0x1000 | (n - 1)


def challenge(n):
    return 0x2000 | (n - 1)


def grind(d, reserved=0):
    return 0x3000 | ((reserved & 0x7F) << 5) | d


def queries(k, n):
    return 0x4000 | ((n - 1) << 6) | (k & 0x3F)


def reset_transcript(argument=0):
    return 0x5000 | (argument & 0xFFF)


def commitment(words):
    return sum((w & 0x7FFFFFFF) << (31 * i) for i, w in enumerate(words))


def random_commitment(rng, wide=False):
    if wide:
        return commitment([rng.choice([rng.randrange(P), rng.randrange(P, 1 << 31), P - 1, P, 0x7FFFFFFF, 0])
                           for _ in range(8)])
    return commitment([rng.randrange(1 << 31) for _ in range(8)])

# ==============================================================================
# Grind search
# ==============================================================================


def find_start(transcript, d, distance, base, limit=200000):
    """Start whose lowest passing nonce lies exactly distance nonces above it."""
    job, k = transcript.job_state()
    last_pass = base - 1
    for nonce in range(base, min(base + limit, P)):
        if model.leading_zero_pass(model.tested_word(job, k, nonce), d):
            if nonce - distance > last_pass:
                return nonce - distance, nonce
            last_pass = nonce
    raise RuntimeError(f"no gap of {distance} at d = {d} from {base:#x}")


def place_winner(transcript, tile, slot, rng, d=None, pair=False, limit=60000):
    """Start and difficulty whose lowest passing nonce is tested by one tile in one slot.

    Slot m of tile t tests s + TILES * m + t, so the winner lies exactly that far above
    the start and every nonce below it fails. With pair set, a row A winner also has a
    passing nonce in row B of the same slot, which row A must beat."""
    distance = TILES * slot + tile
    if d is None:
        d = max(2, distance.bit_length() - 1)
    job, k = transcript.job_state()
    base = rng.randrange(P - limit - 2 * SLOT_NONCES)
    last_pass = base - 1
    for nonce in range(base, base + limit):
        if not model.leading_zero_pass(model.tested_word(job, k, nonce), d):
            continue
        start = nonce - distance
        if start > last_pass:
            if not pair or tile >= TILES // 2:
                return start, nonce, d
            row_b = start + TILES * slot + TILES // 2
            if any(model.leading_zero_pass(model.tested_word(job, k, n), d)
                   for n in range(row_b, row_b + TILES // 2)):
                return start, nonce, d
        last_pass = nonce
    raise RuntimeError(f"no start for tile {tile} slot {slot} at d = {d}")


def first_pass(transcript, d, start, limit):
    job, k = transcript.job_state()
    return model.grind_first_pass(job, k, d, start, limit)


def after_grind(transcript, d, start):
    copy = model.Transcript()
    copy.state = list(transcript.state)
    copy.input_buffer = list(transcript.input_buffer)
    copy.output_buffer = list(transcript.output_buffer)
    return copy, copy.grind(d, start)

# ==============================================================================
# Tested words at the pass limit
# ==============================================================================

# A grind decided by a tested word within LIMIT_SPAN of its pass limit
# 2^(31-d) shows a word that is a few units off. The job state is the one
# after a transcript reset and the commitment drawn from LIMIT_SEED. About one
# nonce in two million comes that close, so the cases were found once with
# --search-limits, which scans in bulk, from nonces 123456789 and 1123456789.
LIMIT_SEED = 4242
LIMIT_SPAN = 16
LIMIT_TILE = 11
LIMIT_CASES = [
    (1127760646, 12),    # word 2^19 - 16
    (1124354992, 9),     # word 2^22 + 12
    (129729634, 22),     # word 2^9 - 6
    (1131104434, 5),     # word 2^26 + 4
]


def limit_commitment():
    return random_commitment(random.Random(LIMIT_SEED))


def limit_job():
    transcript = model.Transcript()
    transcript.observe_commitment(model.split_commitment(limit_commitment()))
    return transcript.job_state()


def near_limits(word):
    """Limits within LIMIT_SPAN of a word: 0, p, or 2^(31-d) for d = 1 to 26."""
    near = []
    if word < LIMIT_SPAN:
        near.append(("zero", None))
    if word >= P - LIMIT_SPAN:
        near.append(("prime", None))
    for d in range(1, 27):
        limit = 1 << (31 - d)
        if limit - LIMIT_SPAN <= word < limit + LIMIT_SPAN:
            near.append(("below" if word < limit else "above", d))
    return near


def tested_words(job, k, nonces):
    """Lane 7 of Poseidon2 for many nonces at once, as model.tested_word."""
    import numpy as np

    prime = np.uint64(P)
    full, partial = model.round_constants()
    diagonal = np.array(model.INTERNAL_DIAGONAL, dtype=np.uint64).reshape(16, 1)

    def external(x):
        y = np.empty_like(x)
        for g in range(0, 16, 4):
            a, b, c, d = x[g], x[g + 1], x[g + 2], x[g + 3]
            y[g] = 5 * a + 7 * b + c + 3 * d
            y[g + 1] = 4 * a + 6 * b + c + d
            y[g + 2] = a + 3 * b + 5 * c + 7 * d
            y[g + 3] = a + b + 4 * c + 6 * d
        sums = y[0:4] + y[4:8] + y[8:12] + y[12:16]
        for g in range(0, 16, 4):
            y[g:g + 4] += sums
        return y % prime

    def full_round(x, constants):
        x = (x + np.array(constants, dtype=np.uint64).reshape(16, 1)) % prime
        return external(x * x % prime * x % prime)

    x = np.empty((16, nonces.size), dtype=np.uint64)
    for lane in range(16):
        x[lane] = job[lane]
    x[k] = nonces
    x = external(x)
    for r in range(4):
        x = full_round(x, full[r])
    for constant in partial:
        value = (x[0] + np.uint64(constant)) % prime
        x[0] = value * value % prime * value % prime
        x = (diagonal * x + x.sum(axis=0)) % prime
    for r in range(4, 8):
        x = full_round(x, full[r])
    return x[7]


def search_limits(base, span):
    """Print every nonce in [base, base + span) whose tested word lies near a limit."""
    import numpy as np

    job, k = limit_job()
    chunk = 1 << 13
    for first in range(base, base + span, chunk):
        nonces = np.arange(first, min(first + chunk, base + span), dtype=np.uint64)
        words = tested_words(job, k, nonces)
        near = (words < LIMIT_SPAN) | (words >= P - LIMIT_SPAN)
        for d in range(1, 27):
            limit = 1 << (31 - d)
            near |= (words >= limit - LIMIT_SPAN) & (words < limit + LIMIT_SPAN)
        for index in np.nonzero(near)[0]:
            nonce, word = int(nonces[index]), int(words[index])
            assert model.tested_word(job, k, nonce) == word
            print(f"nonce {nonce}  word {word}  {near_limits(word)}", flush=True)


def limit_grinds(r):
    """Grinds from a fixed job state, each decided near a limit in LIMIT_TILE.

    Every nonce of the slot below LIMIT_TILE fails, so a word below its limit
    wins at once, and one above it loses to a winner at most eight slots on."""
    for nonce, d in LIMIT_CASES:
        r.run([reset_transcript(), (observe(1), [limit_commitment()])])
        job, k = r.transcript.job_state()
        word = model.tested_word(job, k, nonce)
        assert any(kind in ("zero", "prime") or near == d for kind, near in near_limits(word)), nonce
        start = nonce - LIMIT_TILE
        winner = first_pass(r.transcript, d, start, 8 * SLOT_NONCES + LIMIT_TILE + 1)
        assert winner is not None and winner >= nonce, nonce
        assert (winner == nonce) == model.leading_zero_pass(word, d), nonce
        r.wr(ADDR_GRIND_START, start)
        r.run([grind(d), challenge(1)])
        assert r.engine.grind_nonce == winner
        r.rd(ADDR_GRIND_NONCE)
        r.rd(ADDR_STATUS)

# ==============================================================================
# Case store
# ==============================================================================


class Store:
    def __init__(self):
        self.script = []
        self.cmd = []
        self.cmt = []
        self.chl = []
        self.qry = []
        self.index = {}

    def write(self):
        os.makedirs(OUTPUT_DIR, exist_ok=True)
        header = "// Generated by tests/gen_top_cases.py from model/fst_model.py; do not edit.\n"
        tables = [
            ("top_script.mem", self.script, 32, "script records: op, a, b, c"),
            ("top_cmd.mem", self.cmd, 4, "command words in stream order"),
            ("top_cmt.mem", self.cmt, 62, "commitments in stream order"),
            ("top_chl.mem", self.chl, 31, "expected challenges in stream order"),
            ("top_qry.mem", self.qry, 8, "expected query indices in stream order"),
        ]
        for name, rows, digits, label in tables:
            with open(os.path.join(OUTPUT_DIR, name), "w") as f:
                f.write(header)
                f.write(f"// {label}, {len(rows)} rows\n")
                for value in rows:
                    f.write(f"{value:0{digits}x}\n")
        with open(os.path.join(OUTPUT_DIR, "top_index.mem"), "w") as f:
            f.write(header)
            f.write("// per run: script start, watchdog in core cycles; last row: table sizes\n")
            for name in RUNS:
                start, watchdog = self.index[name]
                f.write(f"{start:08x}{watchdog:08x}  // {name}\n")
            sizes = [len(self.script), len(self.cmd), len(self.cmt), len(self.chl), len(self.qry)]
            f.write("".join(f"{s:08x}" for s in sizes[:2]) + "\n")
            f.write("".join(f"{s:08x}" for s in sizes[2:4]) + "\n")
            f.write(f"{sizes[4]:08x}{0xC0DEC0DE:08x}\n")


class Run:
    """One bench run: mirrors every step of the script on the model."""

    def __init__(self, store, name, seed, watchdog):
        self.store = store
        self.name = name
        self.engine = model.Engine(tiles=TILES)
        self.rng = random.Random(seed)
        self.place_rng = random.Random(seed + 5000)
        self.start = len(store.script)
        store.index[name] = (self.start, watchdog)
        self.skip()

    @property
    def transcript(self):
        return self.engine.transcript

    def op(self, code, a=0, b=0, c=0, flags=0):
        word = ((flags & 0xFF) << 8) | code
        self.store.script.append((word << 96) | ((a & 0xFFFFFFFF) << 64) | ((b & 0xFFFFFFFF) << 32)
                                 | (c & 0xFFFFFFFF))

    def end(self):
        self.op(OP_END)

    # Streams
    def seg(self, items, model_on=True):
        store = self.store
        chl0, qry0, cmt0 = len(store.chl), len(store.qry), len(store.cmt)
        for item in items:
            word, cmts = item if isinstance(item, tuple) else (item, [])
            store.cmd.append(word)
            store.cmt.extend(cmts)
            if model_on:
                for kind, value in self.engine.command(word, cmts):
                    (store.chl if kind == "chl" else store.qry).append(value)
        nchl, nqry = len(store.chl) - chl0, len(store.qry) - qry0
        self.op(OP_SEG, len(items), len(store.cmt) - cmt0, (nchl << 16) | nqry)
        return nchl, nqry

    def drain(self, timeout=40000):
        self.op(OP_DRAIN, timeout)

    def run(self, items, timeout=40000):
        result = self.seg(items)
        self.drain(timeout)
        return result

    def skip(self):
        s = self.store
        self.op(OP_SKIP, len(s.cmd), len(s.cmt), (len(s.chl) << 16) | len(s.qry))

    # Registers
    def rd(self, addr, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.engine.reg_read(addr)
        self.op(OP_RD, addr, expected, mask)

    def wr(self, addr, data):
        self.engine.reg_write(addr, data)
        self.op(OP_WR, addr, data)

    def check_registers(self):
        for addr in (ADDR_STATUS, ADDR_ERROR, ADDR_GRIND_START, ADDR_GRIND_NONCE):
            self.rd(addr)

    def clear_errors(self):
        self.wr(ADDR_ERROR, 0xFFFFFFFF)

    # Timing and stalls
    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def stall(self, cmd=100, cmt=100, chl=100, qry=100, reg_gap=0, withdraw=0):
        self.op(OP_STALL, (cmd << 8) | cmt, (chl << 8) | qry, (withdraw << 16) | reg_gap)

    def wait_ptr(self, stream, count):
        """Wait until count more items of a stream have been transferred."""
        s = self.store
        base = {STREAM_CMD: len(s.cmd), STREAM_CMT: len(s.cmt),
                STREAM_CHL: len(s.chl), STREAM_QRY: len(s.qry)}[stream]
        self.op(OP_WAIT_PTR, stream, base + count)

    # Resets
    def core_reset(self, cycles=32, before_ps=0, expect_command=False):
        self.engine.reset_core()
        self.op(OP_CORE_RESET, cycles, before_ps, flags=1 if expect_command else 0)
        self.skip()

    def cfg_reset(self, cycles=4, offset_ps=200):
        self.op(OP_CFG_RESET, cycles, offset_ps)

    def mid_grind_status(self):
        return model.STATUS_BUSY | model.STATUS_GRINDING | self.engine.status

    def targeted_grind(self, tile, slot, pair=False):
        """Grind whose winner lies in one tile and slot, followed by a check of the transcript."""
        start, winner, d = place_winner(self.transcript, tile, slot, self.place_rng, pair=pair)
        self.wr(ADDR_GRIND_START, start)
        self.run([grind(d, self.place_rng.randrange(128)), challenge(1)])
        assert self.engine.grind_nonce == winner
        self.rd(ADDR_GRIND_NONCE)
        self.rd(ADDR_STATUS)
        return winner

# ==============================================================================
# Runs
# ==============================================================================


def run_workload(store):
    r = Run(store, "workload", 101, 80000)
    rng = r.rng
    r.stall()
    r.run([(observe(2), [random_commitment(rng), random_commitment(rng)])])

    # Same slot position in both grinds, so the difference is whole batches
    distance1 = 2 * SLOT_NONCES + 37
    distance2 = distance1 + 24 * SLOT_NONCES
    start1, winner1 = find_start(r.transcript, 8, distance1, rng.randrange(1 << 20, P >> 1))
    r.wr(ADDR_GRIND_START, start1)
    r.run([grind(8)])
    r.op(OP_MARK, 0)
    assert r.engine.grind_nonce == winner1
    r.rd(ADDR_GRIND_NONCE)
    r.rd(ADDR_STATUS)

    start2, winner2 = find_start(r.transcript, 11, distance2, rng.randrange(P >> 1, P - (1 << 20)))
    r.wr(ADDR_GRIND_START, start2)
    r.run([grind(11)])
    r.op(OP_MARK, 1, flags=1)
    assert r.engine.grind_nonce == winner2
    r.op(OP_FIG_NONCE, distance1 + 1, distance2 + 1)

    # Idle window for the idle power
    r.op(OP_FIG_TIME, 0)
    r.idle(4000)
    r.op(OP_FIG_TIME, 1)

    r.check_registers()
    r.run([challenge(2)])
    r.rd(ADDR_ERROR, 0)
    r.end()


def run_duplex(store):
    r = Run(store, "duplex", 202, 100000)
    rng = r.rng
    r.stall(cmd=70, cmt=70, chl=60, qry=60, reg_gap=2)

    # First sample right after reset, as a challenge and as a query
    r.core_reset(32, expect_command=True)
    r.run([challenge(1)])
    r.core_reset(32, expect_command=True)
    r.run([queries(20, 1)])
    r.core_reset(32, expect_command=True)

    # 8, 9 and 100 samples in a row
    r.run([challenge(2)])
    r.run([reset_transcript()])
    r.run([queries(24, 9)])
    r.run([reset_transcript(0xABC)])
    r.run([challenge(25)])
    r.run([queries(16, 64), queries(12, 36)])

    # Three challenges after one commitment
    r.run([(observe(1), [random_commitment(rng)]), challenge(3)])

    # Observe clears the output buffer, words at or above p are reduced
    r.run([challenge(1), (observe(1), [commitment([P, P + 1, 0x7FFFFFFF, P - 1, 0, 1, P + 12345, 0x7F000000])]),
           challenge(1)])
    r.run([(observe(3), [random_commitment(rng, True) for _ in range(3)]), queries(7, 5), challenge(2)])
    r.run([(observe(2), [random_commitment(rng, True) for _ in range(2)]),
           (observe(1), [random_commitment(rng)]), challenge(1)])

    # A grind followed by 40 query indices
    start, winner = find_start(r.transcript, 5, 20, rng.randrange(P - (1 << 24)))
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(5), queries(20, 40)])
    r.rd(ADDR_GRIND_NONCE, winner)
    r.rd(ADDR_STATUS)
    r.run([challenge(2), queries(3, 4)])
    r.rd(ADDR_ERROR, 0)
    r.end()


def run_grind(store):
    r = Run(store, "grind", 303, 160000)
    rng = r.rng
    r.stall(cmd=80, cmt=80, chl=70, qry=70, reg_gap=1)
    r.run([(observe(1), [random_commitment(rng)])])

    # Known lowest nonce, reserved argument bits set
    start, winner = find_start(r.transcript, 7, 3 * SLOT_NONCES + 21, rng.randrange(1 << 30))
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(7, 0x55)])
    assert r.engine.grind_nonce == winner
    r.check_registers()
    r.run([challenge(1)])

    # Difficulty 0 passes the start itself; a grind followed at once by a challenge
    start = rng.randrange(P)
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(0), challenge(2)])
    assert r.engine.grind_nonce == start
    r.check_registers()
    start, winner = find_start(r.transcript, 6, 90, rng.randrange(P >> 1))
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(6), challenge(1), queries(10, 3)])
    r.check_registers()

    # Start at or above p ends at once as exhausted
    for start in (P, 0xFFFFFFFF):
        r.wr(ADDR_GRIND_START, start)
        r.run([grind(3)], timeout=64)
        r.check_registers()
        r.run([challenge(1)])
        r.clear_errors()
        r.rd(ADDR_ERROR)

    # Start near p with no passing nonce below p
    start = P - 45
    assert first_pass(r.transcript, 14, start, 100) is None
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(14)])
    r.check_registers()
    r.run([challenge(1)])
    r.clear_errors()

    # Winner just below p, in a slot whose upper nonces lie at or above p
    job, k = r.transcript.job_state()
    words = {n: model.tested_word(job, k, n) for n in range(P - SLOT_NONCES, P)}
    best = None
    for d in range(12, 0, -1):
        passing = [n for n in words if model.leading_zero_pass(words[n], d)]
        if passing and max(passing) >= P - TILES:
            high = max(passing)
            lower = [n for n in passing if n < high]
            best = (d, (max(lower) + 1) if lower else P - SLOT_NONCES, high)
            break
    assert best is not None
    d, start, high = best
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(d)])
    assert r.engine.grind_nonce == high
    r.check_registers()
    r.run([challenge(1)])

    # GRIND_START written during a grind applies to the next one
    start1, winner1 = find_start(r.transcript, 10, 6 * SLOT_NONCES + 5, rng.randrange(P >> 1))
    r.wr(ADDR_GRIND_START, start1)
    status_during = r.mid_grind_status()
    r.seg([grind(10)])
    r.idle(400)
    start2, winner2 = find_start(r.transcript, 5, 40, rng.randrange(P >> 1))
    r.wr(ADDR_GRIND_START, start2)
    r.rd(ADDR_GRIND_START, start2)
    r.rd(ADDR_STATUS, status_during)
    r.drain()
    assert r.engine.grind_nonce == winner1
    r.check_registers()
    r.run([grind(5)])
    assert r.engine.grind_nonce == winner2
    r.check_registers()
    r.run([challenge(2)])

    # Winner in every tile, in each context and in a later batch; a mutation in a tile changes
    # almost every word it tests, so only a winner of its own shows it
    for tile in range(TILES):
        r.targeted_grind(tile, tile % 4, pair=tile % 2 == 0)
    for tile in range(TILES):
        r.targeted_grind(tile, (tile + 1) % 4 + 4 * (tile % 2))

    # Last slot with passing words at nonces at or above p
    near_prime_grinds(r)
    r.run([challenge(1)])

    # Deciding words a few units from the pass limit
    limit_grinds(r)
    r.end()


def near_prime_grinds(r, limit=6):
    """Starts just below p whose slot puts tiles on nonces p, p + 1, ...

    A nonce n >= p is tested as n - p, so these tiles see passing words, which must never
    count. A new commitment changes the words until most tiles have been covered."""
    covered = set()
    grinds = 0
    while grinds < limit and len(covered) < TILES - 3:
        job, k = r.transcript.job_state()
        below = {j: model.tested_word(job, k, P - j) for j in range(1, TILES)}
        wrapped = [model.tested_word(job, k, n) for n in range(TILES)]
        best = None
        for j in range(1, TILES):
            for d in (1, 2, 3):
                if any(model.leading_zero_pass(below[i], d) for i in range(1, j + 1)):
                    continue
                tiles = {t for t in range(j, TILES) if model.leading_zero_pass(wrapped[t - j], d)}
                if best is None or len(tiles - covered) > len(best[2] - covered):
                    best = (j, d, tiles)
        if best is None or len(best[2] - covered) < 2:
            r.run([(observe(1), [random_commitment(r.place_rng)])])
            continue
        j, d, tiles = best
        covered |= tiles
        grinds += 1
        r.wr(ADDR_GRIND_START, P - j)
        r.run([grind(d)])
        assert r.engine.status & model.STATUS_EXHAUSTED
        r.check_registers()
        r.clear_errors()
    assert len(covered) >= TILES - 3, f"only tiles {sorted(covered)} see passing words above p"


def run_grind_drain(store):
    r = Run(store, "grind_drain", 404, 80000)
    rng = r.rng
    r.stall(cmd=100, cmt=100, chl=80, qry=80, reg_gap=0)
    r.run([(observe(1), [random_commitment(rng)])])

    # The first grind is decided early in a batch while later slots of it still pass;
    # the second grind from the same start must report its own, later winner.
    pairs = 0
    while pairs < 4:
        d_first = [0, 1, 2, 3][pairs]
        start = rng.randrange(P - (1 << 22))
        after, winner1 = after_grind(r.transcript, d_first, start)
        if winner1 - start > TILES:
            continue
        d_second = 7 + pairs
        winner2 = first_pass(after, d_second, start, 3000)
        if winner2 is None or winner2 - start < SLOT_NONCES + 8 or winner2 - start > 10 * SLOT_NONCES:
            continue
        r.wr(ADDR_GRIND_START, start)
        r.run([grind(d_first), grind(d_second)])
        assert r.engine.grind_nonce == winner2
        r.check_registers()
        r.run([challenge(1)])
        pairs += 1

    # Second grind decided earlier than the first
    start, winner1 = find_start(r.transcript, 9, 2 * SLOT_NONCES + 3, rng.randrange(P >> 1))
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(9), grind(0), challenge(1)])
    assert r.engine.grind_nonce == start
    r.check_registers()

    # Back-to-back grinds, the first decided in row B; the second one's start is written
    # while the first runs and its winner is placed in a tile of its own
    for pair in range(TILES // 2):
        first_tile = TILES // 2 + pair
        start1, winner1, d1 = place_winner(r.transcript, first_tile, (first_tile + 3) % 4, r.place_rng)
        r.wr(ADDR_GRIND_START, start1)
        r.seg([grind(d1)])
        assert r.engine.grind_nonce == winner1
        r.idle(120)
        second_tile = (pair * 3) % (TILES // 2)
        start2, winner2, d2 = place_winner(r.transcript, second_tile, (second_tile + 3) % 4, r.place_rng)
        r.wr(ADDR_GRIND_START, start2)
        r.seg([grind(d2), challenge(1)])
        r.drain()
        assert r.engine.grind_nonce == winner2
        r.rd(ADDR_GRIND_NONCE)
        r.rd(ADDR_STATUS)
    r.end()


def run_queries(store):
    r = Run(store, "queries", 505, 90000)
    rng = r.rng
    r.stall(cmd=80, cmt=80, chl=70, qry=70, reg_gap=1)

    # Low k, no rejection
    r.run([(observe(1), [random_commitment(rng)]), queries(1, 16), queries(24, 12)])

    # k = 25 to 30, from states where a rejection is seen
    for k, n in ((25, 40), (26, 24), (27, 16), (28, 12), (29, 10), (30, 64)):
        for _ in range(4000):
            value = random_commitment(rng)
            probe = model.Transcript()
            probe.state = list(r.transcript.state)
            probe.observe_commitment(model.split_commitment(value))
            words = []
            for _ in range(n):
                while True:
                    w = probe.sample()
                    words.append(w)
                    if w < ((P >> k) << k):
                        break
            if len(words) > n:
                break
        else:
            raise RuntimeError(f"no rejection found for k = {k}")
        r.run([(observe(1), [value]), queries(k, n)])

    # k outside 1 to 30: error within a bounded time, nothing squeezed
    for k in (0, 31, 32, 63):
        r.run([queries(k, 5)], timeout=32)
        r.rd(ADDR_ERROR)
        r.run([challenge(1)])
        r.clear_errors()
        r.rd(ADDR_ERROR)
    r.run([queries(0, 1), queries(30, 2), queries(31, 64), challenge(1)])
    r.rd(ADDR_ERROR)
    r.wr(ADDR_ERROR, model.ERROR_QUERY_RANGE)
    r.check_registers()
    r.end()


def run_regs(store):
    r = Run(store, "regs", 606, 30000)
    rng = r.rng
    r.stall(reg_gap=0)

    # Reset values
    for addr in (ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERROR, ADDR_GRIND_START, ADDR_GRIND_NONCE):
        r.rd(addr)

    # Read-only registers ignore writes
    for addr in (ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_GRIND_NONCE):
        r.wr(addr, rng.randrange(1 << 32))
        r.rd(addr)

    # CONFIG under writes
    # Every write acknowledge returns read data 0, which the bench checks.
    # No value is drawn from rng, so the later records keep their values.
    config = r.engine.reg_read(ADDR_CONFIG)
    for value in (0x00000000, 0xFFFFFFFF, config ^ 0xFFFFFFFF, config):
        r.rd(ADDR_ID)
        r.rd(ADDR_CONFIG)
        r.wr(ADDR_CONFIG, value)
        r.rd(ADDR_CONFIG)

    # GRIND_START holds all 32 bits
    for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x80000000, 1, 0):
        r.wr(ADDR_GRIND_START, value)
        r.rd(ADDR_GRIND_START)

    # Address bits [1:0] are ignored
    for offset in (1, 2, 3):
        r.rd(ADDR_ID + offset)
        r.rd(ADDR_CONFIG + offset)
    r.wr(ADDR_GRIND_START + 3, 0x13579BDF)
    r.rd(ADDR_GRIND_START + 2)

    # Unmapped addresses read 0 and ignore writes
    for addr in (0x0018, 0x001C, 0x0020, 0x0040, 0x0100, 0x1010, 0x8000, 0x8010, 0xFFFC, 0xFFFF):
        r.wr(addr, rng.randrange(1 << 32))
        r.rd(addr)
    r.check_registers()

    # ERROR is write-one-to-clear
    r.wr(ADDR_GRIND_START, P)
    r.run([0x6000, grind(2), 0xF123, queries(0, 1)])
    r.rd(ADDR_ERROR)
    r.rd(ADDR_STATUS)
    r.wr(ADDR_ERROR, 0)
    r.rd(ADDR_ERROR)
    r.wr(ADDR_ERROR, 0xFFFFFFF8)
    r.rd(ADDR_ERROR)
    r.wr(ADDR_ERROR, model.ERROR_QUERY_RANGE)
    r.rd(ADDR_ERROR)
    r.wr(ADDR_ERROR, model.ERROR_ILLEGAL_COMMAND | model.ERROR_EXHAUSTED)
    r.rd(ADDR_ERROR)
    for opcode in range(6, 16):
        r.run([(opcode << 12) | rng.randrange(1 << 12)])
        r.rd(ADDR_ERROR)
        r.wr(ADDR_ERROR, model.ERROR_ILLEGAL_COMMAND)
    r.run([nop(0xFFF), reset_transcript(0x123), nop(1)])
    r.rd(ADDR_ERROR, 0)

    # GRIND_NONCE and STATUS after a grind
    start = rng.randrange(P)
    r.wr(ADDR_GRIND_START, start)
    r.run([grind(0)])
    r.check_registers()

    # Back-to-back accesses, then random gaps between request and acknowledge
    for gap in (0, 6):
        r.stall(reg_gap=gap)
        for _ in range(24):
            choice = rng.randrange(4)
            if choice == 0:
                r.wr(ADDR_GRIND_START, rng.randrange(1 << 32))
            elif choice == 1:
                r.rd(ADDR_GRIND_START)
            elif choice == 2:
                r.rd(rng.choice([ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERROR, ADDR_GRIND_NONCE]))
            else:
                r.rd(rng.randrange(0x18, 0x10000) & 0xFFFC)
    r.stall(reg_gap=0)

    # Register traffic while commands run
    r.seg([(observe(1), [random_commitment(rng)]), challenge(3)])
    for _ in range(6):
        r.rd(ADDR_ID)
        r.rd(ADDR_GRIND_START)
    r.drain()
    r.check_registers()
    r.end()


def random_items(r, count, grind_ok=True):
    """Mixed command items for the model, cheap enough to compute."""
    rng = r.rng
    items = []
    for _ in range(count):
        choice = rng.randrange(12)
        if choice < 3:
            n = rng.randrange(1, 4)
            items.append((observe(n), [random_commitment(rng, rng.random() < 0.3) for _ in range(n)]))
        elif choice < 6:
            items.append(challenge(rng.randrange(1, 5)))
        elif choice < 8:
            k = rng.choice([1, 2, 5, 9, 13, 17, 20, 24, 25, 27, 29, 30])
            items.append(queries(k, rng.randrange(1, 9)))
        elif choice == 8 and grind_ok:
            items.append(grind(rng.randrange(0, 5), rng.randrange(128)))
        elif choice == 9:
            items.append(nop(rng.randrange(1 << 12)))
        elif choice == 10:
            items.append(reset_transcript(rng.randrange(1 << 12)))
        else:
            items.append(rng.choice([queries(0, 2), queries(31, 1), (rng.randrange(6, 16) << 12)]))
    return items


def run_reset_core(store):
    r = Run(store, "reset_core", 707, 120000)
    rng = r.rng
    r.stall(cmd=80, cmt=80, chl=70, qry=70, reg_gap=1)

    # Mid-grind reset, then at once a grind with a known lowest nonce
    zero = model.Transcript()
    for d in range(5, 12):
        winner = first_pass(zero, d, 0, 2000)
        if winner is not None and SLOT_NONCES <= winner <= 12 * SLOT_NONCES:
            known_d = d
            break
    else:
        raise RuntimeError("no known winner from the reset state")
    for delay in (1500, 700, 780, 830, 900):
        r.wr(ADDR_GRIND_START, rng.randrange(P >> 1))
        r.run([(observe(1), [random_commitment(rng)])])
        if delay == 1500:
            r.seg([grind(31)], model_on=False)
            r.idle(delay)
            r.rd(ADDR_STATUS, r.mid_grind_status())
        else:
            # Early winners are still in the chains when the reset hits
            r.seg([grind(1)], model_on=False)
            r.idle(delay)
        r.core_reset(32, expect_command=True)
        r.run([grind(known_d)])
        assert r.engine.grind_nonce == winner
        r.check_registers()
        r.run([challenge(1)])

    # Resets at other points of a grind, each followed by winners in high tiles first
    order = [15, 11, 8, 14, 10, 13, 9, 12, 3, 6, 1, 4, 7, 2, 5, 0]
    for number, delay in enumerate((30, 250, 745, 770, 1470)):
        r.wr(ADDR_GRIND_START, r.place_rng.randrange(P >> 1))
        r.run([(observe(1), [random_commitment(r.place_rng)])])
        r.seg([grind(31 if number % 2 == 0 else 1)], model_on=False)
        r.idle(delay)
        r.core_reset(32)
        for tile in order[number * 3:number * 3 + (4 if number == 4 else 3)]:
            r.targeted_grind(tile, (tile + 2) % 4)

    # Reset during challenges, queries and commitments
    r.seg([(observe(1), [random_commitment(rng)]), challenge(20)])
    r.wait_ptr(STREAM_CHL, -15)
    r.core_reset(32, expect_command=True)
    r.run([challenge(2)])
    r.seg([queries(28, 40)])
    r.wait_ptr(STREAM_QRY, -30)
    r.core_reset(32)
    r.rd(ADDR_ERROR, 0)
    r.run([queries(28, 3)])
    r.seg([(observe(6), [random_commitment(rng) for _ in range(6)]), challenge(1)])
    r.wait_ptr(STREAM_CMT, -3)
    r.core_reset(32, expect_command=True)
    r.run([challenge(1)])

    # Random start states
    for _ in range(5):
        r.wr(ADDR_GRIND_START, rng.randrange(P))
        r.seg(random_items(r, 6))
        r.idle(rng.randrange(50, 2500))
        r.core_reset(32 + rng.randrange(3), before_ps=rng.choice([0, 60, 250]))
        r.check_registers()
        r.run(random_items(r, 3, grind_ok=False))
        r.rd(ADDR_ERROR)
        r.clear_errors()

    # A register read in the first cycle after the reset
    r.wr(ADDR_GRIND_START, 0x2468ACE0)
    r.core_reset(32)
    r.rd(ADDR_GRIND_START)
    r.rd(ADDR_ID)
    r.end()


def run_reset_edge(store):
    r = Run(store, "reset_edge", 808, 40000)
    rng = r.rng
    r.stall(cmd=100, cmt=100, chl=100, qry=100, reg_gap=0)

    # Each port with valid and ready high at the edge after the reset falls
    cases = [(STREAM_CMD, 50), (STREAM_CMT, 120), (STREAM_CHL, 200), (STREAM_QRY, 300),
             (STREAM_CMD, 300), (STREAM_CMT, 50), (STREAM_CHL, 120), (STREAM_QRY, 200)]
    for port, before_ps in cases:
        r.run([(observe(1), [random_commitment(rng)])])
        if port == STREAM_CMD:
            r.seg([challenge(2)])
        elif port == STREAM_CMT:
            r.seg([(observe(3), [random_commitment(rng) for _ in range(3)]), challenge(1)])
        elif port == STREAM_CHL:
            r.seg([challenge(3)])
        else:
            r.seg([queries(15, 6)])
        r.engine.reset_core()
        r.op(OP_PORT_RESET, port, before_ps, 32)
        r.skip()
        r.check_registers()
        r.run([challenge(1), queries(9, 2)])

    # Register port: cfg reset just before an edge with the request and acknowledge high
    for before_ps in (50, 130, 220, 300):
        r.wr(ADDR_GRIND_START, rng.randrange(1 << 32))
        r.op(OP_CFG_EDGE, ADDR_GRIND_START, r.engine.reg_read(ADDR_GRIND_START), before_ps)
        r.rd(ADDR_GRIND_START)
    r.end()


def run_reset_crossing(store):
    r = Run(store, "reset_crossing", 909, 50000)
    rng = r.rng
    r.stall(reg_gap=0)

    # Core reset alone in each core cycle of a read and of a write
    before = 0x1234ABCD
    written = 0x0F0E0D0C
    r.op(OP_CORE_SWEEP, ADDR_GRIND_START, before, written, flags=0)
    r.engine.reset_core()
    r.op(OP_CORE_SWEEP, ADDR_GRIND_START, before, written, flags=1)
    r.engine.reset_core()
    r.check_registers()

    # Cfg reset alone in each cfg cycle of a read and of a write, request held through it
    r.wr(ADDR_GRIND_START, 0x600DF00D)
    r.op(OP_CFG_SWEEP, ADDR_GRIND_START, 0x600DF00D, 0x600DF00D, flags=2)
    r.op(OP_CFG_SWEEP, ADDR_GRIND_START, 0x600DF00D, 0x3C3C3C3C, flags=3)
    r.engine.reg_write(ADDR_GRIND_START, 0x3C3C3C3C)
    r.rd(ADDR_GRIND_START)
    r.run([(observe(1), [random_commitment(rng)]), challenge(1)])
    r.check_registers()
    r.end()


def run_reset_cfg(store):
    r = Run(store, "reset_cfg", 1010, 45000)
    rng = r.rng
    r.stall(reg_gap=0)
    r.run([(observe(1), [random_commitment(rng)])])

    # A long grind runs while the register port is reset again and again
    start, winner = find_start(r.transcript, 12, 18 * SLOT_NONCES + 9, rng.randrange(P >> 1))
    r.wr(ADDR_GRIND_START, start)
    status_during = r.mid_grind_status()
    r.seg([grind(12)])
    r.idle(200)
    r.rd(ADDR_STATUS, status_during)
    marker = 0x51DE5EED
    r.wr(ADDR_GRIND_START, marker)
    r.op(OP_CFG_SWEEP, ADDR_GRIND_START, marker, marker, flags=0)
    r.op(OP_CFG_SWEEP, ADDR_GRIND_START, marker, marker ^ 0xFFFF, flags=1)
    r.engine.reg_write(ADDR_GRIND_START, marker ^ 0xFFFF)
    r.cfg_reset(4, 700)
    r.rd(ADDR_GRIND_START)
    r.cfg_reset(5, 2900)
    r.rd(ADDR_STATUS, status_during)
    r.drain()
    assert r.engine.grind_nonce == winner
    r.check_registers()
    r.run([challenge(2)])
    r.end()


def run_reset_both(store):
    r = Run(store, "reset_both", 1111, 120000)
    rng = r.rng
    r.stall(cmd=90, cmt=90, chl=80, qry=80, reg_gap=0)

    # Both resets at once in each core cycle of a register access, from a random state
    # Flags: bit 0 write, bit 1 request held through the resets
    for offset in range(0, 56):
        variants = [2 | (offset & 1)] + ([offset % 2] if offset % 3 == 0 else [])
        for number, flags in enumerate(variants):
            before = rng.randrange(1, 1 << 32)
            r.wr(ADDR_GRIND_START, before)
            if number == 0:
                r.seg(random_items(r, 3, grind_ok=False))
                r.idle(rng.randrange(0, 700))
            written = rng.randrange(1, 1 << 32)
            r.engine.reset_core()
            r.op(OP_BOTH_RESET, (offset << 16) | ADDR_GRIND_START, before, written, flags=flags)
            r.skip()
            r.check_registers()
    r.run(random_items(r, 8))
    r.check_registers()
    r.end()


def run_stalls(store):
    r = Run(store, "stalls", 1212, 80000)
    rng = r.rng
    for stalls in ((30, 30, 25, 25, 4, 0), (60, 20, 50, 10, 0, 40), (15, 70, 10, 60, 7, 20)):
        cmd, cmt, chl, qry, gap, withdraw = stalls
        r.stall(cmd, cmt, chl, qry, gap, withdraw)
        r.wr(ADDR_GRIND_START, rng.randrange(P))
        r.run(random_items(r, 14))
        r.rd(ADDR_ERROR)
        r.clear_errors()
        r.rd(ADDR_GRIND_NONCE)
    r.end()

# ==============================================================================
# Main
# ==============================================================================


def main(argv):
    if len(argv) == 4 and argv[1] == "--search-limits":
        search_limits(int(argv[2], 0), int(argv[3], 0))
        return 0
    if len(argv) != 1:
        print("usage: gen_top_cases.py [--search-limits BASE SPAN]")
        return 2
    store = Store()
    for build in (run_workload, run_duplex, run_grind, run_grind_drain, run_queries, run_regs,
                  run_reset_core, run_reset_edge, run_reset_crossing, run_reset_cfg, run_reset_both,
                  run_stalls):
        build(store)
    assert list(store.index) == RUNS
    store.write()
    print(f"script {len(store.script)}, commands {len(store.cmd)}, commitments {len(store.cmt)}, "
          f"challenges {len(store.chl)}, queries {len(store.qry)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
