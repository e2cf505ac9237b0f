// Bit-plane coder: significance, sign and refinement bits with a zero flag per group of 16.
module pxe_plane_coder #(
  parameter int COEFFS_PER_CYCLE = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_avail,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic [47:0] rd_data,
  output logic        rd_done,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [55:0] rd_desc,
  output logic        pk_valid,
  input  logic        pk_ready,
  output logic        pk_start,
  output logic        pk_end,
  output logic [55:0] pk_desc,
  output logic [63:0] pk_bits,
  output logic [6:0]  pk_count,
  output logic        perf_plane,
  output logic [7:0]  perf_plane_cycles
);

  // Only one group per cycle is built; another width stops elaboration on a missing module
  if (COEFFS_PER_CYCLE != 16) begin : g_width_check
    pxe_plane_coder_supports_only_16_coeffs_per_cycle u_unsupported ();
  end

  // SUB-BLOCK CONTROL
  // Rows are read one row ahead of coding in three phases: plane slot, sign slot, then the
  // significance slot, whose data is taken straight from the buffer output at the row hand-over.
  // Later planes take significance from the map, so slot 12 is read in the first plane only.
  // A buffer is released once its last needed word is in, and the next sub-block's row 0 is
  // read from the other buffer while the last row is coded.

  logic        active;
  logic        holding;       // a buffer is held for reading
  logic        start;
  logic        chain;
  logic        step;
  logic [1:0]  phase;
  logic        sub_first;
  logic        sub_last;
  logic [55:0] sub_desc;
  logic [3:0]  first_plane;
  logic [3:0]  last_plane;
  logic        fetch_valid;
  logic [3:0]  fetch_plane;
  logic [3:0]  fetch_row;
  logic        code_valid;
  logic        code_first_plane;
  logic        code_last_plane;
  logic        code_sub_last;
  logic [3:0]  code_row;
  logic        output_free;
  logic        packet_first;
  logic        fetch_end;
  logic        fetch_first_plane;
  logic        next_address;
  logic        release_buffer;
  logic [3:0]  next_plane;

  assign first_plane       = sub_desc[16:13];
  assign last_plane        = sub_desc[20:17];
  assign output_free       = !pk_valid || pk_ready;
  assign packet_first      = sub_first && code_first_plane && (code_row == 4'd0) && (phase == 2'd0);
  assign fetch_end         = (fetch_plane == last_plane) && (fetch_row == 4'd15);
  assign fetch_first_plane = (fetch_plane == first_plane);
  assign next_plane        = (fetch_row == 4'd15) ? fetch_plane - 1'b1 : fetch_plane;

  // A packet's first group waits here until the packer has closed the packet before, so that the
  // close does not count in the plane's time
  assign step = active && (!code_valid || (packet_first ? (!pk_valid && pk_ready) : output_free));

  // A sub-block begins from idle, or at a row hand-over once the fetch side has nothing left
  assign next_address = !active || ((phase == 2'd2) && (!fetch_valid || fetch_end));
  assign start        = !active && rd_avail;
  assign chain        = step && next_address && !holding && rd_avail;

  // The buffer goes once the last row's sign read is issued, or its slot 12 read is in when the
  // last plane is also the first
  assign release_buffer = step && fetch_valid && fetch_end && (phase == (fetch_first_plane ? 2'd2 : 2'd0));

  // The plane slot of the next row is read while the current row is handed over
  always_comb begin
    rd_req  = start || chain ||
              (step && fetch_valid && ((phase == 2'd0) || ((phase == 2'd1) && fetch_first_plane) ||
                                       ((phase == 2'd2) && !fetch_end)));
    rd_addr = 8'h00;
    if (next_address) begin
      rd_addr = {4'd0, rd_desc[16:13]};
    end else begin
      case (phase)
        2'd0:    rd_addr = {fetch_row, 4'd11};
        2'd1:    rd_addr = {fetch_row, 4'd12};
        default: rd_addr = {fetch_row + 1'b1, next_plane};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      holding     <= 1'b0;
      phase       <= '0;
      fetch_valid <= 1'b0;
      fetch_plane <= '0;
      fetch_row   <= '0;
      code_valid  <= 1'b0;
      rd_done     <= 1'b0;
      sub_first   <= 1'b0;
      sub_last    <= 1'b0;
      sub_desc    <= '0;
    end else begin
      rd_done <= release_buffer;
      if (release_buffer) begin
        holding <= 1'b0;
      end

      if (start || chain) begin
        holding     <= 1'b1;
        fetch_valid <= 1'b1;
        fetch_plane <= rd_desc[16:13];
        fetch_row   <= '0;
        sub_first   <= rd_first;
        sub_last    <= rd_last;
        sub_desc    <= rd_desc;
      end

      if (start) begin
        active <= 1'b1;
        phase  <= '0;
      end else if (step) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
        if (phase == 2'd2) begin
          code_valid <= fetch_valid;
          if (!chain) begin
            fetch_valid <= fetch_valid && !fetch_end;
            fetch_plane <= next_plane;
            fetch_row   <= fetch_row + 1'b1;
            if (!fetch_valid) begin
              active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ROW REGISTERS

  logic        row_clk;
  logic        row_load;
  logic        sign_capture;
  logic [47:0] fetch_plane_word;
  logic [47:0] fetch_sign_word;
  logic [47:0] code_plane_word;
  logic [47:0] code_sign_word;
  logic [47:0] code_above_word;

  // The last sign word arrives in the release cycle, when the buffer output still shows the
  // released buffer. It is taken then even if the output stalls, and not again afterwards.
  assign row_load     = step && fetch_valid && (holding || (phase == 2'd2));
  assign sign_capture = rd_done && (phase == 2'd1);

  pxe_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_load || sign_capture),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    case (phase)
      2'd0: fetch_plane_word <= rd_data;
      2'd1: fetch_sign_word  <= rd_data;
      default: begin
        code_plane_word  <= fetch_plane_word;
        code_sign_word   <= fetch_sign_word;
        code_above_word  <= rd_data;
        code_row         <= fetch_row;
        code_first_plane <= fetch_first_plane;
        code_last_plane  <= (fetch_plane == last_plane);
        code_sub_last    <= sub_last;
      end
    endcase
  end

  // Every word used is taken while its buffer is held or in the cycle that releases it, and
  // one buffer is held at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    ((row_load && ((phase != 2'd2) || fetch_first_plane)) || sign_capture) |-> (holding || rd_done));
  assert property (@(posedge clk) disable iff (!rst_n) (start || chain) |-> !holding);

  // SIGNIFICANCE MAP
  // Groups are coded in the same order in every plane, so the map is a ring of 48 groups.

  logic        map_clk;
  logic        code_step;
  logic [15:0] significance_map [48];
  logic [15:0] group_plane;
  logic [15:0] group_sign;
  logic [15:0] group_above;
  logic [15:0] group_after;

  assign code_step   = step && code_valid;
  always_comb begin
    case (phase)
      2'd0: begin
        group_plane = code_plane_word[15:0];
        group_sign  = code_sign_word[15:0];
        group_above = code_first_plane ? code_above_word[15:0] : significance_map[0];
      end
      2'd1: begin
        group_plane = code_plane_word[31:16];
        group_sign  = code_sign_word[31:16];
        group_above = code_first_plane ? code_above_word[31:16] : significance_map[0];
      end
      default: begin
        group_plane = code_plane_word[47:32];
        group_sign  = code_sign_word[47:32];
        group_above = code_first_plane ? code_above_word[47:32] : significance_map[0];
      end
    endcase
  end

  assign group_after = group_above | group_plane;
  pxe_clock_gate u_map_gate (
    .clk     (clk),
    .enable  (code_step),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int index = 0; index < 47; index++) begin
      significance_map[index] <= significance_map[index+1];
    end
    significance_map[47] <= group_after;
  end

  // GROUP CODE
  // Column i starts at bit 1 + i + (new significant columns before i), because a column that
  // becomes significant adds its sign bit right after its plane bit.

  logic [15:0] newly;
  logic [4:0]  earlier [17];
  logic [32:0] code;
  logic        group_zero;
  logic [6:0]  code_length;

  assign newly      = group_plane & ~group_above;
  assign group_zero = (group_above | group_plane) == 16'h0000;

  always_comb begin
    earlier[0] = '0;
    for (int col = 0; col < 16; col++) begin
      earlier[col+1] = earlier[col] + {4'd0, newly[col]};
    end
  end

  always_comb begin
    code     = '0;
    code[32] = !group_zero;
    for (int position = 1; position < 33; position++) begin
      for (int col = 0; col < 16; col++) begin
        if ((position >= 1 + col) && (position <= 1 + 2 * col) && (earlier[col] == 5'(position - 1 - col))) begin
          code[32-position] = code[32-position] | group_plane[col];
        end
        if ((position >= 2 + col) && (position <= 2 + 2 * col) && (earlier[col] == 5'(position - 2 - col))) begin
          code[32-position] = code[32-position] | (newly[col] & group_sign[col]);
        end
      end
    end
    if (group_zero) begin
      code[31:0] = '0;
    end
  end

  assign code_length = group_zero ? 7'd1 : 7'd17 + {2'd0, earlier[16]};

  // OUTPUT

  logic last_group;
  logic first_group;

  assign first_group = code_first_plane && (code_row == 4'd0) && (phase == 2'd0);
  assign last_group  = code_last_plane && (code_row == 4'd15) && (phase == 2'd2);

  always_ff @(posedge clk) begin
    if (code_step) begin
      pk_bits  <= {code, 31'd0};
      pk_count <= code_length;
      pk_start <= sub_first && first_group;
      pk_end   <= code_sub_last && last_group;
    end
    // sub_desc can move to the next sub-block while the last row is coded, so it is taken at the first group
    if (code_step && first_group) begin
      pk_desc <= sub_desc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else if (code_step) begin
      pk_valid <= 1'b1;
    end else if (pk_ready) begin
      pk_valid <= 1'b0;
    end
  end

  // PLANE TIMING

  logic [7:0] plane_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_cycles      <= '0;
      perf_plane        <= 1'b0;
      perf_plane_cycles <= '0;
    end else begin
      perf_plane <= code_step && (code_row == 4'd15) && (phase == 2'd2);
      if (code_step && (code_row == 4'd0) && (phase == 2'd0)) begin
        plane_cycles <= 8'd2;
      end else if (plane_cycles != 8'hFF) begin
        plane_cycles <= plane_cycles + 1'b1;
      end
      if (code_step && (code_row == 4'd15) && (phase == 2'd2)) begin
        perf_plane_cycles <= plane_cycles;
      end
    end
  end

endmodule
