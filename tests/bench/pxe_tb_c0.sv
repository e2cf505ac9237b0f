`timescale 1ns/1ps

module pxe_tb_c0;
  import pxe_tb_pkg::*;
  import pxe_bank_activity_pkg::*;

  real   watchdog_ms = 2.0;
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

  always @(posedge clk_core)
    core_cycle++;

  // HEADER LOG
  // The receiver keeps no class of a refinement, so every header is logged here as it crosses the port.
  typedef struct {
    int     tile;
    bit     refine;
    bit     text;
    int     first;
    longint cycle;
  } header_t;

  header_t headers [$];
  int      packet_words;

  always @(posedge clk_net) begin
    if (!rst_net_n) begin
      packet_words = 0;
    end else if (stream_valid && stream_ready) begin
      if (packet_words == 0 && stream_data[31:28] == 4'hA) begin
        header_t entry;
        entry.tile   = int'(stream_data[11:0]);
        entry.refine = stream_data[24];
        entry.text   = stream_data[25];
        entry.first  = int'(stream_data[23:20]);
        entry.cycle  = core_cycle;
        headers.push_back(entry);
      end
      packet_words = stream_last ? 0 : packet_words + 1;
    end
  end

  // PACER
  int pacer_period;
  int pacer_bytes;
  int pacer_count;
  int pacer_left = -1;             // pulses still to send, or -1 for no limit

  always @(posedge clk_net) begin
    if (pacer_period > 0 && rst_net_n && pacer_count + 1 >= pacer_period && pacer_left != 0) begin
      pacer_count = 0;
      if (pacer_left > 0)
        pacer_left--;
      budget_valid <= 1'b1;
      budget_bytes <= 16'(pacer_bytes);
    end else begin
      pacer_count = pacer_count + 1;
      budget_valid <= 1'b0;
    end
  end

  task automatic pace(int period, int bytes);
    pacer_period = period;
    pacer_bytes  = bytes;
  endtask

  // REGISTER PORT
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    if (write && address == REG_CONTROL && wdata[1])
      rx_restart("refresh requested");
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited <= 200);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for register 0x%02h", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited <= 200);
    if (reg_ack)
      fail($sformatf("reg_ack stays high for register 0x%02h", address));
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // SEQUENCING
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reset_all();
    u_memory.checking   = 0;
    u_receiver.checking = 0;
    rst_core_n = 1'b0;
    rst_net_n  = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(posedge clk_reg);
    epoch++;
    epoch_swept = 0;
    rx_length   = 0;
    u_memory.checking   = 1;
    u_receiver.checking = 1;
    @(posedge clk_net);
    rst_net_n = 1'b1;
    @(posedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0])
      fail("STATUS.init_busy never clears");
  endtask

  int low_watermark  = 256;
  int high_watermark = 1024;

  task automatic write_coding();
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
  endtask

  task automatic configure(logic [31:0] control);
    reg_write_word(REG_FRAME_BASE, fb_base);
    reg_write_word(REG_LINE_STRIDE, stride_bytes);
    reg_write_word(REG_WIDTH_TILES, width_tiles);
    reg_write_word(REG_HEIGHT_LINES, height_lines);
    write_coding();
    reg_write_word(REG_WATERMARKS, (high_watermark << 16) | low_watermark);
    reg_write_word(REG_CLASS, 32'h0010_0008);
    wait_init();
    reg_write_word(REG_CONTROL, control);
  endtask

  // Fills the frame buffer, paints the given tiles and brings the block up on the given geometry.
  task automatic start_screen(int width, int height, int painted, logic [31:0] control);
    width_tiles  = width;
    height_lines = height;
    stride_bytes = width * 128;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_limit = painted;
    paint_screen();
    rx_clear();
    reset_all();
    configure(control);
  endtask

  task automatic read_interval(output int interval);
    logic [31:0] data;
    reg_read_word(REG_CREDIT, data);
    interval = int'(data[31:16]);
  endtask

  // Waits until every tile of the display is rebuilt at lossless and equals the frame buffer.
  task automatic settle(int max_cycles, string what);
    longint start;
    start = core_cycle;
    while (unverified_tiles() != 0 && core_cycle - start < max_cycles)
      core_cycles(200);
    if (unverified_tiles() != 0) begin
      int shown;
      shown = 0;
      for (int tile = 0; tile < num_tiles() && shown < 4; tile++)
        if (!rx_verified[tile]) begin
          fail($sformatf("%s: tile %0d not lossless after %0d cycles (base %0d, next plane %0d)", what, tile,
                         max_cycles, rx_have_base[tile], rx_next[tile]));
          shown++;
        end
    end else begin
      $display("%t: %s: all %0d tiles lossless after %0d cycles", $realtime, what, num_tiles(), core_cycle - start);
    end
  endtask

  // BOUNDS
  localparam int INTERVAL_RULE = 4096;   // budget intervals after which a sweep runs anyway

  // Each bound is a sum of worst cases from Rashtel-PXE tile encoder specification, sections Detection rate,
  // Change decision, Scheduler and governor, Coding rate, Fetch arbitration and Revision C0, in core cycles.

  // A detect sweep of the display at one beat a cycle, or at 5 beats in 16 beside encode work, with the 64
  // cycles of read latency that the port allows
  function automatic int detect_sweep_cycles(bit beside_encode = 0);
    int beats;
    beats = 0;
    for (int tile = 0; tile < num_tiles(); tile++)
      beats += 64 * subblocks(tile);
    return (beside_encode ? beats * 16 / 5 : beats) + 64;
  endfunction

  // A scan sweep of addresses 0 to L, its pipeline, the copy and the merge, and the dispatch that follows
  function automatic int scan_cycles();
    return (num_tiles() < 512 ? num_tiles() : 512) + 32;
  endfunction

  // A pass of the given planes with nothing overlapped: per sub-block its 64 beats at 11 in 16 cycles, its
  // buffer writes and its coding, then the packer, the FIFO and the stream.
  function automatic int pass_cycles(int planes);
    return 4 * (94 + 24 * (planes + 2) + 48 * planes) + 64;
  endfunction

  function automatic int refine_count(int from_plane);
    return (from_plane + refine_planes) / refine_planes;
  endfunction

  // The decision that finds a change starts the scan sweep, whose pick starts the base pass.
  function automatic int base_after_detect_cycles();
    return 7 + scan_cycles() + pass_cycles(11 - base_plane);
  endfunction

  // Each commit starts the sweep that finds the tile's next refinement.
  function automatic int refinements_cycles();
    return base_plane == 0 ? 0 : refine_count(base_plane - 1) * (scan_cycles() + pass_cycles(refine_planes));
  endfunction

  // STATIC SCREEN
  // Checks that a whole detect sweep runs in order with no other beat and that no packet leaves, over the given
  // number of cycles.
  task automatic hold_static(int cycles, string what, bit whole_sweep = 1);
    int packets;
    packets = rx_packets;
    sweep_lenient = 0;
    sweep_arm();
    core_cycles(cycles);
    if (rx_packets != packets)
      fail($sformatf("%s: %0d packets sent on a static screen", what, rx_packets - packets));
    if (sweep_state == 4)
      fail($sformatf("%s: beat at 0x%08h inside a detect sweep of a static screen", what, sweep_foreign));
    else if (whole_sweep && sweep_state != 3)
      fail($sformatf("%s: no whole detect sweep in %0d cycles of a static screen", what, cycles));
    sweep_state = 0;
  endtask

  task automatic check_intervals(string what);
    int interval;
    read_interval(interval);
    $display("%t: %s: interval count %0d", $realtime, what, interval);
    if (interval < 64)
      fail($sformatf("%s: only %0d budget intervals, too few for a long idle time", what, interval));
    if (interval >= INTERVAL_RULE)
      fail($sformatf("%s: %0d budget intervals, so the interval rule alone may have started a sweep", what,
                     interval));
  endtask

  // Waits for the next end of a detect pass of the tile, so that a change just after it is found by the next
  // sweep only.
  task automatic after_detect_pass(int tile);
    int     reads;
    longint start;
    reads = tile_reads[tile];
    start = core_cycle;
    while (tile_reads[tile] == reads && core_cycle - start < 2 * detect_sweep_cycles())
      @(posedge clk_core);
    if (tile_reads[tile] == reads)
      fail($sformatf("no detect pass of tile %0d seen", tile));
  endtask

  // LIVE SWEEPS
  // A live sweep of a static screen reads the display's T addresses in consecutive grants, one run of at least T
  // enabled cycles in bank 0. Otherwise a static screen enables a bank only for the lookup and the decision of the
  // tile under detection and for a guard read when the scan passes that tile. The scan moves one address a grant,
  // so two guard reads meet only where the held tile steps on, and a run is at most guard, decision, lookup and
  // guard, 4 cycles. A run of T cycles therefore counts as a live sweep, and the display must have T >= 8.
  task automatic watch_sweeps();
    if (monitors != 5)
      fail($sformatf("%0d state banks monitored, 5 expected", monitors));
    if (num_tiles() < 8)
      fail($sformatf("%0d tiles are too few to tell a live sweep from a static screen", num_tiles()));
    long_run = num_tiles();
    clear_activity();
  endtask

  // Checks that no live sweep ran since watch_sweeps.
  task automatic check_static_sweeps(string what);
    if (long_runs != 0)
      fail($sformatf("%s: %0d live sweeps on a static screen (runs of %0d bank enables, longest %0d)", what,
                     long_runs, long_run, longest));
    else
      $display("%t: %s: no live sweep, %0d bank enables, longest run %0d", $realtime, what, enabled, longest);
  endtask

  // The last live sweep started between the interval count first and the count once the budgets stop, so the
  // interval rule wants exactly one sweep between first + 4,096 and last + 4,096, and none before. That sweep starts
  // live, and the one after it too where the demand meets a sweep's first grant, so 1 or 2 live sweeps follow.
  // Budgets at the fastest pace still take about 200 us for the 4,096 intervals.
  task automatic check_interval_rule(int first);
    int last;
    pace(0, 0);
    core_cycles(100);
    read_interval(last);
    if (last - first >= INTERVAL_RULE) begin
      fail($sformatf("%0d intervals since the change, too many for the interval rule", last - first));
      return;
    end
    watch_sweeps();
    advance_intervals(first + INTERVAL_RULE - 1 - last);
    check_static_sweeps("before the interval rule");
    watch_sweeps();
    advance_intervals(last - first + 1);
    core_cycles(2 * scan_cycles());
    if (long_runs < 1 || long_runs > 2)
      fail($sformatf("%0d live sweeps once %0d intervals have passed, 1 or 2 expected", long_runs, INTERVAL_RULE));
    else
      $display("%t: %0d live sweeps once %0d intervals have passed, longest run %0d", $realtime, long_runs,
               INTERVAL_RULE, longest);
  endtask

  // TESTS
  // A static screen makes no state write, so no live sweep reads the banks, and a change must still start one. The
  // interval rule starts one more after 4,096 budget intervals.
  task automatic test_idle_change();
    int     tile;
    int     bases;
    int     logged;
    int     before_change;
    longint start;
    longint base_cycles;
    int     bound;
    watchdog_ms = 1.5;
    fb_base       = 32'h1C40_0000;
    base_plane    = 0;
    refine_planes = 2;
    pace(40, 16'hFFFF);
    start_screen(4, 64, MAX_TILES, 32'h1);
    settle(60000, "first screen");

    // The sweep after the last commit is live, so the count starts once it has ended. The interval count is
    // checked below 4,096 after the spell.
    core_cycles(2 * scan_cycles());
    watch_sweeps();
    hold_static(24000, "idle");
    check_static_sweeps("idle");
    check_intervals("after the idle time");
    read_interval(before_change);

    // change one tile just after its detect pass, with refinements to follow its base
    base_plane = 6;
    write_coding();
    tile   = 5;
    bases  = rx_bases[tile];
    logged = headers.size();
    after_detect_pass(tile);
    touch_tile(tile, 1);
    start = core_cycle;
    bound = detect_sweep_cycles() + base_after_detect_cycles();
    while (rx_bases[tile] == bases && core_cycle - start < bound)
      @(posedge clk_core);
    base_cycles = core_cycle - start;
    if (rx_bases[tile] == bases) begin
      fail($sformatf("changed tile %0d not sent at base within %0d cycles of the change", tile, bound));
    end else begin
      $display("%t: changed tile %0d sent at base %0d cycles after the change, bound %0d", $realtime, tile,
               base_cycles, bound);
      if (rx_crc[tile] != tile_crc(tile))
        fail($sformatf("tile %0d base CRC 0x%08h, frame buffer 0x%08h", tile, rx_crc[tile], tile_crc(tile)));
    end

    // each commit must start the sweep that finds the next refinement
    bound = refinements_cycles();
    start = core_cycle;
    while (!rx_verified[tile] && core_cycle - start < bound)
      @(posedge clk_core);
    if (!rx_verified[tile])
      fail($sformatf("tile %0d not lossless within %0d cycles of its base (next plane %0d)", tile, bound,
                     rx_next[tile]));
    else
      $display("%t: tile %0d lossless %0d cycles after its base, bound %0d", $realtime, tile, core_cycle - start,
               bound);
    for (int n = logged; n < headers.size(); n++)
      if (headers[n].tile != tile)
        fail($sformatf("tile %0d sent after a change of tile %0d alone", headers[n].tile, tile));
    hold_static(6000, "after the change");
    check_intervals("at the end");
    check_interval_rule(before_change);
  endtask

  // New tiles are pending from the initialization sweep, and a static screen writes nothing, so only the change
  // of the tile count can start the sweep that finds them.
  task automatic test_geometry_grow();
    int     old_tiles;
    int     bases [MAX_TILES];
    int     bound;
    longint start;
    bit     all_sent;
    watchdog_ms = 1.5;
    fb_base       = 32'h0B00_0FC0;
    base_plane    = 0;
    refine_planes = 2;
    pace(40, 16'hFFFF);

    // The frame buffer holds the grown display from the start, its new tiles noise and so picture.
    width_tiles  = 4;
    height_lines = 112;
    stride_bytes = 512;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    for (int tile = 0; tile < num_tiles(); tile++)
      paint_tile(tile, tile < 8 ? 0 : 2);
    for (int tile = 8; tile < num_tiles(); tile++)
      if (tile_is_text(tile, 8, 16))
        fail($sformatf("new tile %0d painted as text", tile));
    height_lines = 64;
    old_tiles    = num_tiles();
    rx_clear();
    reset_all();
    configure(32'h1);
    settle(60000, "old tiles");
    hold_static(8000, "before the growth");

    // Bases of the new tiles at plane 10, below the high watermark, so that no refinement follows. No refresh
    // follows the height write, unlike the register rule for firmware, because its sweep would start the scan by
    // itself. The old tiles keep their pixels and their entries.
    base_plane = 10;
    write_coding();
    pace(40, 512);
    reg_write_word(REG_CONTROL, 32'h0);
    core_cycles(300);
    for (int tile = 0; tile < MAX_TILES; tile++)
      bases[tile] = rx_bases[tile];
    height_lines = 112;
    reg_write_word(REG_HEIGHT_LINES, height_lines);
    reg_write_word(REG_CONTROL, 32'h1);
    start = core_cycle;
    bound = scan_cycles() + (num_tiles() - old_tiles) * (scan_cycles() + pass_cycles(1));
    do begin
      @(posedge clk_core);
      all_sent = 1;
      for (int tile = old_tiles; tile < num_tiles(); tile++)
        if (rx_bases[tile] == bases[tile])
          all_sent = 0;
    end while (!all_sent && core_cycle - start < bound);
    for (int tile = old_tiles; tile < num_tiles(); tile++)
      if (rx_bases[tile] == bases[tile])
        fail($sformatf("new tile %0d not sent at base within %0d cycles of the growth", tile, bound));
      else if (rx_crc[tile] != tile_crc(tile))
        fail($sformatf("new tile %0d base CRC 0x%08h, frame buffer 0x%08h", tile, rx_crc[tile], tile_crc(tile)));
    if (all_sent)
      $display("%t: %0d new tiles sent at base %0d cycles after the growth, bound %0d", $realtime,
               num_tiles() - old_tiles, core_cycle - start, bound);
    core_cycles(detect_sweep_cycles());
    for (int tile = 0; tile < old_tiles; tile++)
      if (rx_bases[tile] != bases[tile])
        fail($sformatf("unchanged tile %0d sent again after the growth", tile));
    check_intervals("at the end");
  endtask

  // The bases leave while detect_hold keeps every tile from its first detect pass, so each carries the class of
  // the initialization sweep (picture). Picture refinements wait for the high watermark, which the credit never
  // reaches, while text refinements go at any credit. Once detection runs, a text tile's equal signature must
  // still write its class, and its refinements then carry it.
  task automatic test_class_write();
    int     text_tiles [2] = '{1, 6};
    int     bound;
    int     logged;
    longint start;
    bit     done;
    watchdog_ms = 1.5;
    fb_base        = 32'h0700_2040;
    base_plane     = 6;
    refine_planes  = 2;
    low_watermark  = 1;
    high_watermark = 16'hFFFF;
    pace(40, 16'h8000);
    width_tiles  = 4;
    height_lines = 64;
    stride_bytes = 512;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    for (int tile = 0; tile < num_tiles(); tile++)
      paint_tile(tile, (tile inside {text_tiles}) ? 0 : 2);
    for (int tile = 0; tile < num_tiles(); tile++)
      repeat (5)
        if (tile_is_text(tile, 8, 16) != (tile inside {text_tiles}))
          change_tile(tile, (tile inside {text_tiles}) ? 0 : 2);
    for (int tile = 0; tile < num_tiles(); tile++)
      if (tile_is_text(tile, 8, 16) != (tile inside {text_tiles}))
        fail($sformatf("tile %0d painted with the wrong class", tile));
    rx_clear();
    reset_all();
    configure(32'h5);

    bound = num_tiles() * (scan_cycles() + pass_cycles(11 - base_plane));
    start = core_cycle;
    while (rx_base_count < num_tiles() && core_cycle - start < bound)
      core_cycles(50);
    if (rx_base_count != num_tiles())
      fail($sformatf("%0d of %0d bases sent under detect_hold", rx_base_count, num_tiles()));
    else
      $display("%t: %0d bases sent under detect_hold in %0d cycles, bound %0d", $realtime, num_tiles(),
               core_cycle - start, bound);
    core_cycles(3000);
    foreach (headers[n])
      if (headers[n].refine || headers[n].text)
        fail($sformatf("tile %0d sent with kind %0d and class %0d before its first detect pass", headers[n].tile,
                       headers[n].refine, headers[n].text));

    // release detection
    logged = headers.size();
    reg_write_word(REG_CONTROL, 32'h1);
    start = core_cycle;
    bound = detect_sweep_cycles(1) + 7 + refine_count(base_plane - 1) * $size(text_tiles)
            * (scan_cycles() + pass_cycles(refine_planes));
    do begin
      core_cycles(50);
      done = 1;
      foreach (text_tiles[n])
        if (!rx_verified[text_tiles[n]])
          done = 0;
    end while (!done && core_cycle - start < bound);
    foreach (text_tiles[n])
      if (!rx_verified[text_tiles[n]])
        fail($sformatf("text tile %0d not refined to lossless within %0d cycles of the first detect pass (next plane %0d)",
                       text_tiles[n], bound, rx_next[text_tiles[n]]));
    if (done)
      $display("%t: text tiles refined to lossless %0d cycles after detection started, bound %0d", $realtime,
               core_cycle - start, bound);
    core_cycles(2000);
    for (int n = logged; n < headers.size(); n++) begin
      if (!headers[n].refine)
        fail($sformatf("tile %0d sent again at base with no change", headers[n].tile));
      else if (!(headers[n].tile inside {text_tiles}))
        fail($sformatf("picture tile %0d refined below the high watermark", headers[n].tile));
      else if (!headers[n].text)
        fail($sformatf("refinement of text tile %0d from plane %0d carries class picture", headers[n].tile,
                       headers[n].first));
    end
    $display("%t: %0d refinements after detection started", $realtime, headers.size() - logged);
  endtask

  // A refresh and a net reset each run the initialization sweep over a static screen, which must start the scan
  // again so that every tile is sent at base. The tiles are flat and so picture, the class that the sweep writes,
  // so that no decision after the sweep writes the state.
  task automatic resend_all(string what);
    int     bound;
    longint start;
    bound = 512 + scan_cycles() + num_tiles() * (scan_cycles() + pass_cycles(11 - base_plane));
    start = core_cycle;
    while (unverified_tiles() != 0 && core_cycle - start < bound)
      core_cycles(50);
    check_refreshed(what);
    if (unverified_tiles() == 0)
      $display("%t: %s: every tile sent again at base %0d cycles after the request, bound %0d", $realtime, what,
               core_cycle - start, bound);
  endtask

  task automatic test_refresh();
    watchdog_ms = 1.5;
    fb_base       = 32'h3300_0000;
    base_plane    = 0;
    refine_planes = 1;
    screen_style  = 3;
    pace(40, 16'hFFFF);
    start_screen(4, 32, MAX_TILES, 32'h1);
    settle(40000, "first screen");
    hold_static(6000, "before the refresh");
    reg_write_word(REG_CONTROL, 32'h3);
    resend_all("refresh");
    hold_static(6000, "before the net reset");

    @(posedge clk_net);
    rst_net_n = 1'b0;
    rx_restart("net reset");
    repeat (20) @(posedge clk_net);
    rst_net_n = 1'b1;
    resend_all("net reset");
    hold_static(6000, "after the net reset");
  endtask

  // Sends the given number of empty budgets, spaced so that none is skipped (48 ns, about one crossing), and checks
  // the interval count that they leave.
  task automatic advance_intervals(int count);
    int from_count;
    int to_count;
    read_interval(from_count);
    pacer_left = count;
    pace(6, 0);
    while (pacer_left != 0)
      core_cycles(1000);
    core_cycles(100);
    pace(0, 0);
    pacer_left = -1;
    read_interval(to_count);
    if (to_count != ((from_count + count) & 16'hFFFF))
      fail($sformatf("%0d budgets moved the interval count from %0d to %0d", count, from_count, to_count));
  endtask

  task automatic wait_base(int tile, int bases, int bound, string what);
    longint start;
    start = core_cycle;
    while (rx_bases[tile] == bases && core_cycle - start < bound)
      core_cycles(20);
    if (rx_bases[tile] == bases)
      fail($sformatf("%s: tile %0d not sent at base within %0d cycles", what, tile, bound));
  endtask

  // A sweep every 4,096 intervals keeps the stamp clamp ahead of the 16-bit age. Tiles 0 and 1 wait for picture
  // refinements at zero credit, tile 0 stamped at interval 0 and tile 1 at interval 1,000. After 2^16 + 300
  // intervals a change of tile 2 starts a sweep, which reads both ages as the clamp, so tile 0 ranks first on its
  // lower index. With no sweep in between, the age of tile 0 would have wrapped to 300 and tile 1 would go first.
  // The run takes about 3.2 ms of simulated time, so it is not among the regular runs.
  task automatic test_stamp_clamp();
    int interval;
    int logged;
    int bases;
    longint start;
    watchdog_ms    = 5.0;
    fb_base        = 32'h1200_0000;
    base_plane     = 6;
    refine_planes  = 1;
    screen_style   = 3;
    low_watermark  = 16'h4000;
    high_watermark = 16'h8000;
    pace(0, 0);
    start_screen(4, 32, MAX_TILES, 32'h1);
    start = core_cycle;
    while (rx_base_count < num_tiles() && core_cycle - start < num_tiles() * (scan_cycles() + pass_cycles(5)))
      core_cycles(50);
    if (rx_base_count != num_tiles())
      fail($sformatf("%0d of %0d bases sent", rx_base_count, num_tiles()));
    read_interval(interval);
    if (interval != 0)
      fail($sformatf("interval count %0d before the first budget", interval));

    advance_intervals(1000);
    bases = rx_bases[1];
    after_detect_pass(1);
    touch_tile(1, 3);
    wait_base(1, bases, detect_sweep_cycles() + base_after_detect_cycles(), "second base");

    advance_intervals(65536 + 300 - 1000);
    if (rx_refine_count != 0)
      fail($sformatf("%0d refinements sent at zero credit", rx_refine_count));
    bases = rx_bases[2];
    after_detect_pass(2);
    touch_tile(2, 3);
    wait_base(2, bases, detect_sweep_cycles() + base_after_detect_cycles(), "change after the wrap");
    core_cycles(2 * scan_cycles());

    // one budget over the high watermark releases picture refinements
    logged = headers.size();
    pacer_left = 1;
    pace(6, 16'hFFFF);
    start = core_cycle;
    while (headers.size() == logged && core_cycle - start < scan_cycles() + 200)
      core_cycles(10);
    if (headers.size() == logged)
      fail("no refinement after the budget over the high watermark");
    else if (!headers[logged].refine || headers[logged].tile != 0)
      fail($sformatf("first pick after the wrap is tile %0d (kind %0d), tile 0 ranks first", headers[logged].tile,
                     headers[logged].refine));
    else
      $display("%t: first refinement after 2^16 + 300 intervals is tile 0", $realtime);
    core_cycles(3000);
    pacer_left = -1;
  endtask

  // STATIC DISPLAY FOR POWER
  // The full display is built to lossless as fast as the coder allows: one base pass from plane 10 to 0 per tile
  // and flat tiles, so that each packet is short. Detection then sweeps the static screen for the window.
  task automatic test_static();
    real    window_ns;
    longint start;
    watchdog_ms = 80.0;
    if (!$value$plusargs("static_window_ns=%f", window_ns))
      window_ns = 500000.0;
    fb_base       = 32'h2000_0000;
    base_plane    = 0;
    refine_planes = 1;
    screen_style  = 3;
    pace(600, 16'hFFFF);
    start_screen(60, 1200, MAX_TILES, 32'h1);
    start = core_cycle;
    while (unverified_tiles() != 0 && core_cycle - start < 7000000)
      core_cycles(2000);
    if (unverified_tiles() != 0) begin
      fail($sformatf("static display: %0d of %0d tiles not lossless after %0d cycles", unverified_tiles(),
                     num_tiles(), core_cycle - start));
      return;
    end
    $display("FIGURE static_from_ns %0d", longint'($realtime));
    hold_static(int'(window_ns / core_period), "static display", 0);
    $display("FIGURE static_to_ns %0d", longint'($realtime));
  endtask

  task automatic run_test(string name);
    case (name)
      "idle_change":   test_idle_change();
      "geometry_grow": test_geometry_grow();
      "class_write":   test_class_write();
      "refresh":       test_refresh();
      "stamp_clamp":   test_stamp_clamp();
      "static":        test_static();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG AND VERDICT
  task automatic verdict();
    $display("%0d packets: %0d bases, %0d refinements (%0d text), %0d dropped, %0d aborted", rx_packets,
             rx_base_count, rx_refine_count, rx_refine_text, rx_dropped, rx_aborted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    crc_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "idle_change";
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

endmodule
