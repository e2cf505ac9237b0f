#!/usr/bin/env python3
"""Compares a block abstract's size, pins and pin shapes with another abstract or with a pin list, and fails on any
difference."""
import argparse
import re
import sys


def read_abstract(path, supplies=True):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin_body) and supplies is False:
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = sorted(" ".join(line.split()) for line in re.findall(r"^\s*(?:LAYER|RECT|POLYGON)[^\n]*", pin_body, re.M))
        pins[pin] = (direction.group(1) if direction else "", shapes)
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return name, size.group(1).split(), pins


def read_pin_list(path, size, name):
    """Pins as place_pin commands (scripts/pin_list.py), in the abstract's form."""
    pins = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    for line in open(path):
        if not line.startswith("place_pin"):
            continue
        match = pattern.match(line)
        if not match:
            raise SystemExit(f"{path}: unread line {line.strip()}")
        pin, layer = match.group(1), match.group(2)
        x, y, width, height = (float(value) for value in match.group(3, 4, 5, 6))
        rect = f"RECT {x - width / 2:g} {y - height / 2:g} {x + width / 2:g} {y + height / 2:g} ;"
        pins[pin] = (None, sorted([f"LAYER {layer} ;", rect]))
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return name, size.split(), pins


def same_pin(reference, candidate):
    if reference[0] is not None and reference[0] != candidate[0]:
        return False
    if len(reference[1]) != len(candidate[1]):
        return False
    for want, have in zip(reference[1], candidate[1]):
        if want.startswith("RECT") and have.startswith("RECT"):
            numbers = [float(value) for value in want.split()[1:5]], [float(value) for value in have.split()[1:5]]
            if any(abs(a - b) > 0.0005 for a, b in zip(*numbers)):
                return False
        elif want != have:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", help="abstract to compare with")
    parser.add_argument("--pins", help="pin list to compare with, in place of an abstract")
    parser.add_argument("--size", help="die width and height that go with --pins")
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    candidate = read_abstract(args.candidate, supplies=not args.pins)
    if args.reference:
        reference = read_abstract(args.reference)
    elif args.pins and args.size:
        reference = read_pin_list(args.pins, args.size, candidate[0])
    else:
        raise SystemExit("give --reference, or --pins with --size")
    misses = []
    if reference[0] != candidate[0]:
        misses.append(f"macro {candidate[0]} against {reference[0]}")
    if [float(value) for value in reference[1] if value != "BY"] != [float(value) for value in candidate[1] if value != "BY"]:
        misses.append(f"size {' '.join(candidate[1])} against {' '.join(reference[1])}")
    for pin in sorted(set(reference[2]) | set(candidate[2])):
        if pin not in candidate[2]:
            misses.append(f"pin {pin} missing")
        elif pin not in reference[2]:
            misses.append(f"pin {pin} added")
        elif not same_pin(reference[2][pin], candidate[2][pin]):
            misses.append(f"pin {pin} differs in direction or shapes")
    print(f"abstract: {len(candidate[2])} pins compared, size {' '.join(candidate[1])}")
    for miss in misses:
        print(f"MISS {miss}")
    print("abstract: PASS" if not misses else f"abstract: FAIL, {len(misses)} differences")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
