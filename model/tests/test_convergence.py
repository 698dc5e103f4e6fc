# Frame error rate of the decoder

import pathlib
import sys
import time
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ldpc import channel, code, decoder  # noqa: E402

SCALE = 2
OFFSET = 1


def measure(ebn0, length, frames, seed, extrinsic_retired=False):
    """Frame and bit error rates of first transmissions at one operating point."""
    generator = np.random.default_rng(seed)
    sigma = channel.sigma_from_ebn0(ebn0)
    bits = np.stack([code.random_frame(length, generator) for _ in range(frames)])
    values = channel.transmit(bits, sigma, generator).astype(np.int16)
    values = np.where(values == -16, -15, values)
    posterior = np.clip(values << SCALE, -127, 127)
    start = time.time()
    decisions, check_fails, _ = decoder.decode(posterior, OFFSET, extrinsic_retired)
    errors = decisions != bits
    position_errors = errors.reshape(frames, length, -1).any(axis=2)
    reported = decoder.position_fails(check_fails)
    return {
        "sigma": sigma,
        "fer": position_errors.any(axis=1).mean(),
        "ber": errors.mean(),
        "reported": reported.mean(),
        "undetected": int((position_errors & ~reported).sum()),
        "raw": ((values < 0) != bits).mean(),
        "seconds": time.time() - start,
    }


def show(label, ebn0, length, frames, figures):
    print(
        f"  {label}: Eb/N0 {ebn0} dB (sigma {figures['sigma']:.3f}), L = {length}, {frames} frames, "
        f"raw BER {figures['raw']:.4f}, FER {figures['fer']:.3f}, BER {figures['ber']:.2e}, "
        f"positions reported failed {figures['reported']:.3f}, undetected positions {figures['undetected']} "
        f"({figures['seconds']:.1f} s)",
        flush=True,
    )


class Convergence(unittest.TestCase):
    def test_converges_at_5_db(self):
        print("\ndecode 200 frames of L = 16 at 5.0 dB", flush=True)
        figures = measure(5.0, 16, 200, seed=21)
        show("spec rule", 5.0, 16, 200, figures)
        self.assertLessEqual(figures["fer"], 0.02)

    def test_fails_at_3_db(self):
        print("\ndecode 100 frames of L = 16 at 3.0 dB", flush=True)
        figures = measure(3.0, 16, 100, seed=22)
        show("spec rule", 3.0, 16, 100, figures)
        self.assertGreaterEqual(figures["fer"], 0.9)


class RetiredEdges(unittest.TestCase):
    def test_own_vote_against_extrinsic(self):
        print("\ndecode 200 frames of L = 12 at 4.0 dB with Q = P and with Q = P - R on retired edges", flush=True)
        spec = measure(4.0, 12, 200, seed=23)
        exact = measure(4.0, 12, 200, seed=23, extrinsic_retired=True)
        show("Q = P (specification)", 4.0, 12, 200, spec)
        show("Q = P - R_last_written", 4.0, 12, 200, exact)
        self.assertNotEqual((spec["fer"], spec["ber"]), (exact["fer"], exact["ber"]))


if __name__ == "__main__":
    unittest.main()
