`timescale 1ns/1ps

module pxe_axi_slave
  import pxe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // SETTINGS
  int latency       = 6;       // cycles from the address handshake to the first beat
  int ar_stall_pct  = 0;
  int r_stall_pct   = 0;
  int accept_limit  = 16;      // bursts the model takes before it holds arready low
  bit ar_hold       = 0;       // arready held low
  bit r_hold        = 0;       // no beat offered
  bit checking      = 0;       // protocol checks, once reset has acted
  int error_tile    = -1;      // tile whose burst at error_subblock, error_row answers with SLVERR
  int error_subblock = 1;
  int error_row     = 3;
  int error_visit   = 0;       // first read of that burst that fails, counted from arming
  int error_reads   = 1;       // reads that fail from there on
  int error_visits_seen;
  int errors_sent;
  int          error_stream_words;    // words of the packet under way at the receiver when the error beat left
  logic [31:0] error_stream_header;

  // BURST QUEUE
  typedef struct {
    logic [31:0] address;
    longint      due;
    bit          error;
    int          kind;             // as matched by the bench: 0 detect, 1 encode, -1 unknown
  } burst_t;

  burst_t queue [$];
  int     beat;
  bit     ar_pending;
  logic [31:0] ar_held;

  function automatic bit address_ok(logic [31:0] address);
    return address >= fb_base && address < fb_base + 4 * FB_WORDS;
  endfunction

  function automatic logic [127:0] beat_data(logic [31:0] address);
    logic [127:0] data;
    for (int n = 0; n < 4; n++)
      data[32 * n +: 32] = fb[(address - fb_base) / 4 + n];
    return data;
  endfunction

  function automatic bit error_burst(logic [31:0] address);
    logic [31:0] offset;
    int          x;
    int          y;
    offset = address - fb_base;
    y = int'(offset) / stride_bytes;
    x = (int'(offset) % stride_bytes) / 4;
    if (error_tile < 0 || (y / 32) * width_tiles + x / 32 != error_tile || x % 32 != 16 * (error_subblock & 1)
        || y % 32 != 16 * (error_subblock >> 1) + error_row)
      return 0;
    error_visits_seen++;
    return error_visits_seen >= error_visit && error_visits_seen < error_visit + error_reads;
  endfunction

  // A core reset also resets this end of the link, so every burst still owed is dropped.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      beat        = 0;
      rvalid     <= 1'b0;
      rlast      <= 1'bx;
      rresp      <= 2'bxx;
      rdata      <= 'x;
      arready    <= 1'b0;
      ar_pending <= 1'b0;
    end else begin

      // ADDRESS CHANNEL
      if (checking && ar_pending && (!arvalid || araddr != ar_held))
        fail($sformatf("AXI read address 0x%08h withdrawn or changed before arready", ar_held));
      if (arvalid && arready) begin
        burst_t entry;
        if (checking) begin
          if (arlen != 8'd3 || arsize != 3'b100 || arburst != 2'b01 || arcache != 4'b0000 || arprot != 3'b000)
            fail($sformatf("AXI burst 0x%08h with arlen %0d arsize %0d arburst %0d arcache %0d arprot %0d",
                           araddr, arlen, arsize, arburst, arcache, arprot));
          if (araddr[5:0] != 0)
            fail($sformatf("AXI burst address 0x%08h not aligned to 64 bytes", araddr));
          if (!address_ok(araddr))
            fail($sformatf("AXI burst address 0x%08h outside the frame buffer", araddr));
          if (queue.size() >= 16)
            fail("more than 16 AXI bursts outstanding");
        end
        entry.address = araddr;
        entry.due     = core_cycle + latency;
        entry.error   = error_burst(araddr);
        entry.kind    = note_burst(araddr);
        queue.push_back(entry);
      end
      ar_pending <= arvalid && !arready;
      ar_held    <= araddr;
      arready    <= ($urandom_range(99, 0) >= ar_stall_pct) && !ar_hold && queue.size() < accept_limit;

      // READ DATA CHANNEL
      if (checking && rvalid && !rready)
        fail("rready low with a beat waiting");
      if (rvalid && rready) begin
        note_beat(queue[0].address + 16 * beat);
        if (beat == 3) begin
          void'(queue.pop_front());
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end
      if (!(rvalid && !rready)) begin
        if (queue.size() > 0 && queue[0].due <= core_cycle && $urandom_range(99, 0) >= r_stall_pct && !r_hold
            && address_ok(queue[0].address)) begin
          rvalid <= 1'b1;
          // A failed beat carries garbage, so that a decision taken from it shows up
          rdata  <= beat_data(queue[0].address + 16 * beat) ^ ((queue[0].error && beat == 2) ? '1 : '0);
          rlast  <= (beat == 3);
          rresp  <= (queue[0].error && beat == 2) ? 2'b10 : 2'b00;
          if (queue[0].error && beat == 2) begin
            errors_sent++;
            error_stream_words  = rx_length;
            error_stream_header = rx_words[0];
          end
        end else begin
          // The payload is unknown while rvalid is low, so a four-state run flags data taken without it
          rvalid <= 1'b0;
          rdata  <= 'x;
          rlast  <= 1'bx;
          rresp  <= 2'bxx;
        end
      end
    end
  end

endmodule
