# Layer sequence walk

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ldpc import code, decoder  # noqa: E402


class LayerWalk(unittest.TestCase):
    def test_no_shared_block_for_any_length(self):
        print("\nwalk the layer sequence of every L from 4 to 255, tail pass included", flush=True)
        layer_count = 0
        for length in range(4, 256):
            clashes = decoder.shared_blocks(length)
            self.assertEqual(clashes, [], f"L = {length}: {clashes[:3]}")
            layer_count += len(decoder.layers(length))
        print(f"  {layer_count} layers walked, no block written by one layer and read by the next", flush=True)

    def test_walk_detects_pattern_012(self):
        print("\nwalk again with column 2 on pattern (0, 1, 2)", flush=True)
        bad = code.coupling_table({2: (0, 1, 2)})
        failing = [length for length in range(4, 256) if decoder.shared_blocks(length, bad)]
        first = decoder.shared_blocks(4, bad)
        print(f"  {len(failing)} of 252 lengths clash, e.g. L = 4: {first[0]}", flush=True)
        self.assertEqual(len(failing), 252)
        self.assertIn(((3, 3, 0), (3, 5, 2), [(3, 2)]), first)
        self.assertIn(((3, 3, 0), (4, 5, 2), [(3, 2)]), first)

    def test_layer_count(self):
        print("\ncount the layers of a frame", flush=True)
        for length in (4, 24, 255):
            expected = 36 * (length - 1) + 27 + 6
            self.assertEqual(len(decoder.layers(length)), expected)
            print(f"  L = {length}: {expected} layers", flush=True)


if __name__ == "__main__":
    unittest.main()
