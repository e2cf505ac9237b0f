  // ENABLE CLEARED INSIDE A DETECT PASS
  bit          cut_watch;          // count detect bursts from the acknowledge of the clearing write
  bit          cut_offered;        // an address was on the channel when reg_ack rose
  int          cut_late;
  logic [31:0] cut_addresses [$];
  bit          cut_first_seen;
  logic [31:0] cut_first_address;  // first burst after enable is set again
  logic [31:0] cut_last_address;   // last burst before the watch
  logic [31:0] cut_row;            // bursts at this address are counted
  int          cut_row_seen;

  // The address that was already offered when reg_ack rose may still complete its handshake
  always @(posedge clk_core) begin
    if (m_axi_arvalid && m_axi_arready) begin
      if (cut_watch && cut_offered) begin
        cut_offered = 0;
      end else if (cut_watch) begin
        cut_late++;
        cut_addresses.push_back(m_axi_araddr);
      end else begin
        cut_last_address = m_axi_araddr;
      end
      if (m_axi_araddr == cut_row)
        cut_row_seen++;
      if (!cut_first_seen) begin
        cut_first_seen    = 1;
        cut_first_address = m_axi_araddr;
      end
    end
  end

  // A static 2 x 2 screen at lossless, so that only the sweep reads. CONTROL.enable is cleared while the sweep is
  // in sub-block 0 of tile 2, and LINE_STRIDE is rewritten while that pass would still be running. The pass must
  // issue no further burst and make no decision, and the next enable must sweep from tile 0 and find every tile
  // unchanged.
  task automatic enable_cut();
    logic [31:0] decision;
    logic [31:0] cut_point;
    int          packets;
    int          tile;
    int          index;
    longint      start;
    watchdog_ms           = $realtime / 1.0e6 + 0.6;
    fb_base               = 32'h0060_0000;
    base_plane            = 0;
    refine_planes         = 2;
    screen_style          = 3;
    paint_limit           = MAX_TILES;
    sweep_on_start        = 0;
    sweep_lenient         = 0;
    sweep_state           = 0;
    u_memory.latency      = 6;
    u_memory.ar_stall_pct = 0;
    u_memory.r_stall_pct  = 0;
    u_memory.accept_limit = 16;
    u_memory.error_tile   = -1;
    u_memory.ar_hold      = 0;
    u_memory.r_hold       = 0;
    u_receiver.stall_pct  = 0;
    start_screen(2, 64, 256, 1'b0);
    settle(40000, "enable cut screen");
    pace(0, 0);
    core_cycles(2000);
    packets = rx_packets;

    start = core_cycle;
    do
      @(posedge clk_core);
    while (!(m_axi_arvalid && m_axi_arready && m_axi_araddr == burst_address(2, 0, 8)) && core_cycle - start < 4000);
    if (core_cycle - start >= 4000) begin
      fail("enable cut: the sweep never reached tile 2");
      return;
    end

    // clear enable and watch the address channel from the acknowledge on
    cut_late = 0;
    cut_addresses.delete();
    fork
      reg_write_word(REG_CONTROL, 32'h0);
      begin
        wait (reg_ack);
        cut_offered = m_axi_arvalid;
        cut_watch   = 1;
      end
    join

    // Tile 1's pass was issued whole before the write, so its decision is let through before the clear
    core_cycles(120);
    reg_write_word(REG_PERF_DECISION, 32'h0);
    reg_write_word(REG_LINE_STRIDE, 32'd512);
    core_cycles(600);
    reg_read_word(REG_PERF_DECISION, decision);
    cut_watch = 0;
    cut_point = cut_last_address;
    if (!burst_place(cut_point, tile, index) || tile != 2 || index >= pass_bursts(2) - 1)
      fail($sformatf("enable cut: last burst before the acknowledge at 0x%08h, not inside the pass of tile 2",
                     cut_point));
    if (decision[7:0] != 0)
      fail($sformatf("enable cut: PERF_DECISION %0d after the cut, so the cut pass decided", decision[7:0]));
    if (cut_late != 0)
      fail($sformatf("enable cut: %0d detect bursts after reg_ack of CONTROL = 0, from 0x%08h to 0x%08h", cut_late,
                     cut_addresses[0], cut_addresses[cut_late - 1]));

    // the sweep starts again from tile 0 and finds every tile as it was
    reg_write_word(REG_LINE_STRIDE, stride_bytes);
    sweep_arm(num_tiles());
    cut_first_seen = 0;
    reg_write_word(REG_CONTROL, 32'h1);
    start = core_cycle;
    while (sweep_state < 3 && core_cycle - start < 3000)
      core_cycles(100);
    core_cycles(1500);
    if (!cut_first_seen || cut_first_address != burst_address(0, 0, 0))
      fail($sformatf("enable cut: first burst after enable at 0x%08h, not tile 0 at 0x%08h", cut_first_address,
                     burst_address(0, 0, 0)));
    if (sweep_state == 4)
      fail($sformatf("enable cut: beat at 0x%08h inside the next sweep of a static screen", sweep_foreign));
    else if (sweep_state != 3)
      fail($sformatf("enable cut: %0d of %0d beats of the next sweep seen in order", sweep_expect, sweep_addrs.size()));
    reg_read_word(REG_PERF_DECISION, decision);
    if (decision[7:0] == 0)
      fail("enable cut: no decision in the sweep after enable is set again");
    if (rx_packets != packets)
      fail($sformatf("enable cut: %0d packets of an unchanged screen after the cut", rx_packets - packets));
    $display("%t: enable cut after 0x%08h: %0d bursts after reg_ack, next sweep from 0x%08h, decision time %0d",
             $realtime, cut_point, cut_late, cut_first_address, decision[7:0]);
  endtask

  // ENABLE CLEARED INSIDE AN ENCODE PASS
  // A 2 x 2 screen of noise at base plane 0. Once the base pass of tile 0 has issued row 4 of sub-block 0, CONTROL.enable
  // is cleared, and LINE_STRIDE is written to 512 as soon as that write is acknowledged. The pass runs to its end, so
  // from the acknowledge on the pass of tile 0 must issue the rest of its rows as laid out when it started, each
  // once and in order, and any later pass that had started must issue all of its rows in the same way. With the
  // stride set back and enable set again, every tile must become lossless.
  task automatic encode_cut();
    int     tile;
    int     index;
    int     next [4];
    longint start;
    watchdog_ms           = $realtime / 1.0e6 + 1.0;
    fb_base               = 32'h0068_0000;
    base_plane            = 0;
    refine_planes         = 2;
    screen_style          = 2;
    paint_limit           = MAX_TILES;
    sweep_on_start        = 0;
    u_memory.latency      = 6;
    u_memory.ar_stall_pct = 0;
    u_memory.r_stall_pct  = 0;
    u_memory.accept_limit = 16;
    u_memory.error_tile   = -1;
    u_memory.ar_hold      = 0;
    u_memory.r_hold       = 0;
    u_receiver.stall_pct  = 0;
    cut_row      = fb_base + 4 * 256;
    cut_row_seen = 0;
    start_screen(2, 64, 256, 1'b0);

    // Both the sweep and the base pass of tile 0, which the initialization sweep has made pending, read row 4 of
    // sub-block 0, in either order
    start = core_cycle;
    while (cut_row_seen < 2 && core_cycle - start < 20000)
      @(posedge clk_core);
    if (cut_row_seen < 2) begin
      fail("encode cut: no pass of tile 0 reached row 4 of sub-block 0");
      return;
    end

    cut_late = 0;
    cut_addresses.delete();
    fork
      reg_write_word(REG_CONTROL, 32'h0);
      begin
        wait (reg_ack);
        cut_offered = m_axi_arvalid;
        cut_watch   = 1;
      end
    join
    reg_write_word(REG_LINE_STRIDE, 32'd512);
    core_cycles(3000);
    cut_watch = 0;

    next = '{-1, 0, 0, 0};
    foreach (cut_addresses[n]) begin
      if (!burst_place(cut_addresses[n], tile, index)) begin
        fail($sformatf("encode cut: burst at 0x%08h after the clear is no row of the display as laid out",
                       cut_addresses[n]));
        break;
      end
      if (tile == 0 && next[0] < 0 && index > 4)
        next[0] = index;
      if (index != next[tile]) begin
        fail($sformatf("encode cut: burst at 0x%08h after the clear is row %0d of tile %0d, expected row %0d",
                       cut_addresses[n], index, tile, next[tile]));
        break;
      end
      next[tile]++;
    end
    if (next[0] != pass_bursts(0))
      fail($sformatf("encode cut: the pass of tile 0 ended at row %0d of %0d after the clear", next[0],
                     pass_bursts(0)));
    for (int t = 1; t < 4; t++)
      if (next[t] != 0 && next[t] != pass_bursts(t))
        fail($sformatf("encode cut: the pass of tile %0d issued %0d of %0d rows after the clear", t, next[t],
                       pass_bursts(t)));
    $display("%t: encode cut: %0d bursts after reg_ack of CONTROL = 0, up to row %0d of tile 0 and rows %0d, %0d and %0d of tiles 1 to 3",
             $realtime, cut_addresses.size(), next[0], next[1], next[2], next[3]);

    reg_write_word(REG_LINE_STRIDE, stride_bytes);
    reg_write_word(REG_CONTROL, 32'h1);
    settle(200000, "after the encode cut");
  endtask
