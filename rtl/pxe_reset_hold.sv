// One side's hold on a crossing after its own reset, kept until the far side shows its copy of that reset.
module pxe_reset_hold (
  input  logic clk,
  input  logic rst_n,         // this domain's own reset
  input  logic far_copy_n,    // the far side's copy of hold_n
  input  logic test_mode,
  output logic hold_n
);

  logic far_held;
  logic released;

  // The far copy is sampled only from this side's reset on, so a low seen here means that the far side has been
  // held since this reset began, by this reset or by its own
  pxe_sync #(.WIDTH(1)) u_far_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~far_copy_n),
    .q     (far_held)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (far_held) begin
      released <= 1'b1;
    end
  end

  assign hold_n = test_mode ? rst_n : released;

endmodule
