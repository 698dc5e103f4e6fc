# Port-level behaviour

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from ldpc import code  # noqa: E402
from ldpc.ports import (  # noqa: E402
    HELD,
    PASSED,
    PENDING,
    Beat,
    PortModel,
    Wait,
    packet,
    position_beats,
    tag,
    unpack_values,
)


def clean_frame(length, seed):
    bits = code.random_frame(length, np.random.default_rng(seed))
    return bits, np.where(bits == 1, -8, 8).astype(np.int16)


def frame_beats(frame, values, retx=0):
    beats = []
    for index in range(len(values)):
        beats += position_beats(frame, index, values[index], retx)
    return beats


class Beats(unittest.TestCase):
    def test_beat_order(self):
        print("\ncheck that the 144 beats carry every bit once, in the specified order", flush=True)
        values = np.arange(12 * 192).reshape(12, 192) % 31 - 15
        beats = position_beats(3, 7, values)
        seen = np.zeros((12, 192), dtype=int)
        for t, beat in enumerate(beats):
            self.assertEqual(beat.tag, (3 << 8) | 7)
            fields = unpack_values(beat.llr)
            for i in range(16):
                word = t // 4
                v = 3 * (16 * (t % 4) + i) + word % 3
                self.assertEqual(fields[i], values[word // 3, v])
                seen[word // 3, v] += 1
        self.assertTrue((seen == 1).all())

    def test_line_layout(self):
        print("\ncheck the input line layout and the packet fields", flush=True)
        beat = packet(200, 9, 3, 1)
        self.assertEqual(beat.llr, 200 | (9 << 8) | (3 << 12) | (1 << 14))
        self.assertEqual(int(beat.line(), 16) >> 93, 1)
        data = Beat(llr=(1 << 80) - 1, tag=0xABC, retx=1)
        self.assertEqual(data.line(), "1abc" + "f" * 20)
        self.assertEqual(Wait().line(), "4" + "0" * 23)


class Input(unittest.TestCase):
    def test_drops_and_flags(self):
        print("\ndrop data before a packet, a short packet, a wrong index and a wrong frame number", flush=True)
        bits, values = clean_frame(4, 1)
        beats = position_beats(2, 0, values[0])[:2] + [packet(3)]
        model = PortModel().run(beats)
        self.assertEqual(model.status(), 0b110)
        self.assertEqual(model.frames, [])

        frame = frame_beats(2, values)
        stray = Beat(llr=0, tag=tag(5, 1))
        items = [packet(4, 1, 2)] + frame[:144] + position_beats(2, 2, values[2]) + frame[144:200]
        items += [stray] + frame[200:]
        model = PortModel().run(items)
        self.assertEqual(model.status(), 0b100)
        self.assertEqual(len(model.frames), 1)
        self.assertTrue((model.frames[0].decisions == bits).all())
        self.assertEqual([t for _, t in model.arq_reports], [tag(2, i) for i in range(4)])

    def test_first_beat_must_have_index_zero(self):
        print("\ndrop a first beat with index 1 and keep the frame number open", flush=True)
        _, values = clean_frame(4, 2)
        items = [packet(4), Beat(tag=tag(9, 1))] + frame_beats(2, values)
        model = PortModel().run(items)
        self.assertEqual(model.status(), 0b100)
        self.assertEqual(model.frames[0].frame, 2)

    def test_packets_inside_a_frame(self):
        print("\ndiscard packets inside a frame and keep the frame's configuration", flush=True)
        _, values = clean_frame(4, 3)
        frame = frame_beats(6, values)
        items = [packet(4, 2, 1), packet(9, 5, 3)] + frame[:300] + [packet(5, 7, 0, clear=1)] + frame[300:]
        model = PortModel().run(items)
        self.assertEqual(model.status(), 0b010)
        self.assertEqual([(f.length, f.offset, f.scale) for f in model.frames], [(4, 2, 1)])

    def test_clear(self):
        print("\nclear the sticky flags with a taken packet", flush=True)
        _, values = clean_frame(4, 4)
        items = [Beat(), packet(2), packet(4, clear=1)] + frame_beats(1, values)
        self.assertEqual(PortModel().run(items).status(), 0)

    def test_wait_inside_a_frame(self):
        print("\nrefuse a wait inside a frame", flush=True)
        _, values = clean_frame(4, 5)
        with self.assertRaises(ValueError):
            PortModel().run([packet(4)] + position_beats(1, 0, values[0]) + [Wait()])


class Store(unittest.TestCase):
    def report(self, model, fails):
        for number, fail in fails.items():
            model.results[number] = fail
        model.apply_reports(len(model.arrivals))

    def test_allocation(self):
        print("\nallocate slots: lowest FREE, then lowest PASSED, else not stored", flush=True)
        model = PortModel()
        for index in range(9):
            model.start_position(tag(1, index), 0)
        self.assertEqual([a.slot for a in model.arrivals], [0, 1, 2, 3, 4, 5, 6, None, None])
        self.report(model, {n: n % 2 for n in range(9)})
        self.assertEqual([s.state for s in model.slots], [PASSED, HELD] * 3 + [PASSED])
        for index in range(5):
            model.start_position(tag(2, index), 0)
        self.assertEqual([a.slot for a in model.arrivals[9:]], [0, 2, 4, 6, None])
        self.assertEqual(model.retx_miss, 0)

    def test_match_by_full_tag(self):
        print("\nmatch a retransmission on its full tag only", flush=True)
        model = PortModel()
        model.start_position(tag(1, 0), 0)
        self.report(model, {0: 1})
        model.start_position(tag(2, 0), 1)
        self.assertEqual((model.arrivals[-1].slot, model.arrivals[-1].combined), (1, False))
        self.assertEqual(model.retx_miss, 1)
        model.start_position(tag(1, 0), 1)
        self.assertEqual((model.arrivals[-1].slot, model.arrivals[-1].combined), (0, True))
        self.assertEqual(model.slots[0].state, PENDING)

    def test_held_slot_ages_out(self):
        print("\nfree a HELD slot after 511 accepted positions", flush=True)
        model = PortModel()
        model.start_position(tag(1, 0), 0)
        self.report(model, {0: 1})
        for n in range(510):
            model.start_position(tag(3, n % 200), 0)
            model.slots[1:] = [type(model.slots[0])() for _ in range(6)]
        self.assertEqual((model.slots[0].state, model.slots[0].age), (HELD, 510))
        model.start_position(tag(3, 0), 0)
        self.assertEqual(model.arrivals[-1].slot, 0)
        self.assertEqual(model.slots[0].state, PENDING)

    def test_combining_arithmetic(self):
        print("\ncombine a retransmission: x = y + 2h, h = sat7(trunc(x / 2)), -16 taken as -15", flush=True)
        _, values = clean_frame(4, 6)
        first = values.copy()
        first[0, 0, :6] = [-16, -15, -3, 3, 15, 14]
        again = values.copy()
        again[0, 0, :6] = [-16, 2, 1, -1, 15, -16]
        items = [packet(4)] + frame_beats(1, first) + [Wait(), packet(4)] + frame_beats(1, again, retx=1)
        model = PortModel().run(items)
        x = model.frames[1].arrivals[0].x[0, :6].tolist()
        print(f"  first copy {first[0, 0, :6].tolist()}, second {again[0, 0, :6].tolist()}, combined {x}", flush=True)
        self.assertEqual(x, [-29, -12, -1, 1, 29, -1])
        self.assertEqual(model.slots[0].copy[0, :6].tolist(), [-7, -6, 0, 0, 7, 0])


class Output(unittest.TestCase):
    def test_words(self):
        print("\npack the decisions into 54 words a position, do_last on the very last", flush=True)
        bits, values = clean_frame(4, 7)
        model = PortModel().run([packet(4)] + frame_beats(11, values))
        self.assertEqual(len(model.do_words), 216)
        self.assertEqual([w for w, word in enumerate(model.do_words) if word[0]], [215])
        for n, (last, word_tag, data) in enumerate(model.do_words):
            p, w = divmod(n, 54)
            self.assertEqual(word_tag, tag(11, p))
            for b in range(32):
                i = 32 * w + b
                self.assertEqual((data >> b) & 1, bits[p, i // 192, i % 192])
        self.assertEqual(model.arq_lines(), [f"0b0{p}" for p in range(4)])


if __name__ == "__main__":
    unittest.main()
