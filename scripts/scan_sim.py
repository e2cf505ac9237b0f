#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

MARGIN = 64
PERIOD_NS = 40.0
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"scan-sim: {path}:{number}: cannot read '{line}'")
        index = int(match.group(1))
        if index in chains:
            sys.exit(f"scan-sim: {path}:{number}: chain {index} listed twice")
        chains[index] = {"clock": match.group(2), "length": int(match.group(3))}
    if not chains:
        sys.exit(f"scan-sim: {path} lists no chains")
    return chains


def read_ports(netlist):
    text = Path(netlist).read_text()
    header = text.split("\n wire ", 1)[0]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports[match.group(4)] = (match.group(1), width)
    if not ports:
        sys.exit(f"scan-sim: no ports read from {netlist}")
    return ports


# BENCH
def write_bench(path, ports, width, cycles, clocks):
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in clocks:
            value = "clk"
        # test_mode hands the reset pins straight to the flops, so high pins keep every reset released
        elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst_\w+_n", name):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    port_list = ",\n".join(connections)
    path.write_text(f"""`timescale 1ns/1ps

module pxe_scan_tb;

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  int   samples;

  always #{PERIOD_NS / 2} clk = ~clk;

  pxe_encoder u_dut (
{port_list}
  );

  // Sample the chain ends at each falling edge, then present the next bit for the rising edge
  initial begin
    $readmemh("pattern.hex", pattern);
    samples = $fopen("samples.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(samples, "%b", scan_out);
    $fdisplay(samples, "end");
    $fclose(samples);
    $finish;
  end

endmodule
""")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist)
    width = ports.get("scan_in", ("", 0))[1]
    if ports.get("scan_in", ("",))[0] != "input" or ports.get("scan_out") != ("output", width):
        sys.exit(f"scan-sim: {args.netlist} has no scan_in and scan_out of one width")
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan-sim: the report lists chains {sorted(chains)}, the netlist has {width} scan ports")

    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            sys.exit(f"scan-sim: chain clock {clock} is not an input of the netlist")
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN

    # Independent random bits per chain, so a chain read back at the wrong length or from another chain mismatches
    generator = random.Random(args.seed)
    rows = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    (out / "pattern.hex").write_text("".join(f"{row:0{digits}x}\n" for row in rows))
    (out / "samples.txt").unlink(missing_ok=True)

    write_bench(out / "pxe_scan_tb.sv", ports, width, cycles, clocks)
    files = [Path(file).absolute() for file in [args.netlist] + args.models]
    files.append((out / "pxe_scan_tb.sv").absolute())
    (out / "files.f").write_text("".join(f"{file}\n" for file in files))
    print(f"scan-sim: {width} chains, {cycles} shift cycles at {1000 / PERIOD_NS:.0f} MHz, bench in {out}")


# CHECK
def check(args):
    out = Path(args.out)
    chains = read_chains(args.chains)
    width = len(chains)
    if args.status != 0:
        print(f"scan-sim: the simulator exited with {args.status}")
    rows = [int(line, 16) for line in (out / "pattern.hex").read_text().split()]
    sample_file = out / "samples.txt"
    if not sample_file.exists():
        sys.exit("scan-sim: FAIL, the simulation wrote no samples")
    lines = sample_file.read_text().split()
    if not lines or lines[-1] != "end":
        sys.exit("scan-sim: FAIL, the sample file is cut short")
    samples = lines[:-1]
    if len(samples) != len(rows) + 1:
        sys.exit(f"scan-sim: FAIL, {len(samples)} samples for {len(rows)} shift cycles")
    for number, sample in enumerate(samples):
        if len(sample) != width or not set(sample) <= set("01xzXZ"):
            sys.exit(f"scan-sim: FAIL, sample {number} reads '{sample}'")

    failures = 0
    print(f"{'chain':>5} {'clock':<9} {'report':>6} {'measured':>8} {'unknown':>7}  result")
    for index in sorted(chains):
        expected = chains[index]["length"]
        column = [sample[width - 1 - index] for sample in samples]
        sent = [(row >> index) & 1 for row in rows]
        measured = shift_length(column, sent)
        unknown = sum(1 for bit in column[expected:] if bit not in "01")
        passed = measured == expected and unknown == 0
        failures += not passed
        shown = "none" if measured is None else str(measured)
        print(f"{index:>5} {chains[index]['clock']:<9} {expected:>6} {shown:>8} {unknown:>7}  "
              f"{'pass' if passed else 'FAIL'}")

    if failures:
        sys.exit(f"scan-sim: FAIL, {failures} of {width} chains")
    if args.status != 0:
        sys.exit("scan-sim: FAIL, the simulation did not end cleanly")
    total = sum(chain["length"] for chain in chains.values())
    print(f"scan-sim: PASS, {width} chains, {total} flops")


# Smallest delay after which every output bit equals the bit sent that many cycles earlier. At least half the
# margin must be compared, so a match by chance is out of reach.
def shift_length(column, sent):
    for delay in range(1, len(column) - MARGIN // 2 + 1):
        if all(bit == str(sent[cycle]) for cycle, bit in enumerate(column[delay:])):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()
    if args.step == "prepare" and not args.netlist:
        parser.error("prepare needs --netlist")
    prepare(args) if args.step == "prepare" else check(args)


if __name__ == "__main__":
    main()
