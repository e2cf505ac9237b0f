// Text or picture class of a tile from its distinct colours and horizontal edges.
module pxe_classify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  // Byte 3 of every pixel is not part of the colour
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] beat_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]   cfg_max_colours,
  input  logic [9:0]   cfg_min_edges,
  output logic         class_valid,
  output logic         class_text
);

  // Fifteen colours are stored. The sixteenth only sets the saturation flag, so it needs no slot.
  localparam int SLOTS = 15;

  // CLOCK GATE

  logic gclk;

  pxe_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // PIXELS OF THE BEAT

  logic [23:0] pixel [4];

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    assign pixel[i] = beat_data[32*i +: 24];
  end

  // COLOUR SET

  logic [23:0] colour [SLOTS];
  logic [15:0] used;          // thermometer of the colour count, bit 15 = 16 colours
  logic [15:0] used_now;
  logic [14:0] at_count;      // one-hot of the count before this beat
  logic [3:0]  is_new;
  logic [3:0]  seen [4];

  // A first beat reads the count as zero, so slots left by the previous pass are ignored
  assign used_now = beat_first ? 16'd0 : used;

  assign at_count = {used_now[13:0], 1'b1} & ~used_now[14:0];

  for (genvar i = 0; i < 4; i++) begin : g_new
    logic [SLOTS-1:0] hit;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign hit[s] = used_now[s] & (pixel[i] == colour[s]);
    end

    for (genvar j = 0; j < 4; j++) begin : g_earlier
      if (j < i) begin : g_cmp
        assign seen[i][j] = pixel[i] == pixel[j];
      end else begin : g_none
        assign seen[i][j] = 1'b0;
      end
    end

    assign is_new[i] = ~(|hit) & ~(|seen[i]);
  end

  // Slot offset of each new pixel from the current count
  logic [1:0] offset [4];

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, is_new[0]};
  assign offset[2] = {1'b0, is_new[0]} + {1'b0, is_new[1]};
  assign offset[3] = {1'b0, is_new[0]} + {1'b0, is_new[1]} + {1'b0, is_new[2]};

  logic [2:0]  new_count;
  logic [15:0] used_next;

  assign new_count = {2'b0, is_new[0]} + {2'b0, is_new[1]} + {2'b0, is_new[2]} + {2'b0, is_new[3]};

  always_comb begin
    case (new_count)
      3'd0:    used_next = used_now;
      3'd1:    used_next = {used_now[14:0], 1'b1};
      3'd2:    used_next = {used_now[13:0], 2'b11};
      3'd3:    used_next = {used_now[12:0], 3'b111};
      default: used_next = {used_now[11:0], 4'b1111};
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 16'd0;
    end else begin
      used <= used_next;
    end
  end

  // Slot s takes pixel i when the count before the beat plus its offset is s
  logic [17:0] at_padded;

  assign at_padded = {at_count, 3'b000};

  for (genvar s = 0; s < SLOTS; s++) begin : g_store
    logic [3:0] take;

    for (genvar i = 0; i < 4; i++) begin : g_take
      assign take[i] = is_new[i] & at_padded[5'(s + 3) - {3'd0, offset[i]}];
    end

    always_ff @(posedge gclk) begin
      if (take[0]) begin
        colour[s] <= pixel[0];
      end else if (take[1]) begin
        colour[s] <= pixel[1];
      end else if (take[2]) begin
        colour[s] <= pixel[2];
      end else if (take[3]) begin
        colour[s] <= pixel[3];
      end
    end
  end

  // EDGE COUNT

  logic [1:0]  row_beat;      // beat position in its 16-pixel row
  logic [1:0]  row_beat_now;
  logic [23:0] last_pixel;    // pixel 3 of the previous beat
  logic [3:0]  differs;
  logic [2:0]  edge_step;
  logic [9:0]  edges;
  logic [9:0]  edges_now;

  assign row_beat_now = beat_first ? 2'd0 : row_beat;
  assign edges_now = beat_first ? 10'd0 : edges;

  assign differs[0] = (row_beat_now != 2'd0) & (last_pixel != pixel[0]);
  assign differs[1] = ~seen[1][0];
  assign differs[2] = ~seen[2][1];
  assign differs[3] = ~seen[3][2];

  assign edge_step = {2'b0, differs[0]} + {2'b0, differs[1]} + {2'b0, differs[2]} + {2'b0, differs[3]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_beat <= 2'd0;
      edges <= 10'd0;
    end else begin
      row_beat <= row_beat_now + 2'd1;
      edges <= edges_now + {7'd0, edge_step};
    end
  end

  always_ff @(posedge gclk) begin
    last_pixel <= pixel[3];
  end

  // DECISION

  logic colours_few;
  logic edges_many;

  // The count is above the limit when the thermometer bit at the limit is set
  assign colours_few = cfg_max_colours[4] | ~used[cfg_max_colours[3:0]];
  assign edges_many = edges >= cfg_min_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= beat_valid & beat_last;
    end
  end

  assign class_text = colours_few & edges_many;

endmodule
