#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Data buses and the valid that qualifies each one
QUALIFIED = {"m_axi_araddr": "m_axi_arvalid", "stream_data": "stream_valid", "reg_rdata": "reg_ack"}

# Output ports are sampled at the falling edge of the clock that launches them
DOMAINS = [
    (re.compile(r"^m_axi_"), "clk_core"),
    (re.compile(r"^scan_out$"), "clk_core"),
    (re.compile(r"^stream_"), "clk_net"),
    (re.compile(r"^reg_"), "clk_reg"),
]

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(\[[^\]]+\]\s+)?(\w+)\s*,?\s*(//.*)?$")


def read_ports(path):
    ports = []
    text = Path(path).read_text()
    header = text[:text.index(");")]
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(3)))
    if not ports:
        sys.exit(f"xcheck: no ports read from {path}")
    return ports


def domain_of(port):
    for pattern, clock in DOMAINS:
        if pattern.match(port):
            return clock
    sys.exit(f"xcheck: output {port} has no clock domain in this check")


def write_bench(path, ports, limit_us):
    outputs = [name for direction, name in ports if direction == "output"]
    inputs = [name for direction, name in ports if direction == "input"]
    for bus, valid in QUALIFIED.items():
        if bus not in outputs or valid not in outputs:
            sys.exit(f"xcheck: the top has no {bus} with {valid}")

    checks = {"clk_core": [], "clk_net": [], "clk_reg": []}
    for name in outputs:
        clock = domain_of(name)
        if name in QUALIFIED:
            condition = f"{QUALIFIED[name]} === 1'b1 && $isunknown({name})"
        else:
            condition = f"$isunknown({name})"
        checks[clock].append(f'      if ({condition}) note_unknown("{name}");')

    samplers = []
    for clock, lines in checks.items():
        body = "\n".join(lines) if lines else "      ;"
        samplers.append(f"  always @(negedge {clock}) begin\n    if (checking) begin\n"
                        f"      samples++;\n{body}\n    end\n  end")

    expected_inputs = {"clk_core", "clk_net", "clk_reg", "rst_core_n", "rst_net_n", "rst_reg_n", "m_axi_arready",
                       "m_axi_rvalid", "m_axi_rdata", "m_axi_rresp", "m_axi_rlast", "budget_valid", "budget_bytes",
                       "stream_ready", "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_en", "test_mode",
                       "scan_in"}
    if set(inputs) != expected_inputs:
        sys.exit(f"xcheck: the bench drives {sorted(expected_inputs)}, the top has {sorted(inputs)}")

    connections = ",\n".join(f"    .{name} ({name})" for _, name in ports)
    text = BENCH.replace("@CONNECTIONS@", connections)
    text = text.replace("@SAMPLERS@", "\n\n".join(samplers))
    text = text.replace("@LIMIT@", str(limit_us))
    path.write_text(text)
    return outputs


BENCH = r"""`timescale 1ns/1ps

module pxe_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk_core   = 1'b0;
  logic clk_net    = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_net_n  = 1'b1;
  logic rst_reg_n  = 1'b1;

  initial begin
    #1.3;
    forever #4.237 clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #4.0 clk_net = ~clk_net;
  end

  initial begin
    #0.7;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // PORTS
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         budget_valid = 1'b0;
  logic [15:0]  budget_bytes = '0;
  logic         stream_valid;
  logic         stream_ready = 1'b0;
  logic [31:0]  stream_data;
  logic         stream_last;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pxe_encoder u_dut (
@CONNECTIONS@
  );

  // UNKNOWN OUTPUTS
  logic        checking = 1'b0;
  int unsigned samples  = 0;
  int unsigned unknowns = 0;

  function automatic void note_unknown(string port);
    unknowns++;
    if (unknowns <= 20)
      $display("xcheck: %t: %s is unknown", $realtime, port);
  endfunction

@SAMPLERS@

  // AXI READ SLAVE
  int unsigned bursts_owed = 0;
  int unsigned beat        = 0;
  int unsigned bursts      = 0;
  int unsigned beats       = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      bursts_owed = 0;
      beat = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        bursts_owed++;
        bursts++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        beats++;
        if (beat == 3) begin
          beat = 0;
          bursts_owed--;
        end else begin
          beat++;
        end
      end
      m_axi_arready <= ($urandom_range(3) != 0);
      if (!m_axi_rvalid || m_axi_rready === 1'b1) begin
        if (bursts_owed > 0 && $urandom_range(7) != 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata  <= {$urandom, $urandom, $urandom, $urandom};
          m_axi_rlast  <= (beat == 3);
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast  <= 1'b0;
        end
      end
    end
  end

  // BUDGET AND STREAM SINK
  int unsigned net_cycles = 0;
  int unsigned words      = 0;
  int unsigned packets    = 0;
  int unsigned aborted    = 0;   // closes after a reset cut a packet
  logic        in_packet  = 1'b0;

  always @(posedge clk_net) begin
    net_cycles++;
    budget_valid <= (net_cycles % 1500 == 0);
    budget_bytes <= 16'd2048;
    stream_ready <= ($urandom_range(3) != 0);
    if (stream_valid === 1'b1 && stream_ready) begin
      words++;
      in_packet <= (stream_last !== 1'b1);
      if (stream_last === 1'b1 && stream_data[17] === 1'b1)
        aborted++;
      else if (stream_last === 1'b1)
        packets++;
    end
  end

  // REGISTER PORT
  int unsigned reads = 0;

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int unsigned waited = 0;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 1000);
    if (waited == 1000)
      $error("xcheck: no acknowledge for register 0x%02h", address);
    read_data = reg_rdata;
    reads += !write;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // Two tiles of 32x32 keep every pass short
  task automatic start_encoder();
    logic [31:0] status;
    do reg_access(1'b0, 8'h02, 32'd0, status); while (status[0] !== 1'b0);   // STATUS.init_busy
    reg_write_word(8'h03, 32'h0000_0000);   // FRAME_BASE
    reg_write_word(8'h04, 32'd256);         // LINE_STRIDE
    reg_write_word(8'h05, 32'd2);           // WIDTH_TILES
    reg_write_word(8'h06, 32'd32);          // HEIGHT_LINES
    reg_write_word(8'h01, 32'd1);           // CONTROL.enable
  endtask

  // Mapped and unmapped addresses alike, so that every read path is sampled once
  task automatic read_registers();
    logic [31:0] value;
    for (int address = 0; address < 16; address++)
      reg_access(1'b0, 8'(address), 32'd0, value);
    reg_access(1'b0, 8'hFF, 32'd0, value);
  endtask

  task automatic wait_packets(input int unsigned count, input string phase);
    int unsigned target = packets + count;
    realtime deadline = $realtime + @LIMIT@us;
    while (packets < target && $realtime < deadline)
      @(posedge clk_net);
    if (packets < target)
      $error("xcheck: %s: %0d of %0d packets within @LIMIT@ us", phase, packets + count - target, count);
    else
      $display("xcheck: %s: %0d packets by %t", phase, count, $realtime);
  endtask

  task automatic wait_mid_packet();
    realtime deadline = $realtime + @LIMIT@us;
    while (!in_packet && $realtime < deadline)
      @(posedge clk_net);
    if (!in_packet)
      $error("xcheck: no packet under way within @LIMIT@ us");
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 0, " ns", 0);
    #1;
    rst_core_n = 1'b0;
    rst_net_n  = 1'b0;
    rst_reg_n  = 1'b0;
    // Every output register has an asynchronous reset, so checking starts while the resets are still asserted
    repeat (4) @(posedge clk_reg);
    checking = 1'b1;
    repeat (6) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_net);
    rst_net_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;

    start_encoder();
    wait_packets(2, "power-on");
    read_registers();

    // Core reset in the middle of a packet, then the same again for the network side
    wait_mid_packet();
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    start_encoder();
    wait_packets(1, "core reset");

    wait_mid_packet();
    rst_net_n = 1'b0;
    repeat (10) @(posedge clk_net);
    rst_net_n = 1'b1;
    wait_packets(1, "network reset");
    read_registers();

    $display("xcheck: %0d samples, %0d unknown, %0d bursts, %0d beats, %0d words, %0d packets, %0d aborted, %0d reads",
             samples, unknowns, bursts, beats, words, packets, aborted, reads);
    if (unknowns != 0)
      $error("xcheck: %0d unknown control outputs or qualified data", unknowns);
    $finish;
  end

endmodule
"""


SUMMARY = re.compile(r"xcheck: (\d+) samples, (\d+) unknown, (\d+) bursts, (\d+) beats, (\d+) words, (\d+) packets, "
                     r"(\d+) aborted, (\d+) reads")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.top)
    outputs = write_bench(out / "pxe_xcheck_tb.sv", ports, args.limit_us)
    files = [Path(file).absolute() for file in args.models + args.rtl]
    files.append((out / "pxe_xcheck_tb.sv").absolute())
    lines = [f"{file}\n" for file in files] + [f"+define+{define}\n" for define in args.defines]
    (out / "files.f").write_text("".join(lines))
    qualified = [name for name in outputs if name in QUALIFIED]
    print(f"xcheck: {len(outputs) - len(qualified)} control outputs always, {len(qualified)} buses when valid")


def check(args):
    log = Path(args.log)
    if not log.exists():
        sys.exit(f"xcheck: FAIL, no simulation log {log}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("xcheck:"):
            print(line)
    summary = SUMMARY.search(text)
    if not summary:
        exit_note = f" (simulator exit {args.status})" if args.status else ""
        sys.exit(f"xcheck: FAIL, the simulation ended without its summary{exit_note}, see {log}")
    samples, unknowns, bursts, beats, words, packets, aborted, reads = map(int, summary.groups())
    problems = []
    if args.status != 0:
        problems.append(f"the simulator exited with {args.status}")
    if samples == 0:
        problems.append("no samples")
    if unknowns:
        problems.append(f"{unknowns} unknown")
    if bursts == 0 or beats == 0 or words == 0 or packets < 4 or reads < 34:
        problems.append("too little traffic")
    if aborted == 0:
        problems.append("no packet cut by the core reset")
    if problems:
        sys.exit(f"xcheck: FAIL, {', '.join(problems)}")
    print("xcheck: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--top", default="rtl/pxe_encoder.sv")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[], help="macros that the RTL is read with")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--log")
    parser.add_argument("--limit-us", type=int, default=200, help="longest wait for the packets of one phase")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else check(args)


if __name__ == "__main__":
    main()
