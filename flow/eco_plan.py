#!/usr/bin/env python3
import argparse
import collections
import random
import re

from netlist import Liberty, Netlist, Simulator

RESET_OWNER = "u_csr."
KEEP_CELL = "u_governor.u_text_low_term"


class Plan:
    """Gates of the A1 change to be built from spare cells, with their inputs given as existing pins or new gates."""

    def __init__(self, netlist, simulator, max_fanout):
        self.netlist = netlist
        self.simulator = simulator
        self.max_fanout = max_fanout
        self.gates = []      # (change, name, kind, {pin: source})
        self.rewires = []    # (change, instance, pin, source)
        self.added = collections.Counter()
        self.change = None

    def net_of(self, source):
        return self.netlist.instances[source[1]][1][source[2]]

    # An existing net takes new loads only up to the library's fanout limit.
    def room(self, net, extra=1):
        return len(self.simulator.loads.get(net, [])) + self.added[net] + extra <= self.max_fanout

    def gate(self, name, kind, pins):
        for source in pins.values():
            if source[0] == "pin":
                self.added[self.net_of(source)] += 1
        self.gates.append((self.change, name, kind, pins))
        return ("gate", name)

    def rewire(self, instance, pin, source):
        self.added[self.netlist.instances[instance][1][pin]] -= 1
        self.rewires.append((self.change, instance, pin, source))

    # A conjunction is built from items (source, polarity), where polarity "+" means the source is the conjunction
    # and "-" its complement. A flop's own output counts as both. The cheapest order of 2-input NAND and NOR gates
    # and inverters is searched over the counts of each polarity.
    def conjunction(self, name, items, want):
        flexible = [item for item in items if item[1] == "both"]
        fixed = [item for item in items if item[1] != "both"]
        best = None
        for choice in range(1 << len(flexible)):
            chosen = list(fixed)
            for index, (sources, _) in enumerate(flexible):
                chosen.append((sources[choice >> index & 1], "+-"[choice >> index & 1]))
            steps = cheapest(sum(p == "+" for _, p in chosen), sum(p == "-" for _, p in chosen), want)
            if best is None or len(steps) < len(best[1]):
                best = (chosen, steps)
        chosen, steps = best
        positive = [source for source, polarity in chosen if polarity == "+"]
        negative = [source for source, polarity in chosen if polarity == "-"]
        for number, step in enumerate(steps, 1):
            label = name if number == len(steps) else f"{name}_{number}"
            if step == "nand":
                negative.append(self.gate(label, "nand2", {"A": positive.pop(0), "B": positive.pop(0)}))
            elif step == "nor":
                positive.append(self.gate(label, "nor2", {"A": negative.pop(0), "B": negative.pop(0)}))
            elif step == "inv+":
                negative.append(self.gate(label, "inv", {"A": positive.pop(0)}))
            else:
                positive.append(self.gate(label, "inv", {"A": negative.pop(0)}))
        return (positive or negative)[0]


def cheapest(positive, negative, want):
    goal = (1, 0) if want == "+" else (0, 1)
    moves = {"nand": (-2, 1), "nor": (1, -2), "inv+": (-1, 1), "inv-": (1, -1)}
    paths = {(positive, negative): []}
    queue = collections.deque([(positive, negative)])
    while queue:
        state = queue.popleft()
        if state == goal:
            return paths[state]
        for step, (dp, dn) in moves.items():
            after = (state[0] + dp, state[1] + dn)
            if min(after) < 0 or after in paths or sum(after) > positive + negative + 1:
                continue
            paths[after] = paths[state] + [step]
            queue.append(after)
    raise ValueError("no gate sequence found")


# REGISTERS AND NETS
def register(netlist, name):
    pattern = re.compile(re.escape(name) + r"(\$|$)")
    found = [inst for inst in netlist.instances if pattern.match(inst)]
    if len(found) != 1:
        raise SystemExit(f"eco_plan: {len(found)} registers named {name}")
    return found[0]


def output_pin(netlist, instance):
    pins = netlist.instances[instance][1]
    if "Q" not in pins:
        raise SystemExit(f"eco_plan: register {instance} has no Q connection")
    return pins["Q"]


def source_of(simulator, net):
    driver = simulator.drivers.get(net)
    if driver is None or driver[0] == "assign":
        raise SystemExit(f"eco_plan: net {net} has no cell driver")
    return ("pin", driver[0], driver[1])


# The literals (variable, value) of which a truth table is the conjunction, or None.
def literals_of(table, columns, ones):
    if table in (0, ones):
        return None
    literals = []
    conjunction = ones
    for index, column in enumerate(columns):
        if table & ~column & ones == 0:
            literals.append((index, 1))
            conjunction &= column
        elif table & column == 0:
            literals.append((index, 0))
            conjunction &= ~column & ones
    return frozenset(literals) if conjunction == table else None


# Nets whose function over the variables is a conjunction inside the target, or its complement, by exhaustive
# simulation of every net that depends on these variables alone.
def conjunction_nets(simulator, variables, target):
    values, ones = simulator.run(variables)
    columns = [values[net] for net in variables]
    found = []
    for net, table in values.items():
        if net.startswith("1'b") or simulator.drivers.get(net) is None:
            continue
        for polarity, candidate in (("+", table), ("-", ~table & ones)):
            literals = literals_of(candidate, columns, ones)
            if literals and literals <= target:
                found.append((literals, polarity, net))
    return found


def cover(plan, variables, target):
    simulator = plan.simulator
    found = [entry for entry in conjunction_nets(simulator, variables, target) if plan.room(entry[2])]
    def loads(net):
        return len(simulator.loads.get(net, []))

    left = set(target)
    chosen = []
    while left:
        options = [entry for entry in found if entry[0] & left]
        if not options:
            raise SystemExit(f"eco_plan: no net for literals {sorted(left)}")
        literals, polarity, net = max(options, key=lambda entry: (len(entry[0] & left), len(entry[0]),
                                                                   entry[1] == "+", -loads(entry[2]), entry[2]))
        chosen.append((literals, polarity, net))
        left -= literals
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Finds the nets that the A1 changes join and plans their spare gates")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    liberty = Liberty(args.liberty)
    simulator = Simulator(netlist, liberty)
    if liberty.max_fanout is None:
        raise SystemExit(f"eco_plan: {args.liberty} gives no default_max_fanout")
    plan = Plan(netlist, simulator, liberty.max_fanout)
    notes = []

    # CHANGE A
    # The starved-link rule: the kept cell's B input moves from a tie-low net to a spare tie-high.
    plan.change = "a"
    if KEEP_CELL not in netlist.instances:
        raise SystemExit(f"eco_plan: no instance {KEEP_CELL}")
    keep_b = netlist.instances[KEEP_CELL][1].get("B")
    tie = simulator.drivers.get(keep_b)
    if tie is None or netlist.instances[tie[0]][0] != "sg13g2_tielo":
        raise SystemExit(f"eco_plan: {KEEP_CELL}/B is not on a tie-low net")
    plan.rewire(KEEP_CELL, "B", ("tiehigh",))

    # CHANGE B
    plan.change = "b"
    event_reg = register(netlist, "u_budget_sync.budget_event")
    hold_reg = register(netlist, "u_reg_port.rdata_hold[3]")
    status_reg = register(netlist, "u_reg_port.rdata_hold[2]")
    event = output_pin(netlist, event_reg)
    credit = [output_pin(netlist, register(netlist, f"u_governor.credit[{bit}]")) for bit in range(16)]
    decode_names = ["u_reg_port.copy_checked", "u_reg_port.u_request_sync.q", "u_reg_port.csr_write"] \
        + [f"u_reg_port.csr_addr[{bit}]" for bit in range(8)] + ["u_reg_port.csr_wdata[3]"]
    decode = [output_pin(netlist, register(netlist, name)) for name in decode_names]
    hold_d = netlist.instances[hold_reg][1].get("D")
    if hold_d is None:
        raise SystemExit(f"eco_plan: {hold_reg} has no D connection")

    # Credit = 0 is taken from the fan-in of the STATUS read of bit 2, where A0 already decodes it.
    values, ones = simulator.run(credit)
    status_cone = simulator.fanin(netlist.instances[status_reg][1]["D"])
    zero = [(net, "+" if table == 1 else "-") for net, table in values.items()
            if table in (1, ones ^ 1) and net in status_cone and net in simulator.drivers and plan.room(net)]
    if not zero:
        raise SystemExit("eco_plan: no net with room for a load decodes credit = 0 in the fan-in of STATUS bit 2")
    zero_net, zero_polarity = sorted(zero, key=lambda entry: (entry[1] != "+", entry[0]))[0]
    notes.append(f"credit_zero {zero_net} {zero_polarity}")

    # The inverted budget event has three loads. A new inverter takes the event from the register's output, or,
    # where repair has left that net at the fanout limit, from a buffered copy of it that has room.
    values, ones = simulator.run([event])
    event_inverted = sorted(net for net, table in values.items()
                            if table == 1 and net in simulator.drivers and plan.room(net, 3))
    if event_inverted:
        event_n = source_of(simulator, event_inverted[0])
    elif plan.room(event):
        event_n = plan.gate("budget_event_n", "inv", {"A": ("pin", event_reg, "Q")})
    else:
        copies = sorted(net for net, table in values.items()
                        if table == 2 and net != event and net in simulator.drivers and plan.room(net))
        if not copies:
            raise SystemExit(f"eco_plan: the budget event {event} and every copy of it are at the fanout limit")
        notes.append(f"budget_event_copy {copies[0]}")
        event_n = plan.gate("budget_event_n", "inv", {"A": source_of(simulator, copies[0])})

    run = plan.gate("credit_zero_run", "flop", {})
    starved = plan.gate("budget_starved", "flop", {})

    def flop(name):
        return ("gate", name), ("gate_n", name)

    # Next state of the two status registers
    zero_item = (source_of(simulator, zero_net), zero_polarity)
    hold_n = plan.conjunction("zero_run_hold_n", [(flop("credit_zero_run"), "both"), zero_item], "-")
    run_d = plan.gate("credit_zero_run_d", "nand2", {"A": event_n, "B": hold_n})
    set_n = plan.conjunction("starved_set_n", [(event_n, "-"), (hold_n, "-")], "-")

    # Clear strobe: a write to STATUS with bit 3 set
    clear_target = frozenset([(0, 1), (1, 1), (2, 1)] + [(3 + bit, 1 if bit == 1 else 0) for bit in range(8)]
                             + [(11, 1)])
    clear_items = [(source_of(simulator, net), polarity) for _, polarity, net in cover(plan, decode, clear_target)]
    clear_n = plan.conjunction("starved_clear_n", clear_items, "-")
    keep_n = plan.conjunction("starved_keep_n", [(flop("budget_starved"), "both"), (clear_n, "+")], "-")
    starved_d = plan.gate("budget_starved_d", "nand2", {"A": set_n, "B": keep_n})

    # Read of STATUS bit 3, OR-ed into the held read data
    read_target = frozenset([(0, 1), (1, 1)] + [(3 + bit, 1 if bit == 1 else 0) for bit in range(8)])
    read_items = [(source_of(simulator, net), polarity) for _, polarity, net in cover(plan, decode, read_target)]
    read_n = plan.conjunction("status_read3_n", read_items + [(flop("budget_starved"), "both")], "-")
    old_n = plan.gate("rdata_hold3_old_n", "inv", {"A": ("pin", hold_reg, "D")})
    hold_next = plan.gate("rdata_hold3_d", "nand2", {"A": old_n, "B": read_n})

    for name, d in (("credit_zero_run", run_d), ("budget_starved", starved_d)):
        for change, gate_name, kind, pins in plan.gates:
            if gate_name == name:
                pins["D"] = d
                pins["RESET_B"] = ("reset", RESET_OWNER)
    plan.rewire(hold_reg, "D", hold_next)

    crowded = [net for net, count in plan.added.items() if count > 0 and not plan.room(net, 0)]
    if crowded:
        raise SystemExit(f"eco_plan: nets over the fanout limit of {plan.max_fanout:g}: {', '.join(sorted(crowded))}")

    check(plan, simulator, netlist, credit, decode, event, hold_d)

    write(args.out, args.netlist, plan, notes)
    counts = collections.Counter(change for change, *_ in plan.gates)
    counts["a"] += 1
    for change in sorted(counts):
        print(f"eco_plan: change {change}: {counts[change]} spare gates")


# CHECK
# The planned gates are simulated on random states against the RTL's next-state equations before anything is
# written, so a wrong polarity stops here and not at the proof.
def check(plan, simulator, netlist, credit, decode, event, hold_d):
    rows = 4096
    generator = random.Random(1)
    ones = (1 << rows) - 1
    free = credit + decode + [event]
    columns = [generator.getrandbits(rows) for _ in free]
    # Credit is zero in a quarter of the rows, so that the status terms are exercised
    zero_rows = generator.getrandbits(rows) & generator.getrandbits(rows)
    for index in range(16):
        columns[index] &= ~zero_rows
    values = {"1'b0": 0, "1'b1": ones}
    values.update(zip(free, columns))
    known = simulator.run_columns(values, ones)
    state = {name: generator.getrandbits(rows) for name in ("credit_zero_run", "budget_starved")}
    old_d = generator.getrandbits(rows)

    def value(source):
        kind = source[0]
        if kind == "gate":
            return state[source[1]] if source[1] in state else outputs[source[1]]
        if kind == "gate_n":
            return ~state[source[1]] & ones
        if kind == "pin":
            instance, pin = source[1], source[2]
            if pin == "D":
                return old_d
            return known[netlist.instances[instance][1][pin]]
        raise ValueError(source)

    outputs = {}
    functions = {"inv": lambda a: ~a, "nand2": lambda a, b: ~(a & b), "nor2": lambda a, b: ~(a | b)}
    for change, name, kind, pins in plan.gates:
        if kind == "flop":
            continue
        arguments = [value(pins[pin]) for pin in sorted(pins)]
        outputs[name] = functions[kind](*arguments) & ones
    flop_d = {name: value(pins["D"]) for change, name, kind, pins in plan.gates if kind == "flop"}

    zero = ones
    for column in columns[:16]:
        zero &= ~column
    copy_checked, request, write_flag = columns[16], columns[17], columns[18]
    addr = columns[19:27]
    wdata3 = columns[27]
    event_value = columns[28]
    addr2 = addr[1]
    for bit in (0, 2, 3, 4, 5, 6, 7):
        addr2 &= ~addr[bit]
    request_now = copy_checked & request
    clear = request_now & write_flag & addr2 & wdata3
    expected = {
        "credit_zero_run": event_value | (state["credit_zero_run"] & zero),
        "budget_starved": (event_value & state["credit_zero_run"] & zero)
                          | (state["budget_starved"] & ~clear),
    }
    for name, table in expected.items():
        if (flop_d[name] ^ table) & ones:
            raise SystemExit(f"eco_plan: planned next state of {name} differs from the RTL")
    read = old_d | (request_now & addr2 & state["budget_starved"])
    hold_next = [source for change, instance, pin, source in plan.rewires if pin == "D"][0]
    if (value(hold_next) ^ read) & ones:
        raise SystemExit("eco_plan: planned read of STATUS bit 3 differs from the RTL")
    print(f"eco_plan: planned logic matches the RTL on {rows} random states, "
          f"{bin(zero).count('1')} of them at zero credit")


# OUTPUT
def tcl_source(source):
    if source[0] == "pin":
        return f"{{pin {{{source[1]}}} {source[2]}}}"
    if source[0] in ("gate", "gate_n"):
        return f"{{{source[0]} {source[1]}}}"
    if source[0] == "reset":
        return f"{{reset {source[1]}}}"
    return f"{{{source[0]}}}"


def write(path, netlist_path, plan, notes):
    with open(path, "w") as out:
        out.write(f"# Written by flow/eco_plan.py from {netlist_path}\n")
        out.write(f"set eco_max_fanout {plan.max_fanout:g}\n")
        for note in notes:
            out.write(f"# {note}\n")
        out.write("set eco_gates {\n")
        for change, name, kind, pins in plan.gates:
            connections = " ".join(f"{pin} {tcl_source(source)}" for pin, source in pins.items())
            out.write(f"  {{{change} {name} {kind} {{{connections}}}}}\n")
        out.write("}\nset eco_rewires {\n")
        for change, instance, pin, source in plan.rewires:
            out.write(f"  {{{change} {{{instance}}} {pin} {tcl_source(source)}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
