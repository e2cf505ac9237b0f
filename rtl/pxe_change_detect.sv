// Change detection: early state lookup, signature compare and the pending write of a changed tile.
module pxe_change_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,

  input  logic         det_start,
  input  logic [11:0]  det_tile,
  input  logic         det_crc_valid,
  input  logic [31:0]  det_crc,
  input  logic         class_valid,
  input  logic         class_text,
  input  logic         det_error,

  output logic         lookup_req,
  output logic [11:0]  lookup_tile,
  input  logic         lookup_grant,
  input  logic         result_valid,
  input  logic [1:0]   result_kind,
  input  logic [31:0]  result_signature,
`ifdef PXE_REV_C0
  input  logic         result_pending,
  input  logic         result_class,
`endif

  input  logic         update_signature_valid,
`ifdef PXE_REV_D0
  input  logic [3:0]   update_banks,
  input  logic [9:0]   update_addr,
`else
  input  logic [4:0]   update_banks,
  input  logic [8:0]   update_addr,
`endif
  input  logic [31:0]  update_signature,
`ifdef PXE_REV_C0
  input  logic         update_pending_valid,
  input  logic         update_class_valid,
  input  logic         update_pending,
  input  logic         update_class,
`endif

  output logic         decide_ready,
  output logic         decide_req,
  output logic         decide_changed,
  output logic [11:0]  decide_tile,
  output logic         decide_class,
  input  logic         decide_grant,
`ifdef PXE_REV_C0
  output logic         decide_altered,   // the write granted last cycle changed the entry's pending or class
  output logic         lookup_held,      // an entry is looked up or held until its decision
  output logic [11:0]  lookup_held_tile,
`endif

  input  logic         perf_decision_clear,
  output logic [7:0]   perf_decision
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;

`ifdef PXE_REV_D0
  // Hit on the held tile in the interleaved banks
  function automatic logic held_entry_hit(input logic [3:0] banks, input logic [9:0] addr, input logic [11:0] tile);
    return banks[tile[1:0]] && (addr == tile[11:2]);
  endfunction
`else
  function automatic logic [4:0] bank_select(input logic [2:0] bank);
    logic [4:0] onehot;
    onehot = '0;
    if (bank < 3'd5) begin
      onehot[bank] = 1'b1;
    end
    return onehot;
  endfunction
`endif

  // LOOKUP REQUEST
  logic        request_pending;
  logic [11:0] request_tile;

  // HELD LOOKUP
  logic        held_valid;
  logic        held_flight;
  logic [11:0] held_tile;
  logic [31:0] held_signature;
  logic        held_hit;
  logic [31:0] held_signature_now;
  logic        lookup_return;
`ifdef PXE_REV_C0
  logic        held_pending;
  logic        held_class;
  logic        entry_hit;
  logic        held_pending_now;
  logic        held_class_now;
`endif

  // DECISION
  logic        crc_taken;
  logic [31:0] crc_value;
  logic        error_seen;
  logic        error_value;
  logic        class_taken;
  logic        class_value;
  logic        class_now;
  logic [7:0]  edge_count;
  logic        decision_ready;
  logic        differ_held;
  logic        differ_update;
  logic        decision_write;
  logic        decision_done;
`ifdef PXE_REV_C0
  logic        class_differs;
  logic        sets_pending;
  logic        alters;
`endif
  logic [7:0]  latency;
  logic        written;
  logic [7:0]  written_latency;

  // Keep the held entry until its decision is made
  assign lookup_req  = request_pending && !held_flight && !(crc_taken && held_valid) && !init_busy;
  assign lookup_tile = request_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (init_busy) begin
      request_pending <= 1'b0;
    end else if (det_start) begin
      request_pending <= 1'b1;
    end else if (lookup_grant) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (det_start) begin
      request_tile <= det_tile;
    end
  end

  assign lookup_return = result_valid && (result_kind == KIND_LOOKUP) && held_flight;

  // A later write to the held tile replaces its signature
`ifdef PXE_REV_D0
  assign held_hit           = update_signature_valid && held_entry_hit(update_banks, update_addr, held_tile);
`else
  assign held_hit           = update_signature_valid && |(update_banks & bank_select(held_tile[11:9]))
                              && (update_addr == held_tile[8:0]);
`endif
  assign held_signature_now = held_hit ? update_signature : held_signature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_flight <= 1'b0;
    end else if (init_busy) begin
      held_valid  <= 1'b0;
      held_flight <= 1'b0;
    end else if (lookup_grant) begin
      held_valid  <= 1'b0;
      held_flight <= 1'b1;
    end else if (lookup_return) begin
      held_valid  <= 1'b1;
      held_flight <= 1'b0;
    end else if (decision_done) begin
      held_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      held_tile <= request_tile;
    end
    if (lookup_return) begin
      held_signature <= result_signature;
    end else begin
      held_signature <= held_signature_now;
    end
  end

`ifdef PXE_REV_C0
  // Pending and class of the held entry take later writes in the same way
`ifdef PXE_REV_D0
  assign entry_hit        = held_entry_hit(update_banks, update_addr, held_tile);
`else
  assign entry_hit        = |(update_banks & bank_select(held_tile[11:9])) && (update_addr == held_tile[8:0]);
`endif
  assign held_pending_now = (entry_hit && update_pending_valid) ? update_pending : held_pending;
  assign held_class_now   = (entry_hit && update_class_valid) ? update_class : held_class;

  always_ff @(posedge clk) begin
    if (lookup_return) begin
      held_pending <= result_pending;
      held_class   <= result_class;
    end else begin
      held_pending <= held_pending_now;
      held_class   <= held_class_now;
    end
  end
`endif

  // DECISION CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen  <= 1'b0;
      crc_taken   <= 1'b0;
      class_taken <= 1'b0;
    end else if (init_busy) begin
      error_seen  <= 1'b0;
      crc_taken   <= 1'b0;
      class_taken <= 1'b0;
    end else begin
      if (det_error) begin
        error_seen <= 1'b1;
      end else if (det_crc_valid) begin
        error_seen <= 1'b0;
      end
      if (det_crc_valid) begin
        crc_taken <= held_valid || held_flight || request_pending;
      end else if (decision_done) begin
        crc_taken <= 1'b0;
      end
      if (decision_done) begin
        class_taken <= 1'b0;
      end else if (class_valid && crc_taken) begin
        class_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (det_crc_valid) begin
      crc_value   <= det_crc;
      error_value <= error_seen;
    end
    if (class_valid) begin
      class_value <= class_text;
    end
  end

  // COMPARE AND WRITE
  // The class is used straight from the classifier in its valid cycle. The compare runs in the cycle of the
  // grant, so it has seen every write granted before its own. It is made against the held and the newly
  // written signature side by side, so the hit does not have to steer 32 bits first.
  assign class_now      = class_taken ? class_value : class_text;
  assign decision_ready = crc_taken && (class_taken || class_valid) && held_valid && !init_busy;
  assign differ_held    = (crc_value != held_signature);
  assign differ_update  = (crc_value != update_signature);
  // Every clean decision writes the class, so a tile based before its first detect pass gets its class too.
  // Only a changed signature sets pending.
  assign decision_write = decision_ready && !error_value;
  assign decision_done  = decision_ready && decide_grant;

  assign decide_ready = decision_ready;
  assign decide_req     = decision_write;
`ifdef PXE_REV_C0
  // ALTERED ENTRY
  // The write is B0's, and only the sweep demand asks whether it sets pending on an entry not pending or changes
  // the class. The answer is taken a cycle after the grant, off the path of the signature compare.
  assign class_differs = (class_now != held_class_now);
  assign sets_pending  = !held_pending_now && decide_changed;
  assign alters        = decide_grant && decision_write && (class_differs || sets_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_altered <= 1'b0;
    end else begin
      decide_altered <= alters;
    end
  end

  assign lookup_held      = held_valid || held_flight;
  assign lookup_held_tile = held_tile;
`endif
  assign decide_changed = held_hit ? differ_update : differ_held;
  assign decide_tile  = held_tile;
  assign decide_class = class_now;

  // DECISION LATENCY
  // The count reaches 3 in the cycle after det_crc_valid; the write edge is three edges after the grant cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else if (det_crc_valid) begin
      edge_count <= 8'd3;
    end else if (crc_taken && edge_count != 8'hFF) begin
      edge_count <= edge_count + 8'd1;
    end
  end

  assign latency = (edge_count > 8'd252) ? 8'hFF : edge_count + 8'd3;

  // The maximum is taken a cycle after the write is granted, off the path of the signature compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= decide_grant && decision_write;
    end
  end

  always_ff @(posedge clk) begin
    written_latency <= latency;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_decision <= '0;
    end else if (written && (perf_decision_clear || written_latency > perf_decision)) begin
      perf_decision <= written_latency;
    end else if (perf_decision_clear) begin
      perf_decision <= '0;
    end
  end

endmodule
