#!/usr/bin/env python3
"""Holds a block abstract of another outline to a pin list: the same signal pins, each on the same edge, layer and
size, in the same order along its edge. Fails on any difference."""
import argparse
import sys

from compare_lef import read_abstract, read_pin_list


def rect_of(shapes):
    layers = [shape.split()[1] for shape in shapes if shape.startswith("LAYER")]
    rects = [[float(value) for value in shape.split()[1:5]] for shape in shapes if shape.startswith("RECT")]
    if len(layers) != 1 or len(rects) != 1:
        return None
    return layers[0], rects[0]


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def placed(pins, width, height):
    """Edge, layer, pin size and place along the edge of each pin, or None for a pin of other than one shape."""
    found = {}
    for name, (_, shapes) in pins.items():
        shape = rect_of(shapes)
        if shape is None:
            found[name] = None
            continue
        layer, rect = shape
        edge = edge_of(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        size = (round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))
        found[name] = (edge, layer, size, along)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="reference pin list (scripts/pin_list.py)")
    parser.add_argument("--size", required=True, help="die width and height of the reference")
    parser.add_argument("--candidate", required=True, help="abstract to check")
    args = parser.parse_args()

    name, size, candidate_pins = read_abstract(args.candidate, supplies=False)
    _, reference_size, reference_pins = read_pin_list(args.pins, args.size, name)
    width, height = (float(value) for value in size if value != "BY")
    reference_width, reference_height = (float(value) for value in reference_size if value != "BY")
    reference = placed(reference_pins, reference_width, reference_height)
    candidate = placed(candidate_pins, width, height)

    misses = []
    for pin in sorted(set(reference) | set(candidate)):
        if pin not in candidate:
            misses.append(f"pin {pin} missing")
        elif pin not in reference:
            misses.append(f"pin {pin} added")
        elif candidate[pin] is None:
            misses.append(f"pin {pin} has other than one shape")
        elif candidate[pin][:3] != reference[pin][:3]:
            misses.append(f"pin {pin} on {' '.join(map(str, candidate[pin][:3]))} against "
                          f"{' '.join(map(str, reference[pin][:3]))}")

    # ORDER ALONG EACH EDGE
    common = [pin for pin in reference if candidate.get(pin) and candidate[pin][0] == reference[pin][0]]
    for edge in ("west", "east", "south", "north"):
        pins = [pin for pin in common if reference[pin][0] == edge]
        want = sorted(pins, key=lambda pin: reference[pin][3])
        have = sorted(pins, key=lambda pin: candidate[pin][3])
        if want != have:
            first = next(index for index, (a, b) in enumerate(zip(want, have)) if a != b)
            misses.append(f"{edge} edge: pin {first + 1} of {len(pins)} is {have[first]}, {want[first]} in the reference")
        places = [candidate[pin][3] for pin in have]
        if len(set(places)) != len(places):
            misses.append(f"{edge} edge: two pins at one place")
        print(f"abstract: {edge} edge, {len(pins)} pins")

    print(f"abstract: {len(candidate)} pins compared, size {' '.join(size)} against {' '.join(reference_size)}")
    for miss in misses:
        print(f"MISS {miss}")
    print("abstract: PASS" if not misses else f"abstract: FAIL, {len(misses)} differences")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
