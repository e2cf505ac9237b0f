// Budget crossing: carries pacer budgets from clk_net into clk_core.
module pxe_budget_sync (
  input  logic        clk_net,
  input  logic        net_rst_n,         // network reset alone
  input  logic        net_side_rst_n,    // low while either side is in reset
  input  logic        budget_valid,
  input  logic [15:0] budget_bytes,

  input  logic        clk_core,
  input  logic        core_side_rst_n,   // low while either side is in reset
  output logic        budget_event,
  output logic [15:0] event_bytes,
  output logic [7:0]  event_skipped
);

  // NET SIDE
  logic        valid_pin;
  logic [15:0] bytes_pin;
  logic        pending_valid;
  logic [15:0] pending_bytes;
  logic [7:0]  pending_skipped;
  logic [15:0] held_bytes;
  logic [7:0]  held_skipped;
  logic        handshake_live;
  logic        request;
  logic        acknowledge_net;
  logic        move;

  // CORE SIDE
  logic        request_core;
  logic        acknowledge;
  logic        arrived;

  // PIN REGISTERS
  always_ff @(posedge clk_net or negedge net_rst_n) begin
    if (!net_rst_n) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= budget_valid;
    end
  end

  always_ff @(posedge clk_net) begin
    bytes_pin <= budget_bytes;
  end

  // PENDING BUDGET
  // A budget that replaces one still pending counts that one as skipped
  assign move = pending_valid & handshake_live & (request == acknowledge_net);

  always_ff @(posedge clk_net or negedge net_rst_n) begin
    if (!net_rst_n) begin
      pending_valid   <= 1'b0;
      pending_skipped <= 8'd0;
    end else if (valid_pin) begin
      pending_valid <= 1'b1;
      if (pending_valid & ~move) begin
        pending_skipped <= (pending_skipped == 8'hFF) ? 8'hFF : pending_skipped + 8'd1;
      end else begin
        pending_skipped <= 8'd0;
      end
    end else if (move) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_net) begin
    if (valid_pin) begin
      pending_bytes <= bytes_pin;
    end
  end

  // HELD BUDGET AND REQUEST TOGGLE
  // Both halves of the toggle pair are reset by either side's reset, so a reset of one
  // side alone leaves request and acknowledge equal and makes no event.
  always_ff @(posedge clk_net) begin
    if (move) begin
      held_bytes   <= pending_bytes;
      held_skipped <= pending_skipped;
    end
  end

  always_ff @(posedge clk_net or negedge net_side_rst_n) begin
    if (!net_side_rst_n) begin
      handshake_live <= 1'b0;
      request        <= 1'b0;
    end else begin
      handshake_live <= 1'b1;
      if (move) begin
        request <= ~request;
      end
    end
  end

  pxe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_net),
    .rst_n (net_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_net)
  );

  // CORE EVENT
  pxe_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_side_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign arrived = request_core != acknowledge;

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      acknowledge   <= 1'b0;
      budget_event  <= 1'b0;
      event_skipped <= 8'd0;
    end else begin
      acknowledge  <= request_core;
      budget_event <= arrived;
      if (arrived) begin
        event_skipped <= held_skipped;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (arrived) begin
      event_bytes <= held_bytes;
    end
  end

endmodule
