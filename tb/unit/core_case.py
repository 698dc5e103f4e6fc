#!/usr/bin/env python3
"""Write load words and expected decisions and verdicts for the core testbench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from ldpc import channel, code, decoder  # noqa: E402

Z = 192
LANES = 64

# Frames of the default case: (L, offset, scale, Eb/N0 in dB)
FRAMES = [
    (4, 2, 1, 5.0),
    (6, 0, 2, 4.0),
    (5, 7, 0, 2.0),
    (9, 3, 1, 4.5),
    (4, 15, 3, 6.0),
]


def word_values(values, column, word):
    """The 64 lane values of one memory word of a column (lane position i holds bit 3i + word)."""
    return values[column, word::3]


def hex_word(values, bits):
    """Lane i in bits [bits*i + bits - 1 : bits*i], lane 63 first."""
    total = 0
    mask = (1 << bits) - 1
    for lane, value in enumerate(values):
        total |= (int(value) & mask) << (bits * lane)
    return "%0*x" % ((bits * len(values) + 3) // 4, total)


def pattern_frame(length):
    """Posteriors whose memory words each hold 64 different values."""
    posterior = np.zeros((length, 12, Z), dtype=np.int16)
    lanes = np.arange(LANES)
    for p in range(length):
        for column in range(12):
            for word in range(3):
                posterior[p, column, word::3] = (3 * lanes + column * 3 + word + 7 * p) % 255 - 127
    return posterior


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", action="store_true",
                        help="one frame whose words hold 64 different values each, for the latency bench")
    parser.add_argument("--frames", help="frames as L:offset:scale:EbN0 separated by commas, instead of the default list")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    generator = np.random.default_rng(args.seed)

    load_lines = []
    dec_lines = []
    chk_lines = []
    positions = 0
    frames = FRAMES
    if args.frames:
        frames = [tuple(float(x) if n == 3 else int(x) for n, x in enumerate(item.split(":")))
                  for item in args.frames.split(",")]
    if args.pattern:
        frames = [(4, 1, 0, None)]
    for number, (length, offset, scale, ebn0) in enumerate(frames):
        frame = number & 15
        bits = code.random_frame(length, generator)
        if ebn0 is None:
            posterior = pattern_frame(length)
        else:
            values = channel.transmit(bits, channel.sigma_from_ebn0(ebn0), generator).astype(np.int16)
            values = np.maximum(values, -15)
            posterior = np.clip(values * (1 << scale), -127, 127)
        decisions, fails, _ = decoder.decode(posterior[None], offset)
        decisions = decisions[0]
        fails = fails[0]
        errors = int((decisions[:, :9, :] != bits[:, :9, :]).sum())
        print("frame %d: L %d offset %d scale %d, %s, %d bit errors, failing check positions %s"
              % (frame, length, offset, scale, "pattern" if ebn0 is None else "Eb/N0 %.1f dB" % ebn0, errors,
                 [j for j in range(length + 2) if fails[j]]))

        for p in range(length):
            tag = (frame << 8) | p
            load_lines.append("%0128x" % ((tag << 12) | (length << 4) | offset))
            for column in range(12):
                for word in range(3):
                    load_lines.append(hex_word(word_values(posterior[p], column, word), 8))
            dec_lines.append("%016x" % ((tag << 1) | int(p == length - 1)))
            for column in range(9):
                for word in range(3):
                    dec_lines.append(hex_word(word_values(decisions[p], column, word), 1))
            positions += 1
        for j in range(length + 2):
            chk_lines.append("%04x" % ((frame << 10) | (j << 1) | int(fails[j])))

    with open(os.path.join(args.out_dir, "load.hex"), "w") as handle:
        handle.write("%0128x\n" % positions)
        handle.write("\n".join(load_lines) + "\n")
    with open(os.path.join(args.out_dir, "dec.hex"), "w") as handle:
        handle.write("%016x\n" % positions)
        handle.write("\n".join(dec_lines) + "\n")
    with open(os.path.join(args.out_dir, "chk.hex"), "w") as handle:
        handle.write("%04x\n" % len(chk_lines))
        handle.write("\n".join(chk_lines) + "\n")
    print("wrote %d positions and %d verdicts to %s" % (positions, len(chk_lines), args.out_dir))


if __name__ == "__main__":
    main()
