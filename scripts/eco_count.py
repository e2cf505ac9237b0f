#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIXED|FIRM|COVER)"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"^spare_\d+_\d+_")


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    """Components as {name: (master, status, x, y, orientation)}, and nets as {name: (pins, routing digest)}."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "NETS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise SystemExit(f"eco_count: {path}: component not read: {text.strip()[:120]}")
                name, master, _, status, x, y, orientation = match.groups()
                components[plain(name)] = (master, status, int(x), int(y), orientation)
            else:
                head, _, routing = text.partition("+ ROUTED")
                name = head.split()[1]
                pins = frozenset((plain(inst), pin) for inst, pin in NET_PIN.findall(head.split("+", 1)[0]))
                nets[plain(name)] = (pins, hashlib.sha1(routing.encode()).hexdigest() if routing else "")
    if not components or not nets:
        raise SystemExit(f"eco_count: {path}: no COMPONENTS or NETS section")
    return components, nets


def read_lef_directions(path):
    directions = {}
    master = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def pin_nets(nets):
    owner = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            owner[pin] = name
    return owner


def main():
    parser = argparse.ArgumentParser(description="Counts the spare gates of each change of a metal-only respin from "
                                                 "the two final DEFs, and checks that no cell was added, removed, "
                                                 "moved or resized")
    parser.add_argument("--before", required=True, help="DEF of the first revision")
    parser.add_argument("--after", required=True, help="DEF of the respin")
    parser.add_argument("--lef", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--change", action="append", required=True, metavar="NAME=INSTANCE/PIN",
                        help="a change and a pin of another cell that it drives; repeat for more pins or changes")
    parser.add_argument("--limit", type=int, default=30, help="most spare gates a change may use")
    args = parser.parse_args()

    changes = collections.defaultdict(set)
    for entry in args.change:
        name, _, pin = entry.partition("=")
        inst, _, pin_name = pin.rpartition("/")
        if not name or not inst or not pin_name:
            raise SystemExit(f"eco_count: --change {entry}: NAME=INSTANCE/PIN expected")
        changes[name].add((inst, pin_name))

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    directions = read_lef_directions(args.lef)
    failures = []

    # A register is named as in the RTL, and synthesis appends its cell kind after a '$'
    for name, pins in changes.items():
        resolved = set()
        for inst, pin in pins:
            found = [inst] if inst in after_cells else [cell for cell in after_cells if cell.startswith(inst + "$")]
            if len(found) != 1:
                raise SystemExit(f"eco_count: change {name}: {len(found)} instances named {inst}")
            resolved.add((found[0], pin))
        changes[name] = resolved

    # CELLS
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    resized = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1:] != after_cells[name][1:])
    print(f"cells {len(before_cells)} before, {len(after_cells)} after")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells_{label} {len(names)}")
        for name in names[:10]:
            print(f"  {label} {name} {before_cells.get(name, '')} {after_cells.get(name, '')}")
        if names:
            failures.append(f"{len(names)} cells {label}")

    # USED SPARES
    # A spare is used when one of its inputs is on another net, or when the net of one of its outputs has gained a
    # load. A tie cell whose net only lost loads is not used.
    before_owner = pin_nets(before_nets)
    after_owner = pin_nets(after_nets)
    pins_of = collections.defaultdict(set)
    for inst, pin in list(before_owner) + list(after_owner):
        pins_of[inst].add(pin)
    used = {}
    for name in sorted(after_cells):
        if not SPARE.match(name) or name not in before_cells:
            continue
        master = after_cells[name][0]
        changed_nets = set()
        for pin in pins_of[name]:
            old = before_owner.get((name, pin))
            new = after_owner.get((name, pin))
            direction = directions.get((master, pin), "")
            if direction == "OUTPUT":
                gained = (after_nets[new][0] if new else frozenset()) - (before_nets[old][0] if old else frozenset())
                if gained:
                    changed_nets.add(new)
            elif old != new:
                changed_nets.add(new)
        if changed_nets:
            used[name] = changed_nets - {None}
    if not any(SPARE.match(name) for name in before_cells):
        failures.append("no spare cells in the first revision")

    # Other cells may only change on the pins that the changes name
    declared = set().union(*changes.values())
    rewired = sorted(pin for pin in set(before_owner) | set(after_owner)
                     if before_owner.get(pin) != after_owner.get(pin) and not SPARE.match(pin[0])
                     and pin[0] in before_cells and pin[0] in after_cells)
    print(f"pins_rewired {len(rewired)}")
    for inst, pin in rewired:
        print(f"  rewired {inst}/{pin} {before_owner.get((inst, pin))} -> {after_owner.get((inst, pin))}")
        if (inst, pin) not in declared:
            failures.append(f"{inst}/{pin} rewired outside the named changes")
    for inst, pin in sorted(declared - set(rewired)):
        failures.append(f"{inst}/{pin} of a named change is not rewired")

    # CHANGES
    # Used spares that share a rewired net form one group, and a group belongs to the change whose pins it reaches.
    net_users = collections.defaultdict(set)
    for name, nets in used.items():
        for net in nets:
            net_users[net].add(name)
    group_of = {}
    for start in used:
        if start in group_of:
            continue
        group_of[start] = start
        pending = [start]
        while pending:
            current = pending.pop()
            for net in used[current]:
                for other in net_users[net]:
                    if other not in group_of:
                        group_of[other] = start
                        pending.append(other)
    groups = collections.defaultdict(list)
    for name, root in group_of.items():
        groups[root].append(name)
    counts = {name: [] for name in changes}
    for root, members in sorted(groups.items()):
        nets = set().union(*(used[name] for name in members))
        reached = sorted(change for change, pins in changes.items()
                         if any(after_owner.get(pin) in nets for pin in pins))
        # A group that reaches two changes holds spares used by both
        if len(reached) > 1:
            failures.append(f"{len(members)} spares used by the changes {', '.join(reached)} together "
                            f"(first {sorted(members)[0]})")
        elif not reached:
            failures.append(f"{len(members)} used spares reach no named change (first {sorted(members)[0]})")
        for change in reached:
            counts[change].extend(members)
    for change, members in sorted(counts.items()):
        print(f"change {change}: {len(members)} spare gates")
        for master, number in sorted(collections.Counter(after_cells[name][0] for name in members).items()):
            print(f"  {master} {number}")
        if not members:
            failures.append(f"change {change} uses no spare")
        if len(members) > args.limit:
            failures.append(f"change {change} uses {len(members)} spare gates, over {args.limit}")

    # ROUTING
    common = set(before_nets) & set(after_nets)
    connected = sorted(net for net in common if before_nets[net][0] != after_nets[net][0])
    rerouted = sorted(net for net in common if before_nets[net][1] != after_nets[net][1])
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    print(f"nets_new {len(new_nets)}")
    print(f"nets_removed {len(gone_nets)}")
    print(f"nets_with_new_pins {len(connected)}")
    print(f"nets_rerouted {len(rerouted)} ({len(set(rerouted) - set(connected))} without new pins)")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
