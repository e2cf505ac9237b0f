`timescale 1ns/1ps

package pxe_bank_activity_pkg;

  int monitors  = 0;   // bank macros with a monitor bound
  int enabled   = 0;   // core edges with A_MEN high, all banks
  int longest   = 0;   // longest run of enabled edges in one bank
  int long_runs = 0;   // runs in one bank that reached long_run edges
  int long_run  = 8;

  // The same for each bank, by its index in the tile state
  int bank_seen [8];     // monitors that found this index in their instance name
  int bank_enabled [8];
  int bank_writes [8];   // enabled edges with A_WEN high
  int bank_runs [8];
  int bank_longest [8];
  int bank_top [8];      // highest address enabled, -1 for none

  // Entries that the bench loads into every bank at the next core edge after preload_serial moves
  logic [63:0] preload_image [8][1024];
  int          preload_serial = 0;

  function automatic void clear_activity();
    enabled   = 0;
    longest   = 0;
    long_runs = 0;
    foreach (bank_enabled[b]) begin
      bank_enabled[b] = 0;
      bank_writes[b]  = 0;
      bank_runs[b]    = 0;
      bank_longest[b] = 0;
      bank_top[b]     = -1;
    end
  endfunction

  // The index of u_state_bank[N] in an instance name, in the RTL hierarchy and in a flattened netlist alike
  function automatic int bank_of(string path);
    int index;
    index = -1;
    for (int n = 0; n + 5 < path.len(); n++)
      if (path.substr(n, n + 4) == "bank[") begin
        index = 0;
        for (int k = n + 5; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
          index = 10 * index + (path[k] - "0");
        return index < 8 ? index : -1;
      end
    return -1;
  endfunction

endpackage

// The monitor is bound into the kit's macro so that it finds every state bank by module, in the RTL hierarchy and
// in a flattened netlist alike.
module pxe_bank_activity (
  input wire       clk,
  input wire       enable,
  input wire       write,
  input wire [9:0] address
);
  import pxe_bank_activity_pkg::*;

  int run = 0;
  int bank;

  initial begin
    monitors++;
    bank = bank_of($sformatf("%m"));
    if (bank >= 0)
      bank_seen[bank]++;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      run++;
      enabled++;
      if (run > longest)
        longest = run;
      if (run == long_run)
        long_runs++;
      if (bank >= 0) begin
        bank_enabled[bank]++;
        if (write === 1'b1)
          bank_writes[bank]++;
        if (run > bank_longest[bank])
          bank_longest[bank] = run;
        if (run == long_run)
          bank_runs[bank]++;
        if (int'(address) > bank_top[bank])
          bank_top[bank] = int'(address);
      end
    end else begin
      run = 0;
    end
  end

`ifdef PXE_REV_D0
  // Preload of the bank's entries through the kit's model, for displays too large to build through the ports in a
  // run's time. The bench loads only while the banks are idle.
  int loaded = 0;

  always @(posedge clk)
    if (preload_serial != loaded && bank >= 0) begin
      loaded = preload_serial;
      for (int a = 0; a < 1024; a++)
        i_SRAM_1P_behavioral_bm_bist.memory[a] = preload_image[bank][a];
    end
`endif

endmodule

`ifdef PXE_REV_D0
bind RM_IHPSG13_1P_1024x64_c2_bm_bist pxe_bank_activity u_activity (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR)
);
`else
bind RM_IHPSG13_1P_512x64_c2_bm_bist pxe_bank_activity u_activity (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address ({1'b0, A_ADDR})
);
`endif
