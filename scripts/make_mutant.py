#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UNRESET_STAGE1 = """endmodule

// pxe_sync with no reset on its first stage
module pxe_sync_unreset_stage1 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= stage1;
    end
  end

endmodule
"""

# UNITS
# A unit is the mutated block with the reset synchronizers that drive it, cut out of pxe_encoder with its
# instances and assignments copied as they stand, so that it follows the top. The other inputs of the block
# are free, so a unit that is equivalent is equivalent in the whole design.
UNITS = {
    "out_fifo": {
        "instances": ["u_rst_core_sync", "u_rst_net_sync", "u_core_hold", "u_net_hold", "u_net_reset_core_sync",
                      "u_core_reset_net_sync", "u_out_fifo"],
        "assigns": ["core_side_rst_n", "net_side_rst_n"],
        "inputs": ["clk_core", "clk_net", "rst_core_n", "rst_net_n", "test_mode", "scan_en", "word_valid",
                   "[31:0] word_data", "word_last", "read_take"],
        "outputs": ["word_ready", "read_avail", "read_valid", "[31:0] read_data", "read_last"],
        "wires": ["rst_core_sync_n", "rst_net_sync_n", "core_hold_n", "net_hold_n", "net_reset_core_n",
                  "core_reset_net_n", "core_side_rst_n", "net_side_rst_n"],
        "clocks": ["clk_core", "clk_net"],
        "resets": ["rst_core_n", "rst_net_n"],
        "constants": ["scan_en", "test_mode"],
    },
    "reg_port": {
        "instances": ["u_rst_core_sync", "u_rst_reg_sync", "u_core_reset_reg_sync", "u_reg_port"],
        "assigns": ["reg_ack_rst_n"],
        "inputs": ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "reg_req", "reg_write",
                   "[7:0] reg_addr", "[31:0] reg_wdata", "[31:0] csr_rdata"],
        "outputs": ["reg_ack", "[31:0] reg_rdata", "csr_req", "csr_write", "[7:0] csr_addr", "[31:0] csr_wdata"],
        "wires": ["rst_core_sync_n", "rst_reg_sync_n", "core_reset_reg_n", "reg_ack_rst_n"],
        "clocks": ["clk_core", "clk_reg"],
        "resets": ["rst_core_n", "rst_reg_n"],
        "constants": ["test_mode"],
    },
}

# MUTANTS
# Numbered as in sign-off's mutants.csv. Each edit is (file, text, replacement), and the text must occur exactly
# once. The two rewrites that keep the function must be proved and the control mutant must be told apart, so that
# a check that fails either is known to be broken.
MUTANTS = {
    "13": {
        "change": "u_out_fifo.u_rd_gray_sync.stage1 is never reset",
        "unit": "out_fifo",
        "edits": [
            ("pxe_sync.sv", "endmodule\n", UNRESET_STAGE1),
            ("pxe_out_fifo.sv", "  pxe_sync #(.WIDTH(9)) u_rd_gray_sync (",
             "  pxe_sync_unreset_stage1 #(.WIDTH(9)) u_rd_gray_sync ("),
        ],
    },
    "108": {
        "change": "'request | ~acknowledge_reg' stuck at 1 in u_reg_port.request",
        "unit": "reg_port",
        "edits": [
            ("pxe_reg_port.sv", "      request <= req_pin & (request | ~acknowledge_reg);",
             "      request <= req_pin;"),
        ],
    },
    "same_fifo": {
        "change": "u_out_fifo.full written with the inversion on the other side",
        "unit": "out_fifo",
        "edits": [
            ("pxe_out_fifo.sv", "  assign full       = wr_gray == {~rd_gray_core[8:7], rd_gray_core[6:0]};",
             "  assign full       = {~wr_gray[8:7], wr_gray[6:0]} == rd_gray_core;"),
        ],
    },
    "same_reg_port": {
        "change": "u_reg_port.request written with its terms swapped",
        "unit": "reg_port",
        "edits": [
            ("pxe_reg_port.sv", "      request <= req_pin & (request | ~acknowledge_reg);",
             "      request <= (~acknowledge_reg | request) & req_pin;"),
        ],
    },
    "control": {
        "change": "u_reg_port.reg_ack without the request term",
        "unit": "reg_port",
        "edits": [
            ("pxe_reg_port.sv", "      reg_ack <= acknowledge_reg & request;", "      reg_ack <= acknowledge_reg;"),
        ],
    },
}

UNIT_TOP = "pxe_mutant_unit"


def fail(message):
    sys.exit(f"make_mutant: {message}")


def cut_unit(name, top_text):
    unit = UNITS[name]
    body = []
    for instance in unit["instances"]:
        pattern = re.compile(rf"^  \w+(?: #\(.*?\))? {instance} \(\n.*?^  \);\n", re.M | re.S)
        found = pattern.findall(top_text)
        if len(found) != 1:
            fail(f"unit {name}: instance {instance} found {len(found)} times in the top")
        body.append(found[0])
    for signal in unit["assigns"]:
        found = re.findall(rf"^  assign {signal}\s*=.*;\n", top_text, re.M)
        if len(found) != 1:
            fail(f"unit {name}: assignment of {signal} found {len(found)} times in the top")
        body.append(found[0])
    ports = [f"  input  logic {port}" for port in unit["inputs"]]
    ports += [f"  output logic {port}" for port in unit["outputs"]]
    wires = "".join(f"  logic {wire};\n" for wire in unit["wires"])
    return (f"// {name} cut out of pxe_encoder for an equivalence check of a mutant\n"
            f"module {UNIT_TOP} (\n" + ",\n".join(ports) + "\n);\n\n" + wires + "\n" + "\n".join(body)
            + "\nendmodule\n")


def write_copy(folder, texts, unit_text):
    folder.mkdir(parents=True, exist_ok=True)
    listed = []
    for name, text in texts.items():
        if name == "pxe_encoder.sv":
            continue
        (folder / name).write_text(text)
        listed.append(str((folder / name).absolute()))
    (folder / "pxe_mutant_unit.sv").write_text(unit_text)
    listed.append(str((folder / "pxe_mutant_unit.sv").absolute()))
    (folder / "rtl.f").write_text("".join(f"{path}\n" for path in listed))


def main():
    parser = argparse.ArgumentParser(description="Writes a unit of the RTL and the same unit with one mutant in it.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl-list", required=True, help="file with one RTL source a line")
    parser.add_argument("--out", required=True, help="folder for the two copies and unit.json")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    sources = [Path(line.strip()) for line in Path(args.rtl_list).read_text().splitlines() if line.strip()]
    texts = {source.name: source.read_text() for source in sources}
    if "pxe_encoder.sv" not in texts:
        fail(f"{args.rtl_list} does not list pxe_encoder.sv")
    unit_text = cut_unit(mutant["unit"], texts["pxe_encoder.sv"])

    mutated = dict(texts)
    for name, text, replacement in mutant["edits"]:
        if name not in mutated:
            fail(f"mutant {args.mutant} edits {name}, which the list lacks")
        count = mutated[name].count(text)
        if count != 1:
            fail(f"mutant {args.mutant}: the text to replace occurs {count} times in {name}")
        mutated[name] = mutated[name].replace(text, replacement)

    out = Path(args.out)
    write_copy(out / "golden", texts, unit_text)
    write_copy(out / "mutant", mutated, unit_text)
    unit = UNITS[mutant["unit"]]
    (out / "unit.json").write_text(json.dumps({
        "mutant": args.mutant, "change": mutant["change"], "unit": mutant["unit"], "top": UNIT_TOP,
        "clocks": unit["clocks"], "resets": unit["resets"], "constants": unit["constants"]}, indent=1) + "\n")
    print(f"make_mutant: mutant {args.mutant} ({mutant['change']}) in unit {mutant['unit']}, written to {out}")


if __name__ == "__main__":
    main()
