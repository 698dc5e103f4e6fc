# Bench vectors

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb"))

import gen_cases  # noqa: E402
import offsets_case  # noqa: E402
from ldpc.ports import PortModel, Wait, item_from_line  # noqa: E402

CASES = gen_cases.ROOT / "tests" / "cases"
KINDS = ("in", "do", "arq", "st")


def read(path, width):
    lines = path.read_text().splitlines()
    count = int(lines[0], 16)
    body = lines[1:]
    if len(body) != count or any(len(line) != width for line in lines):
        raise AssertionError(f"{path.name}: count {count}, {len(body)} lines, widths {sorted({len(x) for x in lines})}")
    return body


class Vectors(unittest.TestCase):
    def test_generator_reproduces_the_files(self):
        with tempfile.TemporaryDirectory() as folder:
            for name in gen_cases.CASES:
                print(f"\nregenerate {name} and compare byte for byte", flush=True)
                items, model = gen_cases.build(name)
                lines = dict(zip(KINDS, ([i.line() for i in items],) + gen_cases.outputs(model)))
                for kind in KINDS:
                    path = pathlib.Path(folder) / f"{name}.{kind}.hex"
                    gen_cases.write(path, gen_cases.WIDTHS[kind], lines[kind])
                    committed = CASES / path.name
                    self.assertTrue(committed.exists(), f"{committed} is missing")
                    self.assertEqual(path.read_bytes(), committed.read_bytes(), f"{path.name} differs")

    def test_offsets_script_reproduces_its_files(self):
        name = offsets_case.NAME
        print(f"\nregenerate {name} with its own script and compare byte for byte", flush=True)
        items, model = offsets_case.build()
        lines = dict(zip(KINDS, ([i.line() for i in items],) + gen_cases.outputs(model)))
        with tempfile.TemporaryDirectory() as folder:
            for kind in KINDS:
                path = pathlib.Path(folder) / f"{name}.{kind}.hex"
                gen_cases.write(path, gen_cases.WIDTHS[kind], lines[kind])
                committed = CASES / path.name
                self.assertTrue(committed.exists(), f"{committed} is missing")
                self.assertEqual(path.read_bytes(), committed.read_bytes(), f"{path.name} differs")

    def test_files_replay_through_the_model(self):
        for name in list(gen_cases.CASES) + [offsets_case.NAME]:
            lines = {kind: read(CASES / f"{name}.{kind}.hex", gen_cases.WIDTHS[kind]) for kind in KINDS}
            model = PortModel().run([item_from_line(line) for line in lines["in"]])
            print(
                f"\nreplay {name}.in.hex: {len(lines['in'])} lines give {len(model.do_words)} words, "
                f"{len(model.arq_reports)} reports, flags {model.status():03b}",
                flush=True,
            )
            self.assertEqual(model.do_lines(), lines["do"])
            self.assertEqual(model.arq_lines(), lines["arq"])
            self.assertEqual(model.st_lines(), lines["st"])

    def test_cancel_case(self):
        p = gen_cases.CANCEL_POSITION
        lines = read(CASES / "cancel.in.hex", 24)
        model = PortModel().run([item_from_line(line) for line in lines])
        frame = model.frames[0]
        failing = [j for j, fail in enumerate(frame.check_fails) if fail]
        reports = [int(line, 16) >> 12 for line in read(CASES / "cancel.arq.hex", 4)]
        print(f"\ncancel: failing check positions {failing}, arq_fail by position {reports}", flush=True)
        self.assertFalse(frame.check_fails[p])
        self.assertTrue(frame.check_fails[p + 1] or frame.check_fails[p + 2])
        self.assertEqual(reports[p], 1)

        print("cancel: rebuild the case and confirm the errors sit in position p", flush=True)
        items, model = gen_cases.build("cancel")
        self.assertEqual([i.line() for i in items], lines)

    def test_timing_check_detects_a_missing_wait(self):
        print("\nsend two frames without a wait, then retransmit the second, and expect the timing check to object", flush=True)
        source = gen_cases.Source(1)
        items = []
        for frame, length in ((1, 9), (2, 5)):
            bits = source.codeword(length)
            items += gen_cases.frame_items(frame, source.channel(bits, gen_cases.GOOD), length, 1, 2)
        items += [Wait()] + gen_cases.frame_items(2, source.channel(bits, 1.0), 5, 0, 1, retx=1)
        model = PortModel().run(items)
        with self.assertRaisesRegex(AssertionError, "depend on report timing") as caught:
            gen_cases.check_timing("missing wait", items, model)
        print(f"  {caught.exception}", flush=True)


if __name__ == "__main__":
    unittest.main()
