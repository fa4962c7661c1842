#!/usr/bin/env python3
# ============================================================================
# rsm_ref.py: transaction-level reference model of rsm_top
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

STREAMS = 4
MAX_CONTEXTS = 8
BEAT_BYTES = 32
HEADER_BYTES = 8
CELL_BYTES = 88
SLOT_BYTES = 2048
WORD_BYTES = 64
LANE_BYTES = 4
REG_ENABLE = 0x00
ENABLE_RESET = 0xFF

# ----------------------------------------------------------------------------
# Cells and beats
# ----------------------------------------------------------------------------


@dataclass
class Cell:
    context: int = 0
    start: bool = False
    end: bool = False
    config: bool = False
    length: int = 0
    sequence: int = 0
    address: int = 0
    payload: bytes = bytes(CELL_BYTES)
    bad_beats: frozenset = frozenset()
    beats_sent: int = 3


@dataclass
class Beat:
    valid: bool
    sop: bool
    data: bytes = bytes(BEAT_BYTES)
    par: int = 0


def lane_parity(data):
    par = 0
    for lane in range(BEAT_BYTES // LANE_BYTES):
        bits = 0
        for byte in data[LANE_BYTES * lane:LANE_BYTES * (lane + 1)]:
            bits ^= byte
        if bin(bits).count("1") % 2:
            par |= 1 << lane
    return par


def encode(cell):
    """Three beats of a cell, parity lane 0 inverted on each bad beat."""
    header = (cell.context & 0x7) \
        | int(cell.start) << 3 \
        | int(cell.end) << 4 \
        | int(cell.config) << 5 \
        | (cell.length & 0x7F) << 8 \
        | (cell.sequence & 0xFF) << 16 \
        | (cell.address & 0xFF) << 24
    flat = header.to_bytes(HEADER_BYTES, "little") + bytes(cell.payload)
    beats = []
    for index in range(3):
        data = flat[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        par = lane_parity(data)
        if index in cell.bad_beats:
            par ^= 1
        beats.append(Beat(True, index == 0, data, par))
    return beats[:cell.beats_sent]


def decode(beats):
    """Header fields and payload of three beats, with the beats that fail parity."""
    flat = b"".join(beat.data for beat in beats)
    header = int.from_bytes(flat[:HEADER_BYTES], "little")
    return Cell(
        context=header & 0x7,
        start=bool(header >> 3 & 1),
        end=bool(header >> 4 & 1),
        config=bool(header >> 5 & 1),
        length=header >> 8 & 0x7F,
        sequence=header >> 16 & 0xFF,
        address=header >> 24 & 0xFF,
        payload=flat[HEADER_BYTES:],
        bad_beats=frozenset(i for i, beat in enumerate(beats) if lane_parity(beat.data) != beat.par),
    )


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------


@dataclass
class Packet:
    slice: int
    context: int
    slot: int
    data: bytes

    def words(self):
        """Egress words as (sop, eop, valid bytes, 64 data bytes)."""
        count = (len(self.data) + WORD_BYTES - 1) // WORD_BYTES
        result = []
        for m in range(count):
            chunk = self.data[WORD_BYTES * m:WORD_BYTES * (m + 1)]
            result.append((m == 0, m == count - 1, len(chunk), chunk + bytes(WORD_BYTES - len(chunk))))
        return result


@dataclass
class Open:
    slot: int
    data: bytearray = field(default_factory=bytearray)


class Slice:
    def __init__(self, index, contexts):
        self.index = index
        self.contexts = contexts
        self.sent = []
        self.reset()

    def reset(self):
        self.enable = ENABLE_RESET
        self.expected = [None] * MAX_CONTEXTS
        self.open = [None] * MAX_CONTEXTS
        self.complete = []

    def held(self):
        slots = {packet.slot for packet in self.complete}
        slots |= {entry.slot for entry in self.open if entry is not None}
        return sorted(slots)

    def drain(self):
        self.sent.extend(self.complete)
        self.complete = []

    def write_register(self, address, value):
        if address != REG_ENABLE:
            return
        for context in range(MAX_CONTEXTS):
            if self.enable >> context & 1 and not value >> context & 1:
                self.open[context] = None
        self.enable = value & 0xFF

    def accept(self, cell):
        c = cell.context
        if cell.bad_beats or not 1 <= cell.length <= CELL_BYTES:
            return
        if c >= self.contexts or not self.enable >> c & 1:
            return

        # step 1
        expected_before = self.expected[c]
        self.expected[c] = (cell.sequence + 1) % 256

        # steps 2 and 3
        if self.open[c] is not None and cell.sequence != expected_before:
            self.open[c] = None
        if cell.start:
            self.open[c] = None

        # step 4
        if cell.start:
            held = self.held()
            free = [s for s in (2 * c, 2 * c + 1) if s not in held]
            if not free:
                return
            self.open[c] = Open(free[0])

        # step 5
        packet = self.open[c]
        if packet is None:
            return

        # step 6
        if len(packet.data) + cell.length > SLOT_BYTES:
            self.open[c] = None
            return

        # step 7
        packet.data += cell.payload[:cell.length]
        if cell.end:
            self.complete.append(Packet(self.index, c, packet.slot, bytes(packet.data)))
            self.open[c] = None


# ----------------------------------------------------------------------------
# Top: framing and configuration of each stream
# ----------------------------------------------------------------------------


class Top:
    def __init__(self, contexts):
        if not 6 <= contexts <= MAX_CONTEXTS:
            raise ValueError(f"CONTEXTS {contexts} outside 6 to 8")
        self.slices = [Slice(k, contexts) for k in range(STREAMS)]
        self.pending = [[] for _ in range(STREAMS)]

    def beat(self, stream, beat):
        """One cycle of a stream, framed as in the specification's section 3.1."""
        pending = self.pending[stream]
        if not beat.valid:
            pending.clear()
            return
        if beat.sop:
            pending[:] = [beat]
        elif pending:
            pending.append(beat)
        if len(pending) == 3:
            self.cell(stream, decode(pending))
            pending.clear()

    def idle(self, stream):
        self.beat(stream, Beat(False, False))

    def send(self, stream, cell):
        for beat in encode(cell):
            self.beat(stream, beat)

    def cell(self, stream, cell):
        if cell.config and 0 not in cell.bad_beats:
            if not cell.bad_beats:
                value = int.from_bytes(cell.payload[:4], "little")
                self.slices[stream].write_register(cell.address, value)
            return
        self.slices[stream].accept(cell)

    def drain(self):
        for piece in self.slices:
            piece.drain()

    def reset(self):
        for stream in range(STREAMS):
            self.pending[stream].clear()
            self.slices[stream].reset()


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def number(text):
    return int(text, 0)


def parse_fields(tokens):
    fields = {}
    for token in tokens:
        key, _, value = token.partition("=")
        if key in fields:
            raise ValueError(f"field {key} given twice")
        fields[key] = value
    return fields


def beats_sent(fields):
    sent = number(fields.get("cut", "3"))
    if not 1 <= sent <= 3:
        raise ValueError(f"cut {sent} outside 1 to 3")
    return sent


def bad_beats(fields):
    bad = frozenset(number(b) for b in fields["bad"].split(",")) if "bad" in fields else frozenset()
    if not bad <= {0, 1, 2}:
        raise ValueError(f"bad beat outside 0 to 2: {sorted(bad)}")
    return bad


def make_cell(fields, sequence_step):
    flags = {"start", "end"}
    known = flags | {"ctx", "seq", "len", "fill", "bad", "cut", "repeat"}
    unknown = set(fields) - known
    if unknown:
        raise ValueError(f"unknown cell fields {sorted(unknown)}")
    for flag in flags & set(fields):
        if fields[flag]:
            raise ValueError(f"{flag} takes no value")
    fill = number(fields.get("fill", "0"))
    return Cell(
        context=number(fields.get("ctx", "0")),
        start="start" in fields,
        end="end" in fields,
        length=number(fields["len"]),
        sequence=(number(fields["seq"]) + sequence_step) % 256,
        payload=bytes((fill + p) % 256 for p in range(CELL_BYTES)),
        bad_beats=bad_beats(fields),
        beats_sent=beats_sent(fields),
    )


def make_config(fields):
    flags = {"start", "end"}
    known = flags | {"addr", "data", "ctx", "seq", "len", "bad", "cut"}
    unknown = set(fields) - known
    if unknown:
        raise ValueError(f"unknown config fields {sorted(unknown)}")
    for flag in flags & set(fields):
        if fields[flag]:
            raise ValueError(f"{flag} takes no value")
    value = number(fields["data"])
    return Cell(
        context=number(fields.get("ctx", "0")),
        start="start" in fields,
        end="end" in fields,
        length=number(fields.get("len", "0")),
        sequence=number(fields.get("seq", "0")),
        config=True,
        address=number(fields["addr"]),
        payload=value.to_bytes(4, "little") + bytes(CELL_BYTES - 4),
        bad_beats=bad_beats(fields),
        beats_sent=beats_sent(fields),
    )


def run_case(lines):
    """Runs the stimulus lines of a case and returns the Top. Expectation lines are skipped."""
    top = None
    stream = None
    for number_of_line, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        verb, rest = words[0], words[1:]
        try:
            if verb == "expect":
                continue
            if verb == "contexts":
                top = Top(number(rest[0]))
                continue
            if top is None:
                raise ValueError("contexts must come first")
            if verb == "stream":
                stream = number(rest[0])
                if not 0 <= stream < STREAMS:
                    raise ValueError(f"stream {stream} outside 0 to 3")
            elif verb == "cell":
                fields = parse_fields(rest)
                for step in range(number(fields.get("repeat", "1"))):
                    top.send(stream, make_cell(fields, step))
            elif verb == "config":
                top.send(stream, make_config(parse_fields(rest)))
            elif verb == "idle":
                top.idle(stream)
            elif verb == "drain":
                top.drain()
            elif verb == "reset":
                top.reset()
            else:
                raise ValueError(f"unknown line '{verb}'")
            if verb in ("cell", "config", "idle") and stream is None:
                raise ValueError("no stream selected")
        except (ValueError, IndexError, KeyError) as error:
            raise ValueError(f"line {number_of_line}: {error}") from None
    if top is None:
        raise ValueError("no contexts line")
    top.drain()
    return top


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def report(top):
    out = []
    for piece in top.slices:
        for count, packet in enumerate(piece.sent):
            out.append(f"slice {piece.index} packet {count} context {packet.context} "
                       f"slot {packet.slot} length {len(packet.data)}")
            for m, (sop, eop, valid, data) in enumerate(packet.words()):
                marks = ("sop " if sop else "") + ("eop " if eop else "")
                out.append(f"  word {m} {marks}bytes {valid} {data.hex()}")
        for context in range(piece.contexts):
            expected = piece.expected[context]
            out.append(f"slice {piece.index} context {context} expected "
                       f"{'-' if expected is None else expected}")
        held = piece.held()
        out.append(f"slice {piece.index} enable 0x{piece.enable:02x} held "
                   f"{','.join(map(str, held)) if held else 'none'}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Run a case through the reference model.")
    parser.add_argument("case")
    args = parser.parse_args()
    with open(args.case) as handle:
        top = run_case(handle.readlines())
    print("\n".join(report(top)))


if __name__ == "__main__":
    sys.exit(main())
