#!/usr/bin/env python3
"""Check that a block's timing model holds the test and reset arcs that some mode times.

    python3 tests/check_model_arcs.py CELL LIB [LIB ...]

Each Liberty file must define CELL, and in it each of the pins rst_n, scan_en and test_mode must
have a setup_rising and a hold_rising arc related to clk (OpenSTA's write_timing_model writes
recovery and removal of an asynchronous input under those two types). A model written from
constraints with an exception on one of these pins lacks the arc that the exception removes,
and a parent times nothing at that pin on that side.

Prints one line for each pin and file (ok or MISS), and a last line with the result; exits 1 on
any miss, on a file that cannot be read or parsed, or on a pin that is not there.
"""
import re
import sys

PINS = ("rst_n", "scan_en", "test_mode")
TYPES = ("setup_rising", "hold_rising")
CLOCK = "clk"

HEADER = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*("?)([^")]*)\2\s*\)\s*\{')
ATTRIBUTE = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;')


def parse(text, start=0):
    """Groups from text[start:] up to the closing brace: (kind, name, attributes, groups, end)."""
    groups = []
    attributes = []
    position = start
    while True:
        header = HEADER.search(text, position)
        close = text.find("}", position)
        if close < 0 and header is None:
            return attributes, groups, len(text)
        if close >= 0 and (header is None or close < header.start()):
            attributes += ATTRIBUTE.findall(text, position, close)
            return attributes, groups, close + 1
        attributes += ATTRIBUTE.findall(text, position, header.start())
        inner_attributes, inner_groups, end = parse(text, header.end())
        groups.append((header.group(1), header.group(3), inner_attributes, inner_groups))
        position = end


def find(groups, kind, name=None):
    for group in groups:
        if group[0] == kind and (name is None or group[1] == name):
            yield group
        yield from find(group[3], kind, name)


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    cell_name = sys.argv[1]
    misses = 0
    for path in sys.argv[2:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"MISS {path}: cannot be read ({error.strerror})")
            misses += 1
            continue
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        _, groups, _ = parse(text)
        cells = list(find(groups, "cell", cell_name))
        if len(cells) != 1:
            print(f"MISS {path}: {len(cells)} cells named {cell_name}")
            misses += 1
            continue
        for pin_name in PINS:
            pins = list(find(cells[0][3], "pin", pin_name))
            if len(pins) != 1:
                print(f"MISS {path}: {len(pins)} pins named {pin_name}")
                misses += 1
                continue
            found = set()
            for timing in find(pins[0][3], "timing"):
                values = dict(timing[2])
                if values.get("related_pin", "").strip() == CLOCK:
                    found.add(values.get("timing_type", "").strip())
            lacking = [kind for kind in TYPES if kind not in found]
            if lacking:
                print(f"MISS {path}: {pin_name} has no {' or '.join(lacking)} arc to {CLOCK}"
                      f" (has: {', '.join(sorted(found)) or 'none'})")
                misses += 1
            else:
                print(f"ok   {path}: {pin_name} has {' and '.join(TYPES)} arcs to {CLOCK}")
    if misses:
        print(f"check_model_arcs: {misses} misses")
        return 1
    print(f"check_model_arcs: passed, {len(sys.argv) - 2} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
