`timescale 1ns/1ps

module pxe_stream_rx
  import pxe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_net_n,
  input  logic        rst_core_n,
  input  logic        valid,
  output logic        ready,
  input  logic [31:0] data,
  input  logic        last
);

  int     stall_pct = 0;
  bit     checking  = 0;
  int     core_reset_cycles;
  bit     held;
  bit     net_reset_seen;
  bit     header_next;             // a net reset leaves no packet open
  logic [31:0] held_data;
  logic        held_last;
  bit          core_cut;                // a core reset fell, and the packet under way must not go on
  int          core_cut_edges;
  bit          offered_at_cut;

  // A core reset may be shorter than a clk_net period, so its fall is taken as an event
  always @(negedge rst_core_n) begin
    core_cut       = 1;
    core_cut_edges = 0;
  end

  // Packets are judged as they complete, so an open packet at a reset is closed by the design's aborted word.
  always @(posedge clk) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;

    // An offered word stays, unchanged, until it is taken. Only a net reset may withdraw it, and a core reset
    // lets no new word be offered once the net side has seen it.
    if (checking) begin
      if (!rst_net_n && net_reset_seen && valid)
        fail("stream_valid high during the net reset");
      if (core_reset_cycles > 4 && valid && !held)
        fail("stream word offered during the core reset");
      if (held && rst_net_n && (!valid || data != held_data || last != held_last))
        fail($sformatf("stream word 0x%08h (last %0d) withdrawn or changed before stream_ready: valid %0d, 0x%08h",
                       held_data, held_last, valid, data));
    end

    // Four edges after a core reset falls the network side has seen it. A word offered then may still be taken,
    // and the next word must be the aborted close if a packet is open.
    if (core_cut) begin
      core_cut_edges++;
      if (!rst_net_n)
        core_cut = 0;
    end
    if (checking && core_cut && core_cut_edges > 4 && rst_net_n && valid && ready) begin
      if (offered_at_cut) begin
        offered_at_cut = 0;
      end else begin
        if (rx_length > 0 && !(data == 32'h5002_0000 && last))
          fail($sformatf("word 0x%08h continues a packet of %0d words that a core reset cut", data, rx_length));
        core_cut = 0;
      end
    end
    if (core_cut && core_cut_edges == 4)
      offered_at_cut = valid && !ready && rst_net_n;

    net_reset_seen = !rst_net_n;
    held      = valid && !ready && rst_net_n;
    held_data = data;
    held_last = last;

    // The receiver shares the net reset and loses a partial packet with it
    if (!rst_net_n) begin
      header_next = 1;
      rx_discard  = 0;
    end
    if (!rst_net_n && rx_length > 0) begin
      if (!quiet)
        $display("%t: %0d words of an open packet lost at the net reset", $realtime, rx_length);
      rx_length = 0;
    end

    if (checking && rst_net_n && valid && ready) begin
      if (header_next && data[31:28] != 4'hA)
        fail($sformatf("first stream word after the net reset is 0x%08h, not a header", data));
      header_next = 0;
      if (rx_discard) begin
        if (last) begin
          rx_discard = 0;
          rx_discarded++;
        end
      end else begin
        if (rx_length == 0) begin
          rx_header_time = $realtime;
          if (data[31:28] != 4'hA)
            fail($sformatf("packet starts with 0x%08h, not a header", data));
        end
        if (rx_length >= MAX_WORDS) begin
          fail("stream packet longer than any coded tile");
          rx_length = 0;
        end
        rx_words[rx_length] = data;
        rx_length++;
        if (last) begin
          rx_packet();
          track_packet(int'(rx_words[0][11:0]));
          rx_length = 0;
        end
      end
    end

    ready <= rst_net_n && ($urandom_range(99, 0) >= stall_pct);
  end

endmodule
