#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy

ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
# Cells that the repairs put on a scan path, with their output pin. Inverters come in pairs.
SCAN_PASS = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
PIN_SIDES = [
    (re.compile(r"^m_axi_"), "west"),
    (re.compile(r"^(budget_|stream_|clk_net$)"), "east"),
    (re.compile(r"^(reg_|rst_\w+_n$|scan_|test_mode$|clk_reg$|clk_core$)"), "south"),
]


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                entry = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    parse_entry(design, section, entry)
                    entry = ""
    return design


def parse_entry(design, section, entry):
    words = entry.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][name] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        design["pins"][name] = {
            "supply": bool(re.search(r"\+ USE (POWER|GROUND)", entry)),
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "layer": layer.group(1) if layer else None,
        }
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+) \d+", entry))


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed pxe_encoder DEF and the flow settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one, as a revision's own settings do")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--platform", required=True, help="the flow platform's folder")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--chains", help="stitch report, compared with the traced chains")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="the core is the settings' frozen_core instead of one sized from the netlist")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sram_masters = settings["sram_masters"]
    lefs = [f"{args.platform}/lef/sg13g2_stdcell.lef"]
    for master in sram_masters:
        platform_lef = f"{args.platform}/lef/{master}.lef"
        lefs.append(platform_lef if os.path.exists(platform_lef) else f"{args.kit}/sg13g2_sram/lef/{master}.lef")
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    check = Checker()
    unit = 1000.0

    # CORE
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    margin = float(settings["core_margin"])
    margin_x = site_width * math.ceil(margin / site_width - 1e-9)
    margin_y = row_height * math.ceil(margin / row_height - 1e-9)
    die = design["die"]
    core = (die[0] / unit + margin_x, die[1] / unit + margin_y, die[2] / unit - margin_x, die[3] / unit - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    rows_inside = all(core[0] - 1e-3 <= x / unit and end / unit <= core[2] + 1e-3 and
                      core[1] - 1e-3 <= y / unit <= core[3] - row_height + 1e-3 for x, y, end in design["rows"])
    check.expect(bool(design["rows"]) and rows_inside, f"rows lie inside the core {core_width:.2f} x {core_height:.2f} um")
    aspect = float(settings["core_aspect"])
    check.expect(abs(core_width / core_height - aspect) < 0.01 * aspect,
                 f"core aspect {core_width / core_height:.3f} (target {aspect})")

    # UTILIZATION
    cell_area = 0.0
    for line in open(args.netlist):
        match = re.match(r"^\s*(sg13g2_\w+)\s", line)
        if match:
            width, height = sizes[match.group(1)]
            cell_area += width * height
    macros = {name: part for name, part in design["components"].items() if part["master"] in sram_masters}
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["start_utilization"])
    if args.frozen_outline:
        frozen_width, frozen_height = map(float, settings["frozen_core"])
        check.expect(cell_area > 0 and abs(core_width - frozen_width) < 1e-3 and abs(core_height - frozen_height) < 1e-3,
                     f"core {core_width:.2f} x {core_height:.2f} um is the frozen outline "
                     f"{frozen_width:.2f} x {frozen_height:.2f} um")
        print(f"note  starting utilization {100 * utilization:.2f}% ({cell_area:.0f} um2 of cells, "
              f"{macro_area:.0f} um2 of macros), die {(die[2] - die[0]) * (die[3] - die[1]) / unit ** 2:.0f} um2")
    else:
        check.expect(cell_area > 0 and abs(utilization - target) <= 0.005,
                     f"starting utilization {100 * utilization:.2f}% (target {100 * target:.0f}%)")

    # MACROS
    boxes = {}
    for name, part in macros.items():
        width, height = sizes[part["master"]]
        if part["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = part["x"] / unit, part["y"] / unit
        boxes[name] = (x0, y0, x0 + width, y0 + height)
        check.expect(part["status"] in ("FIXED", "FIRM") and core[0] <= x0 and core[1] <= y0 and
                     x0 + width <= core[2] + 1e-3 and y0 + height <= core[3] + 1e-3,
                     f"macro {name} is fixed inside the core")
    bank_count = int(settings.get("bank_count", 5))
    check.expect(len(macros) == bank_count + 3, f"{len(macros)} macros ({bank_count + 3} expected)")
    halo = float(settings["macro_halo"])
    names = sorted(boxes)
    closest = math.inf
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            closest = min(closest, gap)
    check.expect(closest >= halo - 1e-3, f"closest macro pair {closest:.2f} um apart (at least {halo})")

    def touches(box, side):
        return {"north": abs(box[3] - core[3]) < 2.0, "south": abs(box[1] - core[1]) < 2.0,
                "east": abs(box[2] - core[2]) < 2.0, "west": abs(box[0] - core[0]) < 2.0}[side]

    by_master = defaultdict(list)
    for name in names:
        by_master[macros[name]["master"]].append(name)
    banks = by_master[settings["bank_master"]]
    coefs = by_master[settings["coef_master"]]
    fifos = by_master[settings["fifo_master"]]
    north = [name for name in banks if touches(boxes[name], "north")]
    south = [name for name in banks if touches(boxes[name], "south")]
    check.expect(len(north) == 2 and all(ORIENT[macros[name]["orient"]] == "R0" for name in north),
                 f"two banks on the north edge in R0 ({len(north)} found)")
    check.expect(len(south) == 2 and all(ORIENT[macros[name]["orient"]] == "MX" for name in south),
                 f"two banks on the south edge in MX ({len(south)} found)")
    fifth = [name for name in banks if name not in north + south]
    if bank_count == 5:
        check.expect(len(fifth) == 1 and ORIENT[macros[fifth[0]]["orient"]] == "R0",
                     "fifth bank in the middle band in R0")
    else:
        check.expect(len(banks) == bank_count and not fifth, f"{len(banks)} banks, all on the north and south edges")
    if len(coefs) == 2:
        upper, lower = sorted(coefs, key=lambda name: -boxes[name][1])
        channel = boxes[upper][1] - boxes[lower][3]
        overlap = min(boxes[upper][2], boxes[lower][2]) - max(boxes[upper][0], boxes[lower][0])
        centre_x = (boxes[upper][0] + boxes[upper][2]) / 2 - (core[0] + core[2]) / 2
        check.expect(ORIENT[macros[upper]["orient"]] == "R0" and ORIENT[macros[lower]["orient"]] == "MX" and
                     overlap > 0 and channel >= 80.0 and abs(centre_x) < 0.1 * core_width,
                     f"coefficient buffers face each other across a {channel:.1f} um channel in the centre")
    else:
        check.expect(False, f"{len(coefs)} coefficient buffers (2 expected)")
    check.expect(len(fifos) == 1 and touches(boxes[fifos[0]], "east"), "output FIFO at the east edge")
    corner = (core[0], core[1], core[0] + float(settings["southwest_clear"]), core[1] + float(settings["southwest_clear"]))
    clear = all(box[0] >= corner[2] or box[1] >= corner[3] for box in boxes.values())
    check.expect(clear, f"southwest corner clear of macros for {settings['southwest_clear']} um")

    # KEEP-OUTS
    inside = []
    for name, part in design["components"].items():
        if part["master"] in sram_masters or part["x"] is None:
            continue
        width, height = sizes.get(part["master"], (0.0, 0.0))
        x, y = part["x"] / unit + width / 2, part["y"] / unit + height / 2
        if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes.values()):
            inside.append(name)
    unplaced = [name for name, part in design["components"].items() if part["x"] is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    check.expect(not inside, f"no standard cell over a macro ({len(inside)} found)")

    # PINS
    def side_of(pin):
        x, y = pin["x"] / unit, pin["y"] / unit
        gaps = {"west": x - die[0] / unit, "east": die[2] / unit - x, "south": y - die[1] / unit,
                "north": die[3] / unit - y}
        return min(gaps, key=gaps.get)

    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["supply"]}
    check.expect(sorted(supply_pins) == ["VDD", "VSS"] and all(pin["layer"] == "TopMetal1" for pin in supply_pins.values()),
                 "supply pins VDD and VSS on TopMetal1")
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    wrong = []
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            wrong.append(name)
            continue
        for pattern, side in PIN_SIDES:
            if pattern.match(name) and side_of(pin) != side:
                wrong.append(name)
    check.expect(not wrong, f"ports on their edges ({len(wrong)} misplaced{': ' + ' '.join(wrong[:5]) if wrong else ''})")
    clock = design["pins"].get("clk_core")
    reach = float(settings["clock_corner_reach"])
    check.expect(clock is not None and clock["x"] is not None and
                 math.hypot(clock["x"] / unit - die[0] / unit, clock["y"] / unit - die[1] / unit) <= reach,
                 f"clk_core within {reach} um of the southwest corner")
    pin_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    off_layer = sorted(name for name, pin in signal_pins.items() if pin["layer"] not in pin_layers)
    check.expect(not off_layer, f"ports on {' and '.join(sorted(pin_layers))} ({len(off_layer)} elsewhere"
                 f"{': ' + ' '.join(off_layer[:5]) if off_layer else ''})")

    # ROUTING LAYERS
    check.expect(settings["routing_layers"] == "Metal1-Metal5", f"signal layers {settings['routing_layers']}")
    check.expect("TopMetal2" not in design["special_layers"] and "TopMetal1" in design["special_layers"],
                 f"supply grid up to TopMetal1 without TopMetal2 ({' '.join(sorted(design['special_layers']))})")

    # SCAN CHAINS
    net_of = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                pin_net[pin] = net
            else:
                net_of[(component, pin)] = net

    def clock_root(component):
        net = net_of.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for term_component, term_pin in design["nets"][net]:
                if term_component == "PIN":
                    return term_pin
            drivers = [(c, p) for c, p in design["nets"][net] if p in ("GCLK", "X", "Y")]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    flops = {name for name, part in design["components"].items() if SCAN_FLOP.match(part["master"])}
    plain = [name for name, part in design["components"].items() if PLAIN_FLOP.match(part["master"])]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain flops left)")
    domains = dict(zip(settings["scan_chains"][0::2], map(int, settings["scan_chains"][1::2])))
    chain_count = sum(domains.values())
    readers = defaultdict(list)
    passes = defaultdict(list)
    for (component, pin), net in net_of.items():
        if pin == "SCD":
            readers[net].append(component)
        elif pin == "A" and SCAN_PASS.match(design["components"][component]["master"]):
            passes[net].append(component)

    # Port, hold and repair buffers of the later stages stand between the flops of a chain. A scan data pin or
    # output reached through an odd number of inverters is reported apart.
    def scan_step(net):
        flops_found, outputs, inverted, nets, visited = [], [], [], [(net, 0)], set()
        while nets:
            current, parity = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            ports = [pin for component, pin in design["nets"][current] if component == "PIN"]
            found = readers.get(current, []) + ports
            if parity:
                inverted += found
            else:
                flops_found += readers.get(current, [])
                outputs += found
            for cell in passes.get(current, []):
                inverter = design["components"][cell]["master"].startswith("sg13g2_inv_")
                output = net_of.get((cell, "Y" if inverter else "X"))
                if output is not None:
                    nets.append((output, parity ^ inverter))
        return flops_found, outputs, inverted
    seen = set()
    lengths = defaultdict(list)
    first_stage = "".join(settings["sync_first_stage"]).strip("*")
    for chain in range(chain_count):
        problems = []
        net = pin_net.get(f"scan_in[{chain}]")
        members = []
        while net is not None and len(members) <= len(flops):
            next_flops, outputs, inverted = scan_step(net)
            if inverted:
                problems.append(f"{' '.join(inverted[:3])} inverted from net {net}")
            if f"scan_out[{chain}]" in outputs:
                break
            if len(next_flops) != 1:
                problems.append(f"{len(next_flops)} scan data pins on net {net}")
                break
            members.append(next_flops[0])
            net = net_of.get((next_flops[0], "Q"))
        else:
            problems.append("does not reach its scan output")
        roots = {clock_root(member) for member in members}
        if len(roots) != 1 or None in roots:
            problems.append(f"clocks {sorted(map(str, roots))}")
        if members and first_stage in members[-1]:
            problems.append(f"ends on {members[-1]}")
        if seen & set(members):
            problems.append("shares flops with another chain")
        seen |= set(members)
        root = next(iter(roots)) if len(roots) == 1 else None
        lengths[root].append(len(members))
        check.expect(bool(members) and not problems,
                     f"chain {chain}: {len(members)} flops on {root}{'; ' + '; '.join(problems) if problems else ''}")
    check.expect(seen == flops, f"every scan flop on a chain ({len(flops - seen)} left off)")
    for clock_name, count in domains.items():
        found = lengths.get(clock_name, [])
        balanced = bool(found) and max(found) - min(found) <= 1
        check.expect(len(found) == count and balanced,
                     f"{clock_name}: {len(found)} chains of {min(found, default=0)} to {max(found, default=0)} flops "
                     f"({count} balanced chains expected)")
    if args.chains:
        reported = [line.split() for line in open(args.chains) if line.startswith("chain ")]
        check.expect(len(reported) == chain_count, f"stitch report lists {len(reported)} chains")

    # PLACED CELLS
    # Once placed, the netlist's own area grows by the tree, repairs, port buffers and spares. Fill cells
    # are left out. No limit applies to these figures, which are printed for the record.
    fill_masters = set(settings["fill_masters"])
    placed_area = 0.0
    for part in design["components"].values():
        if part["master"] in sram_masters or part["master"] in fill_masters or part["x"] is None:
            continue
        width, height = sizes[part["master"]]
        placed_area += width * height
    free_area = core_width * core_height - macro_area
    with_macros = (placed_area + macro_area) / (core_width * core_height)
    print(f"note  placed cell area {placed_area:.0f} um2 without fill, {100 * placed_area / free_area:.1f}% of the "
          f"{free_area / 1e6:.3f} mm2 outside the macros, {100 * with_macros:.1f}% of the core with the macros")

    # SPARES
    groups = defaultdict(list)
    for name, part in design["components"].items():
        match = re.match(r"^spare_(\d+)_", name)
        if match and part["x"] is not None:
            width, height = sizes[part["master"]]
            groups[match.group(1)].append((part["x"] / unit, part["y"] / unit, width, height, part["master"]))
    spare_area = sum(width * height for cells in groups.values() for _, _, width, height, _ in cells)
    share = spare_area / cell_area if cell_area else 0.0
    minimum = float(settings["spare_min_share"])
    check.expect(share >= minimum, f"spare cells {100 * share:.2f}% of synthesized cell area (at least {100 * minimum:.0f}%)")
    placed_share = spare_area / placed_area if placed_area else 0.0
    check.expect(placed_share >= minimum,
                 f"spare cells {100 * placed_share:.2f}% of placed cell area (at least {100 * minimum:.0f}%)")
    wanted = sorted(settings["spare_masters"])
    complete = all(sorted(cell[4] for cell in cells) == wanted for cells in groups.values())
    check.expect(bool(groups) and complete, f"{len(groups)} spare groups, each with its full set of cells")
    spare_reach = float(settings["spare_reach"])
    if not groups:
        check.expect(False, f"every site within {spare_reach} um of a spare group (no groups found)")
    else:
        boxes_array = numpy.array([(min(c[0] for c in cells), min(c[1] for c in cells),
                                    max(c[0] + c[2] for c in cells), max(c[1] + c[3] for c in cells))
                                   for cells in groups.values()])
        worst = 0.0
        for x0, y, x1 in design["rows"]:
            xs = numpy.arange(x0, x1 + 1, 2 * unit) / unit
            ys = numpy.full_like(xs, y / unit + row_height / 2)
            blocked = numpy.zeros(xs.shape, dtype=bool)
            for box in boxes.values():
                blocked |= (xs > box[0]) & (xs < box[2]) & (ys > box[1]) & (ys < box[3])
            xs, ys = xs[~blocked], ys[~blocked]
            if not len(xs):
                continue
            dx = numpy.maximum(numpy.maximum(boxes_array[None, :, 0] - xs[:, None],
                                             xs[:, None] - boxes_array[None, :, 2]), 0.0)
            dy = numpy.maximum(numpy.maximum(boxes_array[None, :, 1] - ys[:, None],
                                             ys[:, None] - boxes_array[None, :, 3]), 0.0)
            worst = max(worst, float(numpy.hypot(dx, dy).min(axis=1).max()))
        check.expect(worst <= spare_reach, f"every site within {worst:.1f} um of a spare group (at most {spare_reach})")

    print(f"{len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
