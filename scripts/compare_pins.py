#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : abstract pins against a release's pin table
# ============================================================================

import argparse
import re
import sys


def pin_table(path):
    """Every pin of a LEF abstract as (name, direction, layer, rectangle) rows."""
    rows = []
    pin = None
    direction = ""
    layer = ""
    macros = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN" and len(words) == 2:
            pin, direction, layer = words[1], "", ""
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4 or not layer:
                sys.exit(f"compare_pins: FAIL: {path}:{number}: rectangle not understood: {line.strip()}")
            rows.append((pin, direction, layer, " ".join(f"{float(value):.3f}" for value in numbers)))
    if macros != 1 or not rows:
        sys.exit(f"compare_pins: FAIL: {path} holds {macros} macros and {len(rows)} pin shapes")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with a pin table.")
    parser.add_argument("abstract")
    parser.add_argument("table")
    parser.add_argument("--write", action="store_true", help="write the table from the abstract instead")
    parser.add_argument("--release", default="", help="release named in a written table's header")
    arguments = parser.parse_args()

    rows = pin_table(arguments.abstract)
    if arguments.write:
        with open(arguments.table, "w") as handle:
            handle.write(f"# Pins of release {arguments.release}'s LEF abstract, written by scripts/compare_pins.py --write\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        print(f"compare_pins: {len(rows)} pin shapes written to {arguments.table}")
        return

    expected = []
    for line in open(arguments.table):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"compare_pins: FAIL: {arguments.table}: line not understood: {line.strip()}")
        expected.append(tuple(fields))
    expected.sort()

    missing = sorted(set(expected) - set(rows))
    added = sorted(set(rows) - set(expected))
    for row in missing:
        print("compare_pins: missing: " + " ".join(row))
    for row in added:
        print("compare_pins: new:     " + " ".join(row))
    names = sorted({row[0] for row in expected})
    if missing or added:
        print(f"compare_pins: FAIL: {len(missing)} shapes missing and {len(added)} new against {arguments.table}")
        sys.exit(1)
    print(f"compare_pins: pass: {len(rows)} shapes of {len(names)} pins equal to {arguments.table}")


if __name__ == "__main__":
    main()
