# Code tables and encoder

import numpy as np

Z = 192
COLUMNS = 12
SYSTEMATIC = 9
ROWS = 3
PARITY_ROW = {9: 0, 10: 1, 11: 2}

PATTERNS = {"A": (0, 2, 1), "B": (1, 0, 2), "C": (2, 1, 0)}
COLUMN_PATTERN = "ABC" * 4

SHIFTS = (
    (34, 65, 115, 97, 124, 110, 178, 184, 26, 0, 138, 175),
    (145, 30, 120, 53, 7, 155, 114, 58, 81, 6, 0, 55),
    (16, 126, 166, 24, 99, 0, 68, 151, 7, 166, 97, 0),
)


def coupling_table(patterns=None):
    """m(r, c) as a 3 x 12 list, optionally with some columns replaced."""
    table = [[PATTERNS[COLUMN_PATTERN[c]][r] for c in range(COLUMNS)] for r in range(ROWS)]
    for column, pattern in (patterns or {}).items():
        for r in range(ROWS):
            table[r][column] = pattern[r]
    return table


M = coupling_table()


def four_cycles(m=M, s=SHIFTS):
    """Return every (r1, r2, c1, c2) that closes a 4-cycle in the chain."""
    found = []
    for r1 in range(ROWS):
        for r2 in range(r1 + 1, ROWS):
            for c1 in range(COLUMNS):
                for c2 in range(c1 + 1, COLUMNS):
                    if m[r1][c1] - m[r2][c1] != m[r1][c2] - m[r2][c2]:
                        continue
                    total = s[r1][c1] - s[r2][c1] + s[r2][c2] - s[r1][c2]
                    if total % Z == 0:
                        found.append((r1, r2, c1, c2))
    return found


def gather_index(r, c, s=SHIFTS):
    """Bit of column c seen by checks 0 to 191 of row r."""
    return (np.arange(Z) + s[r][c]) % Z


GATHER = [[gather_index(r, c) for c in range(COLUMNS)] for r in range(ROWS)]


def row_syndrome(bits, j, r, m=M):
    """Parity of the 192 checks of row r of check position j (bits: ..., L, 12, 192)."""
    length = bits.shape[-3]
    parity = np.zeros(bits.shape[:-3] + (Z,), dtype=np.uint8)
    for c in range(COLUMNS):
        p = j - m[r][c]
        if 0 <= p < length:
            parity ^= bits[..., p, c, GATHER[r][c]]
    return parity


def check_position_fails(bits, m=M):
    """Failing flag of each check position 0 to L + 1."""
    length = bits.shape[-3]
    fails = []
    for j in range(length + 2):
        bad = np.zeros(bits.shape[:-3], dtype=bool)
        for r in range(ROWS):
            bad |= row_syndrome(bits, j, r, m).any(axis=-1)
        fails.append(bad)
    return np.stack(fails, axis=-1)


def fill_parity(bits, first=0):
    """Compute the parity columns position by position, in place."""
    length = bits.shape[-3]
    for p in range(first, length):
        for column, r in PARITY_ROW.items():
            bits[..., p, column, :] = 0
            parity = row_syndrome(bits[..., : p + 1, :, :], p, r)
            inverse = np.argsort(GATHER[r][column])
            bits[..., p, column, :] = parity[..., inverse]
    return bits


# Termination
def _pack(vector):
    return int.from_bytes(np.packbits(vector.astype(np.uint8), bitorder="little").tobytes(), "little")


def _tail_syndrome(bits):
    """The 1,152 checks of check positions L and L + 1 as one integer per frame."""
    length = bits.shape[-3]
    rows = [row_syndrome(bits, j, r) for j in (length, length + 1) for r in range(ROWS)]
    return np.concatenate(rows, axis=-1)


class Termination:
    """Greedy choice of termination bits and the solver for their values."""

    def __init__(self):
        # List candidates in the order of the specification
        self.candidates = [(1, c, v) for c in range(SYSTEMATIC) for v in range(Z)]
        self.candidates += [(0, c, v) for c in range(SYSTEMATIC) for v in range(Z)]

        # Measure each candidate's effect on the tail checks of a two-position chain
        unit = np.zeros((len(self.candidates), 2, COLUMNS, Z), dtype=np.uint8)
        for n, (p, c, v) in enumerate(self.candidates):
            unit[n, p, c, v] = 1
        fill_parity(unit)
        effects = _tail_syndrome(unit)

        # Keep candidates that are independent of those before them
        self.basis = {}
        self.chosen = []
        for n, (p, c, v) in enumerate(self.candidates):
            vector = _pack(effects[n])
            combination = 0
            while vector:
                top = vector.bit_length() - 1
                if top not in self.basis:
                    break
                base, base_combination = self.basis[top]
                vector ^= base
                combination ^= base_combination
            if vector:
                self.basis[vector.bit_length() - 1] = (vector, combination | (1 << len(self.chosen)))
                self.chosen.append((p, c, v))
        self.rank = len(self.chosen)

    def positions(self, length):
        """Termination bits as (position, column, bit) in a frame of L positions."""
        return [(length - 2 + p, c, v) for p, c, v in self.chosen]

    def solve(self, syndrome_vector):
        """Termination values that cancel a tail syndrome, or None."""
        vector = _pack(syndrome_vector)
        combination = 0
        while vector:
            top = vector.bit_length() - 1
            if top not in self.basis:
                return None
            base, base_combination = self.basis[top]
            vector ^= base
            combination ^= base_combination
        return [(combination >> n) & 1 for n in range(self.rank)]


_termination = None


def termination():
    global _termination
    if _termination is None:
        _termination = Termination()
    return _termination


def data_mask(length):
    """True for the systematic bits of a frame that carry data."""
    mask = np.zeros((length, COLUMNS, Z), dtype=bool)
    mask[:, :SYSTEMATIC, :] = True
    for p, c, v in termination().positions(length):
        mask[p, c, v] = False
    return mask


def encode(data, length):
    """Encode one frame from its data bits (1,728 L - 1,146 of them)."""
    mask = data_mask(length)
    bits = np.zeros((length, COLUMNS, Z), dtype=np.uint8)
    bits[mask] = np.asarray(data, dtype=np.uint8)
    fill_parity(bits)

    # Set the termination bits and recompute the last two positions
    values = termination().solve(_tail_syndrome(bits))
    if values is None:
        raise ValueError("tail checks cannot be met")
    for (p, c, v), value in zip(termination().positions(length), values):
        bits[p, c, v] = value
    fill_parity(bits, first=length - 2)
    return bits


def data_bits(length):
    return 1728 * length - termination().rank


def random_frame(length, generator):
    return encode(generator.integers(0, 2, data_bits(length)), length)
