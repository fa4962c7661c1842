#!/usr/bin/env python3
# ============================================================================
# run_ref_cases.py: checks the reference model against directed cases
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import rsm_ref  # noqa: E402

# ----------------------------------------------------------------------------
# Expectation lines
# ----------------------------------------------------------------------------


RUN = re.compile(r"^(0x[0-9a-fA-F]+|[0-9]+)([+*])([0-9]+)(?:x([0-9]+))?$")


def expand_data(text):
    """Byte runs: V+N counts up from V, V*N repeats V, and a trailing xK repeats the run."""
    out = bytearray()
    for item in text.split(","):
        match = RUN.match(item)
        if not match:
            raise ValueError(f"bad byte run '{item}'")
        first, sign, count, times = match.groups()
        if sign == "+":
            run = bytes((int(first, 0) + p) % 256 for p in range(int(count)))
        else:
            run = bytes([int(first, 0)]) * int(count)
        out += run * int(times or 1)
    return bytes(out)


def expand_counts(text):
    out = []
    for item in text.split(","):
        value, _, times = item.partition("x")
        out += [int(value)] * (int(times) if times else 1)
    return out


def once(table, key):
    if key in table:
        raise ValueError(f"final state {key} expected twice")


def parse_expectations(lines):
    packets = {k: [] for k in range(rsm_ref.STREAMS)}
    sequences = {}
    held = {}
    enables = {}
    streamed = set()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "stream":
            streamed.add(int(words[1], 0))
        if words[0] != "expect":
            continue
        try:
            kind = words[1]
            fields = rsm_ref.parse_fields(words[2:])
            piece = int(fields.pop("slice"), 0)
            if kind == "packet":
                packets[piece].append({
                    "context": int(fields.pop("ctx"), 0),
                    "slot": int(fields.pop("slot"), 0),
                    "data": expand_data(fields.pop("data")),
                    "words": expand_counts(fields.pop("words")) if "words" in fields else None,
                })
            elif kind == "sequence":
                value = fields.pop("value")
                key = (piece, int(fields.pop("ctx"), 0))
                once(sequences, key)
                sequences[key] = None if value == "-" else int(value, 0)
            elif kind == "held":
                value = fields.pop("slots")
                once(held, piece)
                held[piece] = [] if value == "none" else [int(s, 0) for s in value.split(",")]
            elif kind == "enable":
                once(enables, piece)
                enables[piece] = int(fields.pop("value"), 0)
            else:
                raise ValueError(f"unknown expectation '{kind}'")
            if fields:
                raise ValueError(f"unknown fields {sorted(fields)}")
        except (ValueError, IndexError, KeyError) as error:
            raise ValueError(f"line {number}: {error}") from None
    for piece in streamed:
        if piece not in held:
            raise ValueError(f"slice {piece} is streamed but has no held expectation")
    return packets, sequences, held, enables


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def check_words(packet):
    errors = []
    words = packet.words()
    joined = b"".join(data[:valid] for _, _, valid, data in words)
    if joined != packet.data:
        errors.append("egress words do not hold the packet")
    for m, (sop, eop, valid, data) in enumerate(words):
        if sop != (m == 0) or eop != (m == len(words) - 1):
            errors.append(f"word {m} has wrong sop or eop")
        if any(data[valid:]):
            errors.append(f"word {m} has nonzero bytes past eg_bytes")
        if not 1 <= valid <= rsm_ref.WORD_BYTES or (not eop and valid != rsm_ref.WORD_BYTES):
            errors.append(f"word {m} has {valid} valid bytes")
    return errors


def compare(top, expectations):
    packets, sequences, held, enables = expectations
    errors = []
    for piece in top.slices:
        k = piece.index
        want = packets[k]
        if len(piece.sent) != len(want):
            errors.append(f"slice {k}: {len(piece.sent)} packets, expected {len(want)}")
        for count, (got, exp) in enumerate(zip(piece.sent, want)):
            where = f"slice {k} packet {count}"
            if got.context != exp["context"] or got.slot != exp["slot"]:
                errors.append(f"{where}: context {got.context} slot {got.slot}, "
                              f"expected context {exp['context']} slot {exp['slot']}")
            if got.data != exp["data"]:
                errors.append(f"{where}: {len(got.data)} bytes differ from the "
                              f"{len(exp['data'])} expected")
            sizes = [valid for _, _, valid, _ in got.words()]
            if exp["words"] is not None and sizes != exp["words"]:
                errors.append(f"{where}: words {sizes}, expected {exp['words']}")
            errors += [f"{where}: {e}" for e in check_words(got)]
        got_held = piece.held()
        if got_held != held.get(k, []):
            errors.append(f"slice {k}: held {got_held}, expected {held.get(k, [])}")
        if k in enables and piece.enable != enables[k]:
            errors.append(f"slice {k}: enable 0x{piece.enable:02x}, expected 0x{enables[k]:02x}")
    for (k, context), value in sequences.items():
        got = top.slices[k].expected[context]
        if got != value:
            errors.append(f"slice {k} context {context}: expected sequence {got}, case says {value}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on directed cases.")
    parser.add_argument("cases", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    cases = args.cases or sorted((ROOT / "tests" / "cases").glob("*.txt"))
    if not cases:
        print("no cases found")
        return 1

    passed = failed = 0
    for case in cases:
        try:
            lines = case.read_text().splitlines()
            errors = compare(rsm_ref.run_case(lines), parse_expectations(lines))
        except (OSError, ValueError) as error:
            errors = [str(error)]
        if errors:
            failed += 1
            print(f"FAIL {case.name}")
            for error in errors:
                print(f"  {error}")
        else:
            passed += 1
            print(f"PASS {case.name}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
