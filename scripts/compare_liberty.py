#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(stream, index):
    """Returns (statements, next index) for the body after an opening brace."""
    body = []
    while index < len(stream):
        word = stream[index]
        if word == "}":
            return body, index + 1
        name = word
        index += 1
        if stream[index] == ":":
            end = stream.index(";", index)
            body.append((name, "attribute", " ".join(stream[index + 1:end])))
            index = end + 1
        elif stream[index] == "(":
            end = stream.index(")", index)
            args = [arg.strip('"') for arg in stream[index + 1:end] if arg != ","]
            index = end + 1
            if index < len(stream) and stream[index] == "{":
                group, index = parse_group(stream, index + 1)
                body.append((name, args, group))
            else:
                body.append((name, "complex", args))
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            index += 1
    return body, index


def read_library(path):
    stream = tokens(open(path).read())
    start = stream.index("{")
    body, _ = parse_group(stream, start + 1)
    templates = {}
    for name, args, group in body:
        if name == "lu_table_template":
            templates[args[0]] = {key: [float(value) for value in ",".join(values).split(",")]
                                  for key, kind, values in group if kind == "complex" and key.startswith("index_")}
    arcs = {}
    cells = [group for name, args, group in body if name == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, one expected")

    def visit(statements):
        for name, args, group in statements:
            if name == "bus":
                visit(group)
            elif name == "pin":
                for entry, _, timing in group:
                    if entry != "timing":
                        continue
                    values = {key: value for key, kind, value in timing if kind == "attribute"}
                    kind = values.get("timing_type", "combinational")
                    if kind not in ("rising_edge", "falling_edge") or "sdf_cond" in values:
                        continue
                    for table_name, table_args, table in timing:
                        if table_name not in ("cell_rise", "cell_fall"):
                            continue
                        numbers = [float(value) for key, kind, value in table if key == "values"
                                   for value in ",".join(value).split(",")]
                        template = templates.get(table_args[0], {})
                        first_index = tuple(axis[0] for key, axis in sorted(template.items()))
                        related = values["related_pin"].strip('"')
                        arcs[(args[0], related, kind, table_name)] = (numbers[0], max(numbers), first_index)

    visit(cells[0])
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compares the clock-to-output arcs of the slow and fast timing models")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--report", required=True)
    # The kit's fast cells run at about 0.45 of the slow delay. A fast model that took the slow corner's
    # clock-to-output comes near 1 and would hide hold misses at the next level.
    parser.add_argument("--ratio", type=float, default=0.8,
                        help="largest fast over slow delay allowed on any arc")
    parser.add_argument("--show", nargs="*", default=["stream_valid", "reg_ack", "m_axi_arvalid", "scan_out[0]"],
                        help="output pins whose arcs are listed in the report")
    args = parser.parse_args()

    slow = read_library(args.slow)
    fast = read_library(args.fast)
    failures = []
    if not slow or not fast:
        failures.append(f"no clock-to-output arcs found ({len(slow)} slow, {len(fast)} fast)")
    if set(slow) != set(fast):
        failures.append(f"arcs differ: {len(set(slow) - set(fast))} only slow, {len(set(fast) - set(slow))} only fast")
    lines = [f"{'pin':<22} {'clock':<9} {'table':<9} {'slow_ns':>8} {'fast_ns':>8} {'ratio':>6}"]
    worst = None
    for key in sorted(set(slow) & set(fast)):
        pin, clock, _, table = key
        slow_delay, slow_most, slow_index = slow[key]
        fast_delay, fast_most, fast_index = fast[key]
        if len(slow_index) != len(fast_index) or any(abs(a - b) > 0.01 * max(abs(a), abs(b))
                                                      for a, b in zip(slow_index, fast_index)):
            failures.append(f"{pin} {table}: tables start at {slow_index} and {fast_index}")
            continue
        ratio = fast_delay / slow_delay if slow_delay > 0 else float("inf")
        if worst is None or ratio > worst[0]:
            worst = (ratio, key)
        if ratio > args.ratio or fast_most >= slow_most:
            failures.append(f"{pin} from {clock} {table}: fast {fast_delay:.3f} ns against slow {slow_delay:.3f} ns")
        if pin in args.show:
            lines.append(f"{pin:<22} {clock:<9} {table:<9} {slow_delay:8.3f} {fast_delay:8.3f} {ratio:6.2f}")
    lines.append(f"tables compared {len(set(slow) & set(fast))}, delays at the tables' first point, "
                 f"largest fast over slow {worst[0]:.2f} ({worst[1][0]} {worst[1][3]}), limit {args.ratio}"
                 if worst else "tables compared 0")
    lines += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"FAIL and {len(failures) - 20} more")
    lines.append(f"{len(failures)} failed")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
