#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crosscheck_transcript.py: second transcript implementation against the model
# ----------------------------------------------------------------------------

import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

# ----------------------------------------------------------------------------
# KoalaBear field
# ----------------------------------------------------------------------------

PRIME = (1 << 31) - (1 << 24) + 1
WIDTH = 16
RATE = 8
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 20
ROUND_CONSTANT_SEED = b"MONAL-FST Poseidon2 KoalaBear t16 rf8 rp20"


def inverse(value):
    return pow(value, PRIME - 2, PRIME)


def cube(value):
    return value * value % PRIME * value % PRIME


# ----------------------------------------------------------------------------
# Round constants
# ----------------------------------------------------------------------------

def make_round_constants(seed):
    wanted = FULL_ROUNDS * WIDTH + PARTIAL_ROUNDS
    length = 4 * wanted
    while True:
        stream = hashlib.shake_256(seed).digest(length)
        accepted = []
        for offset in range(0, length, 4):
            word = int.from_bytes(stream[offset:offset + 4], "little") & 0x7FFFFFFF
            if word < PRIME:
                accepted.append(word)
            if len(accepted) == wanted:
                full = [accepted[WIDTH * r:WIDTH * (r + 1)] for r in range(FULL_ROUNDS)]
                return full, accepted[FULL_ROUNDS * WIDTH:]
        length *= 2


# ----------------------------------------------------------------------------
# Linear layers
# ----------------------------------------------------------------------------

M4 = ((5, 7, 1, 3), (4, 6, 1, 1), (1, 3, 5, 7), (1, 1, 4, 6))

DIAGONAL = (
    PRIME - 2,
    1,
    2,
    inverse(2),
    3,
    4,
    PRIME - inverse(2),
    PRIME - 3,
    PRIME - 4,
    inverse(1 << 8),
    inverse(8),
    inverse(1 << 24),
    PRIME - inverse(1 << 8),
    PRIME - inverse(8),
    PRIME - inverse(16),
    PRIME - inverse(1 << 24),
)


def external_layer(state):
    mixed = []
    for group in range(4):
        lanes = state[4 * group:4 * group + 4]
        for row in M4:
            mixed.append(sum(c * x for c, x in zip(row, lanes)) % PRIME)
    column = [sum(mixed[4 * g + j] for g in range(4)) for j in range(4)]
    return [(mixed[i] + column[i % 4]) % PRIME for i in range(WIDTH)]


def internal_layer(state):
    total = sum(state)
    return [(d * x + total) % PRIME for d, x in zip(DIAGONAL, state)]


# ----------------------------------------------------------------------------
# Permutation
# ----------------------------------------------------------------------------

class Permutation:
    def __init__(self, seed=ROUND_CONSTANT_SEED):
        self.full, self.partial = make_round_constants(seed)

    def full_round(self, state, r):
        state = [cube((x + c) % PRIME) for x, c in zip(state, self.full[r])]
        return external_layer(state)

    def __call__(self, state):
        state = external_layer(list(state))
        for r in range(FULL_ROUNDS // 2):
            state = self.full_round(state, r)
        for r in range(PARTIAL_ROUNDS):
            state[0] = cube((state[0] + self.partial[r]) % PRIME)
            state = internal_layer(state)
        for r in range(FULL_ROUNDS // 2, FULL_ROUNDS):
            state = self.full_round(state, r)
        return state


# ----------------------------------------------------------------------------
# Duplex transcript
# ----------------------------------------------------------------------------

class Duplex:
    def __init__(self, permutation):
        self.permutation = permutation
        self.state = [0] * WIDTH
        self.pending = []
        self.squeezed = []

    def duplex(self):
        self.state[:len(self.pending)] = self.pending
        self.pending = []
        self.state = self.permutation(self.state)
        self.squeezed = self.state[:RATE]

    def observe(self, word):
        self.squeezed = []
        self.pending.append(word)
        if len(self.pending) == RATE:
            self.duplex()

    def sample(self):
        if self.pending or not self.squeezed:
            self.duplex()
        return self.squeezed.pop()

    def observe_commitment(self, commitment):
        for i in range(8):
            word = (commitment >> (31 * i)) & 0x7FFFFFFF
            self.observe(word - PRIME if word >= PRIME else word)

    def challenge(self):
        return [self.sample() for _ in range(4)]

    def query(self, log_size):
        threshold = (PRIME >> log_size) << log_size
        while True:
            word = self.sample()
            if word < threshold:
                return word & ((1 << log_size) - 1)

    def tested_word(self, nonce):
        test = list(self.state)
        test[:len(self.pending)] = self.pending
        test[len(self.pending)] = nonce
        return self.permutation(test)[7]

    def grind(self, difficulty, start):
        for nonce in range(start, PRIME):
            word = self.tested_word(nonce)
            if word < (1 << (31 - difficulty)):
                self.observe(nonce)
                sampled = self.sample()
                return nonce, word, sampled
        return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, mine, theirs):
        if mine == theirs:
            self.passed += 1
        else:
            self.failed += 1
            print(f"MISMATCH {name}: crosscheck {mine} model {theirs}")


def commitment_from_words(words):
    value = 0
    for i, word in enumerate(words):
        value |= word << (31 * i)
    return value


def main():
    import fst_model

    tally = Tally()
    permutation = Permutation()
    full, partial = permutation.full, permutation.partial

    # constants and single permutations
    model_full, model_partial = fst_model.round_constants()
    tally.check("RC_FULL", full, [list(row) for row in model_full])
    tally.check("RC_PARTIAL", partial, list(model_partial))
    vectors = [
        [0] * WIDTH,
        [1] * WIDTH,
        [PRIME - 1] * WIDTH,
        list(range(WIDTH)),
        [(0x9E3779B1 * (i + 1)) % PRIME for i in range(WIDTH)],
    ]
    for index, vector in enumerate(vectors):
        tally.check(f"poseidon2 vector {index}", permutation(vector), list(fst_model.poseidon2(vector)))

    # one transcript through both
    mine = Duplex(permutation)
    model = fst_model.Transcript()
    commitments = [
        commitment_from_words([0x7FFFFFFF, 0x7F000001, 0x7F000000, 0, 1, 0x12345678, 0x55555555, 0x2AAAAAAA]),
        commitment_from_words([(0x6A09E667 * (i + 3)) & 0x7FFFFFFF for i in range(8)]),
    ]
    for index, commitment in enumerate(commitments):
        mine.observe_commitment(commitment)
        model.observe_commitment([(commitment >> (31 * i)) & 0x7FFFFFFF for i in range(8)])
        tally.check(f"state after commitment {index}", mine.state, list(model.state))

    tally.check("challenge 0", mine.challenge(), list(model.sample_challenge()))

    start = 1000
    result = mine.grind(8, start)
    nonce, word, sampled = result
    tally.check("grind tested word", word, sampled)
    model_nonce = model.grind(8, start)
    tally.check("grind nonce", nonce, model_nonce)
    tally.check("state after grind", mine.state, list(model.state))

    for index in range(5):
        tally.check(f"query {index}", mine.query(27), model.sample_query(27))

    tally.check("challenge 1", mine.challenge(), list(model.sample_challenge()))
    tally.check("final state", mine.state, list(model.state))

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
