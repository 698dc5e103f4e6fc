#!/usr/bin/env python3
# Bench vector generator

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ldpc import channel, code  # noqa: E402
from ldpc.decoder import decode, position_fails  # noqa: E402
from ldpc.ports import PortModel, Wait, packet, position_beats  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
GOOD = 5.0
WIDTHS = {"in": 24, "do": 12, "arq": 4, "st": 1}
REPORT_LAGS = list(range(1, 13))


class Source:
    """Codewords and channel values of one case, from a fixed seed."""

    def __init__(self, seed):
        self.generator = np.random.default_rng(seed)

    def codeword(self, length):
        return code.random_frame(length, self.generator)

    def channel(self, bits, ebn0):
        return channel.transmit(bits, channel.sigma_from_ebn0(ebn0), self.generator)


def full_scale(values, bits, count=8):
    """Set the first few values of position 0 that carry a 1 to -16."""
    ones = np.argwhere(bits[0] == 1)[:count]
    values[0][tuple(ones.T)] = -16
    return values


def frame_items(frame, values, length, offset, scale, retx=0, clear=0):
    items = [packet(length, offset, scale, clear)]
    for index in range(length):
        items += position_beats(frame, index, values[index], retx)
    return items


def decode_values(values, offset, scale, copies=None):
    """Decode one frame from channel values, optionally combined with copies."""
    x = np.where(values == -16, -15, values).astype(np.int32)
    if copies is not None:
        x = x + 2 * copies
    posterior = np.clip(x << scale, -127, 127)
    decisions, check_fails, _ = decode(posterior[None], offset)
    return decisions[0], check_fails[0], position_fails(check_fails)[0]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# Cases
def case_workload():
    source = Source(101)
    bits = source.codeword(24)
    items = frame_items(1, source.channel(bits, GOOD), 24, 1, 2)

    def check(model):
        frame = model.frames[0]
        require(not frame.position_fails.any(), "workload: a position failed")
        require((frame.decisions == bits).all(), "workload: decisions differ from the codeword")
        require(len(model.do_words) == 24 * 54, "workload: word count")

    return items, check


def case_short():
    source = Source(102)
    bits = source.codeword(4)
    items = frame_items(2, full_scale(source.channel(bits, GOOD), bits), 4, 1, 2)

    def check(model):
        require(not model.frames[0].position_fails.any(), "short: a position failed")
        require((model.frames[0].decisions == bits).all(), "short: decisions")

    return items, check


FRAMES_CONFIG = [(5, 1, 2), (9, 0, 1), (4, 3, 3)]
FRAMES_EBN0 = [3.0, 3.0, 2.5]
FRAMES_STRAY = (7, 5, 3)


def case_frames():
    source = Source(103)
    items = []
    sent = []
    for number, (length, offset, scale) in enumerate(FRAMES_CONFIG, start=3):
        bits = source.codeword(length)
        values = source.channel(bits, FRAMES_EBN0[number - 3])
        frame = frame_items(number, values, length, offset, scale)
        if number == 4:
            # Put the stray packet between positions 4 and 5
            frame.insert(1 + 5 * 144, packet(*FRAMES_STRAY))
        items += frame
        sent.append((values, offset, scale))

    def check(model):
        require(model.status() == 0b010, "frames: only st_cfg_err expected")
        require([f.length for f in model.frames] == [c[0] for c in FRAMES_CONFIG], "frames: lengths")
        # Every frame must decode differently under any other configuration
        for n, (values, offset, scale) in enumerate(sent):
            own = model.frames[n].decisions
            others = {(o, s) for _, o, s in FRAMES_CONFIG} | {FRAMES_STRAY[1:]}
            for other_offset, other_scale in others - {(offset, scale)}:
                decisions, _, _ = decode_values(values, other_offset, other_scale)
                require((decisions != own).any(), f"frames: frame {n} does not depend on its configuration")

    return items, check


def case_retx():
    source = Source(104)
    items = []

    # Frame 1: five positions with a fade over the last, then combined in full
    bits_a = source.codeword(5)
    values_a = source.channel(bits_a, GOOD)
    values_a[4:] = source.channel(bits_a[4:], 1.0)
    items += frame_items(1, full_scale(values_a, bits_a), 5, 1, 2)
    items.append(Wait())
    items += frame_items(1, full_scale(source.channel(bits_a, 3.0), bits_a), 5, 0, 1, retx=1)
    items.append(Wait())

    # Frame 2: nine positions that all fail, seven of them stored
    bits_b = source.codeword(9)
    items += frame_items(2, source.channel(bits_b, 1.5), 9, 1, 2)
    items.append(Wait())
    items += frame_items(2, source.channel(bits_b, 1.5), 9, 0, 1, retx=1)
    items.append(Wait())

    # Frame 3: a retransmission with the indices of frame 2 and no copies of its own
    bits_c = source.codeword(4)
    values_c = source.channel(bits_c, GOOD)
    items += frame_items(3, values_c, 4, 1, 2, retx=1, clear=1)

    def check(model):
        first, again, poor, poor_again, other = model.frames
        require(first.position_fails.any() and not first.position_fails.all(), "retx: frame 1 should partly fail")
        require(all(a.combined for a in again.arrivals), "retx: frame 1 copies should all be combined")
        require(not again.position_fails.any(), "retx: combined frame 1 should pass")
        require(poor.position_fails.all(), "retx: frame 2 should fail everywhere")
        require([a.slot for a in poor.arrivals] == [5, 6, 0, 1, 2, 3, 4, None, None], "retx: frame 2 slots")
        require([a.combined for a in poor_again.arrivals] == [True] * 7 + [False] * 2, "retx: frame 2 combining")
        require(not any(a.combined for a in other.arrivals), "retx: frame 3 must not combine")
        require(not other.position_fails.any(), "retx: frame 3 should pass")
        require(model.status() == 0b001, "retx: only st_retx_miss expected")

        # Combining frame 3 with the copies of frame 2 would change its decisions
        copies = np.stack([np.clip(np.trunc(a.x / 2), -7, 7) for a in poor_again.arrivals[:4]]).astype(np.int32)
        decisions, _, _ = decode_values(values_c, 1, 2, copies)
        require((decisions != other.decisions).any(), "retx: frame 3 does not show a wrong combination")

    return items, check


CANCEL_POSITION = 2
CANCEL_CHECK = 5


def cancel_bits(p=CANCEL_POSITION, check=CANCEL_CHECK):
    """Two bits of position p that meet in one check of row 0 of check position p."""
    return [(p, c, (check + code.SHIFTS[0][c]) % code.Z) for c in (0, 3)]


def case_cancel():
    source = Source(105)
    length = 8
    bits = source.codeword(length)
    values = source.channel(bits, GOOD)
    for p, c, v in cancel_bits():
        values[p, c, v] = 15 if bits[p, c, v] else -15
    items = frame_items(4, values, length, 1, 2)

    def check(model):
        frame = model.frames[0]
        p = CANCEL_POSITION
        errors = frame.decisions != bits
        require(all(errors[b] for b in cancel_bits()), "cancel: the injected bits were corrected")
        require(not frame.check_fails[p], "cancel: check position p fails")
        require(frame.check_fails[p + 1] or frame.check_fails[p + 2], "cancel: no later check position fails")
        require(frame.position_fails[p], "cancel: position p is not reported failed")
        require(errors[:p].sum() == 0 and errors[p + 1 :].sum() == 0, "cancel: errors outside position p")

    return items, check


def case_badtag():
    source = Source(106)
    bits = source.codeword(4)
    values = source.channel(bits, GOOD)
    junk = source.channel(source.codeword(4), GOOD)
    items = []

    # Drop data before any packet and a packet that is too short
    items += position_beats(5, 0, junk[0])[:3]
    items.append(packet(3, 1, 2))
    items.append(packet(4, 1, 2))
    items += position_beats(5, 0, values[0])
    items += position_beats(5, 1, values[1])

    # Drop a whole position with the wrong index
    items += position_beats(5, 3, junk[3])

    # Drop a whole position with the right index and another frame number
    items += position_beats(6, 2, junk[2])

    # Drop one beat with another frame number in the middle of a position
    middle = position_beats(5, 2, values[2])
    stray = position_beats(6, 2, junk[2])[70]
    items += middle[:70] + [stray] + middle[70:]
    items += position_beats(5, 3, values[3])

    # Drop data after the frame
    items += position_beats(5, 0, junk[1])[:2]

    def check(model):
        require(len(model.frames) == 1, "badtag: one frame expected")
        require((model.frames[0].decisions == bits).all(), "badtag: frame decisions")
        require(model.status() == 0b110, "badtag: st_seq_err and st_cfg_err expected")

    return items, check


def case_stall():
    source = Source(107)
    bits = source.codeword(6)
    items = frame_items(7, source.channel(bits, 4.5), 6, 1, 2)

    def check(model):
        require(not model.frames[0].position_fails.any(), "stall: a position failed")

    return items, check


def case_reset():
    source = Source(108)
    items = []
    for number in (8, 9):
        bits = source.codeword(4)
        items += frame_items(number, source.channel(bits, GOOD), 4, 1, 2)
        if number == 8:
            items.append(Wait())

    def check(model):
        require(model.status() == 0, "reset: no flag expected")
        require(not any(f.position_fails.any() for f in model.frames), "reset: a position failed")

    return items, check


CASES = {
    "workload": case_workload,
    "short": case_short,
    "frames": case_frames,
    "retx": case_retx,
    "cancel": case_cancel,
    "badtag": case_badtag,
    "stall": case_stall,
    "reset": case_reset,
}


def outputs(model):
    return model.do_lines(), model.arq_lines(), model.st_lines()


def build(name):
    """Run one case through the model and check it against its intent and report timing."""
    items, check = CASES[name]()
    model = PortModel().run(items)
    check(model)
    check_timing(name, items, model)
    return items, model


def check_timing(name, items, model):
    """Replay with reports applied 1 to 12 positions after arrival; the outputs must not change."""
    expected = outputs(model)
    for lag in REPORT_LAGS:
        other = PortModel(report_lag=lag, report_oracle=dict(model.results)).run(items)
        require(other.results == model.results, f"{name}: reports depend on report timing (lag {lag})")
        require(outputs(other) == expected, f"{name}: outputs depend on report timing (lag {lag})")


def write(path, width, lines):
    with open(path, "w") as handle:
        handle.write(f"{len(lines):0{width}x}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of ldpc_dec.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in args.cases:
        print(f"case {name}: building", flush=True)
        items, model = build(name)
        do_lines, arq_lines, st_lines = outputs(model)
        write(out / f"{name}.in.hex", WIDTHS["in"], [item.line() for item in items])
        write(out / f"{name}.do.hex", WIDTHS["do"], do_lines)
        write(out / f"{name}.arq.hex", WIDTHS["arq"], arq_lines)
        write(out / f"{name}.st.hex", WIDTHS["st"], st_lines)
        failed = sum(fail for fail, _ in model.arq_reports)
        print(
            f"case {name}: {len(items)} input lines, {len(do_lines)} words, "
            f"{len(arq_lines)} reports ({failed} failed), flags {model.status():03b}",
            flush=True,
        )


if __name__ == "__main__":
    main()
