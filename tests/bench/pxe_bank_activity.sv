`timescale 1ns/1ps

package pxe_bank_activity_pkg;

  int monitors  = 0;   // bank macros with a monitor bound
  int enabled   = 0;   // core edges with A_MEN high, all banks
  int longest   = 0;   // longest run of enabled edges in one bank
  int long_runs = 0;   // runs in one bank that reached long_run edges
  int long_run  = 8;

  function automatic void clear_activity();
    enabled   = 0;
    longest   = 0;
    long_runs = 0;
  endfunction

endpackage

// The monitor is bound into the kit's macro so that it finds every state bank by module, in the RTL hierarchy and
// in a flattened netlist alike.
module pxe_bank_activity (
  input wire clk,
  input wire enable
);
  import pxe_bank_activity_pkg::*;

  int run = 0;

  initial
    monitors++;

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      run++;
      enabled++;
      if (run > longest)
        longest = run;
      if (run == long_run)
        long_runs++;
    end else begin
      run = 0;
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist pxe_bank_activity u_activity (
  .clk    (A_CLK),
  .enable (A_MEN)
);
