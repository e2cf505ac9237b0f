// Another domain's reset carried into this domain, asserted and released on this clock.
module pxe_reset_copy (
  input  logic clk,
  input  logic rst_n,         // this domain's own reset
  input  logic far_rst_n,     // the other domain's reset as a level
  input  logic test_mode,
  output logic copy_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= far_rst_n;
      stage2 <= stage1;
    end
  end

  // In test mode the other domain's reset drives the copy, so that scan controls it directly
  assign copy_rst_n = test_mode ? far_rst_n : stage2;

endmodule
