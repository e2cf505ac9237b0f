#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
FLOP_CELL = re.compile(r"^sg13g2_\w*df\w*$")
GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_trunk|clock_tap)")
CLKBUF_NAME = re.compile(r"^clkbuf_(leaf_)?(?:\d+_)+(?:_f_)?([A-Za-z]\w*)$")
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S*\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
READ_TOLERANCE = 1e-6


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


# SIGN-OFF POWER TABLE
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header {'/'.join(COLUMNS)} expected")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: row not read: {line[:120]!r}")
        values = (internal, switching, leakage, total)
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: value not finite: {line[:120]!r}")
        if abs(internal + switching + leakage - total) > 1e-15 + READ_TOLERANCE * abs(total):
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal + switching, leakage, total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# ANNOTATED ACTIVITY
def read_activity(path):
    activity = {}
    trailer = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if trailer or line.startswith("foreach "):
            trailer.append(line)
            if line.startswith("set \"::so::activity("):
                fail(f"{path}:{number}: activity set after the code that applies it")
            continue
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: line not read: {line[:120]!r}")
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: activity not read: {line[:120]!r}")
        if toggles < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{number}: toggle rate or duty out of range: {line[:120]!r}")
        activity[plain(match.group(1))] = (toggles, duty)
    if not activity:
        fail(f"{path}: no activity")

    # The applying loop must be whole, or the file was cut short
    text = "\n".join(trailer)
    if not trailer or text.count("{") != text.count("}"):
        fail(f"{path}: the code that applies the activity is missing or cut short")
    return activity


def pin_activity(activity, pin, path):
    if pin not in activity:
        fail(f"{path}: no activity for {pin}")
    return activity[pin]


# SYNTHESIZED NETLIST
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    aliases = {}
    modules = 0
    end = 0
    for match in STATEMENT.finditer(text):
        if text[end:match.start()].strip():
            break
        end = match.end()
        statement = match.group(0)[:-1].strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "module":
            modules += 1
        if keyword in DECLARATIONS or not statement:
            continue
        if keyword == "assign":
            sides = statement[len("assign"):].split("=")
            if len(sides) == 2 and re.fullmatch(r"\\\S+|[\w$.\[\]]+", sides[1].strip()):
                aliases[plain(sides[0])] = plain(sides[1])
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: statement not read: {statement[:120]!r}")
        pins = {}
        body = instance.group(3)
        position = 0
        while position < len(body) and body[position:].strip():
            connection = CONNECTION.match(body, position)
            if not connection or connection.end() == position:
                fail(f"{path}: connections of {plain(instance.group(2))} not read: {body[position:position + 80]!r}")
            pins[connection.group(1)] = plain(connection.group(2))
            position = connection.end()
        cells[plain(instance.group(2))] = (instance.group(1), pins)
    rest = text[end:].strip()
    if rest != "endmodule":
        fail(f"{path}: text after the last statement not read: {rest[:120]!r}")
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist of one module expected")
    if not cells:
        fail(f"{path}: no instances")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    gates = {}
    flops = {}
    for name, (cell, pins) in cells.items():
        if GATE_CELL.match(cell):
            missing = {"GCLK", "CLK", "GATE", "SCE"} - set(pins)
            if missing:
                fail(f"{path}: clock gate {name} has no pin {', '.join(sorted(missing))}")
            gates[resolve(pins["GCLK"])] = name
        elif FLOP_CELL.match(cell):
            if "CLK" not in pins:
                fail(f"{path}: flip-flop {name} ({cell}) has no CLK pin")
            flops[name] = resolve(pins["CLK"])
    if not flops:
        fail(f"{path}: no flip-flops")
    return gates, flops


# GROUPS
def kind_of(name, cell):
    if cell.startswith("RM_"):
        return name
    if FLOP_CELL.match(cell):
        return "spare flip-flops" if name.startswith("spare_") else "flip-flops"
    if CLOCK_NAME.match(name) or GATE_CELL.match(cell):
        return "clock buffers and gates"
    return "combinational"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith("clkbuf_"):
        return "clkbuf"
    prefix = re.split(r"\d", name, 1)[0].strip("_")
    return prefix or "top level"


def column_of(name, cell):
    if cell.startswith("RM_"):
        return "macro"
    if FLOP_CELL.match(cell):
        return "sequential"
    if CLOCK_NAME.match(name) or GATE_CELL.match(cell):
        return "clock"
    return "combinational"


# OUTPUT
def table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, rule]
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                               for index, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append(rule)
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "--"


def main():
    parser = argparse.ArgumentParser(description="Breaks sign-off's per-instance power down by kind, unit and SRAM, "
                                                 "with the SRAM duties and the flip-flops behind clock gates")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the activity that sign-off annotated (activity.tcl)")
    parser.add_argument("--netlist", required=True, help="the synthesized flat netlist that sign-off read")
    parser.add_argument("--report", help="sign-off's report.json, whose power_mw must equal the table's total")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    gates, flops = read_netlist(args.netlist)
    total = sum(values[3] for values in instances.values())
    tables = []

    # SIGN-OFF TOTAL
    if args.report:
        try:
            report_mw = json.loads(read_text(args.report))["figures"]["power_mw"]
        except (ValueError, KeyError, TypeError):
            fail(f"{args.report}: no figures.power_mw")
        if abs(report_mw - total * 1e3) > 0.005:
            fail(f"{args.report}: power_mw {report_mw:.3f} against the table's {mw(total)} mW")

    # BY KIND
    kinds = collections.defaultdict(float)
    counts = collections.Counter()
    leakage = 0.0
    for name, (cell, dynamic, cell_leakage, _) in instances.items():
        kind = kind_of(name, cell)
        kinds[kind] += dynamic
        counts[kind] += 1
        leakage += cell_leakage
    srams = sorted(name for name, values in instances.items() if values[0].startswith("RM_"))
    for kind in ["flip-flops", "clock buffers and gates", "combinational"]:
        if not counts[kind]:
            fail(f"{args.instances}: no {kind}")
    if not srams:
        fail(f"{args.instances}: no SRAM")
    order = srams + ["flip-flops", "spare flip-flops", "clock buffers and gates", "combinational"]
    rows = [[kind, counts[kind], mw(kinds[kind]), share(kinds[kind], total)] for kind in order]
    summed = sum(kinds[kind] for kind in order) + leakage
    if abs(summed - total) > READ_TOLERANCE * abs(total):
        fail(f"the kinds add up to {summed * 1e3:.6f} mW against the table's {total * 1e3:.6f} mW")
    rows.append(["leakage", len(instances), mw(leakage), share(leakage, total)])
    rows.append(["total", len(instances), mw(summed), "100.0%"])
    tables.append(table("Power by kind (internal and switching; leakage on its own row)",
                        ["kind", "cells", "mW", "share"], rows))

    # BY UNIT
    columns = ["sequential", "clock", "combinational", "macro"]
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, dynamic, cell_leakage, _) in instances.items():
        unit = units[unit_of(name)]
        unit[column_of(name, cell)] += dynamic
        unit["leakage"] += cell_leakage
    rows = []
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(values.values())
        rows.append([unit] + [mw(values[column]) for column in columns + ["leakage"]] + [mw(unit_total)])
    sums = [sum(values[column] for values in units.values()) for column in columns + ["leakage"]]
    if abs(sum(sums) - total) > READ_TOLERANCE * abs(total):
        fail(f"the units add up to {sum(sums) * 1e3:.6f} mW against the table's {total * 1e3:.6f} mW")
    rows.append(["total"] + [mw(value) for value in sums] + [mw(sum(sums))])
    tables.append(table("Power by unit (mW)", ["unit"] + columns + ["leakage", "total"], rows))

    # SRAM DUTIES
    # Activity gives each pin's own duty only, so the joint duty of enable and read or write is estimated as the
    # product, as if the pins were independent, and bounded by max(0, a + b - 1) and min(a, b).
    rows = []
    for name in srams:
        ports = ["A", "B"] if "_2P_" in instances[name][0] else ["A"]
        for port in ports:
            enable, read, write = (pin_activity(activity, f"{name}.{port}_{pin}", args.activity)[1]
                                   for pin in ("MEN", "REN", "WEN"))
            joint = []
            for other in (read, write):
                joint.append(f"{enable * other:.3f} ({max(0.0, enable + other - 1):.3f}-{min(enable, other):.3f})")
            power = mw(instances[name][3]) if port == "A" else ""
            rows.append([name, port, f"{enable:.3f}", f"{read:.3f}", f"{write:.3f}"] + joint + [power])
    tables.append(table("SRAM duties (read: MEN and REN high, write: MEN and WEN high; estimate and bounds)",
                        ["SRAM", "port", "MEN", "REN", "WEN", "read", "write", "mW"], rows))

    # FLIP-FLOPS BEHIND CLOCK GATES
    # A gate's opening is the share of its clock's rising edges that reach GCLK.
    opening = {}
    for net, gate in gates.items():
        clock = pin_activity(activity, f"{gate}.CLK", args.activity)[0]
        gated = pin_activity(activity, f"{gate}.GCLK", args.activity)[0]
        opening[net] = gated / clock if clock else 0.0
    by_unit = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "gated_w": 0.0, "free_w": 0.0, "open": 0.0})
    for name, clock in flops.items():
        if name not in instances:
            fail(f"flip-flop {name} of the netlist is not in the power table; both must come from one build")
        entry = by_unit[unit_of(name)]
        entry["flops"] += 1
        if clock in gates:
            entry["gated"] += 1
            entry["gated_w"] += instances[name][3]
            entry["open"] += opening[clock]
        else:
            entry["free_w"] += instances[name][3]
    totals = {key: sum(entry[key] for entry in by_unit.values())
              for key in ("flops", "gated", "gated_w", "free_w", "open")}
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["flops"]) + [("total", totals)]:
        free = entry["flops"] - entry["gated"]
        rows.append([unit, entry["flops"], entry["gated"], share(entry["gated"], entry["flops"]),
                     mw(entry["gated_w"]), mw(entry["free_w"]),
                     f"{entry['gated_w'] * 1e6 / entry['gated']:.2f}" if entry["gated"] else "--",
                     f"{entry['free_w'] * 1e6 / free:.2f}" if free else "--",
                     f"{entry['open'] / entry['gated']:.3f}" if entry["gated"] else "--"])
    tables.append(table(f"Flip-flops behind the {len(gates)} clock gates (power with leakage, opening per gated flop)",
                        ["unit", "flops", "gated", "share", "gated mW", "free mW", "uW gated", "uW free", "opening"],
                        rows))

    # CLOCK TREE BY ROOT
    # The tree builder names each buffer after the net that it was built for, with dots made underscores.
    roots = {re.sub(r"\W", "_", net): gate for net, gate in gates.items()}
    trees = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, _, _, cell_total) in instances.items():
        if GATE_CELL.match(cell):
            row = "clock gates"
        elif name.startswith("clkbuf_"):
            match = CLKBUF_NAME.match(name)
            if not match:
                fail(f"clock buffer {name}: net not read from its name")
            net = match.group(2)
            row = f"gated, {unit_of(roots[net])}" if net in roots else f"free, {net}"
            trees[row][0 if match.group(1) else 1] += 1
            trees[row][2] += cell_total
            continue
        elif CLOCK_NAME.match(name):
            row = "trunk and taps"
        else:
            continue
        trees[row][1] += 1
        trees[row][2] += cell_total
    rows = [[row, leaves, others, mw(power)]
            for row, (leaves, others, power) in sorted(trees.items(), key=lambda item: -item[1][2])]
    rows.append(["total", sum(value[0] for value in trees.values()), sum(value[1] for value in trees.values()),
                 mw(sum(value[2] for value in trees.values()))])
    tables.append(table("Clock cells by tree (power with leakage)",
                        ["tree", "leaf buffers", "other cells", "mW"], rows))
    print("\n".join(tables), end="")


if __name__ == "__main__":
    sys.exit(main())
