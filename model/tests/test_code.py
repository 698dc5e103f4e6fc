# Code tables, encoder and termination

import pathlib
import sys
import unittest
from collections import Counter

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ldpc import code  # noqa: E402


class Tables(unittest.TestCase):
    def test_patterns(self):
        print("\ncheck that every column takes pattern A, B or C and rows have four of each m", flush=True)
        for c in range(code.COLUMNS):
            column = tuple(code.M[r][c] for r in range(code.ROWS))
            self.assertIn(column, code.PATTERNS.values())
        for r in range(code.ROWS):
            self.assertEqual(sorted(Counter(code.M[r]).values()), [4, 4, 4])

    def test_parity_edges_have_shift_zero(self):
        print("\ncheck the m = 0 edges of the parity columns", flush=True)
        for column, r in code.PARITY_ROW.items():
            self.assertEqual(code.M[r][column], 0)
            self.assertEqual(code.SHIFTS[r][column], 0)

    def test_no_four_cycle(self):
        print("\nsearch the shift table for 4-cycles", flush=True)
        self.assertEqual(code.four_cycles(), [])
        print("  none found", flush=True)

    def test_four_cycle_detected(self):
        print("\nplant a 4-cycle in a copy of the table and search again", flush=True)
        shifts = [list(row) for row in code.SHIFTS]
        # Columns 0 and 3 share pattern A, so rows 0 and 1 close a cycle when the sums match
        shifts[1][3] = (shifts[0][3] - shifts[0][0] + shifts[1][0]) % code.Z
        found = code.four_cycles(s=shifts)
        print(f"  found {found}", flush=True)
        self.assertIn((0, 1, 0, 3), found)


class Termination(unittest.TestCase):
    def test_termination_bits(self):
        print("\nchoose the termination bits greedily", flush=True)
        chosen = code.termination().chosen
        where = Counter((p, c) for p, c, v in chosen)
        print(f"  {len(chosen)} bits: {sorted(where.items())} (position 1 is L - 1)", flush=True)
        self.assertEqual(len(chosen), 1146)
        self.assertEqual(sum(n for (p, c), n in where.items() if p == 1 and c <= 5), 1145)
        self.assertEqual(where[(0, 5)], 1)

    def test_encoded_frames_meet_every_check(self):
        generator = np.random.default_rng(3)
        for length in (4, 5, 9, 24, 255):
            bits = code.random_frame(length, generator)
            fails = code.check_position_fails(bits)
            print(f"\nencode L = {length}: {len(fails)} check positions, {int(fails.sum())} failing", flush=True)
            self.assertEqual(len(fails), length + 2)
            self.assertFalse(fails.any())

    def test_syndrome_sees_a_flipped_bit(self):
        print("\nflip one bit of an encoded frame and check the syndrome", flush=True)
        bits = code.random_frame(5, np.random.default_rng(4))
        bits[4, 0, 7] ^= 1
        fails = code.check_position_fails(bits)
        print(f"  failing check positions {np.nonzero(fails)[0].tolist()}", flush=True)
        self.assertEqual(np.nonzero(fails)[0].tolist(), [4, 5, 6])


if __name__ == "__main__":
    unittest.main()
