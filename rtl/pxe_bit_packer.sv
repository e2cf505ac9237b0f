// Bit packer: packs coder bits into 32-bit packet words for the output FIFO.
module pxe_bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic        pk_start,
  input  logic        pk_end,
  // Descriptor bit 55 is unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [55:0] pk_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] pk_bits,
  input  logic [6:0]  pk_count,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_crc,
  input  logic        res_error,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_written,

  output logic        commit_valid,
  output logic [11:0] commit_tile,
  output logic        commit_kind,
  output logic [3:0]  commit_first_plane,
  output logic [3:0]  commit_last_plane,
  output logic [31:0] commit_crc,
  output logic [31:0] commit_signature,
  output logic        commit_aborted,
  output logic        commit_error,

  input  logic        net_reset_core
);

  logic        gclk;
  logic        clock_enable;

  logic        in_packet;
  logic        head_pending;
  logic        end_seen;
  logic        crc_sent;
  logic        dropping;
  logic [6:0]  fill;              // valid bits in acc, MSB aligned
  logic [95:0] acc;
  logic [15:0] payload_words;

  logic [11:0] tile;
  logic        kind;
  logic [3:0]  first_plane;
  logic [3:0]  last_plane;
  logic        tile_class;
  logic        half;
  logic [31:0] signature;

  logic         drop_now;
  logic         accept;
  logic         insert;
  logic         start;
  logic [159:0] placed;
  logic         emit_ready;
  logic [95:0]  insert_high;
  logic [95:0]  insert_low;
  logic         fill_full;
  logic         sel_head;
  logic         sel_data;
  logic         sel_crc;
  logic         sel_status;
  logic         word_fire;
  logic         emit_data;
  logic         finish_sent;
  logic         finish_dropped;
  logic [6:0]   fill_left;
  logic [6:0]   fill_added;

  // CLOCK GATE
  assign clock_enable = pk_valid | in_packet | commit_valid;

  pxe_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // INPUT SIDE
  assign drop_now = dropping | net_reset_core;
  // An item may also enter while a full word leaves in the same cycle, so dense planes of up to 32 bits a
  // group stream without a bubble
  assign emit_ready = word_ready & ~head_pending & fill_full;
  assign pk_ready   = ~in_packet | (~end_seen & (drop_now | (fill <= 7'd32) | ((fill <= 7'd64) & emit_ready)));
  assign accept   = pk_valid & pk_ready;
  assign insert   = accept & ~drop_now;
  assign start    = accept & pk_start;

  // An item enters at fill when no word leaves, or at fill - 32 when one does
  assign placed      = {pk_bits, 96'd0} >> fill;
  assign insert_high = insert ? placed[159:64] : 96'd0;
  assign insert_low  = insert ? placed[127:32] : 96'd0;

  // OUTPUT WORD SELECT
  assign fill_full  = fill >= 7'd32;
  assign sel_head   = head_pending;
  assign sel_data   = ~head_pending & (fill_full | (end_seen & (fill != 7'd0)));
  assign sel_crc    = ~head_pending & end_seen & (fill == 7'd0) & ~crc_sent & res_valid;
  assign sel_status = ~head_pending & end_seen & (fill == 7'd0) & crc_sent;

  assign word_valid = in_packet & ~drop_now & (sel_head | sel_data | sel_crc | sel_status);
  assign word_last  = sel_status;
  assign word_fire  = word_valid & word_ready;
  assign emit_data  = word_fire & sel_data;

  always_comb begin
    if (sel_head) begin
      word_data = {4'hA, 1'b0, half, tile_class, kind, first_plane, last_plane, 4'h0, tile};
    end else if (sel_data) begin
      word_data = acc[95:64];
    end else if (sel_crc) begin
      word_data = res_crc;
    end else begin
      word_data = {4'h5, 10'd0, 1'b0, res_error, payload_words};
    end
  end

  assign finish_sent    = word_fire & sel_status;
  assign finish_dropped = in_packet & dropping & end_seen & res_valid;

  // FILL AND ACCUMULATOR
  assign fill_left  = emit_data ? (fill_full ? fill - 7'd32 : 7'd0) : fill;
  assign fill_added = insert ? pk_count : 7'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 7'd0;
      acc  <= 96'd0;
    end else if (finish_dropped) begin
      fill <= 7'd0;
      acc  <= 96'd0;
    end else begin
      fill <= fill_left + fill_added;
      if (emit_data) begin
        acc <= {acc[63:0], 32'd0} | insert_low;
      end else begin
        acc <= acc | insert_high;
      end
    end
  end

  // PACKET SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      head_pending  <= 1'b0;
      end_seen      <= 1'b0;
      crc_sent      <= 1'b0;
      dropping      <= 1'b0;
      payload_words <= 16'd0;
    end else begin
      if (finish_sent | finish_dropped) begin
        in_packet    <= 1'b0;
        head_pending <= 1'b0;
        end_seen     <= 1'b0;
        crc_sent     <= 1'b0;
        dropping     <= 1'b0;
      end else begin
        if (start) begin
          in_packet     <= 1'b1;
          head_pending  <= 1'b1;
        end else if (word_fire & sel_head) begin
          head_pending <= 1'b0;
        end

        if (accept & pk_end) begin
          end_seen <= 1'b1;
        end

        if (word_fire & sel_crc) begin
          crc_sent <= 1'b1;
        end

        if ((start | in_packet) & net_reset_core) begin
          dropping <= 1'b1;
        end
      end

      if (start) begin
        payload_words <= 16'd0;
      end else if (emit_data) begin
        payload_words <= payload_words + 16'd1;
      end
    end
  end

  // PACKET DESCRIPTOR
  always_ff @(posedge gclk) begin
    if (start) begin
      tile        <= pk_desc[11:0];
      kind        <= pk_desc[12];
      first_plane <= pk_desc[16:13];
      last_plane  <= pk_desc[20:17];
      tile_class  <= pk_desc[21];
      half        <= pk_desc[22];
      signature   <= pk_desc[54:23];
    end
  end

  // COMMIT AND WORD COUNT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid   <= 1'b0;
      commit_aborted <= 1'b0;
      word_written   <= 1'b0;
    end else begin
      commit_valid   <= finish_sent | finish_dropped;
      commit_aborted <= finish_dropped;
      word_written   <= word_fire;
    end
  end

  // Bits past the first pk_count must be zero, because they are ORed into acc
  bits_clean: assert property (@(posedge clk) disable iff (!rst_n) pk_valid |-> (pk_bits << pk_count) == 64'd0);

  // The result entry is popped in the commit cycle, so its CRC and error feed the commit directly
  assign res_ready          = commit_valid;
  assign commit_crc         = res_crc;
  assign commit_error       = res_error;
  assign commit_tile        = tile;
  assign commit_kind        = kind;
  assign commit_first_plane = first_plane;
  assign commit_last_plane  = last_plane;
  assign commit_signature   = signature;

endmodule
