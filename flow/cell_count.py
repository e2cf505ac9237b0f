#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".", 1)[0] if "." in name else ""
    return head if head.startswith(("u_", "g_")) else "(top level)"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat synthesized netlist by top-level unit instance")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("RM_"):
                macros[unit] += 1
            else:
                cells[unit] += 1
                if "df" in master:
                    flops[unit] += 1
    if not cells:
        sys.exit(f"cell_count: no cells found in {args.netlist}")

    print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'macros':>7}")
    for unit in sorted(set(cells) | set(macros), key=lambda unit: -cells[unit]):
        print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>8} {macros[unit]:>7}")
    print(f"{'total':<24} {sum(cells.values()):>8} {sum(flops.values()):>8} {sum(macros.values()):>7}")


if __name__ == "__main__":
    main()
