// Two-level reversible 5/3 lifting on 16x16 sub-blocks with bit-plane writes to the coefficient buffer.
module pxe_wavelet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [55:0] desc,
  input  logic        px_valid,
  output logic        px_ready,
  input  logic        px_first,
  input  logic [31:0] px_y,
  input  logic [35:0] px_co,
  input  logic [35:0] px_cg,
  input  logic        wr_free,      // buffer being filled is free
  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [47:0] wr_data,
  output logic [47:0] wr_mask,
  output logic        wr_done,      // sub-block complete in its buffer
  output logic        wr_first,     // first sub-block of the pass
  output logic        wr_last,      // last sub-block of the pass
  output logic [55:0] wr_desc
);

  localparam int W   = 12;   // level 2 and written coefficients
  localparam int S_W = 9;    // colour samples
  localparam int R_W = 10;   // level 1 rows
  localparam int C_W = 11;   // level 1 columns
  localparam logic signed [W+1:0] ROUND = 2;

  function automatic logic signed [W-1:0] lift_high(input logic signed [W-1:0] left,
                                                    input logic signed [W-1:0] centre,
                                                    input logic signed [W-1:0] right);
    logic signed [W:0] sum;
    sum = (W+1)'(left) + (W+1)'(right);
    return centre - W'(sum >>> 1);
  endfunction

  function automatic logic signed [W-1:0] lift_low(input logic signed [W-1:0] centre,
                                                   input logic signed [W-1:0] high_left,
                                                   input logic signed [W-1:0] high_right);
    logic signed [W+1:0] sum;
    sum = (W+2)'(high_left) + (W+2)'(high_right) + ROUND;
    return centre + W'(sum >>> 2);
  endfunction

  // Sign in the top bit and magnitude below it, as the writer needs them
  function automatic logic [C_W-1:0] column_sign_magnitude(input logic signed [C_W-1:0] value);
    logic [C_W-2:0] magnitude;
    magnitude = value[C_W-1] ? (C_W-1)'(-value) : value[C_W-2:0];
    return {value[C_W-1], magnitude};
  endfunction

  function automatic logic [W-1:0] sign_magnitude(input logic signed [W-1:0] value);
    logic [W-2:0] magnitude;
    magnitude = value[W-1] ? (W-1)'(-value) : value[W-2:0];
    return {value[W-1], magnitude};
  endfunction

  // PASS CONTROL
  // The front takes the next pass's beats as soon as the last beat of a pass is in, while the writer still
  // finishes that pass. The front reads its own copy of the descriptor, and the writer reads a second copy that
  // it takes over when it closes a pass's last sub-block. A third pass waits until the writer has taken over.

  logic        go;
  logic        in_pass;
  logic        next_waiting;   // the front's pass waits for the writer to close the one before it
  logic        writer_busy;    // the writer has a pass
  logic [55:0] pass_desc;      // the front's pass
  logic [55:0] writer_desc;    // the writer's pass
  logic [1:0]  beat_index;
  logic [3:0]  row_index;
  logic [1:0]  subblock_index;
  logic        beat_take;
  logic        last_beat;
  logic [1:0]  last_subblock;
  logic [1:0]  writer_last_subblock;
  logic        final_done;

  assign last_subblock        = pass_desc[22] ? 2'd1 : 2'd3;
  assign writer_last_subblock = writer_desc[22] ? 2'd1 : 2'd3;
  assign px_ready             = go && (in_pass || (!next_waiting && px_first && desc_valid));
  assign beat_take            = px_valid && px_ready;
  assign desc_ready           = beat_take && !in_pass;
  assign last_beat            = (beat_index == 2'd3) && (row_index == 4'd15) && (subblock_index == last_subblock);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass        <= 1'b0;
      next_waiting   <= 1'b0;
      writer_busy    <= 1'b0;
      pass_desc      <= '0;
      writer_desc    <= '0;
      beat_index     <= '0;
      row_index      <= '0;
      subblock_index <= '0;
    end else begin
      if (desc_ready) begin
        in_pass   <= 1'b1;
        pass_desc <= desc;
      end

      // The writer's copy: straight from the descriptor when the writer has no pass, otherwise from the
      // front's copy when the writer closes its pass
      if (desc_ready && (!writer_busy || final_done)) begin
        writer_busy <= 1'b1;
        writer_desc <= desc;
      end else if (desc_ready) begin
        next_waiting <= 1'b1;
      end else if (final_done) begin
        writer_busy  <= next_waiting;
        next_waiting <= 1'b0;
        if (next_waiting) begin
          writer_desc <= pass_desc;
        end
      end

      if (beat_take) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == 2'd3) begin
          row_index <= row_index + 1'b1;
          if (row_index == 4'd15) begin
            subblock_index <= subblock_index + 1'b1;
          end
        end
        if (desc_ready) begin
          beat_index     <= 2'd1;
          row_index      <= '0;
          subblock_index <= '0;
        end else if (last_beat) begin
          in_pass <= 1'b0;
        end
      end
    end
  end

  // The writer's pass is the front's pass or the one before it
  assert property (@(posedge clk) disable iff (!rst_n) next_waiting |-> writer_busy);
  assert property (@(posedge clk) disable iff (!rst_n) in_pass |-> writer_busy);

  // BEAT SAMPLES

  logic signed [S_W-1:0] beat_sample [3][4];

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      beat_sample[0][pixel] = {1'b0, px_y[8*pixel +: 8]};
      beat_sample[1][pixel] = px_co[9*pixel +: 9];
      beat_sample[2][pixel] = px_cg[9*pixel +: 9];
    end
  end

  // LEVEL 1 ROW HIGH BAND
  // A row comes as four groups: group g holds columns 2g, 2g+1, 8+2g and 9+2g. Group g is
  // formed when the beat after it arrives, and group 3 by a flush that mirrors sample 14.

  logic                  sample_clk;
  logic                  a_clk;
  logic signed [S_W-1:0] prev_sample [3][4];
  logic [3:0]          prev_row;
  logic                flush_pending;
  logic                a_load;
  logic                a_valid;
  logic [1:0]          a_group;
  logic [3:0]          a_row;
  logic signed [S_W-1:0] a_even0 [3];
  logic signed [S_W-1:0] a_even2 [3];
  logic signed [R_W-1:0] a_high0 [3];
  logic signed [R_W-1:0] a_high1 [3];

  assign a_load = go && ((beat_take && (beat_index != 2'd0)) || flush_pending);

  pxe_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (beat_take),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  pxe_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge sample_clk) begin
    prev_sample <= beat_sample;
    prev_row    <= row_index;
  end

  always_ff @(posedge a_clk) begin
    a_group <= flush_pending ? 2'd3 : beat_index - 1'b1;
    a_row   <= prev_row;
    for (int comp = 0; comp < 3; comp++) begin
      a_even0[comp] <= prev_sample[comp][0];
      a_even2[comp] <= prev_sample[comp][2];
      a_high0[comp] <= R_W'(lift_high(W'(prev_sample[comp][0]), W'(prev_sample[comp][1]),
                                      W'(prev_sample[comp][2])));
      a_high1[comp] <= R_W'(lift_high(W'(prev_sample[comp][2]), W'(prev_sample[comp][3]),
                                      W'(flush_pending ? prev_sample[comp][2] : beat_sample[comp][0])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      a_valid       <= 1'b0;
    end else if (go) begin
      flush_pending <= beat_take && (beat_index == 2'd3);
      a_valid       <= a_load;
    end
  end

  // LEVEL 1 ROW LOW BAND

  logic                b_valid;
  logic [1:0]          b_group;
  logic [3:0]          b_row;
  logic                  b_clk;
  logic signed [R_W-1:0] b_lane [3][4];     // columns 2g, 2g+1, 8+2g, 9+2g
  logic signed [R_W-1:0] high_last [3];

  pxe_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (go && a_valid),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_group <= a_group;
    b_row   <= a_row;
    for (int comp = 0; comp < 3; comp++) begin
      b_lane[comp][0] <= R_W'(lift_low(W'(a_even0[comp]),
                                       W'((a_group == 2'd0) ? a_high0[comp] : high_last[comp]),
                                       W'(a_high0[comp])));
      b_lane[comp][1] <= R_W'(lift_low(W'(a_even2[comp]), W'(a_high0[comp]), W'(a_high1[comp])));
      b_lane[comp][2] <= a_high0[comp];
      b_lane[comp][3] <= a_high1[comp];
      high_last[comp] <= a_high1[comp];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (go) begin
      b_valid <= a_valid;
    end
  end

  // LEVEL 1 COLUMN HIGH BAND
  // Each line buffer turns four times in every row it is used in, so entry 0 always holds
  // the current group's columns. A buffer takes the new row even where that row is not
  // needed, because its old contents are then dead. That saves a hold multiplexer per bit.

  logic                  even_clk;
  logic                  odd_clk;
  logic                  high_clk;
  logic                  c_clk;
  logic signed [R_W-1:0] even_line [4][3][4];
  logic signed [R_W-1:0] odd_line  [4][3][4];
  logic signed [C_W-1:0] high_line [4][3][4];
  logic                  row_last;
  logic                  row_even;
  logic                  row_event;
  logic signed [C_W-1:0] column_high [3][4];
  logic                  c_valid;
  logic [1:0]            c_group;
  logic [2:0]            c_pair;
  logic signed [C_W-1:0] c_high [3][4];
  logic signed [R_W-1:0] c_even [3][4];
  logic signed [C_W-1:0] c_high_left [3][4];

  assign row_last  = (b_row == 4'd15);
  assign row_even  = !b_row[0];
  assign row_event = (row_even && (b_row != 4'd0)) || row_last;

  always_comb begin
    for (int comp = 0; comp < 3; comp++) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_high[comp][lane] = C_W'(lift_high(W'(even_line[0][comp][lane]),
                                                 W'(row_last ? b_lane[comp][lane] : odd_line[0][comp][lane]),
                                                 W'(row_last ? even_line[0][comp][lane] : b_lane[comp][lane])));
      end
    end
  end

  pxe_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (go && b_valid && (row_even || row_last)),
    .test_en (scan_en),
    .gclk    (even_clk)
  );

  pxe_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (go && b_valid),
    .test_en (scan_en),
    .gclk    (odd_clk)
  );

  pxe_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (go && b_valid && row_event),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge even_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      even_line[entry] <= even_line[entry+1];
    end
    even_line[3] <= b_lane;
  end

  always_ff @(posedge odd_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      odd_line[entry] <= odd_line[entry+1];
    end
    odd_line[3] <= b_lane;
  end

  always_ff @(posedge high_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      high_line[entry] <= high_line[entry+1];
    end
    high_line[3] <= column_high;
  end

  pxe_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (go && b_valid && row_event),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_group     <= b_group;
    c_pair      <= row_last ? 3'd7 : b_row[3:1] - 1'b1;
    c_high      <= column_high;
    c_even      <= even_line[0];
    c_high_left <= (b_row == 4'd2) ? column_high : high_line[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (go) begin
      c_valid <= b_valid && row_event;
    end
  end

  // LEVEL 1 COLUMN LOW BAND AND COLLECTION
  // Each group of a pair adds to the finished row 8+k and the right half of row k in fill_high
  // and fill_half, and to the low quarter of row k in low_store for level 2. The writer reads
  // l1_high and l1_half. A pair that ends while they are free goes straight there, so only
  // group 3 needs a second source. Otherwise it waits in the fill registers while the next pair
  // of rows runs through the front.

  logic                  store_clk;
  logic                  l1_clk;
  logic signed [C_W-1:0] column_low [3][4];
  logic [C_W-1:0]        group_high [3][4];
  logic [C_W-1:0]        group_half [3][2];
  logic                  d_step;
  logic                  pair_end;
  logic                  fill_full;
  logic [2:0]            fill_pair;
  logic [C_W-1:0]        fill_high [4][3][4];  // group, comp, lane: sign and magnitude
  logic [C_W-1:0]        fill_half [4][3][2];
  logic                  l1_free;
  logic                  l1_from_fill;
  logic                  l1_direct;
  logic                  l1_busy;
  logic [2:0]            l1_pair;
  logic [C_W-1:0]        l1_high [4][3][4];
  logic [C_W-1:0]        l1_half [4][3][2];
  logic                  low_full;
  logic [2:0]            low_pair;
  logic signed [C_W-1:0] low_store [4][3][2];
  logic                l1_release;
  logic                low_release;

  always_comb begin
    for (int comp = 0; comp < 3; comp++) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_low[comp][lane] = C_W'(lift_low(W'(c_even[comp][lane]), W'(c_high_left[comp][lane]),
                                               W'(c_high[comp][lane])));
        group_high[comp][lane] = column_sign_magnitude(c_high[comp][lane]);
      end
      group_half[comp][0] = column_sign_magnitude(column_low[comp][2]);
      group_half[comp][1] = column_sign_magnitude(column_low[comp][3]);
    end
  end

  assign go           = !(c_valid && (fill_full || low_full));
  assign d_step       = c_valid && go;
  assign pair_end     = d_step && (c_group == 2'd3);
  assign l1_free      = !l1_busy || l1_release;
  assign l1_from_fill = fill_full && l1_free;
  assign l1_direct    = pair_end && l1_free;

  for (genvar group = 0; group < 4; group++) begin : g_fill
    logic fill_clk;

    pxe_clock_gate u_fill_gate (
      .clk     (clk),
      .enable  (d_step && (c_group == 2'(group))),
      .test_en (scan_en),
      .gclk    (fill_clk)
    );

    logic [C_W-1:0] high_q [3][4];
    logic [C_W-1:0] half_q [3][2];

    // Each group is its own register rather than a word of one array, because writes on four gated clocks
    // would otherwise read as a memory with four write ports.
    always_ff @(posedge fill_clk) begin
      high_q <= group_high;
      half_q <= group_half;
    end

    assign fill_high[group] = high_q;
    assign fill_half[group] = half_q;
  end

  pxe_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (d_step),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      low_store[entry] <= low_store[entry+1];
    end
    for (int comp = 0; comp < 3; comp++) begin
      low_store[3][comp][0] <= column_low[comp][0];
      low_store[3][comp][1] <= column_low[comp][1];
    end
  end

  pxe_clock_gate u_l1_gate (
    .clk     (clk),
    .enable  (l1_from_fill || l1_direct),
    .test_en (scan_en),
    .gclk    (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    for (int group = 0; group < 3; group++) begin
      l1_high[group] <= fill_high[group];
      l1_half[group] <= fill_half[group];
    end
    l1_high[3] <= fill_full ? fill_high[3] : group_high;
    l1_half[3] <= fill_full ? fill_half[3] : group_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_full <= 1'b0;
      fill_pair <= '0;
      l1_busy   <= 1'b0;
      l1_pair   <= '0;
      low_full  <= 1'b0;
      low_pair  <= '0;
    end else begin
      if (pair_end && !l1_free) begin
        fill_full <= 1'b1;
        fill_pair <= c_pair;
      end else if (l1_from_fill) begin
        fill_full <= 1'b0;
      end

      if (l1_from_fill) begin
        l1_busy <= 1'b1;
        l1_pair <= fill_pair;
      end else if (l1_direct) begin
        l1_busy <= 1'b1;
        l1_pair <= c_pair;
      end else if (l1_release) begin
        l1_busy <= 1'b0;
      end

      if (pair_end) begin
        low_full <= 1'b1;
        low_pair <= c_pair;
      end else if (low_release) begin
        low_full <= 1'b0;
      end
    end
  end

  // No group lands on a pair that waits in the fill registers
  assert property (@(posedge clk) disable iff (!rst_n) d_step |-> !fill_full);

  // LEVEL 2 ROW HIGH BAND
  // The level 2 rows take one component a cycle and the columns take half a component a cycle.

  logic                go2;
  logic                e_advance;
  logic                f_half;
  logic                e2_valid;
  logic [1:0]          e_comp;
  logic                e1_load;
  logic                e1_valid;
  logic [1:0]          e1_comp;
  logic [2:0]          e1_row;
  logic                  e1_clk;
  logic signed [C_W-1:0] e1_even [4];
  logic signed [W-1:0]   e1_high [4];
  logic signed [C_W-1:0] quarter_row [9];

  assign e_advance   = go2 && (!e2_valid || f_half);
  assign e1_load     = e_advance && low_full;
  assign low_release = e1_load && (e_comp == 2'd2);

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      case (e_comp)
        2'd0: begin
          quarter_row[2*group]   = low_store[group][0][0];
          quarter_row[2*group+1] = low_store[group][0][1];
        end
        2'd1: begin
          quarter_row[2*group]   = low_store[group][1][0];
          quarter_row[2*group+1] = low_store[group][1][1];
        end
        default: begin
          quarter_row[2*group]   = low_store[group][2][0];
          quarter_row[2*group+1] = low_store[group][2][1];
        end
      endcase
    end
    quarter_row[8] = quarter_row[6];
  end

  pxe_clock_gate u_e1_gate (
    .clk     (clk),
    .enable  (e1_load),
    .test_en (scan_en),
    .gclk    (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_comp <= e_comp;
    e1_row  <= low_pair;
    for (int index = 0; index < 4; index++) begin
      e1_even[index] <= quarter_row[2*index];
      e1_high[index] <= lift_high(W'(quarter_row[2*index]), W'(quarter_row[2*index+1]),
                                  W'(quarter_row[2*index+2]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_comp   <= '0;
      e1_valid <= 1'b0;
    end else if (e_advance) begin
      e1_valid <= e1_load;
      if (e1_load) begin
        e_comp <= (e_comp == 2'd2) ? 2'd0 : e_comp + 1'b1;
      end
    end
  end

  // LEVEL 2 ROW LOW BAND

  logic [1:0]          e2_comp;
  logic [2:0]          e2_row;
  logic                e2_clk;
  logic signed [W-1:0] e2_sample [8];

  pxe_clock_gate u_e2_gate (
    .clk     (clk),
    .enable  (e_advance && e1_valid),
    .test_en (scan_en),
    .gclk    (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_comp <= e1_comp;
    e2_row  <= e1_row;
    for (int index = 0; index < 4; index++) begin
      e2_sample[index]   <= lift_low(W'(e1_even[index]), e1_high[(index == 0) ? 0 : index - 1], e1_high[index]);
      e2_sample[index+4] <= e1_high[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (e_advance) begin
      e2_valid <= e1_valid;
    end
  end

  // LEVEL 2 COLUMN HIGH BAND
  // The line buffers turn six times a row, once for each half of each component.

  logic                even2_clk;
  logic                odd2_clk;
  logic                high2_clk;
  logic                f1_clk;
  logic signed [W-1:0] even2_line [6][4];
  logic signed [W-1:0] odd2_line  [6][4];
  logic signed [W-1:0] high2_line [6][4];
  logic                f_step;
  logic                row2_last;
  logic                row2_even;
  logic                row2_event;
  logic signed [W-1:0] half_sample [4];
  logic signed [W-1:0] column2_high [4];
  logic                f1_valid;
  logic                f1_last;
  logic [1:0]          f1_pair;
  logic signed [W-1:0] f1_high [4];
  logic signed [W-1:0] f1_even [4];
  logic signed [W-1:0] f1_high_left [4];

  assign f_step     = go2 && e2_valid;
  assign row2_last  = (e2_row == 3'd7);
  assign row2_even  = !e2_row[0];
  assign row2_event = (row2_even && (e2_row != 3'd0)) || row2_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      half_sample[lane]  = f_half ? e2_sample[lane+4] : e2_sample[lane];
      column2_high[lane] = lift_high(even2_line[0][lane],
                                     row2_last ? half_sample[lane] : odd2_line[0][lane],
                                     row2_last ? even2_line[0][lane] : half_sample[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_half <= 1'b0;
    end else if (f_step) begin
      f_half <= !f_half;
    end
  end

  pxe_clock_gate u_even2_gate (
    .clk     (clk),
    .enable  (f_step && (row2_even || row2_last)),
    .test_en (scan_en),
    .gclk    (even2_clk)
  );

  pxe_clock_gate u_odd2_gate (
    .clk     (clk),
    .enable  (f_step),
    .test_en (scan_en),
    .gclk    (odd2_clk)
  );

  pxe_clock_gate u_high2_gate (
    .clk     (clk),
    .enable  (f_step && row2_event),
    .test_en (scan_en),
    .gclk    (high2_clk)
  );

  always_ff @(posedge even2_clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      even2_line[entry] <= even2_line[entry+1];
    end
    even2_line[5] <= half_sample;
  end

  always_ff @(posedge odd2_clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      odd2_line[entry] <= odd2_line[entry+1];
    end
    odd2_line[5] <= half_sample;
  end

  always_ff @(posedge high2_clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      high2_line[entry] <= high2_line[entry+1];
    end
    high2_line[5] <= column2_high;
  end

  pxe_clock_gate u_f1_gate (
    .clk     (clk),
    .enable  (f_step && row2_event),
    .test_en (scan_en),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_last      <= (e2_comp == 2'd2) && f_half;
    f1_pair      <= row2_last ? 2'd3 : e2_row[2:1] - 1'b1;
    f1_high      <= column2_high;
    f1_even      <= even2_line[0];
    f1_high_left <= (e2_row == 3'd2) ? column2_high : high2_line[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (go2) begin
      f1_valid <= e2_valid && row2_event;
    end
  end

  // LEVEL 2 COLUMN LOW BAND AND COLLECTION
  // Entry 2c+h of each collection holds columns 4h to 4h+3 of component c.

  logic                l2_busy;
  logic [1:0]          l2_pair;
  logic [W-1:0]        l2_low  [6][4];     // row j, sign and magnitude
  logic [W-1:0]        l2_high [6][4];     // row 4+j, sign and magnitude
  logic                l2_release;
  logic                f2_step;
  logic                l2_clk;

  assign go2     = !(f1_valid && l2_busy);
  assign f2_step = f1_valid && go2;

  pxe_clock_gate u_l2_gate (
    .clk     (clk),
    .enable  (f2_step),
    .test_en (scan_en),
    .gclk    (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      l2_low[entry]  <= l2_low[entry+1];
      l2_high[entry] <= l2_high[entry+1];
    end
    for (int lane = 0; lane < 4; lane++) begin
      l2_low[5][lane]  <= sign_magnitude(lift_low(f1_even[lane], f1_high_left[lane], f1_high[lane]));
      l2_high[5][lane] <= sign_magnitude(f1_high[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_busy <= 1'b0;
      l2_pair <= '0;
    end else if (f2_step && f1_last) begin
      l2_busy <= 1'b1;
      l2_pair <= f1_pair;
    end else if (l2_release) begin
      l2_busy <= 1'b0;
    end
  end

  // WRITER
  // A job is two rows. Each row is written as the sign slot, the coded planes from first to
  // last, then the significance slot. A level 2 job goes first unless a level 1 pair also waits
  // in the fill registers, because a level 2 job left waiting stops the level 2 intake and then
  // the front. Either level takes the port from the other at any slot and keeps its own place.
  // The last level 2 job closes the sub-block, so it waits for the last level 1 job, and level 1
  // jobs of the next sub-block wait for the close.

  typedef enum logic [1:0] {
    SLOT_SIGN,
    SLOT_PLANE,
    SLOT_ABOVE
  } slot_phase_t;

  logic        l1_second;
  slot_phase_t l1_phase;
  logic [3:0]  l1_plane;
  logic        l2_second;
  slot_phase_t l2_phase;
  logic [3:0]  l2_plane;
  logic        l1_done_in_subblock;
  logic [1:0]  written_subblocks;
  logic        l1_ready;
  logic        l2_ready;
  logic        use_level2;
  logic        use_second;
  slot_phase_t use_phase;
  logic [3:0]  use_plane;
  logic        next_second;
  slot_phase_t next_phase;
  logic [3:0]  next_plane;
  logic        write_now;
  logic        row_done;
  logic        job_done;
  logic [3:0]  first_plane;
  logic [3:0]  last_plane;

  assign first_plane = writer_desc[16:13];
  assign last_plane  = writer_desc[20:17];
  assign l1_ready    = l1_busy && !l1_done_in_subblock;
  assign l2_ready    = l2_busy && ((l2_pair != 2'd3) || l1_done_in_subblock);
  assign use_level2  = !l1_ready || (l2_ready && !fill_full);
  assign use_second  = use_level2 ? l2_second : l1_second;
  assign use_phase   = use_level2 ? l2_phase : l1_phase;
  assign use_plane   = use_level2 ? l2_plane : l1_plane;
  assign write_now   = (l1_ready || l2_ready) && wr_free;
  assign row_done    = write_now && (use_phase == SLOT_ABOVE);
  assign job_done    = row_done && use_second;
  assign l1_release  = job_done && !use_level2;
  assign l2_release  = job_done && use_level2;
  assign final_done  = l2_release && (l2_pair == 2'd3) && (written_subblocks == writer_last_subblock);

  always_comb begin
    next_second = use_second ^ (use_phase == SLOT_ABOVE);
    next_phase  = use_phase;
    next_plane  = use_plane;
    case (use_phase)
      SLOT_SIGN: begin
        next_phase = SLOT_PLANE;
        next_plane = first_plane;
      end
      SLOT_PLANE: begin
        if (use_plane == last_plane) begin
          next_phase = SLOT_ABOVE;
        end else begin
          next_plane = use_plane - 1'b1;
        end
      end
      default: begin
        next_phase = SLOT_SIGN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_second           <= 1'b0;
      l1_phase            <= SLOT_SIGN;
      l1_plane            <= '0;
      l2_second           <= 1'b0;
      l2_phase            <= SLOT_SIGN;
      l2_plane            <= '0;
      l1_done_in_subblock <= 1'b0;
      written_subblocks   <= '0;
    end else begin
      if (write_now && !use_level2) begin
        l1_second <= next_second;
        l1_phase  <= next_phase;
        l1_plane  <= next_plane;
      end
      if (write_now && use_level2) begin
        l2_second <= next_second;
        l2_phase  <= next_phase;
        l2_plane  <= next_plane;
      end

      if (l1_release && (l1_pair == 3'd7)) begin
        l1_done_in_subblock <= 1'b1;
      end else if (l2_release && (l2_pair == 2'd3)) begin
        l1_done_in_subblock <= 1'b0;
      end

      if (final_done) begin
        written_subblocks <= '0;
      end else if (l2_release && (l2_pair == 2'd3)) begin
        written_subblocks <= written_subblocks + 1'b1;
      end
    end
  end

  // WRITE WORD

  logic [W-1:0]        write_coef [3][16];
  logic [47:0]         word_sign;
  logic [47:0]         word_plane;
  logic [47:0]         word_above;
  logic [10:0]         above_mask;
  logic [3:0]          write_row;
  logic [3:0]          write_slot;
  logic [47:0]         write_mask;

  always_comb begin
    for (int comp = 0; comp < 3; comp++) begin
      for (int group = 0; group < 4; group++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (use_level2) begin
            write_coef[comp][2*group+lane]   = use_second ? l2_high[2*comp+group/2][2*(group%2)+lane]
                                                          : l2_low[2*comp+group/2][2*(group%2)+lane];
          end else begin
            write_coef[comp][2*group+lane]   = {l1_high[group][comp][lane][C_W-1], 1'b0,
                                                l1_high[group][comp][lane][C_W-2:0]};
          end
          if (!use_level2 && use_second) begin
            write_coef[comp][8+2*group+lane] = {l1_half[group][comp][lane][C_W-1], 1'b0,
                                                l1_half[group][comp][lane][C_W-2:0]};
          end else begin
            write_coef[comp][8+2*group+lane] = {l1_high[group][comp][2+lane][C_W-1], 1'b0,
                                                l1_high[group][comp][2+lane][C_W-2:0]};
          end
        end
      end
    end
  end

  // Planes above the first coded plane
  always_comb begin
    for (int plane = 0; plane < 11; plane++) begin
      above_mask[plane] = (4'(plane) > first_plane);
    end
  end

  always_comb begin
    for (int comp = 0; comp < 3; comp++) begin
      for (int col = 0; col < 16; col++) begin
        logic [15:0] magnitude;
        magnitude = 16'(write_coef[comp][col][W-2:0]);
        word_sign[16*comp+col]  = write_coef[comp][col][W-1];
        word_plane[16*comp+col] = magnitude[use_plane];
        word_above[16*comp+col] = |(magnitude[10:0] & above_mask);
      end
    end
  end

  always_comb begin
    if (use_level2) begin
      write_row  = use_second ? {2'b01, l2_pair} : {2'b00, l2_pair};
      write_mask = {3{16'h00FF}};
    end else begin
      write_row  = use_second ? {1'b0, l1_pair} : {1'b1, l1_pair};
      write_mask = use_second ? {3{16'hFF00}} : {48{1'b1}};
    end
    case (use_phase)
      SLOT_SIGN:  write_slot = 4'd11;
      SLOT_PLANE: write_slot = use_plane;
      default:    write_slot = 4'd12;
    endcase
  end

  logic write_clk;

  pxe_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_now),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= {write_row, write_slot};
    wr_mask <= write_mask;
    case (use_phase)
      SLOT_SIGN:  wr_data <= word_sign;
      SLOT_PLANE: wr_data <= word_plane;
      default:    wr_data <= word_above;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req   <= 1'b0;
      wr_done  <= 1'b0;
      wr_first <= 1'b0;
      wr_last  <= 1'b0;
    end else begin
      wr_req   <= write_now;
      wr_done  <= l2_release && (l2_pair == 2'd3);
      wr_first <= (written_subblocks == 2'd0);
      wr_last  <= (written_subblocks == writer_last_subblock);
    end
  end

  // The descriptor goes with each finished sub-block, since the writer may take over the next pass in the same edge
  always_ff @(posedge clk) begin
    if (l2_release && (l2_pair == 2'd3)) begin
      wr_desc <= writer_desc;
    end
  end

  // Level 1 of a sub-block is written out before its last level 2 job
  assert property (@(posedge clk) disable iff (!rst_n) (l2_release && (l2_pair == 2'd3)) |-> l1_done_in_subblock);

endmodule
