// Tile signature: CRC-32 over the 24-bit pixels of each beat, one running state per pass kind.
module pxe_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_kind,
  input  logic         beat_first,
  input  logic         beat_last,
  // Byte 3 of every pixel is not part of the signature
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] beat_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         det_crc_valid,
  output logic [31:0]  det_crc,
  output logic         enc_crc_valid,
  output logic [31:0]  enc_crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Bit-serial reflected CRC, used only at elaboration to build the tap masks
  function automatic logic [31:0] serial_crc(input logic [31:0] state, input logic [95:0] stream);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 96; i++) begin
      if (crc[0] ^ stream[i]) begin
        crc = (crc >> 1) ^ POLY;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Inputs {stream, state} that feed one bit of the next state
  function automatic logic [127:0] tap_mask(input logic [4:0] bit_index);
    logic [127:0] mask;
    logic [31:0]  column;
    for (int n = 0; n < 128; n++) begin
      if (n < 32) begin
        column = serial_crc(32'd1 << n, 96'd0);
      end else begin
        column = serial_crc(32'd0, 96'd1 << (n - 32));
      end
      mask[n] = column[bit_index];
    end
    return mask;
  endfunction

  // BYTE STREAM OF THE BEAT

  // Bytes B, G, R of pixels 0 to 3, each byte taken LSB first
  logic [95:0] stream;

  assign stream = {beat_data[119:96], beat_data[87:64], beat_data[55:32], beat_data[23:0]};

  // STATE UPDATE

  logic [31:0]  det_state;
  logic [31:0]  enc_state;
  logic [31:0]  base;
  logic [127:0] taps_in;
  logic [31:0]  next_state;

  // The first beat of a pass starts from the all-ones preset
  assign base = (beat_kind ? enc_state : det_state) | {32{beat_first}};

  assign taps_in = {stream, base};

  for (genvar j = 0; j < 32; j++) begin : g_tap
    localparam logic [127:0] MASK = tap_mask(5'(j));
    assign next_state[j] = ^(taps_in & MASK);
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_kind) begin
      det_state <= next_state;
    end
    if (beat_valid && beat_kind) begin
      enc_state <= next_state;
    end
  end

  // RESULTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_crc_valid <= 1'b0;
      enc_crc_valid <= 1'b0;
    end else begin
      det_crc_valid <= beat_valid & ~beat_kind & beat_last;
      enc_crc_valid <= beat_valid & beat_kind & beat_last;
    end
  end

  assign det_crc = ~det_state;
  assign enc_crc = ~enc_state;

endmodule
