// Encode-beat input FIFO and YCoCg-R colour transform at four pixels a cycle.
module pxe_colour_transform #(
  parameter int ENC_FIFO_BEATS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enc_beat_valid,
  input  logic         enc_beat_first,
  input  logic         enc_beat_last,
  input  logic [127:0] enc_beat_data,
  output logic         enc_credit,
  output logic         px_valid,
  input  logic         px_ready,
  output logic         px_first,     // first beat of an encode pass
  output logic [31:0]  px_y,         // 4 x 8 bits, pixel 0 in [7:0]
  output logic [35:0]  px_co,        // 4 x 9 bits signed
  output logic [35:0]  px_cg         // 4 x 9 bits signed
);

  function automatic int address_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int PTR_W = address_bits(ENC_FIFO_BEATS);
  localparam int ENTRY_W = 97;

  // The last-beat flag is not needed because the wavelet counts beats from the descriptor
  logic unused_last;
  assign unused_last = enc_beat_last;

  // FIFO STORAGE

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     count;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] entry_data [ENC_FIFO_BEATS];
  logic [ENC_FIFO_BEATS-1:0] entry_clk;

  assign push = enc_beat_valid;
  assign pop  = (count != '0) && (!px_valid || px_ready);

  // Byte 3 of every pixel is dropped before storage
  always_comb begin
    push_entry[96] = enc_beat_first;
    for (int pixel = 0; pixel < 4; pixel++) begin
      push_entry[24*pixel +: 24] = enc_beat_data[32*pixel +: 24];
    end
  end

  // Each entry has its own gated clock, which replaces a load multiplexer per bit
  for (genvar index = 0; index < ENC_FIFO_BEATS; index++) begin : g_entry
    logic               load;
    logic [ENTRY_W-1:0] data;

    assign load = push && (write_ptr == PTR_W'(index));

    pxe_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load),
      .test_en (scan_en),
      .gclk    (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      data <= push_entry;
    end

    assign entry_data[index] = data;
  end

  // FIFO POINTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      enc_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(ENC_FIFO_BEATS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(ENC_FIFO_BEATS - 1)) ? '0 : read_ptr + 1'b1;
      end
      count      <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
      enc_credit <= pop;
    end
  end

  // COLOUR TRANSFORM

  logic [ENTRY_W-1:0] head;
  logic [31:0]        next_y;
  logic [35:0]        next_co;
  logic [35:0]        next_cg;

  assign head = entry_data[read_ptr];

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic signed [9:0] blue;
      logic signed [9:0] green;
      logic signed [9:0] red;
      logic signed [9:0] co;
      logic signed [9:0] base;
      logic signed [9:0] cg;
      blue  = {2'b00, head[24*pixel +: 8]};
      green = {2'b00, head[24*pixel + 8 +: 8]};
      red   = {2'b00, head[24*pixel + 16 +: 8]};
      co    = red - blue;
      base  = blue + (co >>> 1);
      cg    = green - base;
      next_y[8*pixel +: 8]  = 8'(base + (cg >>> 1));
      next_co[9*pixel +: 9] = co[8:0];
      next_cg[9*pixel +: 9] = cg[8:0];
    end
  end

  // OUTPUT REGISTER

  logic out_clk;

  pxe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (pop),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    px_first <= head[96];
    px_y     <= next_y;
    px_co    <= next_co;
    px_cg    <= next_cg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else if (pop) begin
      px_valid <= 1'b1;
    end else if (px_ready) begin
      px_valid <= 1'b0;
    end
  end

  // Fetch only issues bursts it holds credits for
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != (PTR_W+1)'(ENC_FIFO_BEATS)) || pop);

endmodule
