`timescale 1ns/1ps

module pxe_tb;
  import pxe_tb_pkg::*;

  real   watchdog_ms = 20.0;
  string test_name;

  // CLOCKS AND RESETS
  real core_period = 8.474;
  real net_period  = 8.0;
  real reg_period  = 20.0;

  logic clk_core   = 1'b0;
  logic clk_net    = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_net_n  = 1'b0;
  logic rst_reg_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(net_period / 2) clk_net = ~clk_net;
  end

  initial begin
    #0.7;
    forever #(reg_period / 2) clk_reg = ~clk_reg;
  end

  // DUT PORTS
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         budget_valid = 1'b0;
  logic [15:0]  budget_bytes = '0;
  logic         stream_valid;
  logic         stream_ready;
  logic [31:0]  stream_data;
  logic         stream_last;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  pxe_encoder dut (.*);

  pxe_axi_slave u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  pxe_stream_rx u_receiver (
    .clk        (clk_net),
    .rst_net_n  (rst_net_n),
    .rst_core_n (rst_core_n),
    .valid      (stream_valid),
    .ready      (stream_ready),
    .data       (stream_data),
    .last       (stream_last)
  );

  // CYCLE COUNT AND PORT CHECKS
  bit checking = 0;
  int core_reset_reg_cycles;
  int reg_reset_cycles;
  bit reg_ack_before;
  bit reg_req_before;

  // Outputs are judged from the first edge after a reset pin falls, since the pin may fall at an edge.
  bit core_reset_seen;

  always @(posedge clk_core) begin
    core_cycle++;
    if (checking && !rst_core_n && core_reset_seen && (m_axi_arvalid || m_axi_rready))
      fail("AXI arvalid or rready high during the core reset");
    core_reset_seen = !rst_core_n;
  end

  // The register reset reaches reg_ack at once, so it must be low from the second edge of that reset. The core
  // reset passes two clk_reg flops first, so reg_ack must be low from the third edge of it.
  always @(posedge clk_reg) begin
    core_reset_reg_cycles = rst_core_n ? 0 : core_reset_reg_cycles + 1;
    reg_reset_cycles      = rst_reg_n ? 0 : reg_reset_cycles + 1;
    if (checking && reg_ack && core_reset_reg_cycles >= 3)
      fail("reg_ack high during the core reset");
    if (checking && reg_ack && reg_reset_cycles >= 2)
      fail("reg_ack high during the register reset");
    if (checking && rst_reg_n) begin
      if (reg_ack && !reg_ack_before && !reg_req && !reg_req_before)
        fail("reg_ack rose with no request");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // PACER
  int pacer_period;
  int pacer_bytes;
  int pacer_count;
  int pulse_queue [$];
  bit pulse_in_reset;

  always @(posedge clk_net) begin
    if (pulse_queue.size() > 0 && (rst_net_n || pulse_in_reset)) begin
      budget_valid <= 1'b1;
      budget_bytes <= 16'(pulse_queue.pop_front());
    end else if (pacer_period > 0 && rst_net_n && pacer_count + 1 >= pacer_period) begin
      pacer_count = 0;
      budget_valid <= 1'b1;
      budget_bytes <= 16'(pacer_bytes);
    end else begin
      pacer_count  = pacer_count + 1;
      budget_valid <= 1'b0;
    end
  end

  task automatic pace(int period, int bytes);
    pacer_period = period;
    pacer_bytes  = bytes;
  endtask

  // REGISTER PORT
  // One process drives the port, so that the four-phase sequence exists once. A register reset ends the
  // access as the master's own reset would.
  bit          port_busy;
  bit          port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;
  bit          port_done;
  int          port_wait;
  bit          port_at_once;       // raise reg_req in the cycle of the call, which comes just after an edge
  bit          port_swap;          // on dropping reg_req, put a write of swap_data to swap_address on the pins
  logic [7:0]  swap_address;
  logic [31:0] swap_data;

  initial forever begin
    wait (port_busy);
    port_done  = 0;
    port_rdata = '0;
    if (!port_at_once)
      @(posedge clk_reg);
    port_at_once = 0;
    if (port_write && port_address == REG_CONTROL && port_wdata[1])
      rx_restart("refresh requested");
    reg_req   <= 1'b1;
    reg_write <= port_write;
    reg_addr  <= port_address;
    reg_wdata <= port_wdata;
    port_wait = 0;
    do begin
      @(posedge clk_reg);
      port_wait++;
    end while (!reg_ack && rst_reg_n && port_wait <= 5000);
    reg_req <= 1'b0;
    if (port_swap && rst_reg_n && reg_ack) begin
      reg_write <= 1'b1;
      reg_addr  <= swap_address;
      reg_wdata <= swap_data;
    end
    if (rst_reg_n && reg_ack) begin
      port_rdata = reg_rdata;
      port_wait  = 0;
      do begin
        @(posedge clk_reg);
        port_wait++;
      end while (reg_ack && rst_reg_n && port_wait <= 5000);
      if (rst_reg_n && reg_ack)
        fail($sformatf("reg_ack stays high for register 0x%02h", port_address));
      port_done = rst_reg_n;
    end else if (rst_reg_n) begin
      fail($sformatf("no reg_ack for register 0x%02h", port_address));
    end
    port_busy = 0;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    port_write   = write;
    port_address = address;
    port_wdata   = wdata;
    port_busy    = 1;
    wait (!port_busy);
    rdata = port_rdata;
    done  = port_done;
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                     expected, mask));
  endtask

  // SEQUENCING HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reset_all();
    epoch_swept              = 0;
    checking                 = 0;
    u_memory.checking        = 0;
    u_receiver.checking      = 0;
    rst_core_n = 1'b0;
    rst_net_n  = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(posedge clk_reg);
    epoch++;
    rx_length = 0;
    checking            = 1;
    u_memory.checking   = 1;
    u_receiver.checking = 1;
    @(posedge clk_net);
    rst_net_n = 1'b1;
    @(posedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFE, 32'h4);
    reg_expect(REG_FRAME_BASE, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_LINE_STRIDE, 32'hFFFF_FFFF, RESET_STRIDE);
    reg_expect(REG_WIDTH_TILES, 32'hFFFF_FFFF, RESET_WIDTH);
    reg_expect(REG_HEIGHT_LINES, 32'hFFFF_FFFF, RESET_HEIGHT);
    reg_expect(REG_CODING, 32'hFFFF_FFFF, 32'h16);
    reg_expect(REG_WATERMARKS, 32'hFFFF_FFFF, 32'h0400_0100);
    reg_expect(REG_CLASS, 32'hFFFF_FFFF, 32'h0010_0008);
    reg_expect(REG_CREDIT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_BUDGET_SKIPPED, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_PERF_PLANES, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_PERF_CYCLES, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_PERF_DECISION, 32'hFFFF_FFFF, 32'h0);
    reg_expect(8'h0F, 32'hFFFF_FFFF, 32'h0);
    reg_expect(8'hFF, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Each read-write field takes ones and zeros, writes to read-only registers are ignored, and no upper
  // address bit aliases a register.
  task automatic register_walk();
    logic [7:0]  addresses [7] = '{REG_FRAME_BASE, REG_LINE_STRIDE, REG_WIDTH_TILES, REG_HEIGHT_LINES,
                                   REG_CODING, REG_WATERMARKS, REG_CLASS};
    logic [31:0] masks [7]     = '{32'hFFFF_FFC0, 32'h0000_FFC0, WIDTH_MASK, 32'h0000_07F0,
                                   32'h0000_003F, 32'hFFFF_FFFF, 32'h03FF_001F};
    logic [31:0] patterns [3]  = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    foreach (patterns[p]) begin
      foreach (addresses[n])
        reg_write_word(addresses[n], patterns[p]);
      foreach (addresses[n])
        reg_expect(addresses[n], 32'hFFFF_FFFF, patterns[p] & masks[n]);
    end
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    reg_write_word(REG_CREDIT, 32'hFFFF_FFFF);
    reg_write_word(REG_BUDGET_SKIPPED, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_CREDIT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_BUDGET_SKIPPED, 32'hFFFF_FFFF, 32'h0);

    reg_write_word(REG_WIDTH_TILES, 32'd5);
    for (int n = 4; n < 8; n++) begin
      reg_expect(8'(1 << n) | REG_ID, 32'hFFFF_FFFF, 32'h0);
      reg_write_word(8'(1 << n) | REG_WIDTH_TILES, 32'd9);
    end
    reg_expect(REG_WIDTH_TILES, 32'hFFFF_FFFF, 32'd5);
    reg_write_word(REG_CLASS, 32'h0010_0008);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("STATUS.init_busy never clears");
        return;
      end
    end while (status[0]);
  endtask

  int low_watermark  = 256;
  int high_watermark = 1024;

  task automatic configure(bit enable);
    reg_write_word(REG_FRAME_BASE, fb_base);
    reg_write_word(REG_LINE_STRIDE, stride_bytes);
    reg_write_word(REG_WIDTH_TILES, width_tiles);
    reg_write_word(REG_HEIGHT_LINES, height_lines);
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    reg_write_word(REG_WATERMARKS, (high_watermark << 16) | low_watermark);
    reg_expect(REG_FRAME_BASE, 32'hFFFF_FFFF, fb_base);
    reg_expect(REG_LINE_STRIDE, 32'hFFFF_FFFF, stride_bytes & 32'hFFC0);
    reg_expect(REG_WIDTH_TILES, 32'hFFFF_FFFF, width_tiles);
    reg_expect(REG_HEIGHT_LINES, 32'hFFFF_FFFF, height_lines & 32'h7F0);
    reg_expect(REG_CODING, 32'hFFFF_FFFF, (refine_planes << 4) | base_plane);
    wait_init();
    if (enable)
      reg_write_word(REG_CONTROL, 32'h1);
  endtask

  bit sweep_on_start;
  int sweep_tiles;                 // tiles of the sweep checked from the start, 0 for one whole sweep

  // Paints a new screen of the given size and brings the block up on it.
  task automatic start_screen(int width, int height, int stride, bit first);
    width_tiles  = width;
    height_lines = height;
    stride_bytes = stride;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    rx_clear();
    reset_all();
    if (sweep_on_start)
      sweep_arm(sweep_tiles);
    if (first) begin
      check_reset_values();
      register_walk();
    end
    configure(1'b1);
  endtask

  // Stops detection and picks and waits until every pass has sent its packet, so the bench can change
  // tiles that nothing is reading.
  task automatic pause();
    reg_write_word(REG_CONTROL, 32'h0);
    core_cycles(2500);
  endtask

  task automatic resume();
    reg_write_word(REG_CONTROL, 32'h1);
  endtask

  task automatic change_random_tiles(int count);
    repeat (count)
      touch_tile($urandom_range(num_tiles() - 1, 0), $urandom_range(2, 0));
  endtask

  // Runs with random changes, one every `every` core cycles.
  task automatic traffic(int cycles, int every);
    for (int n = 0; n < cycles; n += every) begin
      core_cycles(every);
      change_random_tiles(1);
    end
  endtask

  // Waits with a generous budget until every tile is rebuilt at lossless and equals the frame buffer.
  task automatic settle(int max_cycles, string what);
    longint start;
    start = core_cycle;
    pace(200, 16'hFFFF);
    while (unverified_tiles() != 0 && core_cycle - start < max_cycles)
      core_cycles(500);
    if (unverified_tiles() != 0) begin
      int shown;
      shown = 0;
      for (int tile = 0; tile < num_tiles() && shown < 5; tile++)
        if (!rx_verified[tile]) begin
          fail($sformatf("%s: tile %0d not lossless after %0d cycles (base %0d, next plane %0d, CRC 0x%08h, screen 0x%08h)",
                         what, tile, max_cycles, rx_have_base[tile], rx_next[tile], rx_crc[tile], tile_crc(tile)));
          shown++;
        end
    end else begin
      $display("%t: %s: all %0d tiles lossless after %0d cycles", $realtime, what, num_tiles(), core_cycle - start);
    end
  endtask

  function automatic int tiles_with_base();
    int count;
    count = 0;
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_have_base[tile])
        count++;
    return count;
  endfunction

  task automatic wait_bases(int max_cycles, string what);
    longint start;
    start = core_cycle;
    while (tiles_with_base() < num_tiles() && core_cycle - start < max_cycles)
      core_cycles(500);
    if (tiles_with_base() < num_tiles())
      fail($sformatf("%s: %0d of %0d tiles sent at base after %0d cycles", what, tiles_with_base(), num_tiles(),
                     max_cycles));
  endtask

  task automatic check_base_crcs(string what);
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_have_base[tile] && rx_crc[tile] != tile_crc(tile)) begin
        fail($sformatf("%s: tile %0d base CRC 0x%08h, frame buffer 0x%08h", what, tile, rx_crc[tile],
                       tile_crc(tile)));
        return;
      end
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] planes;
    logic [31:0] cycles;
    watchdog_ms = 4.5;
    start_screen(8, 128, 1280, 1'b1);
    pace(600, 3000);
    traffic(60000, 1500);
    settle(400000, "workload");
    reg_read_word(REG_PERF_PLANES, planes);
    reg_read_word(REG_PERF_CYCLES, cycles);
    if (planes == 0)
      fail("PERF_PLANES is zero after the workload");
    else
      $display("FIGURE plane_cycles %0.2f", real'(cycles) / real'(planes));
    $display("PERF_PLANES %0d, PERF_PLANE_CYCLES %0d", planes, cycles);
  endtask

  // Bases at the top plane only and no budget, so a static screen leaves detection alone on the port.
  task automatic quiet_screen(int width, int height);
    base_plane = 10;
    start_screen(width, height, width * 128, 1'b0);
    wait_bases(200000, "static screen");
    check_base_crcs("static screen");
`ifdef PXE_REV_A1
    text_to_lossless(200000, "static screen");
`endif
    core_cycles(3000);
  endtask

  task automatic test_sweep();
    int     pixels;
    longint start;
    watchdog_ms = 1.0;
    quiet_screen(8, 128);
    sweep_arm();
    start = core_cycle;
    while (sweep_state < 3 && core_cycle - start < 40000)
      core_cycles(100);
    if (sweep_state == 4)
      fail($sformatf("beat at 0x%08h inside a sweep of a static screen", sweep_foreign));
    else if (sweep_state != 3)
      fail("no whole detect sweep seen");
    else begin
      pixels = 4 * sweep_addrs.size();
      $display("FIGURE detect_pixels_per_cycle %0.3f", real'(pixels) / real'(sweep_last - sweep_first + 1));
      $display("sweep of %0d pixels from cycle %0d to %0d", pixels, sweep_first, sweep_last);
    end
`ifdef PXE_REV_A1
    if (rx_refine_picture != 0 || rx_base_count != num_tiles())
      fail($sformatf("static screen sent %0d bases and %0d picture refinements", rx_base_count, rx_refine_picture));
`else
    if (rx_refine_count != 0 || rx_base_count != num_tiles())
      fail($sformatf("static screen sent %0d bases and %0d refinements", rx_base_count, rx_refine_count));
`endif
`ifdef PXE_REV_B0
    rate_figures();
    one_bank_rate();
`endif
`ifdef PXE_REV_C0
    idle_change();
`endif
    enable_cut();
    encode_cut();
  endtask

  task automatic test_decision();
    logic [31:0] worst;
    logic [31:0] value;
    int          tiles [3] = '{5, 10, 3};
    watchdog_ms = 1.0;
    quiet_screen(4, 128);
`ifdef PXE_REV_B0
    // B0's sweep of this small screen decides a tile every few hundred cycles, so it is held around the clear
    reg_write_word(REG_CONTROL, 32'h5);
    core_cycles(600);
`endif
    reg_write_word(REG_PERF_DECISION, 32'h0);
    reg_expect(REG_PERF_DECISION, 32'hFF, 32'h0);
`ifdef PXE_REV_B0
    reg_write_word(REG_CONTROL, 32'h1);
`endif
    worst = 0;
    foreach (tiles[n]) begin
      int     bases;
      longint start;
      bases = rx_bases[tiles[n]];
      touch_tile(tiles[n], n % 3);
      start = core_cycle;
      while (rx_bases[tiles[n]] == bases && core_cycle - start < 20000)
        core_cycles(100);
      if (rx_bases[tiles[n]] == bases)
        fail($sformatf("changed tile %0d never sent", tiles[n]));
      else if (rx_crc[tiles[n]] != tile_crc(tiles[n]))
        fail($sformatf("changed tile %0d sent with CRC 0x%08h", tiles[n], rx_crc[tiles[n]]));
      reg_read_word(REG_PERF_DECISION, value);
      if (value[7:0] > worst)
        worst = value[7:0];
    end
    if (worst == 0)
      fail("PERF_DECISION stays zero after three changed tiles");
    else
      $display("FIGURE decision_cycles %0d", worst);
`ifdef PXE_REV_A1
    rank_text_refinements_paused();
`else
    rank_text_refinements();
`endif
`ifdef PXE_REV_C0
    geometry_grow();
    clamped_static();
`endif
  endtask

  // Returns the text tile that ranks first for refinement, or -1. No budget event comes in the run, so
  // every stamp equals the interval count and the rank is the lower plane, then the lower tile.
  function automatic int best_text_tile();
    int best;
    best = -1;
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_have_base[tile] && rx_text[tile] && rx_next[tile] != 4'hF && rx_crc[tile] == tile_crc(tile)
          && (best < 0 || rx_next[tile] < rx_next[best]))
        best = tile;
    return best;
  endfunction

  // Refinements are held back with both watermarks at 1 and the credit at 0, and released for text
  // alone a few at a time. The first pick of each release must be the best text tile.
  task automatic rank_text_refinements();
    int tiles [6] = '{2, 5, 6, 9, 11, 14};
    int count;
    longint start;
    reg_write_word(REG_WATERMARKS, 32'h0001_0001);
    base_plane    = 4;
    refine_planes = 2;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    pause();
    foreach (tiles[n]) begin
      touch_tile(tiles[n], n % 2 == 0 ? 0 : 2);
      if (tile_is_text(tiles[n], 8, 16) != (n % 2 == 0))
        fail($sformatf("ranking tile %0d painted with the wrong class", tiles[n]));
    end
    count = rx_base_count;
    resume();
    start = core_cycle;
    while (rx_base_count < count + 6 && core_cycle - start < 40000)
      core_cycles(200);
    if (rx_base_count < count + 6)
      fail("ranking tiles not sent at base");

    for (int round = 0; round < 4; round++) begin
      int best;
      core_cycles(1500);
      best = best_text_tile();
      if (best < 0 || rx_next[best] == 4'd9)
        break;
      expect_refine_tile  = best;
      expect_refine_plane = rx_next[best];
      count = rx_refine_count;
      reg_write_word(REG_WATERMARKS, 32'h0001_0000);
      start = core_cycle;
      while (rx_refine_count < count + 2 && core_cycle - start < 20000)
        core_cycles(100);
      reg_write_word(REG_WATERMARKS, 32'h0001_0001);
      if (rx_refine_count == count)
        fail($sformatf("no refinement after the release of round %0d", round));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] id;
    logic [31:0] width;
    bit          id_done;
    bit          done;
    bit          expect_abort;
    int          aborted;
    watchdog_ms = 1.5;
    fb_base = 32'h3FDF_FFC0;
    base_plane    = 4;
    refine_planes = 2;
    u_receiver.stall_pct = 20;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    traffic(12000, 1500);
    while (!(rx_length > 2 && u_memory.queue.size() > 0))
      core_cycles(1);
    aborted = rx_aborted;

    // The reset comes while reg_ack is high for one read, and a second read waits through it.
    fork
      begin
        reg_access(1'b0, REG_ID, '0, id, id_done);
        reg_access(1'b0, REG_WIDTH_TILES, '0, width, done);
      end
      begin
        wait (reg_ack);
        $display("%t: core reset with %0d words of a packet out, %0d bursts owed and reg_ack high", $realtime,
                 rx_length, u_memory.queue.size());
        rst_core_n = 1'b0;
        epoch++;
        repeat (10) @(posedge clk_net);
        expect_abort = rx_length > 0 || rx_aborted > aborted;
        core_cycles(60);
        @(posedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    if (!id_done || id != ID_VALUE)
      fail($sformatf("ID read cut by the core reset gave 0x%08h", id));
    if (!done || width != RESET_WIDTH)
      fail($sformatf("WIDTH_TILES read across the core reset gave 0x%08h, not its reset value", width));
    configure(1'b1);
    traffic(6000, 1500);
    settle(100000, "after the core reset");
    if (expect_abort && rx_aborted == aborted)
      fail("no aborted close after a core reset cut a packet");
    core_resets_under_stall();
    core_resets_swept();
    core_resets_at_ack();
`ifdef PXE_REV_C0
    scan_enable_banks();
`endif
  endtask

  task automatic test_reset_net();
    int bases [MAX_TILES];
    watchdog_ms = 2.0;
    fb_base = 32'h0AE0_1FC0;
    base_plane    = 4;
    refine_planes = 2;
    u_receiver.stall_pct = 20;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    traffic(12000, 1500);
    while (!(rx_length > 2 && u_memory.queue.size() > 0))
      core_cycles(1);
    $display("%t: net reset with %0d words of a packet out", $realtime, rx_length);
    for (int tile = 0; tile < num_tiles(); tile++)
      bases[tile] = rx_bases[tile];
    @(posedge clk_net);
    rst_net_n = 1'b0;
    rx_restart("net reset");
    repeat (20) @(posedge clk_net);
    pulse_queue.push_back(300);
    rst_net_n = 1'b1;
    traffic(6000, 1500);
    settle(100000, "after the net reset");
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_bases[tile] == bases[tile])
        fail($sformatf("tile %0d not resent at base after the net reset", tile));
    check_refreshed("net reset");
    refresh_during_base();
    net_resets_swept();
`ifdef PXE_REV_C0
    static_refresh();
`endif
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    bit          done;
    watchdog_ms = 1.5;
    base_plane    = 4;
    refine_planes = 2;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    traffic(9000, 1500);

    // reset two cycles into a write, before the core can answer
    fork
      reg_access(1'b1, REG_CONTROL, 32'h1, data, done);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        rst_reg_n = 1'b0;
      end
    join
    $display("%t: register reset inside a write (completed %0d)", $realtime, done);
    repeat (10) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    reg_read_word(REG_WIDTH_TILES, data);
    if (data != width_tiles)
      fail($sformatf("WIDTH_TILES reads %0d after the register reset", data));
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1);

    // reset while reg_ack is high, then a read raised in the first cycle out of reset
    fork
      reg_access(1'b0, REG_ID, '0, data, done);
      begin
        wait (reg_ack);
        rst_reg_n = 1'b0;
      end
    join
    repeat (3) @(posedge clk_reg);
    #3 rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    port_at_once = 1;
    reg_read_word(REG_WIDTH_TILES, data);
    if (data != width_tiles)
      fail($sformatf("WIDTH_TILES read in the first cycle after the register reset gave %0d", data));

`ifdef PXE_REV_B0
    reset_reg_fast_clock(4.0);
    reset_reg_fast_clock(1.5);
`endif

    traffic(6000, 1500);
    settle(100000, "after the register reset");
    if (rx_aborted != 0)
      fail("a register reset cut a packet");
    reg_resets_swept();
`ifdef PXE_REV_D0
    edges();
`endif
  endtask

`ifdef PXE_REV_B0
  // With clk_reg faster than clk_core the register side leaves a short reset while the core still serves
  // or acknowledges the cut read, so a read raised at once can meet that acknowledge. The reset moves one
  // cycle later on each try, up to the cycle in which reg_ack is high.
  task automatic reset_reg_fast_clock(real period);
    logic [31:0] data;
    bit          done;
    bit          at_acknowledge;
    int          tries;
    int          stale;
    real         specified_period;
    specified_period = reg_period;
    reg_period       = period;
    repeat (4) @(posedge clk_reg);

    at_acknowledge = 0;
    tries          = 0;
    stale          = 0;
    for (int delay = 1; !at_acknowledge && delay < 200; delay++) begin
      fork
        reg_access(1'b0, REG_ID, '0, data, done);
        begin
          for (int cycle = 0; cycle < delay && !reg_ack; cycle++)
            @(posedge clk_reg);
          at_acknowledge = reg_ack;
          rst_reg_n = 1'b0;
          @(posedge clk_reg);
          #(period / 4) rst_reg_n = 1'b1;
        end
      join
      repeat (2) @(posedge clk_reg);
      port_at_once = 1;
      reg_read_word(REG_WIDTH_TILES, data);
      tries++;
      if (data != width_tiles)
        stale++;
    end
    $display("%t: %0d register resets with clk_reg at %0.1f ns, %0d reads at once gave stale data", $realtime,
             tries, period, stale);
    if (!at_acknowledge)
      fail($sformatf("no reg_ack within %0d cycles of a read at clk_reg %0.1f ns", tries, period));
    if (stale != 0)
      fail($sformatf("%0d of %0d reads raised at once after a register reset at clk_reg %0.1f ns gave stale data",
                     stale, tries, period));

    reg_period = specified_period;
    repeat (4) @(posedge clk_reg);
  endtask
`endif

  task automatic read_credit(output int credit, output int interval, output int skipped);
    logic [31:0] data;
    reg_read_word(REG_CREDIT, data);
    credit   = data[15:0];
    interval = data[31:16];
    reg_read_word(REG_BUDGET_SKIPPED, data);
    skipped = data[7:0];
  endtask

  task automatic budget_burst(int values [$], int gap, string what);
    int credit;
    int interval;
    int skipped;
    int previous;
    int unused;
    read_credit(unused, previous, unused);
    foreach (values[n]) begin
      pulse_queue.push_back(values[n]);
      repeat (gap) @(posedge clk_net);
    end
    core_cycles(100);
    read_credit(credit, interval, skipped);
    if (credit != values[values.size() - 1])
      fail($sformatf("%s: credit 0x%04h, newest budget 0x%04h", what, credit, values[values.size() - 1]));
    if (interval == previous || interval - previous + skipped > values.size()
        || (interval - previous == 1 && skipped != values.size() - 1))
      fail($sformatf("%s: %0d budgets gave %0d events, last skipped count %0d", what, values.size(),
                     interval - previous, skipped));
  endtask

  task automatic test_budget();
    int credit;
    int interval;
    int skipped;
    int previous;
    int refinements;
    int reading;
    longint start;
    watchdog_ms = 2.5;
    width_tiles  = 4;
    height_lines = 64;
    stride_bytes = 512;
    paint_screen();
    rx_clear();
    reset_all();
    wait_init();
    net_resets_with_toggle();
    starved_status_idle();

    // crossing alone, nothing coded
    budget_burst('{16'h00FF}, 1, "one budget");
    reg_expect(REG_STATUS, 32'h4, 32'h0);
    budget_burst('{16'h1234, 16'h4321}, 0, "two budgets in consecutive cycles");
    budget_burst('{16'h00FF, 16'hFF00}, 3, "two budgets 24 ns apart");
    budget_burst('{16'h0101, 16'h0202, 16'h0303, 16'h0404, 16'h0505}, 0, "five budgets back to back");

    // net reset alone: no event, then a budget in its first cycle
    read_credit(credit, previous, skipped);
    @(posedge clk_net);
    rst_net_n = 1'b0;
    repeat (10) @(posedge clk_net);
    pulse_queue.push_back(16'h0777);
    rst_net_n = 1'b1;
    core_cycles(100);
    read_credit(credit, interval, skipped);
    if (interval != previous || credit != 16'h0505)
      fail($sformatf("net reset alone: interval %0d to %0d, credit 0x%04h", previous, interval, credit));
    budget_burst('{16'h0888}, 1, "budget after the net reset");

    // core reset alone with a budget sent inside it
    @(posedge clk_core);
    rst_core_n = 1'b0;
    epoch++;
    core_cycles(5);
    pulse_queue.push_back(16'h0999);
    core_cycles(20);
    rst_core_n = 1'b1;
    core_cycles(200);
    read_credit(credit, interval, skipped);
    // A budget that reaches the net side during the core reset may wait and be delivered afterwards
    if (!((interval == 0 && credit == 0) || (interval == 1 && credit == 16'h0999)))
      fail($sformatf("core reset alone: interval %0d, credit 0x%04h", interval, credit));
    budget_burst('{16'h0AAA}, 1, "budget after the core reset");

    // budget in the cycle the net reset starts
    pulse_in_reset = 1;
    read_credit(credit, previous, skipped);
    @(posedge clk_net);
    pulse_queue.push_back(16'h0BBB);
    rst_net_n = 1'b0;
    repeat (10) @(posedge clk_net);
    rst_net_n = 1'b1;
    pulse_in_reset = 0;
    core_cycles(100);
    read_credit(credit, interval, skipped);
    if (interval != previous || credit != 16'h0AAA)
      fail($sformatf("budget at the net reset: interval %0d to %0d, credit 0x%04h", previous, interval, credit));

    // 300 budgets wait through a core reset, so the newest is delivered with the count saturated
    @(posedge clk_core);
    rst_core_n = 1'b0;
    epoch++;
    core_cycles(5);
    for (int n = 0; n < 300; n++)
      pulse_queue.push_back(16'h1000 + n);
    repeat (310) @(posedge clk_net);
    rst_core_n = 1'b1;
    core_cycles(200);
    read_credit(credit, interval, skipped);
    if (interval != 1 || credit != 16'h1000 + 299 || skipped != 255)
      fail($sformatf("300 budgets in a core reset: interval %0d, credit 0x%04h, skipped %0d", interval, credit,
                     skipped));

`ifdef PXE_REV_A1
    starved_link_levels();
`else
    // watermarks: bases always, no refinement below the low watermark
    rx_clear();
    reset_all();
    configure(1'b1);
    wait_bases(100000, "watermarks");
    previous = rx_base_count;
    for (int tile = 0; tile < num_tiles(); tile += 2)
      touch_tile(tile, 0);
    reading = beat_tile;
    while (rx_base_count < previous + num_tiles() / 2 && rx_refine_count == 0)
      core_cycles(500);

    // A tile read by detection at the moment of the change takes the class of the mixed content
    for (int tile = 0; tile < num_tiles(); tile += 2)
      if (tile != reading && rx_text[tile] != tile_is_text(tile, 8, 16))
        fail($sformatf("tile %0d sent with class %0d", tile, rx_text[tile]));
    core_cycles(8000);
    pace(300, 200);
    core_cycles(15000);
    if (rx_refine_count != 0)
      fail($sformatf("%0d refinements sent below the low watermark", rx_refine_count));

    // Text goes before picture, so each phase lasts until its first refinement of the class it allows.
    check_refine_text_only = 1;
    pace(300, 700);
    start = core_cycle;
    while ((rx_refine_text == 0 || core_cycle - start < 15000) && core_cycle - start < 40000)
      core_cycles(500);
    if (rx_refine_text == 0)
      fail("no text refinement between the watermarks");
    check_refine_text_only = 0;

    pace(300, 8000);
    start = core_cycle;
    while (rx_refine_picture == 0 && core_cycle - start < 40000)
      core_cycles(500);
    if (rx_refine_picture == 0)
      fail("no picture refinement above the high watermark");

    pace(300, 100);
    core_cycles(3000);
    refinements = rx_refine_count + 2;
    change_random_tiles(4);
    core_cycles(15000);
    if (rx_refine_count > refinements)
      fail($sformatf("%0d refinements started after the credit fell below the low watermark",
                     rx_refine_count - refinements + 2));
    settle(200000, "budget");
`endif
    starved_status_under_traffic();
`ifdef PXE_REV_C0
    test_stamp_clamp();
`endif
  endtask

  task automatic test_axi();
    int          errors_before;
    int          sent_before;
    int          bases;
    logic [31:0] status;
    longint      start;
    watchdog_ms = 3.5;
    fb_base = 32'h07A0_1240;
    u_memory.latency      = 30;
    u_memory.ar_stall_pct = 30;
    u_memory.r_stall_pct  = 20;
    u_receiver.stall_pct  = 40;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 4000);
    traffic(15000, 1500);
    settle(200000, "AXI stalls");

    // error on a detect pass
    reg_expect(REG_STATUS, 32'h2, 32'h0);
    u_memory.error_visits_seen = 0;
    u_memory.error_tile        = 7;
    u_memory.error_visit       = 1;
    touch_tile(7, 2);
    start = core_cycle;
    while (u_memory.errors_sent == 0 && core_cycle - start < 30000)
      core_cycles(100);
    core_cycles(100);
    reg_read_word(REG_STATUS, status);
    if (!status[1])
      fail("STATUS.axi_error not set after an error response");
    reg_write_word(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0);
    settle(100000, "after an error on a detect pass");

    // Errors on six detect passes of an unchanged tile while encode passes run. The data of a failed beat
    // is garbage, so a decision that missed the error would send the tile again at base.
    sent_before = u_memory.errors_sent;
    bases       = rx_bases[2];
    u_memory.error_visits_seen = 0;
    u_memory.error_tile        = 2;
    u_memory.error_reads       = 6;
    start = core_cycle;
    while (u_memory.errors_sent < sent_before + 6 && core_cycle - start < 80000) begin
      int tile;
      core_cycles(800);
      tile = $urandom_range(num_tiles() - 2, 0);
      touch_tile(tile >= 2 ? tile + 1 : tile, $urandom_range(2, 0));
    end
    if (u_memory.errors_sent < sent_before + 6)
      fail($sformatf("%0d of 6 detect passes of tile 2 read", u_memory.errors_sent - sent_before));
    u_memory.error_tile  = -1;
    u_memory.error_reads = 1;
    settle(100000, "after errors on an unchanged tile");
    if (rx_bases[2] != bases)
      fail("unchanged tile 2 sent again at base after errors on its detect passes");

    // error on an encode pass
    errors_before              = rx_error_packets;
    sent_before                = u_memory.errors_sent;
    u_memory.error_visits_seen = 0;
    u_memory.error_tile        = 5;
    u_memory.error_visit       = 2;
    touch_tile(5, 1);
    settle(100000, "after an error on an encode pass");
    if (u_memory.errors_sent != sent_before + 1)
      fail($sformatf("%0d error responses sent, expected 1", u_memory.errors_sent - sent_before));
    if (rx_error_packets == errors_before)
      fail("no packet carried the AXI error of its encode pass");
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    u_memory.error_tile = -1;
    error_in_subblock_2();
    port_limits();
  endtask

  task automatic test_geometry();
    longint start;
    watchdog_ms = 2.0;

    // one tile, sent lossless at once by a base at plane 0
    base_plane = 0;
    start_screen(1, 32, 128, 1'b0);
    pace(200, 16'hFFFF);
    settle(30000, "one tile");
    if (rx_refine_count != 0)
      fail("refinement sent after a lossless base");

    // One tile wide, 1,200 lines at the stride of the full display: every tile row address, the half tile
    // at the bottom, and the sweep's return to tile 0.
    base_plane = 10;
    pace(0, 0);
    fb_base        = 32'h0157_F000;
    sweep_lenient  = 1;
    sweep_on_start = 1;
    sweep_tiles    = 39;
    start_screen(1, 1200, 7680, 1'b0);
    start = core_cycle;
    while (sweep_state < 3 && core_cycle - start < 60000)
      core_cycles(500);
    if (sweep_state != 3)
      fail($sformatf("1 x 38 tiles: %0d of %0d beats of a sweep and its return to tile 0 seen in order",
                     sweep_expect, sweep_addrs.size()));
    wait_bases(40000, "1 x 38 tiles");
    check_base_crcs("1 x 38 tiles");

    // The full display of 60 x 38 tiles. Its first two tile rows are swept in order while bases go out
    // in tile order, which crosses the row at tile 60. The whole sweep would take 4.9 ms and reads tiles
    // 62 to 2,279 no differently.
    fb_base     = 32'h2A40_0000;
    paint_limit = 128;
    sweep_tiles = 62;
    start_screen(60, 1200, 7680, 1'b0);
    start = core_cycle;
    while ((sweep_state < 3 || tiles_with_base() < 62) && core_cycle - start < 100000)
      core_cycles(500);
    if (sweep_state != 3)
      fail($sformatf("60 x 38 tiles: %0d of %0d sweep beats seen in order", sweep_expect, sweep_addrs.size()));
    if (tiles_with_base() < 62)
      fail($sformatf("60 x 38 tiles: %0d bases sent", tiles_with_base()));
    check_base_crcs("60 x 38 tiles");
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_have_base[tile] && tile >= paint_limit)
        fail($sformatf("60 x 38 tiles: base of tile %0d sent before tiles of lower index", tile));
    bank_merge();
`ifdef PXE_REV_B0
    refill_ranking();
`endif
  endtask

  // BANK MERGE
  // Releases text refinements for a moment and checks that the first one goes to the given tile.
  task automatic release_text(int tile, string what);
    int     count;
    longint start;
    expect_refine_tile  = tile;
    expect_refine_plane = rx_next[tile];
    count = rx_refine_count;
    reg_write_word(REG_WATERMARKS, 32'h0001_0000);
    core_cycles(300);
    reg_write_word(REG_WATERMARKS, 32'h0001_0001);
    start = core_cycle;
    while (rx_refine_count == count && core_cycle - start < 8000)
      core_cycles(100);
    expect_refine_tile = -1;
    if (rx_refine_count != count + 1)
      fail($sformatf("%s: %0d text refinements after one release", what, rx_refine_count - count));
    core_cycles(2000);
  endtask

  // The candidates take their ages as the scan reads them, so the bench waits two sweeps after the last budget
  task automatic send_budgets(int count);
    repeat (count) begin
      pulse_queue.push_back(0);
      repeat (40) @(posedge clk_net);
    end
    core_cycles(1200);
  endtask

  // A screen of 1,025 tiles reaches bank 2 with its last tile, whose base goes out only when the merge takes it
  // from bank 2 after banks 0 and 1 have run out of pending tiles. The memory takes at most four bursts at a time
  // during the bases, so encode bursts wait behind fewer detect bursts and a base leaves once a merge, about every
  // 530 cycles instead of 1,088.
  //
  // Five text tiles lie in banks 0, 1 and 2 among flat picture tiles. In A0 the watermarks hold them back until
  // the bases are done. Budgets of zero bytes then age them so that the first text pick of each release is
  // decided between banks: by the lower bank on equal keys, and by a later bank whose tile is older by one
  // interval in the low bits of the age and then across a multiple of 64.
  task automatic bank_merge();
`ifdef PXE_REV_A1
    int text_tiles [2] = '{3, 1023};
`else
    int text_tiles [5] = '{200, 300, 600, 700, 1024};
`endif
    int credit;
    int interval;
    int skipped;
    watchdog_ms    = $realtime / 1.0e6 + 7.5;
    fb_base        = 32'h0440_0C00;
    base_plane     = 10;
    refine_planes  = 1;
    screen_style   = 3;
    paint_limit    = MAX_TILES;
    sweep_on_start = 0;
    sweep_lenient  = 0;
    pace(0, 0);
    u_memory.accept_limit = 4;
    start_screen(41, 800, 5248, 1'b0);
    reg_write_word(REG_WATERMARKS, 32'h0001_0001);
`ifdef PXE_REV_A1
    bank_merge_text_a1();
`else
    foreach (text_tiles[n])
      paint_text(text_tiles[n]);
    wait_bases(700000, "bank merge");
`endif
    u_memory.accept_limit = 16;
    check_base_crcs("bank merge");
`ifdef PXE_REV_B0
    // B0 sends bases ahead of the detect sweep, so a painted tile's base may still carry the initialization's class.
    // Its text class is checked by the first text pick instead.
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_text[tile] && !(tile inside {text_tiles}))
        fail($sformatf("bank merge: tile %0d sent with class %0d", tile, rx_text[tile]));
`else
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_text[tile] != (tile inside {text_tiles}))
        fail($sformatf("bank merge: tile %0d sent with class %0d", tile, rx_text[tile]));
`endif
`ifndef PXE_REV_A1
    if (rx_refine_count != 0)
      fail($sformatf("bank merge: %0d refinements below the low watermark", rx_refine_count));

    // Every stamp is 0, so the interval is the age of every tile
    send_budgets(1);
    release_text(200, "equal keys in banks 0, 1 and 2");
    release_text(300, "equal keys after the first pick");
    release_text(600, "bank 1 older by one interval");
    send_budgets(63);
    read_credit(credit, interval, skipped);
    if (interval != 64)
      fail($sformatf("bank merge: interval count %0d after 64 budgets", interval));
    release_text(700, "bank 1 older across 64 intervals");
    $display("%t: bank merge: bases of all %0d tiles and four ranked text picks", $realtime, num_tiles());
`endif
  endtask

  task automatic paint_text(int tile);
    repeat (5)
      if (!tile_is_text(tile, 8, 16))
        change_tile(tile, 0);
    if (!tile_is_text(tile, 8, 16))
      fail($sformatf("bank merge: tile %0d not painted as text", tile));
    rx_verified[tile] = 0;
  endtask

  // A1 refines text at any credit once a pick finds the base slot empty, which happens whenever a base takes only
  // one merge. Tile 1023 in bank 1 is text from the start. Tiles 3 and 4 go out first at interval 1 as flat
  // picture tiles and are then changed, tile 3 to text, while picks pause and the sweep starts again at tile 0.
  // Younger than every tile not yet sent, they are sent again after tile 1024. The last bases take the memory's
  // full depth, so each takes two merges and finds the base slot filled, and the first text pick comes after
  // them. It is decided between tile 3 in bank 0 and tile 1023 in bank 1 on equal keys.
  task automatic bank_merge_text_a1();
    longint start;
    pulse_queue.push_back(0);
    paint_text(1023);
    start = core_cycle;
    while (rx_bases[4] == 0 && core_cycle - start < 20000)
      core_cycles(100);
    pause();
    paint_text(3);
    touch_tile(4, 3);
    resume();
    expect_refine_tile  = 3;
    expect_refine_plane = 9;

    start = core_cycle;
    while (tiles_with_base() < 980 && core_cycle - start < 600000)
      core_cycles(500);
    u_memory.accept_limit = 16;
    while ((tiles_with_base() < num_tiles() || rx_bases[3] < 2 || rx_bases[4] < 2) && core_cycle - start < 700000)
      core_cycles(500);
    if (tiles_with_base() < num_tiles() || rx_bases[3] < 2 || rx_bases[4] < 2)
      fail($sformatf("bank merge: %0d of %0d tiles sent at base, tiles 3 and 4 sent %0d and %0d times",
                     tiles_with_base(), num_tiles(), rx_bases[3], rx_bases[4]));
    while (expect_refine_tile >= 0 && core_cycle - start < 720000)
      core_cycles(100);
    if (expect_refine_tile >= 0 || rx_refine_text == 0)
      fail("bank merge: no text refinement after the bases");
    expect_refine_tile = -1;
    $display("%t: bank merge: bases of all %0d tiles, first text pick tile 3 in bank 0 over tile 1023 in bank 1",
             $realtime, num_tiles());
  endtask

  task automatic test_changes();
    int     bases [MAX_TILES];
    int     tile;
    int     reads;
    longint start;
    watchdog_ms = 2.5;
    fb_base       = 32'h1555_5540;
    refine_planes = 2;
    start_screen(4, 64, 512, 1'b0);
    settle(150000, "first screen");

    // full-screen change
    for (int n = 0; n < num_tiles(); n++) begin
      bases[n] = rx_bases[n];
      touch_tile(n, $urandom_range(2, 0));
    end
    settle(200000, "full-screen change");
    for (int n = 0; n < num_tiles(); n++)
      if (rx_bases[n] != bases[n] + 1)
        fail($sformatf("tile %0d sent at base %0d times after one change", n, rx_bases[n] - bases[n]));

    // second change between detection and the encode pass
    tile     = 6;
    bases[0] = rx_bases[tile];
    reads    = tile_reads[tile];
    touch_tile(tile, 1);
    start = core_cycle;
    while (tile_reads[tile] == reads && core_cycle - start < 20000)
      @(posedge clk_core);
    touch_tile(tile, 0);
    settle(100000, "change after detection");
    if (rx_bases[tile] != bases[0] + 1)
      fail($sformatf("tile %0d sent at base %0d times for two quick changes", tile, rx_bases[tile] - bases[0]));

    // change just after the base, inside its refinements
    tile     = 3;
    bases[0] = rx_bases[tile];
    touch_tile(tile, 2);
    start = core_cycle;
    while (rx_bases[tile] == bases[0] && core_cycle - start < 20000)
      @(posedge clk_net);
    touch_tile(tile, 1);
    settle(100000, "change inside refinements");

    // refresh
    for (int n = 0; n < num_tiles(); n++)
      bases[n] = rx_bases[n];
    reg_write_word(REG_CONTROL, 32'h3);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1);
    settle(200000, "refresh");
    for (int n = 0; n < num_tiles(); n++)
      if (rx_bases[n] == bases[n])
        fail($sformatf("tile %0d not resent after the refresh", n));
    check_refreshed("refresh");

    // Classes at the limits of CLASS. Fifteen colours bring back every stored colour at every pixel
    // position of a beat, and the sixteenth saturates the count.
    check_classes(15, 960, '{15, 16, 14, 15}, '{1, 1, 2, 1});
    check_classes(4, 448, '{4, 5, 3, 4}, '{2, 2, 4, 1});
`ifdef PXE_REV_C0
    class_write();
`endif
  endtask

  // Paints tiles 0 to 3 with the given colour counts and stripe widths while nothing reads them, then
  // checks the class of each base against the bench's classifier.
  task automatic check_classes(int max_colours, int min_edges, int colours [4], int widths [4]);
    int     bases [4];
    longint start;
    pause();
    reg_write_word(REG_CLASS, (min_edges << 16) | max_colours);
    reg_expect(REG_CLASS, 32'hFFFF_FFFF, (min_edges << 16) | max_colours);
    for (int tile = 0; tile < 4; tile++) begin
      bases[tile] = rx_bases[tile];
      paint_stripes(tile, colours[tile], widths[tile]);
      rx_verified[tile] = 0;
    end
    resume();
    start = core_cycle;
    while (core_cycle - start < 30000 && !(rx_bases[0] > bases[0] && rx_bases[1] > bases[1]
                                            && rx_bases[2] > bases[2] && rx_bases[3] > bases[3]))
      core_cycles(200);
    for (int tile = 0; tile < 4; tile++)
      if (rx_bases[tile] == bases[tile])
        fail($sformatf("class tile %0d not sent after its change", tile));
      else if (rx_text[tile] != tile_is_text(tile, max_colours, min_edges))
        fail($sformatf("tile %0d of %0d colours and %0d edges sent with class %0d under CLASS 0x%08h", tile,
                       tile_colours(tile), tile_edges(tile), rx_text[tile], (min_edges << 16) | max_colours));
  endtask

  task automatic test_stream();
    logic [31:0] planes;
    logic [31:0] cycles;
    int          count;
    longint      start;
    watchdog_ms = 1.5;
    fb_base = 32'h3C00_0E00;

    // Flat tiles give bases of 9 words at plane 10. Eight of them fill the end FIFO behind the held-off
    // stream, and the header of the next packet waits with coded bits behind it. A base leaves about
    // every 1,100 cycles, so the stream is held for 14,000.
    base_plane    = 10;
    refine_planes = 2;
    screen_style  = 3;
    u_receiver.stall_pct = 100;
    start_screen(4, 96, 512, 1'b0);
    pace(200, 16'hFFFF);
    core_cycles(14000);
    u_receiver.stall_pct = 0;
    wait_bases(20000, "flat tiles");
    core_cycles(8000);
    if (rx_refine_count == 0)
      fail("no refinement of the flat tiles");

    // A plane held up by the stream counts at most 255 cycles, so each held base adds at least 200 to
    // PERF_PLANE_CYCLES beyond 48 a plane. A base from plane 10 to 0 codes 44 sub-block planes, and the
    // watermarks at their top keep refinements out. Tiles 9 to 11 are lossless afterwards.
    pace(0, 0);
    reg_write_word(REG_WATERMARKS, 32'hFFFF_FFFF);
    base_plane = 0;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    for (int tile = 9; tile < 12; tile++) begin
      pause();
      reg_write_word(REG_PERF_PLANES, 32'h0);
      reg_write_word(REG_PERF_CYCLES, 32'h0);
      reg_expect(REG_PERF_PLANES, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_PERF_CYCLES, 32'hFFFF_FFFF, 32'h0);
      count = rx_bases[tile];
      touch_tile(tile, 2);
      u_receiver.stall_pct = 100;
      resume();
      core_cycles(7000);
      u_receiver.stall_pct = 0;
      start = core_cycle;
      while (rx_bases[tile] == count && core_cycle - start < 20000)
        core_cycles(100);
      core_cycles(300);
      reg_read_word(REG_PERF_PLANES, planes);
      reg_read_word(REG_PERF_CYCLES, cycles);
      if (rx_bases[tile] == count)
        fail($sformatf("noise tile %0d not sent at base", tile));
      else if (planes != 44 || cycles < 48 * 44 + 200)
        fail($sformatf("held base of tile %0d: PERF_PLANES %0d, PERF_PLANE_CYCLES %0d", tile, planes, cycles));
    end

    // Tile 0 is sent at base down to plane 8. Flat bases of tiles 1 to 8 then fill the end FIFO behind
    // the held-off stream, and the refinement of tile 0 from plane 7, which ranks first, starts with 64
    // bits behind its waiting header and a group of 33 bits next. The packer must take that group only
    // after the header has left.
    pause();
    base_plane = 8;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    count = rx_bases[0];
    repeat (50)
      if (paint_coefficients(0))
        break;
    rx_verified[0] = 0;
    resume();
    start = core_cycle;
    while (rx_bases[0] == count && core_cycle - start < 20000)
      core_cycles(100);
    if (rx_bases[0] == count)
      fail("tile 0 not sent at base down to plane 8");

    pause();
    base_plane = 10;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    for (int tile = 1; tile <= 8; tile++)
      touch_tile(tile, 3);
    u_receiver.stall_pct = 100;
    resume();
    core_cycles(12000);
    reg_write_word(REG_WATERMARKS, 32'h0);
    core_cycles(3000);
    u_receiver.stall_pct = 0;
    start = core_cycle;
    while (!rx_verified[0] && core_cycle - start < 30000)
      core_cycles(100);
    if (!rx_verified[0])
      fail($sformatf("tile 0 not rebuilt lossless after its refinements (next plane %0d)", rx_next[0]));

    // A stream that takes about one word in five holds the coder at most of its steps once the end FIFO
    // is full, so some stop in the last rows of a sub-block, where the coder may already have handed its
    // buffer back. Noise bases down to plane 0 must still rebuild with their CRC words.
    pause();
    base_plane = 0;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    reg_write_word(REG_WATERMARKS, 32'hFFFF_FFFF);
    for (int tile = 4; tile < 12; tile++)
      touch_tile(tile, 2);
    u_receiver.stall_pct = 80;
    resume();
    start = core_cycle;
    count = 8;
    while (count > 0 && core_cycle - start < 60000) begin
      core_cycles(500);
      count = 0;
      for (int tile = 4; tile < 12; tile++)
        if (!rx_verified[tile])
          count++;
    end
    u_receiver.stall_pct = 0;
    if (count > 0)
      fail($sformatf("%0d of 8 noise tiles not rebuilt at lossless behind a slow stream", count));
`ifdef PXE_REV_D0
    bank_text_order();
    base_age_order();
`endif
  endtask

  logic [31:0] case_frame [64 * 1200];

  task automatic test_cases();
    int packets;
    watchdog_ms = 1.0;
    $readmemh("tests/cases/geometry.hex", case_geometry);
    $readmemh("tests/cases/frame.hex", case_frame);
    $readmemh("tests/cases/tiles.hex", case_tiles);
    $readmemh("tests/cases/packets.hex", case_words);
    $readmemh("tests/cases/packet_index.hex", case_index);
    packets       = case_geometry[6];
    width_tiles   = case_geometry[2];
    height_lines  = case_geometry[1];
    stride_bytes  = 4 * case_geometry[0];
    base_plane    = case_geometry[4];
    refine_planes = case_geometry[5];
    if (num_tiles() != case_geometry[3] || packets > CASE_PACKETS || case_geometry[7] > CASE_WORDS
        || case_geometry[0] * case_geometry[1] > 64 * 1200) begin
      fail("case geometry does not fit the bench");
      return;
    end
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = '0;
    for (int n = 0; n < case_geometry[0] * case_geometry[1]; n++)
      fb[n] = case_frame[n];

    // the bench's own CRC, classifier and decoder on the model's packets
    for (int tile = 0; tile < num_tiles(); tile++) begin
      if (tile_crc(tile) != case_tiles[4 * tile])
        fail($sformatf("case tile %0d: bench CRC 0x%08h, model 0x%08h", tile, tile_crc(tile), case_tiles[4 * tile]));
      if (tile_is_text(tile, case_geometry[8], case_geometry[9]) != case_tiles[4 * tile + 3][0])
        fail($sformatf("case tile %0d: bench class differs from the model's", tile));
    end
    rx_clear();
    for (int n = 0; n < packets; n++) begin
      rx_length = case_index[2 * n + 1];
      for (int k = 0; k < rx_length; k++)
        rx_words[k] = case_words[case_index[2 * n] + k];
      rx_packet();
    end
    if (unverified_tiles() != 0 || rx_base_count != num_tiles() || rx_refine_count != packets - num_tiles())
      fail($sformatf("model packets rebuild %0d of %0d tiles", num_tiles() - unverified_tiles(), num_tiles()));
    else
      $display("bench decoder rebuilds all %0d case tiles from %0d model packets", num_tiles(), packets);
    rx_packets      = 0;
    rx_base_count   = 0;
    rx_refine_count = 0;
    rx_refine_text  = 0;

    // the design on the same screen, word by word
    rx_clear();
    reset_all();
    compare_cases = 1;
    configure(1'b1);
    pace(200, 16'hFFFF);
    settle(200000, "cases");
    compare_cases = 0;
    for (int n = 0; n < packets; n++)
      if (case_seen[n] != 1)
        fail($sformatf("expected packet %0d (header 0x%08h) sent %0d times", n, case_words[case_index[2 * n]],
                       case_seen[n]));
    $display("%0d of %0d design packets equal the model's", case_matches, rx_packets);
`ifdef PXE_REV_D0
    large_rate_built();
`endif
  endtask

  // REFRESH AND ERROR CASES
  // Waits for the base of a noise tile to be under way on the port, then requests a refresh, once or twice.
  // The pass was claimed before the sweep, so its commit must not leave the tile marked as sent.
  function automatic bit base_under_way(int tile);
    return rx_length >= 3 && rx_words[0][31:28] == 4'hA && rx_words[0][11:0] == tile && !rx_words[0][24];
  endfunction

  task automatic refresh_in_base(int tile, int requests);
    int     bases;
    int     discarded;
    longint start;
    bases     = rx_bases[tile];
    discarded = rx_discarded;
    touch_tile(tile, 2);
    start = core_cycle;
    while (!base_under_way(tile) && core_cycle - start < 20000)
      @(posedge clk_net);
    if (!base_under_way(tile)) begin
      fail($sformatf("base of tile %0d never seen on the port", tile));
      return;
    end
    $display("%t: %0d words of the base of tile %0d out, refresh requested %0d times", $realtime, rx_length, tile,
             requests);
    repeat (requests)
      reg_write_word(REG_CONTROL, 32'h3);
    start = core_cycle;
    while (rx_discard && core_cycle - start < 20000)
      core_cycles(10);
    if (rx_discarded != discarded + 1 || rx_bases[tile] != bases)
      fail($sformatf("base of tile %0d was not under way at the refresh", tile));
    start = core_cycle;
    while (!rx_refreshed[tile] && core_cycle - start < 30000)
      core_cycles(100);
    if (!rx_refreshed[tile])
      fail($sformatf("tile %0d not sent again at base after a refresh during its base pass (%0d refinements dropped)",
                     tile, rx_dropped));
    else
      $display("%t: tile %0d sent again at base, CRC 0x%08h", $realtime, tile, rx_crc[tile]);
  endtask

  task automatic refresh_during_base();
    fb_base       = 32'h0C40_0A00;
    base_plane    = 5;
    refine_planes = 2;
    screen_style  = 2;
    u_receiver.stall_pct = 0;
    start_screen(4, 64, 512, 1'b0);
    settle(100000, "noise screen");

    refresh_in_base(5, 1);
    settle(100000, "refresh during a base pass");
    check_refreshed("refresh during a base pass");

    refresh_in_base(2, 2);
    settle(100000, "two refreshes during a base pass");
    check_refreshed("two refreshes during a base pass");
  endtask

  // A failed beat of sub-block 2 of an encode pass, after sub-block 0 has left on the port. The pass runs to its
  // end, its packet closes with the error flag, and the tile is sent again while the others are still served.
  task automatic error_in_subblock_2();
    int     tile;
    int     bases;
    int     aborted;
    int     sent_before;
    longint start;
    fb_base       = 32'h1F00_0040;
    base_plane    = 6;
    refine_planes = 2;
    screen_style  = 2;
    u_memory.latency      = 6;
    u_memory.ar_stall_pct = 0;
    u_memory.r_stall_pct  = 0;
    u_receiver.stall_pct  = 0;
    start_screen(4, 128, 512, 1'b0);
    wait_bases(40000, "noise screen");

    // Sixteen tiles keep the tile's next detect pass well behind its encode pass, so the second read is the encode
    tile = 9;
    pause();
    bases       = rx_bases[tile];
    aborted     = rx_aborted;
    sent_before = u_memory.errors_sent;
    touch_tile(tile, 2);
    u_memory.error_visits_seen = 0;
    u_memory.error_tile        = tile;
    u_memory.error_subblock    = 2;
    u_memory.error_row         = 12;
    u_memory.error_visit       = 2;
    resume();
    start = core_cycle;
    while (rx_error_tile != tile && core_cycle - start < 30000)
      core_cycles(50);
    u_memory.error_tile = -1;
    if (u_memory.errors_sent != sent_before + 1)
      fail($sformatf("%0d error responses sent, expected 1", u_memory.errors_sent - sent_before));
    if (rx_aborted != aborted)
      fail("the pass with the AXI error ended in an aborted close");
    if (rx_error_tile != tile) begin
      fail($sformatf("no packet of tile %0d closed with the AXI error flag", tile));
      return;
    end
    $display("%t: flagged packet of tile %0d closed after %0d words, error beat sent with %0d words of 0x%08h out",
             $realtime, tile, rx_error_length, u_memory.error_stream_words, u_memory.error_stream_header);
    $display("sub-block 0 code ends in payload word %0d", rx_error_sb0_words);
`ifdef PXE_REV_B0
    // B0 fetches sub-block 2 while sub-block 0 may still be in the coder, so only the packet's start is required
    if (u_memory.error_stream_header[11:0] != tile || u_memory.error_stream_header[31:28] != 4'hA
        || u_memory.error_stream_words < 1)
      fail("the error beat of sub-block 2 came before the packet had started on the port");
`else
    if (u_memory.error_stream_header[11:0] != tile || u_memory.error_stream_header[31:28] != 4'hA
        || rx_error_sb0_words < 0 || u_memory.error_stream_words < 1 + rx_error_sb0_words)
      fail("the error beat of sub-block 2 came before sub-block 0 was coded");
`endif
    reg_expect(REG_STATUS, 32'h2, 32'h2);

    start = core_cycle;
    while (rx_bases[tile] == bases && core_cycle - start < 30000)
      core_cycles(100);
    if (rx_bases[tile] == bases)
      fail($sformatf("tile %0d not sent again after its pass with the AXI error", tile));
    else if (rx_crc[tile] != tile_crc(tile))
      fail($sformatf("tile %0d sent again with CRC 0x%08h, frame buffer 0x%08h", tile, rx_crc[tile], tile_crc(tile)));
    else
      $display("%t: tile %0d sent again at base", $realtime, tile);

    touch_tile(0, 1);
    touch_tile(15, 0);
    touch_tile(tile, 0);
    settle(100000, "after an error in sub-block 2");
  endtask

  // PORT SHARED AT ITS LIMITS
  // The memory takes every burst and holds its data back, so that detect and encode bursts fill the queue of
  // the fetch unit together. One queued burst of each kind then fails, and in a second round the core is reset
  // with the queue still owed.
  function automatic int queued(int kind);
    int count;
    count = 0;
    foreach (u_memory.queue[n])
      if (u_memory.queue[n].kind == kind)
        count++;
    return count;
  endfunction

  // Changes the given tiles while picks pause, restarts the sweep at tile 0 and holds the read data once an
  // encode pass has begun. B0 may keep fewer detect bursts beside an encode pass, so only A0 and A1 are held to
  // all 16 places.
  task automatic fill_queue(int tiles [2], string what);
    longint start;
    pause();
    foreach (tiles[n])
      touch_tile(tiles[n], 2);
    track_start(1);
    resume();
    start = core_cycle;
    while (track_starts == 0 && core_cycle - start < 20000)
      @(posedge clk_core);
    repeat (4)
      @(posedge clk_core);
    u_memory.ar_hold = 1;
    core_cycles(60);
    if (!m_axi_arvalid)
      fail($sformatf("%s: no burst waits at the held address channel", what));
    u_memory.ar_hold = 0;
    u_memory.r_hold  = 1;
    core_cycles(200);
    $display("%t: %s: %0d bursts owed, %0d detect and %0d encode", $realtime, what, u_memory.queue.size(), queued(0),
             queued(1));
`ifndef PXE_REV_B0
    if (u_memory.queue.size() != 16)
      fail($sformatf("%s: %0d bursts outstanding with the read data held", what, u_memory.queue.size()));
`endif
    if (queued(0) == 0 || queued(1) == 0 || queued(-1) != 0)
      fail($sformatf("%s: %0d detect, %0d encode and %0d unmatched bursts queued", what, queued(0), queued(1),
                     queued(-1)));
  endtask

  task automatic port_limits();
    int errors_before;
    int sent_before;
    int detect_bases;
    int detect_tile;
    int encode_tile;
    int aborted;
    bit expect_abort;
    watchdog_ms += 1.5;
    u_memory.latency      = 6;
    u_memory.ar_stall_pct = 0;
    u_memory.r_stall_pct  = 0;
    u_receiver.stall_pct  = 0;
    settle(100000, "before the shared queue");

    // an error in a queued burst of each kind
    fill_queue('{1, 6}, "errors in a shared queue");
    detect_tile = -1;
    encode_tile = -1;
    foreach (u_memory.queue[n]) begin
      int tile;
      int index;
      void'(burst_place(u_memory.queue[n].address, tile, index));
      if (u_memory.queue[n].kind == 0 && detect_tile < 0 && !(tile inside {1, 6})) begin
        detect_tile = tile;
        u_memory.queue[n].error = 1;
      end
      if (u_memory.queue[n].kind == 1 && encode_tile < 0) begin
        encode_tile = tile;
        u_memory.queue[n].error = 1;
      end
    end
    detect_bases  = rx_bases[detect_tile < 0 ? 0 : detect_tile];
    errors_before = rx_error_packets;
    sent_before   = u_memory.errors_sent;
    u_memory.r_hold = 0;
    track_on = 0;
    settle(100000, "after errors in a shared queue");
    if (detect_tile < 0 || encode_tile < 0)
      fail("errors in a shared queue: no detect burst of an unchanged tile or no encode burst queued");
    else begin
      if (u_memory.errors_sent != sent_before + 2)
        fail($sformatf("errors in a shared queue: %0d error responses sent", u_memory.errors_sent - sent_before));
      if (rx_error_packets != errors_before + 1 || rx_error_tile != encode_tile)
        fail($sformatf("errors in a shared queue: %0d flagged packets, the latest of tile %0d, not %0d",
                       rx_error_packets - errors_before, rx_error_tile, encode_tile));
      if (rx_bases[detect_tile] != detect_bases)
        fail($sformatf("errors in a shared queue: unchanged tile %0d sent at base after its failed detect burst",
                       detect_tile));
      $display("%t: errors in a shared queue: detect pass of tile %0d, encode pass of tile %0d", $realtime,
               detect_tile, encode_tile);
    end
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    reg_write_word(REG_STATUS, 32'h2);

    // core reset with the queue owed
    fill_queue('{2, 5}, "core reset with a shared queue");
    aborted = rx_aborted;
    @(posedge clk_core);
    rst_core_n = 1'b0;
    epoch++;
    repeat (10)
      @(posedge clk_net);
    expect_abort = rx_length > 0 || rx_aborted > aborted;
    rx_clear();
    if (u_memory.queue.size() != 0)
      fail("core reset with a shared queue: the memory still owes bursts");
    u_memory.r_hold = 0;
    track_on = 0;
    core_cycles(40);
    @(posedge clk_core);
    rst_core_n = 1'b1;
    configure(1'b1);
    wait_bases(40000, "after a core reset with a shared queue");
    check_base_crcs("after a core reset with a shared queue");
    if (expect_abort && rx_aborted == aborted)
      fail("core reset with a shared queue: no aborted close after a cut packet");
  endtask

  // Budgets that cross one by one, then a net reset alone. The credit, the interval count and
  // STATUS.credit_empty must stay as they were, during the reset and after it.
  int budget_toggles;              // events since the toggle pair was last reset

  task automatic net_reset_after_budgets(int budgets, int bytes, string what);
    int          credit;
    int          interval;
    int          skipped;
    int          held_credit;
    int          held_interval;
    int          previous;
    int          unused;
    logic [31:0] status_before;
    logic [31:0] status;
    read_credit(unused, previous, unused);
    for (int n = 0; n < budgets; n++) begin
      pulse_queue.push_back(bytes + n);
      repeat (40) @(posedge clk_net);
    end
    core_cycles(50);
    read_credit(held_credit, held_interval, skipped);
    if (held_interval != previous + budgets || held_credit != bytes + budgets - 1)
      fail($sformatf("%s: %0d budgets gave interval %0d to %0d and credit 0x%04h", what, budgets, previous,
                     held_interval, held_credit));
    budget_toggles += budgets;
    reg_read_word(REG_STATUS, status_before);
    $display("%t: %s: interval %0d, credit 0x%04h, request toggle %0d, net reset", $realtime, what, held_interval,
             held_credit, budget_toggles % 2);

    @(posedge clk_net);
    rst_net_n = 1'b0;
    read_credit(credit, interval, unused);
    reg_read_word(REG_STATUS, status);
    if (credit != held_credit || interval != held_interval)
      fail($sformatf("%s: in the net reset interval %0d, credit 0x%04h", what, interval, credit));
    if (status[2] != status_before[2])
      fail($sformatf("%s: STATUS.credit_empty %0d in the net reset, %0d before", what, status[2], status_before[2]));
    if (status[3] != status_before[3])
      fail($sformatf("%s: STATUS.budget_starved %0d in the net reset, %0d before", what, status[3], status_before[3]));
    repeat (10) @(posedge clk_net);
    rst_net_n = 1'b1;
    budget_toggles = 0;
    core_cycles(100);
    read_credit(credit, interval, unused);
    reg_read_word(REG_STATUS, status);
    if (credit != held_credit || interval != held_interval)
      fail($sformatf("%s: after the net reset interval %0d, credit 0x%04h", what, interval, credit));
    if (status[2] != status_before[2])
      fail($sformatf("%s: STATUS.credit_empty %0d after the net reset, %0d before", what, status[2],
                     status_before[2]));
    if (status[3] != status_before[3])
      fail($sformatf("%s: STATUS.budget_starved %0d after the net reset, %0d before", what, status[3],
                     status_before[3]));
  endtask

  task automatic net_resets_with_toggle();
    budget_toggles = 0;
    net_reset_after_budgets(1, 16'h0120, "one budget");
    net_reset_after_budgets(3, 16'h0340, "three budgets");
    net_reset_after_budgets(2, 16'h0560, "two budgets");
    net_reset_after_budgets(1, 16'h0000, "one empty budget");
    net_reset_after_budgets(0, 16'h0001, "no budget");
    net_reset_after_budgets(1, 16'h0780, "one budget after the resets");
  endtask

  // A core reset while the port offers a nonzero payload word that the receiver holds off. The word must stay,
  // unchanged, until it is taken, and the aborted close must follow it once the core is out of reset.
  task automatic core_reset_under_stall(bit take_in_reset, string what);
    logic [31:0] word;
    int          words;
    int          aborted;
    longint      start;
    start = core_cycle;
    do begin
      u_receiver.stall_pct = 0;
      @(posedge clk_net);
      while (rx_length < 2 && core_cycle - start < 40000)
        @(posedge clk_net);
      u_receiver.stall_pct = 100;
      repeat (2) @(posedge clk_net);
    end while (!(stream_valid && !stream_ready && !stream_last && stream_data != 0 && rx_length >= 2)
               && core_cycle - start < 40000);
    if (!(stream_valid && !stream_ready && !stream_last && stream_data != 0)) begin
      fail($sformatf("%s: no payload word held on the port", what));
      u_receiver.stall_pct = 0;
      return;
    end
    word    = stream_data;
    words   = rx_length;
    aborted = rx_aborted;
    $display("%t: %s: core reset with word 0x%08h offered after %0d words of a packet", $realtime, what, word, words);
    rst_core_n = 1'b0;
    epoch++;
    core_cycles(40);
    if (!stream_valid || stream_data != word)
      fail($sformatf("%s: in the core reset the port offers 0x%08h (valid %0d)", what, stream_data, stream_valid));
    if (take_in_reset) begin
      u_receiver.stall_pct = 0;
      repeat (20) @(posedge clk_net);
      @(posedge clk_core);
      rst_core_n = 1'b1;
    end else begin
      // The block is brought up again under the stall, so that new packets wait behind the held word
      @(posedge clk_core);
      rst_core_n = 1'b1;
      configure(1'b1);
      core_cycles(4000);
      if (!stream_valid || stream_data != word)
        fail($sformatf("%s: after the core reset the port offers 0x%08h (valid %0d)", what, stream_data,
                       stream_valid));
      u_receiver.stall_pct = 0;
    end
    start = core_cycle;
    while (rx_aborted == aborted && core_cycle - start < 2000)
      @(posedge clk_net);
    if (rx_aborted == aborted)
      fail($sformatf("%s: no aborted close after the held word", what));
    else if (rx_abort_length != words + 2 || rx_abort_before != word)
      fail($sformatf("%s: aborted close after %0d words, the word before it 0x%08h, expected %0d and 0x%08h", what,
                     rx_abort_length, rx_abort_before, words + 2, word));
    if (take_in_reset)
      configure(1'b1);
  endtask

  task automatic core_resets_under_stall();
    fb_base       = 32'h2B00_1C00;
    base_plane    = 4;
    refine_planes = 2;
    screen_style  = 2;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    core_reset_under_stall(1'b1, "word taken in the core reset");
    core_cycles(3000);
    core_reset_under_stall(1'b0, "word taken after the core reset");
    settle(100000, "after the core resets under a stall");
  endtask

  // RESETS AT SWEPT OFFSETS
  // Each reset is asserted alone while a packet is under way on the port, at offsets that step through a period
  // of another domain's clock in tenths. A zero-delay simulation clears a register at once wherever the reset
  // falls, so these runs judge the outcomes at the ports and not the timing of the clears.
  localparam int OFFSET_STEPS = 10;

  task automatic wait_packet_under_way(string what);
    longint start;
    start = core_cycle;
    while (rx_length < 2 && core_cycle - start < 20000)
      @(posedge clk_net);
    if (rx_length < 2)
      fail($sformatf("%s: no packet under way", what));
  endtask

  // The pacer is stopped, so the interval count shows any budget event that a net reset makes. Each pulse
  // spans an edge of clk_net, as the sink shares the reset and samples it there.
  task automatic net_resets_swept();
    int credit;
    int interval;
    int skipped;
    int interval_after;
    base_plane    = 4;
    refine_planes = 2;
    u_receiver.stall_pct = 20;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    traffic(6000, 1500);
    pace(0, 0);
    core_cycles(400);
    read_credit(credit, interval, skipped);
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      change_random_tiles(2);
      wait_packet_under_way("swept net reset");
      @(posedge clk_core);
      #(core_period * step / OFFSET_STEPS) rst_net_n = 1'b0;
      rx_restart("swept net reset");
      #(net_period * (1 + step % 3) + 0.3) rst_net_n = 1'b1;
    end
    $display("%t: %0d net resets at offsets of %0.2f ns against clk_core", $realtime, OFFSET_STEPS,
             core_period / OFFSET_STEPS);
    read_credit(credit, interval_after, skipped);
    if (interval_after != interval)
      fail($sformatf("interval count %0d after the swept net resets, %0d before", interval_after, interval));
    settle(100000, "after the swept net resets");
    check_refreshed("swept net resets");
  endtask

  // Each core reset lasts one to three core cycles, so the network side sees most of them only through its
  // copy of the reset. The sink checks that no word of the cut packet follows but the held one.
  task automatic core_resets_swept();
    int aborted;
    fb_base       = 32'h1C40_0FC0;
    base_plane    = 4;
    refine_planes = 2;
    u_receiver.stall_pct = 20;
    start_screen(4, 64, 512, 1'b0);
    pace(400, 2500);
    aborted = rx_aborted;
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      change_random_tiles(2);
      wait_packet_under_way("swept core reset");
      @(posedge clk_net);
      #(net_period * step / OFFSET_STEPS) rst_core_n = 1'b0;
      epoch++;
      #(core_period * (1 + step % 3) + 0.3) rst_core_n = 1'b1;
      configure(1'b1);
    end
    $display("%t: %0d core resets at offsets of %0.2f ns against clk_net, %0d aborted closes", $realtime,
             OFFSET_STEPS, net_period / OFFSET_STEPS, rx_aborted - aborted);
    if (rx_aborted == aborted)
      fail("no aborted close after the swept core resets");
    settle(100000, "after the swept core resets");
  endtask

  // CORE RESETS AROUND THE ACKNOWLEDGE OF A WRITE
  // With the block disabled, a core reset of one or two core cycles comes at 36 offsets from the request of a write
  // of WATERMARKS to past the fall of its request in the port. The master drops reg_req as soon as it sees reg_ack,
  // puts a write of another value to another mapped register on the pins at once, and then reads WATERMARKS. The
  // core must perform no access with values that the master put on the pins after it dropped reg_req, and each
  // access must get its own acknowledge and data: every read-write register and CONTROL hold their reset values,
  // except WATERMARKS, which holds its reset value or the written one, and the read that follows the write gives the
  // value that WATERMARKS holds from then on.
  localparam int ACK_OFFSETS = 36;

  task automatic core_resets_at_ack();
    logic [7:0]  checked [8]   = '{REG_CONTROL, REG_FRAME_BASE, REG_LINE_STRIDE, REG_WIDTH_TILES, REG_HEIGHT_LINES,
                                   REG_CODING, REG_WATERMARKS, REG_CLASS};
    logic [7:0]  targets [5]   = '{REG_FRAME_BASE, REG_LINE_STRIDE, REG_HEIGHT_LINES, REG_CODING, REG_CLASS};
    logic [31:0] values [5]    = '{32'h39EF_5740, 32'h0000_0F40, 32'h0000_0400, 32'h0000_0025, 32'h0155_0013};
    logic [31:0] reset_value [8];
    logic [31:0] written;
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;
    int          kept;
    watchdog_ms = $realtime / 1.0e6 + 1.5;
    settle(100000, "before the core resets around an acknowledge");
    pace(0, 0);
    rst_core_n = 1'b0;
    epoch++;
    core_cycles(4);
    rst_core_n = 1'b1;
    wait_init();
    foreach (checked[n])
      reg_read_word(checked[n], reset_value[n]);
    reg_write_word(REG_WATERMARKS, 32'hA31A_A037);
    reg_read_word(REG_WATERMARKS, written);
    kept = 0;
    for (int step = 0; step < ACK_OFFSETS; step++) begin
      swap_address = targets[step % 5];
      swap_data    = values[step % 5];
      port_swap    = 1;
      fork
        reg_access(1'b1, REG_WATERMARKS, 32'hA31A_A037, unused, done);
        begin
          @(posedge clk_reg);
          #(12 * reg_period * step / ACK_OFFSETS) rst_core_n = 1'b0;
          epoch++;
          #(core_period * (1 + step % 2) + 0.3) rst_core_n = 1'b1;
        end
      join
      port_swap = 0;
      reg_read_word(REG_WATERMARKS, first);
      if (first != reset_value[6] && first != written)
        fail($sformatf("core reset %0d around an acknowledge: WATERMARKS read after the write gives 0x%08h", step,
                       first));
      wait_init();
      foreach (checked[n]) begin
        reg_read_word(checked[n], data);
        if (checked[n] == REG_WATERMARKS ? data != first : data != reset_value[n])
          fail($sformatf("core reset %0d around an acknowledge: register 0x%02h reads 0x%08h, expected 0x%08h", step,
                         checked[n], data, checked[n] == REG_WATERMARKS ? first : reset_value[n]));
      end
      kept += (first == written);
    end
    $display("%t: %0d core resets around the acknowledge of a write, WATERMARKS kept the written value after %0d",
             $realtime, ACK_OFFSETS, kept);
  endtask

  // Each register reset cuts a read after zero to three clk_reg cycles, and the next read must be served
  // normally, with no packet cut.
  task automatic reg_resets_swept();
    logic [31:0] data;
    bit          done;
    int          aborted;
    aborted = rx_aborted;
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      fork
        reg_access(1'b0, REG_ID, '0, data, done);
        begin
          repeat (step % 4) @(posedge clk_reg);
          @(posedge clk_core);
          #(core_period * step / OFFSET_STEPS) rst_reg_n = 1'b0;
          #(reg_period * (1 + step % 2) + 0.3) rst_reg_n = 1'b1;
        end
      join
      reg_read_word(REG_WIDTH_TILES, data);
      if (data != width_tiles)
        fail($sformatf("WIDTH_TILES reads %0d after swept register reset %0d", data, step));
    end
    $display("%t: %0d register resets at offsets of %0.2f ns against clk_core", $realtime, OFFSET_STEPS,
             core_period / OFFSET_STEPS);
    traffic(3000, 1500);
    settle(100000, "after the swept register resets");
    if (rx_aborted != aborted)
      fail("a swept register reset cut a packet");
  endtask

`include "tb/pxe_tb_a1.svh"
`ifdef PXE_REV_B0
`include "tb/pxe_tb_b0.svh"
`include "tb/pxe_tb_c0.svh"
`endif
`ifdef PXE_REV_D0
`include "tb/pxe_tb_d0.svh"
`endif

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "sweep":      test_sweep();
      "decision":   test_decision();
      "reset_core": test_reset_core();
      "reset_net":  test_reset_net();
      "reset_reg":  test_reset_reg();
      "budget":     test_budget();
      "axi":        test_axi();
      "geometry":   test_geometry();
      "changes":    test_changes();
      "cases":      test_cases();
      "stream":     test_stream();
`ifdef PXE_REV_B0
      "static":     test_static();
      "one_bank":   one_bank_rate();
`endif
`ifdef PXE_REV_C0
      "idle_change":   idle_change();
      "geometry_grow": geometry_grow();
      "class_write":   class_write();
      "refresh":       static_refresh();
      "stamp_clamp":   test_stamp_clamp();
      "clamped":       clamped_static();
      "scan_enable":   scan_enable_banks();
`endif
`ifdef PXE_REV_D0
      "edges":         edges();
      "large_built":   large_rate_built();
`endif
`ifdef PXE_BANK_MONITOR
`ifdef PXE_REV_D0
      "large":         large_display();
      "refresh_full":  refresh_full();
      "large_rate":    large_rate();
`endif
`endif
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG AND VERDICT

  task automatic verdict();
    if (refresh_open)
      check_refreshed("end of run");
    $display("%0d packets: %0d bases, %0d refinements (%0d text), %0d dropped, %0d aborted, %0d with AXI error",
             rx_packets, rx_base_count, rx_refine_count, rx_refine_text, rx_dropped, rx_aborted, rx_error_packets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    crc_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    quiet = 1;
    run_test(test_name);
    verdict();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ms * 1.0e6)
      #10000;
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ms));
    verdict();
  end

`ifdef PXE_REV_B0
  // Header log of B0's refill phase, declared after the test's own processes so that their random sequences stay
  // those of the other revisions' benches
  always @(posedge clk_net) begin
    if (!rst_net_n) begin
      order_words = 0;
    end else if (stream_valid && stream_ready) begin
      if (order_words == 0) begin
        order_tile.push_back(int'(stream_data[11:0]));
        order_refine.push_back(stream_data[24]);
        order_cycle.push_back(core_cycle);
`ifdef PXE_REV_C0
        order_text.push_back(stream_data[25]);
        order_first.push_back(int'(stream_data[23:20]));
`endif
      end
      order_words = stream_last ? 0 : order_words + 1;
    end
  end
`endif

  // Declared after every process of the runs, so that their random sequences stay as they were
`include "tb/pxe_tb_enable.svh"

endmodule
