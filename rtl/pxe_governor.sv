// Rate governor: byte credit, budget intervals and the pick of the next pass.
module pxe_governor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         budget_event,
  input  logic [15:0]  budget_bytes,
  input  logic         word_written,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_low_watermark,
  input  logic [15:0]  cfg_high_watermark,

  input  logic         pass_ready,
  input  logic         slot_base_valid,
  input  logic         slot_text_valid,
  input  logic         slot_picture_valid,
  input  logic         dispatch_done,
  output logic         pick_base,
  output logic         pick_text,
  output logic         pick_picture,

  output logic [15:0]  credit,
  output logic [15:0]  interval,
  output logic         credit_empty
);

  // CREDIT
  // A word written in the cycle of a budget event is charged to the new budget.
  logic [15:0] credit_start;
  logic [15:0] credit_left;

  assign credit_start = budget_event ? budget_bytes : credit;
  assign credit_left  = (word_written && credit_start < 16'd4) ? 16'd0
                      : credit_start - {13'd0, word_written, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit   <= '0;
      interval <= '0;
    end else begin
      credit <= credit_left;
      if (budget_event) begin
        interval <= interval + 16'd1;
      end
    end
  end

  assign credit_empty = (credit == 16'd0);

  // WATERMARKS
  // Each watermark is compared with the credit before and after a word's 4 bytes, so the compare does not wait
  // for the subtraction. The thresholds plus 4 are registered from the control registers.
  logic [16:0] low_plus_word;
  logic [16:0] high_plus_word;
  logic        low_zero;
  logic        high_zero;
  logic        at_or_above_low;
  logic        at_or_above_high;
  logic        starved_rule;
  logic        text_low_ok;

  always_ff @(posedge clk) begin
    low_plus_word  <= {1'b0, cfg_low_watermark} + 17'd4;
    high_plus_word <= {1'b0, cfg_high_watermark} + 17'd4;
    low_zero       <= (cfg_low_watermark == 16'd0);
    high_zero      <= (cfg_high_watermark == 16'd0);
  end

  assign at_or_above_low  = low_zero || (word_written ? ({1'b0, credit_start} >= low_plus_word)
                                                      : (credit_start >= cfg_low_watermark));
  assign at_or_above_high = high_zero || (word_written ? ({1'b0, credit_start} >= high_plus_word)
                                                       : (credit_start >= cfg_high_watermark));

  // Kept through synthesis as its own cell, because the starved-link respin rewires its B input. The text slot
  // holds only tiles below lossless, so A1 makes the term true below the low watermark too.
`ifdef PXE_REV_A1
  assign starved_rule = 1'b1;
`else
  assign starved_rule = 1'b0;
`endif

  sg13g2_or2_1 u_text_low_term (
    .A (at_or_above_low),
    .B (starved_rule),
    .X (text_low_ok)
  );

  // PICK
  // Ready is sampled, and the pick waits one more cycle after a dispatch ends, so it never sees a stale ready.
  logic pass_ready_q;
  logic done_q;
  logic busy;
  logic pick_allowed;
  logic text_eligible;
  logic picture_eligible;

  assign pick_allowed     = cfg_enable && pass_ready_q && !busy;
  assign text_eligible    = slot_text_valid && (text_low_ok || at_or_above_high);
  assign picture_eligible = slot_picture_valid && at_or_above_high;

  assign pick_base    = pick_allowed && slot_base_valid;
  assign pick_text    = pick_allowed && !slot_base_valid && text_eligible;
  assign pick_picture = pick_allowed && !slot_base_valid && !text_eligible && picture_eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_ready_q <= 1'b0;
      done_q       <= 1'b0;
      busy         <= 1'b0;
    end else begin
      pass_ready_q <= pass_ready;
      done_q       <= dispatch_done;
      if (pick_base || pick_text || pick_picture) begin
        busy <= 1'b1;
      end else if (done_q) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
