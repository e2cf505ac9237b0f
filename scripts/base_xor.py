#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAST_BASE_LAYER = "Cont"
TILE_UM = 200.0
LAST_METAL_LAYER = "TopMetal2"


# LAYER TABLE
# Layer names and numbers come from the kit's layer properties, in the order of its process stack. Every layer
# up to and including Cont is a base layer, and those after it up to TopMetal2 are the metal and via layers that a
# metal-only change may alter. Any other layer found in the GDS is compared as a base layer.
def read_layer_table(path):
    names = {}
    stack = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if not layer.isdigit() or not datatype.isdigit():
            continue
        names[(int(layer), int(datatype))] = name
        group = name.split(".")[0]
        if group not in stack:
            stack.append(group)
    for needed in (LAST_BASE_LAYER, LAST_METAL_LAYER):
        if needed not in stack:
            raise SystemExit(f"base_xor: layer {needed} is not in {path}")
    base_end = stack.index(LAST_BASE_LAYER)
    metal_end = stack.index(LAST_METAL_LAYER)
    metal_groups = set(stack[base_end + 1:metal_end + 1])
    return names, metal_groups


def flat_counts(layout, top):
    """Shape count of every layer over the flat layout, from each cell's shapes times its placements."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for instance in cell.each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * times
                                                  for index, times in placements.items())
    return counts


# The XOR runs in tiles on several threads, which keeps a layer of millions of contacts from being merged whole.
def xor(layouts, pair, threads):
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.dbu = layouts[0][0].dbu
    for name, (layout, top) in zip(("before", "after"), layouts):
        index = layout.find_layer(*pair)
        if index is None:
            index = layout.layer(*pair)
        processor.input(name, layout, top.cell_index(), index)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("var both = before ^ after; _output(difference, _tile ? both & _tile : both)")
    processor.execute(f"xor {pair[0]}/{pair[1]}")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS layouts of a metal-only change layer by layer")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names, metal_groups = read_layer_table(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            raise SystemExit(f"base_xor: no cell {args.top} in {path}")
        layouts.append((layout, top))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        raise SystemExit("base_xor: the two layouts have different database units")

    pairs = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    layer_counts = [flat_counts(layout, top) for layout, top in layouts]
    lines = []
    failures = []
    metal_changes = []
    base_count = 0
    dbu = layouts[0][0].dbu
    for pair in sorted(pairs):
        name = names.get(pair)
        if name is None:
            failures.append(f"layer {pair[0]}/{pair[1]} is not in the kit's layer table")
            continue
        difference = xor(layouts, pair, args.threads)
        area = difference.area() * dbu * dbu
        counts = [layer_counts[side].get(pair, 0) for side in (0, 1)]
        line = (f"{name:<24} {pair[0]:>3}/{pair[1]:<3} shapes {counts[0]:>9} {counts[1]:>9}  "
                f"xor {difference.count():>7} polygons {area:14.4f} um2")
        if name.split(".")[0] in metal_groups:
            lines.append("metal " + line)
            if not difference.is_empty():
                metal_changes.append(name)
        else:
            base_count += 1
            lines.append("base  " + line)
            if not difference.is_empty():
                failures.append(f"base layer {name} differs: {difference.count()} polygons, {area:.4f} um2")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write(f"base_layers_compared {base_count}\n")
        report.write(f"metal_layers_changed {len(metal_changes)} {' '.join(metal_changes)}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write("FAIL\n" if failures else "PASS\n")
    print(open(args.report).read(), end="")
    if base_count == 0:
        sys.exit("base_xor: no base layer was compared")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
