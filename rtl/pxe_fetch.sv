// Tile fetch: AXI4 read bursts for the detect sweep and for encode passes, with the beat copies behind them.
module pxe_fetch #(
  parameter int ENC_FIFO_BEATS = 16,
  parameter int DESC_W = 56
) (
  input  logic              clk,
  input  logic              rst_n,

  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [31:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [127:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  input  logic              cfg_enable,
  input  logic [31:6]       cfg_frame_base,
  input  logic [15:6]       cfg_stride,
  input  logic [5:0]        cfg_width_tiles,
  input  logic [10:4]       cfg_height_lines,
  input  logic              init_busy,

  output logic              pin_beat_valid,
  output logic              pin_beat_kind,
  output logic              pin_beat_first,
  output logic              pin_beat_last,
  output logic [127:0]      pin_beat_data,

  output logic              det_start,
  output logic [11:0]       det_tile,
  output logic              det_error,

  output logic              cls_beat_valid,
  output logic              cls_beat_first,
  output logic              cls_beat_last,
  output logic [127:0]      cls_beat_data,

  output logic              enc_beat_valid,
  output logic              enc_beat_first,
  output logic              enc_beat_last,
  output logic [127:0]      enc_beat_data,
  input  logic              enc_credit,

  input  logic              pass_valid,
  output logic              pass_ready,
  input  logic [DESC_W-1:0] pass_desc,

  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [DESC_W-1:0] desc,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [31:0]       res_crc,
  output logic              res_error,
  input  logic              enc_crc_valid,
  input  logic [31:0]       enc_crc,

  output logic              axi_error
);

  localparam int CREDIT_W = $clog2(ENC_FIFO_BEATS + 1);

  // FIXED BURST FIELDS

  // Four-beat incrementing bursts of 16-byte beats
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0000;
  assign m_axi_arprot = 3'b000;

  // R PIN REGISTERS

  logic         rvalid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;

  // No beat can arrive before the first burst is issued, so rvalid needs no gating by rready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      rvalid_q <= m_axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= m_axi_rdata;
    rresp_q <= m_axi_rresp;
    rlast_q <= m_axi_rlast;
  end

  // TAG FIFO

  logic       issue;
  logic       issue_kind;
  logic       issue_first;
  logic       issue_last;
  logic [2:0] tag_mem [16];   // {kind, first burst of pass, last burst of pass}
  logic [4:0] tag_wr;
  logic [4:0] tag_rd;
  logic       tag_room;
  logic       head_kind;
  logic       head_first;
  logic       head_last;
  logic       burst_end;

  assign tag_room = (tag_wr[4] == tag_rd[4]) | (tag_wr[3:0] != tag_rd[3:0]);
  assign {head_kind, head_first, head_last} = tag_mem[tag_rd[3:0]];
  assign burst_end = rvalid_q & rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_mem <= '{default: 3'd0};
      tag_wr <= 5'd0;
      tag_rd <= 5'd0;
    end else begin
      if (issue) begin
        tag_mem[tag_wr[3:0]] <= {issue_kind, issue_first, issue_last};
        tag_wr <= tag_wr + 5'd1;
      end
      if (burst_end) begin
        tag_rd <= tag_rd + 5'd1;
      end
    end
  end

  // PIN STAGE

  logic mid_burst;
  logic beat_bad;
  logic det_bad;
  logic enc_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_burst <= 1'b0;
    end else if (rvalid_q) begin
      mid_burst <= ~rlast_q;
    end
  end

  assign pin_beat_valid = rvalid_q;
  assign pin_beat_kind = head_kind;
  assign pin_beat_first = head_first & ~mid_burst;
  assign pin_beat_last = head_last & rlast_q;
  assign pin_beat_data = rdata_q;

  assign beat_bad = |rresp_q;
  assign axi_error = rvalid_q & beat_bad;

  // Error of each pass kind, restarted by the first beat of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_bad <= 1'b0;
      enc_bad <= 1'b0;
    end else if (rvalid_q) begin
      if (head_kind) begin
        enc_bad <= (enc_bad & ~pin_beat_first) | beat_bad;
      end else begin
        det_bad <= (det_bad & ~pin_beat_first) | beat_bad;
      end
    end
  end

  // DETECT PASS OUTPUTS

  logic [11:0] sweep_tile;
  logic [11:0] det_tile_q;

  assign det_start = rvalid_q & ~head_kind & pin_beat_first;
  assign det_error = rvalid_q & ~head_kind & pin_beat_last & (det_bad | beat_bad);

  // At most 16 bursts are outstanding and a pass has at least 32, so the sweep still points
  // at the tile of a detect pass when its first beat arrives. A pass cut by clearing enable
  // may find the sweep back at tile 0, but such a pass makes no decision.
  assign det_tile = det_start ? sweep_tile : det_tile_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tile_q <= 12'd0;
    end else if (det_start) begin
      det_tile_q <= sweep_tile;
    end
  end

  // BEAT COPIES

  // The copies load every cycle, because their consumers look at them only with their valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_beat_valid <= 1'b0;
      enc_beat_valid <= 1'b0;
      cls_beat_first <= 1'b0;
      cls_beat_last <= 1'b0;
    end else begin
      cls_beat_valid <= rvalid_q & ~head_kind;
      enc_beat_valid <= rvalid_q & head_kind;
      cls_beat_first <= pin_beat_first;
      cls_beat_last <= pin_beat_last;
    end
  end

  assign enc_beat_first = cls_beat_first;
  assign enc_beat_last = cls_beat_last;

  always_ff @(posedge clk) begin
    cls_beat_data <= rdata_q;
    enc_beat_data <= rdata_q;
  end

  // FRAME GEOMETRY

  logic [5:0] tiles_high;
  logic       det_last_col;
  logic       det_last_row;

  logic [5:0]  sweep_col;
  logic [5:0]  sweep_row;

  assign tiles_high = cfg_height_lines[10:5] + {5'd0, cfg_height_lines[4]};
  assign det_last_col = {1'b0, sweep_col} + 7'd1 >= {1'b0, cfg_width_tiles};
  assign det_last_row = {1'b0, sweep_row} + 7'd1 >= {1'b0, tiles_high};

  // DETECT SWEEP

  logic [1:0]  det_block;
  logic [3:0]  det_line;
  logic [31:6] det_line_addr;
  logic [31:6] det_row_addr;     // line 0 of the tile row
  logic [31:6] det_lower_addr;   // line 16 of the tile row
  logic [31:6] det_next_line;
  logic        det_mid;
  logic        det_half;
  logic        det_pass_end;
  logic        det_want;
  logic        issue_det;

  assign det_mid = (det_block != 2'd0) | (det_line != 4'd0);
  assign det_half = det_last_row & cfg_height_lines[4];
  assign det_pass_end = (det_line == 4'd15) & ((det_block == 2'd3) | (det_half & (det_block == 2'd1)));
  // Clearing enable cuts a pass at once and sends the sweep back to tile 0. The bursts already
  // issued are still taken, but none of them carries the last-burst tag, so the cut pass gives
  // no signature and no class. The next pass's first beat restarts both.
  assign det_want = cfg_enable & (det_mid | ~init_busy);
  assign det_next_line = det_line_addr + {16'd0, cfg_stride};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_block <= 2'd0;
      det_line <= 4'd0;
      sweep_tile <= 12'd0;
      sweep_col <= 6'd0;
      sweep_row <= 6'd0;
      det_line_addr <= '0;
      det_row_addr <= '0;
      det_lower_addr <= '0;
    end else if (!cfg_enable) begin
      det_block <= 2'd0;
      det_line <= 4'd0;
      sweep_tile <= 12'd0;
      sweep_col <= 6'd0;
      sweep_row <= 6'd0;
      det_line_addr <= cfg_frame_base;
      det_row_addr <= cfg_frame_base;
    end else if (issue_det) begin
      det_line <= det_line + 4'd1;
      if (det_line != 4'd15) begin
        det_line_addr <= det_next_line;
      end else if (det_pass_end) begin
        det_block <= 2'd0;
        if (!det_last_col) begin
          sweep_tile <= sweep_tile + 12'd1;
          sweep_col <= sweep_col + 6'd1;
          det_line_addr <= det_row_addr;
        end else if (!det_last_row) begin
          sweep_tile <= sweep_tile + 12'd1;
          sweep_col <= 6'd0;
          sweep_row <= sweep_row + 6'd1;
          det_line_addr <= det_next_line;
          det_row_addr <= det_next_line;
        end else begin
          sweep_tile <= 12'd0;
          sweep_col <= 6'd0;
          sweep_row <= 6'd0;
          det_line_addr <= cfg_frame_base;
          det_row_addr <= cfg_frame_base;
        end
      end else begin
        det_block <= det_block + 2'd1;
        if (det_block == 2'd1) begin
          det_line_addr <= det_next_line;
          det_lower_addr <= det_next_line;
        end else if (det_block == 2'd0) begin
          det_line_addr <= det_row_addr;
        end else begin
          det_line_addr <= det_lower_addr;
        end
      end
    end
  end

  // ENCODE PASS START

  logic              pass_take;
  logic              enc_setup;
  logic              enc_active;
  logic [2:0]        enc_step;
  logic [11:0]       enc_rem;
  logic              enc_half;
  logic [10:0]       div_width;
  logic [19:0]       div_stride;
  logic [12:0]       trial;
  logic              trial_fits;
  logic [1:0]        enc_block;
  logic [3:0]        enc_line;
  logic [31:6]       enc_line_addr;
  logic [31:6]       enc_pair_addr;   // top line of the current pair of sub-blocks
  logic [31:6]       enc_sum;
  logic [15:6]       enc_stride;
  logic              enc_pass_end;
  logic              issue_enc;
  logic              desc_room;
  logic              res_room;

  assign pass_ready = ~enc_setup & ~enc_active & desc_room & res_room;
  assign pass_take = pass_valid & pass_ready;

  // Tile row and column come from a restoring division of the tile index by the width, one
  // quotient bit a cycle, while the row address accumulates 32 lines of stride per quotient unit.
  assign trial = {1'b0, enc_rem} - {2'b0, div_width};
  assign trial_fits = ~trial[12];
  // The setup shifts the stride of 1,024 lines right six times, so it ends as 16 lines' stride and bits 13 to 4
  // hold one line's stride as it was when the pass started. The rows of the pass step by that, so a
  // LINE_STRIDE written after CONTROL.enable is cleared cannot move a pass that is still running.
  assign enc_stride = div_stride[13:4];
  assign enc_sum = enc_line_addr + (enc_setup ? {6'd0, div_stride} : {16'd0, enc_stride});
  assign enc_pass_end = (enc_line == 4'd15) & ((enc_block == 2'd3) | (enc_half & (enc_block == 2'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_setup <= 1'b0;
      enc_active <= 1'b0;
      enc_step <= 3'd0;
      enc_rem <= 12'd0;
      enc_half <= 1'b0;
      div_width <= 11'd0;
      div_stride <= 20'd0;
      enc_block <= 2'd0;
      enc_line <= 4'd0;
      enc_line_addr <= '0;
      enc_pair_addr <= '0;
    end else if (pass_take) begin
      enc_setup <= 1'b1;
      enc_step <= 3'd0;
      enc_rem <= pass_desc[11:0];
      enc_half <= pass_desc[22];
      div_width <= {cfg_width_tiles, 5'd0};
      div_stride <= {cfg_stride, 10'd0};
      enc_line_addr <= cfg_frame_base;
    end else if (enc_setup) begin
      enc_step <= enc_step + 3'd1;
      div_width <= div_width >> 1;
      div_stride <= div_stride >> 1;
      if (trial_fits) begin
        enc_rem <= trial[11:0];
        enc_line_addr <= enc_sum;
      end
      if (enc_step == 3'd5) begin
        enc_setup <= 1'b0;
        enc_active <= 1'b1;
        enc_pair_addr <= trial_fits ? enc_sum : enc_line_addr;
      end
    end else if (issue_enc) begin
      enc_line <= enc_line + 4'd1;
      if (enc_line != 4'd15) begin
        enc_line_addr <= enc_sum;
      end else if (enc_pass_end) begin
        enc_block <= 2'd0;
        enc_active <= 1'b0;
      end else begin
        enc_block <= enc_block + 2'd1;
        if (enc_block == 2'd1) begin
          enc_line_addr <= enc_sum;
          enc_pair_addr <= enc_sum;
        end else begin
          enc_line_addr <= enc_pair_addr;
        end
      end
    end
  end

  // ENCODE CREDITS

  logic [CREDIT_W-1:0] enc_credits;
  logic                enc_room;

  assign enc_room = enc_credits >= CREDIT_W'(4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_credits <= CREDIT_W'(ENC_FIFO_BEATS);
    end else begin
      enc_credits <= enc_credits - (issue_enc ? CREDIT_W'(4) : CREDIT_W'(0)) + {{(CREDIT_W-1){1'b0}}, enc_credit};
    end
  end

  // BURST ISSUE

  logic        enc_go;
  logic [31:6] issue_line;
  logic [6:0]  issue_offset;

  // The AR registers load only while empty, so arready feeds nothing but arvalid
  assign enc_go = enc_active & enc_room;
  assign issue = ~m_axi_arvalid & tag_room & (enc_go | det_want);
  assign issue_enc = issue & enc_go;
  assign issue_det = issue & ~enc_go;

  assign issue_kind = enc_go;
  assign issue_first = enc_go ? (enc_block == 2'd0) & (enc_line == 4'd0) : ~det_mid;
  assign issue_last = enc_go ? enc_pass_end : det_pass_end;
  assign issue_line = enc_go ? enc_line_addr : det_line_addr;
  assign issue_offset = enc_go ? {enc_rem[5:0], enc_block[0]} : {sweep_col, det_block[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (m_axi_arvalid) begin
      m_axi_arvalid <= ~m_axi_arready;
    end else begin
      m_axi_arvalid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_axi_araddr[31:6] <= issue_line + {19'd0, issue_offset};
    end
  end

  assign m_axi_araddr[5:0] = 6'd0;

  // PASS DESCRIPTOR FIFO

  logic [DESC_W-1:0] desc_mem [2];
  logic [1:0]        desc_wr;
  logic [1:0]        desc_rd;
  logic              desc_pop;

  assign desc_room = (desc_wr[1] == desc_rd[1]) | (desc_wr[0] != desc_rd[0]);
  assign desc_valid = desc_wr != desc_rd;
  assign desc = desc_mem[desc_rd[0]];
  assign desc_pop = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (pass_take) begin
      desc_mem[desc_wr[0]] <= pass_desc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wr <= 2'd0;
      desc_rd <= 2'd0;
    end else begin
      if (pass_take) begin
        desc_wr <= desc_wr + 2'd1;
      end
      if (desc_pop) begin
        desc_rd <= desc_rd + 2'd1;
      end
    end
  end

  // PASS RESULT FIFO

  logic [32:0] res_mem [4];     // {error, crc}
  logic [2:0]  res_wr;
  logic [2:0]  res_rd;
  logic [2:0]  res_booked;      // passes started whose result is not yet taken
  logic        res_pop;

  // A slot is booked when a pass starts, so a result always finds room
  assign res_room = res_booked != 3'd4;
  assign res_valid = res_wr != res_rd;
  assign {res_error, res_crc} = res_mem[res_rd[1:0]];
  assign res_pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (enc_crc_valid) begin
      res_mem[res_wr[1:0]] <= {enc_bad, enc_crc};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr <= 3'd0;
      res_rd <= 3'd0;
      res_booked <= 3'd0;
    end else begin
      if (enc_crc_valid) begin
        res_wr <= res_wr + 3'd1;
      end
      if (res_pop) begin
        res_rd <= res_rd + 3'd1;
      end
      res_booked <= res_booked + {2'd0, pass_take} - {2'd0, res_pop};
    end
  end

  // INVARIANTS

  beats_have_tags : assert property (@(posedge clk) rvalid_q |-> tag_wr != tag_rd);
  results_booked : assert property (@(posedge clk) enc_crc_valid |-> res_wr - res_rd < res_booked);

endmodule
