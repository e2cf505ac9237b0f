import re

TOKEN = re.compile(
    r"\s*(?:\\(?P<escaped>\S+)\s|(?P<name>[A-Za-z_][\w$]*)|(?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)|(?P<other>\S))"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BRACE = re.compile(r"[{}]")


class Netlist:
    """One flat module of a cell-level Verilog netlist: instances with their pin connections, ports and assigns."""

    def __init__(self, path):
        self.instances = {}  # name: (master, {pin: net})
        self.ports = {}      # bit name: direction
        self.assigns = []    # (left, right)
        self._parse(open(path).read())

    # TOKENS
    def _tokens(self, text):
        for match in TOKEN.finditer(COMMENT.sub(" ", text) + " "):
            kind = match.lastgroup
            if kind is None:
                continue
            yield kind, match.group(kind)

    def _parse(self, text):
        self._stream = list(self._tokens(text))
        self._at = 0
        while self._peek() != ("name", "module"):
            self._next()
        self._next()
        self._next()
        self._skip_to(";")
        while True:
            kind, word = self._next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._net()
                self._expect("=")
                right = self._net()
                self._expect(";")
                self.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self._instance(word)
            else:
                raise ValueError(f"netlist: unexpected '{word}'")
        del self._stream

    def _peek(self):
        return self._stream[self._at]

    def _next(self):
        token = self._stream[self._at]
        self._at += 1
        return token

    def _expect(self, word):
        kind, found = self._next()
        if found != word:
            raise ValueError(f"netlist: '{word}' expected, '{found}' found")

    def _skip_to(self, word):
        while self._next()[1] != word:
            pass

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._next()
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return high, low

    def _declaration(self, direction):
        bits = self._range()
        while True:
            name = self._next()[1]
            if direction != "wire":
                if bits:
                    high, low = bits
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
            if self._next()[1] == ";":
                return

    # A net is a name with an optional bit, or a constant, which is kept as the string 1'b0 or 1'b1.
    def _net(self):
        kind, word = self._next()
        if kind == "constant":
            return word.lower()
        if kind == "escaped":
            return word
        if self._peek()[1] == "[":
            self._next()
            index = self._next()[1]
            self._expect("]")
            return f"{word}[{index}]"
        return word

    def _expression(self):
        if self._peek()[1] == ")":
            return None
        if self._peek()[1] == "{":
            self._next()
            nets = []
            while True:
                nets.append(self._net())
                if self._next()[1] == "}":
                    return nets
        return self._net()

    def _instance(self, master):
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while True:
            kind, word = self._next()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                raise ValueError(f"netlist: instance {name}: named connection expected")
            pin = self._next()[1]
            self._expect("(")
            value = self._expression()
            self._expect(")")
            if isinstance(value, list):
                for offset, net in enumerate(reversed(value)):
                    pins[f"{pin}[{offset}]"] = net
            elif value is not None:
                pins[pin] = value
        self._expect(";")
        self.instances[name] = (master, pins)


class Liberty:
    """Pin directions and output functions of a Liberty file's cells, enough to simulate combinational cells."""

    def __init__(self, path):
        self.cells = {}
        text = COMMENT.sub(" ", open(path).read())
        fanout = re.search(r"\bdefault_max_fanout\s*:\s*([\d.]+)", text)
        self.max_fanout = float(fanout.group(1)) if fanout else None
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            body = self._block(text, cell_match.end())
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = self._block(body, pin_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "",
                                            function.group(1) if function else None)
            self.cells[name] = {"sequential": sequential, "pins": pins}

    @staticmethod
    def _block(text, start):
        depth = 1
        for brace in BRACE.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return text[start:brace.start()]
        raise ValueError("liberty: unclosed group")


# Liberty's operators, in Python's words; the values are integers whose bits are the rows of a truth table.
def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b(\d)\b", lambda match: "ONES" if match.group(1) == "1" else "0", expression)
    return compile(expression, function, "eval")


class Simulator:
    """Truth tables of every net that depends only on the given variables, found by exhaustive simulation."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.loads = {}
        self.drivers = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = liberty.cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else ""
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in netlist.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers[left] = ("assign", right)

    def combinational(self, master):
        cell = self.liberty.cells.get(master)
        return cell is not None and not cell["sequential"]

    def run(self, variables):
        """Every row of the truth table over the variables."""
        size = 1 << len(variables)
        ones = (1 << size) - 1
        values = {}
        for index, net in enumerate(variables):
            column = 0
            for row in range(size):
                if row >> index & 1:
                    column |= 1 << row
            values[net] = column
        return self.run_columns(values, ones), ones

    def run_columns(self, given, ones):
        """Values of every net that the given nets decide, one bit a row."""
        values = dict(given)
        values["1'b0"] = 0
        values["1'b1"] = ones
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.liberty.cells.get(master)
            if cell and not cell["sequential"] and not any(
                    cell["pins"].get(pin, ("", None))[0] == "input" for pin in cell["pins"]):
                for pin, net in pins.items():
                    function = cell["pins"].get(pin, ("", None))[1]
                    if function in ("0", "1"):
                        values[net] = ones if function == "1" else 0
        pending = list(values)
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    if pin not in values:
                        values[pin] = values[net]
                        pending.append(pin)
                    continue
                master, pins = self.netlist.instances[name]
                if not self.combinational(master):
                    continue
                cell = self.liberty.cells[master]
                inputs = {pin: pins.get(pin) for pin, (direction, _) in cell["pins"].items() if direction == "input"}
                if any(net not in values for net in inputs.values()):
                    continue
                scope = {pin: values[net] for pin, net in inputs.items()}
                scope["ONES"] = ones
                for pin, (direction, function) in cell["pins"].items():
                    if direction != "output" or function is None or pins.get(pin) is None:
                        continue
                    out = pins[pin]
                    if out in values:
                        continue
                    code = self.functions.setdefault(function, compile_function(function))
                    values[out] = eval(code, {}, scope) & ones
                    pending.append(out)
        return values

    def fanin(self, net, limit=100000):
        """Nets of the combinational cone that drives a net, the net included."""
        seen = {net}
        pending = [net]
        while pending and len(seen) < limit:
            current = pending.pop()
            driver = self.drivers.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "assign":
                nets = [pin]
            else:
                master, pins = self.netlist.instances[name]
                if not self.combinational(master):
                    continue
                cell = self.liberty.cells[master]
                nets = [pins[p] for p, (direction, _) in cell["pins"].items() if direction == "input" and p in pins]
            for upstream in nets:
                if upstream not in seen:
                    seen.add(upstream)
                    pending.append(upstream)
        return seen
