#!/usr/bin/env python3
# Bench vectors of the offsets case

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from gen_cases import GOOD, Source, decode_values, frame_items, require  # noqa: E402
from ldpc.ports import PortModel  # noqa: E402

NAME = "offsets"
SEED = 109
WEAK_EBN0 = 1.5

# frame number, L, offset, scale
FIRST = (10, 4, 0, 3)
SECOND = (11, 4, 15, 1)


def case_offsets():
    """Two frames back to back whose offsets are 0 and 15.

    Frame 10 runs at scale 3, so most magnitudes saturate at 63, and its last
    position is sent at a poor operating point. Its first packet clears the
    sticky flags, so that the case can follow another one in a bench run.
    """
    source = Source(SEED)
    items = []
    sent = []
    for number, length, offset, scale in (FIRST, SECOND):
        bits = source.codeword(length)
        values = source.channel(bits, GOOD)
        if number == FIRST[0]:
            values[length - 1] = source.channel(bits[length - 1 :], WEAK_EBN0)[0]
        items += frame_items(number, values, length, offset, scale, clear=int(number == FIRST[0]))
        sent.append((values, offset, scale))

    def check(model):
        require([f.length for f in model.frames] == [FIRST[1], SECOND[1]], "offsets: lengths")
        require(model.status() == 0, "offsets: no flag expected")

        # The last position of frame 10 must decode differently under frame 11's offset
        values, _, scale = sent[0]
        decisions, _, _ = decode_values(values, SECOND[2], scale)
        require((decisions[-1] != model.frames[0].decisions[-1]).any(), "offsets: the last position does not depend on the offset")

    return items, check


def build():
    """Run the case through the model, check its intent and its independence of report timing."""
    items, check = case_offsets()
    model = PortModel().run(items)
    check(model)
    gen_cases.check_timing(NAME, items, model)
    return items, model


def main():
    parser = argparse.ArgumentParser(description="Write the offsets case of the ldpc_dec bench.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"case {NAME}: building", flush=True)
    items, model = build()
    do_lines, arq_lines, st_lines = gen_cases.outputs(model)
    gen_cases.write(out / f"{NAME}.in.hex", gen_cases.WIDTHS["in"], [item.line() for item in items])
    gen_cases.write(out / f"{NAME}.do.hex", gen_cases.WIDTHS["do"], do_lines)
    gen_cases.write(out / f"{NAME}.arq.hex", gen_cases.WIDTHS["arq"], arq_lines)
    gen_cases.write(out / f"{NAME}.st.hex", gen_cases.WIDTHS["st"], st_lines)
    failed = sum(fail for fail, _ in model.arq_reports)
    print(
        f"case {NAME}: {len(items)} input lines, {len(do_lines)} words, "
        f"{len(arq_lines)} reports ({failed} failed), flags {model.status():03b}",
        flush=True,
    )


if __name__ == "__main__":
    main()
