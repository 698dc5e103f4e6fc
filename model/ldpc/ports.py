# Port-level model of ldpc_dec

from dataclasses import dataclass, field

import numpy as np

from .code import COLUMNS, SYSTEMATIC, Z
from .decoder import decode, position_fails

BEATS = 144
VALUES = 16
SLOTS = 7
AGE_LIMIT = 511
FREE, PENDING, HELD, PASSED = "FREE", "PENDING", "HELD", "PASSED"

# Decoded frames by input, shared by models that replay one scenario
_decoded = {}


@dataclass
class Beat:
    llr: int = 0
    tag: int = 0
    retx: int = 0
    cfg: int = 0

    def line(self):
        word = (self.cfg << 93) | (self.retx << 92) | (self.tag << 80) | self.llr
        return f"{word:024x}"


@dataclass
class Wait:
    def line(self):
        return f"{1 << 94:024x}"


def item_from_line(line):
    """Input file line back to a Beat or a Wait."""
    word = int(line, 16)
    if word >> 94 == 1:
        return Wait()
    if word >> 94:
        raise ValueError(f"unknown operation in {line}")
    return Beat(word & ((1 << 80) - 1), (word >> 80) & 0xFFF, (word >> 92) & 1, (word >> 93) & 1)


def tag(frame, index):
    return (frame << 8) | index


def packet(length, offset=0, scale=0, clear=0):
    return Beat(llr=length | (offset << 8) | (scale << 12) | (clear << 14), cfg=1)


def beat_values(t):
    """Bit indices (column, v) carried by beat t of a position."""
    word = t // 4
    quarter = t % 4
    column = word // 3
    lanes = 16 * quarter + np.arange(VALUES)
    return column, 3 * lanes + word % 3


def position_beats(frame, index, values, retx=0):
    """The 144 beats of one position from its channel values (12 x 192, -16 .. 15)."""
    beats = []
    for t in range(BEATS):
        column, bits = beat_values(t)
        llr = 0
        for i, value in enumerate(values[column, bits]):
            llr |= (int(value) & 31) << (5 * i)
        beats.append(Beat(llr=llr, tag=tag(frame, index), retx=retx))
    return beats


def unpack_values(llr):
    fields = np.array([(llr >> (5 * i)) & 31 for i in range(VALUES)], dtype=np.int16)
    return np.where(fields >= 16, fields - 32, fields)


def sat(value, limit):
    return np.clip(value, -limit, limit)


@dataclass
class Slot:
    state: str = FREE
    tag: int = -1
    age: int = 0
    copy: np.ndarray = field(default_factory=lambda: np.zeros((COLUMNS, Z), dtype=np.int16))


@dataclass
class Arrival:
    """One accepted position as the input unit saw it."""

    number: int
    tag: int
    retx: int
    slot: int
    combined: bool
    values: np.ndarray
    x: np.ndarray = None


@dataclass
class Frame:
    frame: int
    length: int
    offset: int
    scale: int
    arrivals: list = field(default_factory=list)
    decisions: np.ndarray = None
    check_fails: np.ndarray = None
    position_fails: np.ndarray = None


class PortModel:
    """Beat-by-beat model of the input, the combining store and the outputs.

    Reports reach the store at every wait. With report_lag set, the report of
    the position accepted as number g is also applied before the first beat of
    position g + report_lag, using report_oracle (number -> fail) for frames
    that are still arriving; this is used to show that a scenario's outputs do
    not depend on when reports arrive.
    """

    def __init__(self, report_lag=None, report_oracle=None):
        self.report_lag = report_lag
        self.report_oracle = report_oracle or {}
        self.slots = [Slot() for _ in range(SLOTS)]
        self.seq_err = self.cfg_err = self.retx_miss = 0
        self.waiting = True
        self.frames = []
        self.arrivals = []
        self.applied = 0
        self.results = {}
        self.do_words = []
        self.arq_reports = []
        self.current = None
        self.frame_number = None
        self.index = 0
        self.count = 0

    # Scenario
    def run(self, items):
        for item in items:
            if isinstance(item, Wait):
                self.wait()
            else:
                self.beat(item)
        return self

    def wait(self):
        if not self.waiting:
            raise ValueError("wait inside a frame would never end")
        self.apply_reports(len(self.arrivals))

    def status(self):
        return (self.seq_err << 2) | (self.cfg_err << 1) | self.retx_miss

    # Input unit
    def beat(self, beat):
        if beat.cfg:
            self.take_packet(beat.llr)
            return
        if self.waiting:
            self.seq_err = 1
            return
        frame = self.frames[-1]
        if self.frame_number is None:
            if beat.tag & 0xFF != 0:
                self.seq_err = 1
                return
        elif beat.tag != tag(self.frame_number, self.index):
            self.seq_err = 1
            return
        if self.count == 0:
            self.frame_number = beat.tag >> 8
            frame.frame = self.frame_number
            self.start_position(beat.tag, beat.retx)
        column, bits = beat_values(self.count)
        values = unpack_values(beat.llr)
        self.current.values[column, bits] = np.where(values == -16, -15, values)
        self.count += 1
        if self.count == BEATS:
            self.finish_position(frame)

    def take_packet(self, fields):
        length = fields & 0xFF
        if not self.waiting or length < 4:
            self.cfg_err = 1
            return
        if (fields >> 14) & 1:
            self.seq_err = self.cfg_err = self.retx_miss = 0
        self.waiting = False
        self.frames.append(Frame(None, length, (fields >> 8) & 0xF, (fields >> 12) & 3))
        self.frame_number = None
        self.index = 0
        self.count = 0

    # Combining store
    def start_position(self, position_tag, retx):
        number = len(self.arrivals)
        if self.report_lag is not None:
            self.apply_reports(number - self.report_lag + 1)
        for slot in self.slots:
            slot.age = min(slot.age + 1, AGE_LIMIT)
            if slot.state == HELD and slot.age == AGE_LIMIT:
                slot.state = FREE
        chosen = None
        for n, slot in enumerate(self.slots):
            if slot.state != FREE and slot.tag == position_tag:
                chosen = n
        combined = chosen is not None and retx == 1
        if chosen is None:
            if retx:
                self.retx_miss = 1
            for state in (FREE, PASSED):
                free = [n for n, slot in enumerate(self.slots) if slot.state == state]
                if free:
                    chosen = free[0]
                    break
        if chosen is not None:
            slot = self.slots[chosen]
            slot.state, slot.tag, slot.age = PENDING, position_tag, 0
        values = np.zeros((COLUMNS, Z), dtype=np.int16)
        self.current = Arrival(number, position_tag, retx, chosen, combined, values)
        self.arrivals.append(self.current)

    def finish_position(self, frame):
        arrival = self.current
        x = arrival.values.copy()
        if arrival.slot is not None:
            slot = self.slots[arrival.slot]
            if arrival.combined:
                x = x + 2 * slot.copy
            slot.copy = sat(np.trunc(x / 2).astype(np.int16), 7)
        arrival.x = x
        frame.arrivals.append(arrival)
        self.current = None
        self.count = 0
        self.index += 1
        if self.index == frame.length:
            self.waiting = True
            self.decode_frame(frame)

    def apply_reports(self, upto):
        while self.applied < min(upto, len(self.arrivals)):
            arrival = self.arrivals[self.applied]
            if arrival.number in self.results:
                fail = self.results[arrival.number]
            elif arrival.number in self.report_oracle:
                fail = self.report_oracle[arrival.number]
            else:
                break
            for slot in self.slots:
                if slot.state == PENDING and slot.tag == arrival.tag:
                    slot.state = HELD if fail else PASSED
            self.applied += 1

    # Decoder and output unit
    def decode_frame(self, frame):
        x = np.stack([arrival.x for arrival in frame.arrivals])
        key = (x.tobytes(), x.shape, frame.scale, frame.offset)
        if key not in _decoded:
            posterior = sat(x.astype(np.int32) << frame.scale, 127)
            decisions, check_fails, _ = decode(posterior[None], frame.offset)
            _decoded[key] = (decisions[0], check_fails[0], position_fails(check_fails)[0])
        frame.decisions, frame.check_fails, frame.position_fails = _decoded[key]
        for p, arrival in enumerate(frame.arrivals):
            fail = int(frame.position_fails[p])
            self.results[arrival.number] = fail
            self.arq_reports.append((fail, arrival.tag))
            bits = frame.decisions[p, :SYSTEMATIC].reshape(-1)
            for w in range(54):
                data = int(np.packbits(bits[32 * w : 32 * w + 32], bitorder="little").view("<u4")[0])
                last = int(p == frame.length - 1 and w == 53)
                self.do_words.append((last, arrival.tag, data))

    # Expected output files
    def do_lines(self):
        return [f"{(last << 44) | (tag << 32) | data:012x}" for last, tag, data in self.do_words]

    def arq_lines(self):
        return [f"{(fail << 12) | tag:04x}" for fail, tag in self.arq_reports]

    def st_lines(self):
        return [f"{self.status():x}"]
