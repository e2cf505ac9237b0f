#!/usr/bin/env python3
import argparse
import collections
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)
REGISTER_SUFFIX = re.compile(r"(\[\d+\])?(\$\S*)?$")


def fail(message):
    sys.exit(f"reset_check: {message}")


# LIBERTY
def liberty_groups(text):
    """Yields (kind, name, body) for each cell group, with nested groups left in the body."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name, body in liberty_groups(text):
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", rest)
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            ff = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\blatch\s*\([^)]*\)\s*\{([^}]*)\}", body)
            cell = {"pins": pins, "ff": None, "latch": bool(latch), "macro": name.startswith("RM_")}
            if ff:
                fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff.group(1)))
                clear = fields.get("clear", "")
                cell["ff"] = {
                    "clock": fields["clocked_on"].strip(),
                    "next": fields["next_state"],
                    "clear": re.sub(r"[!'()\s]", "", clear) or None,
                }
            cells[name] = cell
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def parse_function(text):
    """Liberty function to a Python callable over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            inner = atom()
            value = lambda pins: 1 - inner(pins)
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = lambda pins, constant=int(token): constant
        else:
            value = lambda pins, pin=token: pins[pin]
        while peek() == "'":
            take()
            value = lambda pins, inner=value: 1 - inner(pins)
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            right = atom()
            value = lambda pins, left=value, right=right: left(pins) ^ right(pins)
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            value = lambda pins, left=value, right=right: left(pins) & right(pins)
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            value = lambda pins, left=value, right=right: left(pins) | right(pins)
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result, sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})


# NETLIST
def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?|\d+'[hbd][0-9a-fA-FxzXZ]+", text[1:-1])
        return [normal(part) for part in parts]
    return [normal(text)]


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        name, _, index = net[1:].partition(" ")
        return name + index.strip()
    return re.sub(r"\s+", "", net)


def constant_value(net):
    match = re.fullmatch(r"1'[hb]([01])", net)
    return int(match.group(1)) if match else None


def read_netlist(path, top, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    inputs, outputs = set(), set()
    for direction, high, low, name in PORT_DECLARATION.findall(body):
        name = normal(name)
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                           max(int(high), int(low)) + 1)]
        (inputs if direction == "input" else outputs).update(bits)
    if not inputs:
        fail(f"{path}: no ports read")
    aliases = {}
    for left, right in ASSIGN.findall(body):
        lefts, rights = split_concat(left), split_concat(right)
        if len(lefts) != len(rights):
            fail(f"{path}: assignment not read: assign {left} = {right}")
        aliases.update(zip(lefts, rights))
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in cells:
            fail(f"{path}: {master} of {normal(name)} is in no Liberty file")
        pins = {}
        for pin, net in CONNECTION.findall(connections.strip()):
            nets = split_concat(net) if net else []
            pins[pin] = nets
        instances[normal(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no instances read")
    return inputs, outputs, aliases, instances


class Design:
    def __init__(self, netlist, top, cells, holds):
        self.cells = cells
        self.inputs, self.outputs, aliases, self.instances = read_netlist(netlist, top, cells)
        self.functions = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.constants = dict(holds)

        def root(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.root = root
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, nets in pins.items():
                declared = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if declared is None:
                    # bus pins of macros are declared by their bus name
                    bus = next((key for key in cell["pins"] if pin.startswith(key)), None)
                    declared = cell["pins"].get(bus)
                if declared is None:
                    fail(f"pin {pin} of {master} is not in its Liberty file")
                direction = declared[0]
                for bit, net in enumerate(nets):
                    net = root(net)
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin, bit))
        for net in list(self.loads) + list(self.drivers):
            value = constant_value(net)
            if value is not None:
                self.constants[net] = value
        for output in self.outputs:
            self.loads[root(output)].append((None, output, 0))
        self.propagate_constants()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["pins"][pin][1]
            self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def is_combinational(self, master):
        cell = self.cells[master]
        return not cell["ff"] and not cell["latch"] and not cell["macro"]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return self.root(nets[0]) if nets else None

    def output_pins(self, master):
        return [pin for pin, (direction, _) in self.cells[master]["pins"].items() if direction == "output"]

    def evaluate(self, name, pin):
        """The output's constant value under the held inputs, or None."""
        master = self.instances[name][0]
        parsed = self.function(master, pin)
        if parsed is None:
            return None
        function, inputs = parsed
        known = {}
        free = []
        for input_pin in inputs:
            value = self.constants.get(self.net(name, input_pin))
            if value is None:
                free.append(input_pin)
            else:
                known[input_pin] = value
        results = set()
        for values in itertools.product((0, 1), repeat=len(free)):
            results.add(function({**known, **dict(zip(free, values))}))
            if len(results) > 1:
                return None
        return results.pop()

    def propagate_constants(self):
        pending = collections.deque(self.constants)
        while pending:
            net = pending.popleft()
            for name, pin, _ in self.loads.get(net, []):
                if name is None or not self.is_combinational(self.instances[name][0]):
                    continue
                for output in self.output_pins(self.instances[name][0]):
                    out_net = self.net(name, output)
                    if out_net is None or out_net in self.constants:
                        continue
                    value = self.evaluate(name, output)
                    if value is not None:
                        self.constants[out_net] = value
                        pending.append(out_net)

    def sensitive(self, name, input_pin, output_pin):
        """True if some value of the free inputs lets input_pin change output_pin."""
        master = self.instances[name][0]
        parsed = self.function(master, output_pin)
        if parsed is None:
            return True
        function, inputs = parsed
        if input_pin not in inputs:
            return False
        known = {}
        free = []
        for other in inputs:
            if other == input_pin:
                continue
            value = self.constants.get(self.net(name, other))
            if value is None:
                free.append(other)
            else:
                known[other] = value
        for values in itertools.product((0, 1), repeat=len(free)):
            pins = {**known, **dict(zip(free, values))}
            if function({**pins, input_pin: 0}) != function({**pins, input_pin: 1}):
                return True
        return False

    # Sequential cells
    def register_pins(self, name):
        master = self.instances[name][0]
        ff = self.cells[master]["ff"]
        return ff["clock"], ff["clear"]

    def registers(self):
        return [name for name, (master, _) in self.instances.items() if self.cells[master]["ff"]]

    def clock_root(self, net, depth=0):
        net = self.root(net)
        if net in self.inputs:
            return net
        driver = self.drivers.get(net)
        if driver is None or depth > 64:
            return None
        name, pin = driver
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell["latch"]:
            return self.clock_root(self.net(name, "CLK"), depth + 1)
        if not self.is_combinational(master):
            return None
        live = [input_pin for input_pin in self.instances[name][1]
                if self.cells[master]["pins"].get(input_pin, (None,))[0] == "input"
                and self.constants.get(self.net(name, input_pin)) is None and self.sensitive(name, input_pin, pin)]
        roots = {self.clock_root(self.net(name, input_pin), depth + 1) for input_pin in live}
        roots.discard(None)
        return roots.pop() if len(roots) == 1 else None

    def sources(self, net):
        """Registers and input ports that reach net through combinational cells."""
        found = set()
        stack = [self.root(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            if net in self.inputs:
                found.add(("port", net))
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            master = self.instances[name][0]
            if not self.is_combinational(master):
                found.add(("register", name))
                continue
            for input_pin in self.instances[name][1]:
                if self.cells[master]["pins"].get(input_pin, (None,))[0] != "input":
                    continue
                if self.sensitive(name, input_pin, pin):
                    stack.append(self.net(name, input_pin))
        return found

    def samplers(self, net):
        """(instance, pin) of every sequential input, macro input and output port that net reaches."""
        found = set()
        stack = [self.root(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            for name, pin, _ in self.loads.get(net, []):
                if name is None:
                    found.add(("port", pin))
                    continue
                master = self.instances[name][0]
                if self.is_combinational(master):
                    for output in self.output_pins(master):
                        if self.sensitive(name, pin, output):
                            stack.append(self.net(name, output))
                else:
                    found.add((name, pin))
        return found


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--domain", nargs="+", required=True, help="CLOCK:RESET pairs, each domain's own reset pin")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, the functional mode's case analysis")
    arguments = parser.parse_args()

    own_reset = dict(pair.split(":") for pair in arguments.domain)
    holds = {port: int(value) for port, value in (pair.split("=") for pair in arguments.hold)}
    design = Design(arguments.netlist, arguments.top, read_liberty(arguments.liberty), holds)
    for port in list(own_reset) + list(own_reset.values()) + list(holds):
        if port not in design.inputs:
            fail(f"{port} is not an input of {arguments.top}")

    # CLOCKS AND CLEARS
    if not design.registers():
        fail(f"no registers in {arguments.netlist}")
    clock_of = {}
    clear_sources = {}
    for name in design.registers():
        clock_pin, clear_pin = design.register_pins(name)
        clock = design.clock_root(design.net(name, clock_pin))
        if clock not in own_reset:
            fail(f"{name} is clocked by no listed clock ({clock})")
        clock_of[name] = clock
        clear_sources[name] = design.sources(design.net(name, clear_pin)) if clear_pin else set()

    for clock in own_reset:
        if clock not in clock_of.values():
            fail(f"no register is clocked by {clock}")

    # Times at which a clear can assert: an edge of a register's clock, or a reset pin at any time
    events_memo = {}

    def events(source, trail=()):
        if source[0] == "port":
            return frozenset({("async", source[1])})
        name = source[1]
        if name in events_memo:
            return events_memo[name]
        if name in trail:
            fail(f"clear loop through {name}")
        found = {("edge", clock_of[name])}
        for inner in clear_sources[name]:
            found |= events(inner, trail + (name,))
        events_memo[name] = frozenset(found)
        return events_memo[name]

    def clear_events(name):
        found = set()
        for source in clear_sources.get(name, ()):
            found |= events(source)
        return found

    foreign = {}
    for name, clock in clock_of.items():
        out_of_step = clear_events(name) - {("edge", clock), ("async", own_reset[clock])}
        if out_of_step:
            foreign[name] = frozenset(out_of_step)

    # PATHS
    # A register cleared out of step with its clock is harmless only where everything that samples it is held by
    # the same clear events.
    paths = collections.defaultdict(lambda: collections.defaultdict(set))
    for name, out_of_step in foreign.items():
        q_pins = [pin for pin in design.output_pins(design.instances[name][0])]
        for q_pin in q_pins:
            q_net = design.net(name, q_pin)
            if q_net is None:
                continue
            for sampler, pin in design.samplers(q_net):
                if sampler == "port":
                    key = ("output port", pin, None)
                else:
                    master = design.instances[sampler][0]
                    cell = design.cells[master]
                    if cell["ff"]:
                        clock_pin, clear_pin = design.register_pins(sampler)
                        if pin == clear_pin or pin == clock_pin:
                            continue
                        if out_of_step <= clear_events(sampler):
                            continue
                        kind = "register with a reset" if clear_sources[sampler] else "register without a reset"
                        key = (kind, register_name(sampler), clock_of[sampler])
                    elif cell["latch"]:
                        if pin == "CLK":
                            continue
                        key = ("clock gate", register_name(sampler), design.clock_root(design.net(sampler, "CLK")))
                    else:
                        if pin.endswith("CLK"):
                            continue
                        key = ("macro input", sampler + "/" + re.sub(r"\[\d+\]$", "", pin), None)
                paths[key][register_name(name)] |= {event[1] for event in out_of_step}

    # REPORT
    cleared = collections.defaultdict(set)
    for name, out_of_step in foreign.items():
        cleared[(clock_of[name], register_name(name))] |= {event[1] for event in out_of_step}
    print(f"registers cleared out of step with their clock: {len(cleared)}")
    for (clock, name), events_seen in sorted(cleared.items()):
        print(f"  {clock:9s} {name}  (by {', '.join(sorted(events_seen))})")
    print()
    kinds = collections.Counter()
    print(f"registers, gates, macro inputs and ports that sample them without being held: {len(paths)}")
    for (kind, name, clock), sources in sorted(paths.items(), key=lambda item: (str(item[0][2]), item[0][0],
                                                                                item[0][1])):
        kinds[(kind, clock)] += 1
        shown = sorted(sources)
        more = f" and {len(shown) - 4} more" if len(shown) > 4 else ""
        print(f"  {clock or '-':9s} {kind:25s} {name}  <- {', '.join(shown[:4])}{more}")
    print()
    for (kind, clock), count in sorted(kinds.items(), key=lambda item: (str(item[0][1]), item[0][0])):
        print(f"  {count:4d} {kind} on {clock or 'no clock'}")
    if paths:
        print(f"reset check: FAIL, {len(paths)} samplers of registers cleared out of step")
        sys.exit(1)
    print("reset check: PASS")


if __name__ == "__main__":
    main()
