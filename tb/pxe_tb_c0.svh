  // SCREENS OF B0 AND LATER
  // The static power run of B0 and C0 and the sweep rules of C0 bring the block up with the tasks below.

  // Puts back what the regular runs may have left changed
  task automatic screen_defaults(real run_ms);
    watchdog_ms           = $realtime / 1.0e6 + run_ms;
    u_memory.latency      = 6;
    u_memory.ar_stall_pct = 0;
    u_memory.r_stall_pct  = 0;
    u_memory.accept_limit = 16;
    u_memory.error_tile   = -1;
    u_memory.ar_hold      = 0;
    u_memory.r_hold       = 0;
    u_receiver.stall_pct  = 0;
    sweep_on_start        = 0;
    sweep_lenient         = 0;
    sweep_state           = 0;
    paint_limit           = MAX_TILES;
    screen_style          = -1;
    low_watermark         = 256;
    high_watermark        = 1024;
    expect_refine_tile    = -1;
    check_refine_text_only = 0;
    track_on              = 0;
    pace(0, 0);
    pulse_queue.delete();
  endtask

  task automatic write_coding();
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
  endtask

  // Fills the frame buffer, paints the tiles below paint_limit and brings the block up with the given CONTROL.
  task automatic paced_screen(int width, int height, logic [31:0] control);
    width_tiles  = width;
    height_lines = height;
    stride_bytes = width * 128;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    rx_clear();
    reset_all();
    configure(1'b0);
    reg_write_word(REG_CLASS, 32'h0010_0008);
    reg_write_word(REG_CONTROL, control);
  endtask

  task automatic read_interval(output int interval);
    logic [31:0] data;
    reg_read_word(REG_CREDIT, data);
    interval = int'(data[31:16]);
  endtask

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

  // STATIC DISPLAY FOR POWER
  // The full display is built to lossless as fast as the coder allows: one base pass from plane 10 to 0 per tile
  // and flat tiles, so that each packet is short. Detection then sweeps the static screen for the window.
  task automatic test_static();
    real    window_ns;
    longint start;
    screen_defaults(80.0);
    if (!$value$plusargs("static_window_ns=%f", window_ns))
      window_ns = 500000.0;
    fb_base       = 32'h2000_0000;
    base_plane    = 0;
    refine_planes = 1;
    screen_style  = 3;
    pace(600, 16'hFFFF);
`ifdef PXE_REV_D0
    paced_screen(80, 1600, 32'h1);
`else
    paced_screen(60, 1200, 32'h1);
`endif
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

`ifdef PXE_REV_C0
  // SWEEP RULES OF C0
  // Each check starts from a reset of its own at the end of a regular run and looks at the ports. The bench with
  // PXE_BANK_MONITOR defined also sees the banks' enables through the monitor that tb/pxe_bank_activity.sv binds
  // into the bank macro. Sign-off counts such a bind as a reach into the design, so that bench is an extra one.
`ifdef PXE_BANK_MONITOR
  import pxe_bank_activity_pkg::*;
`endif

`ifdef PXE_REV_D0
  localparam int STATE_BANKS = 4;
  localparam int INIT_CYCLES = 1024;     // initialization sweep
`else
  localparam int STATE_BANKS = 5;
  localparam int INIT_CYCLES = 512;
`endif
  localparam int INTERVAL_RULE = 4096;   // budget intervals after which a sweep runs anyway

  // Class and first plane of each logged header, beside B0's order log
  bit order_text [$];
  int order_first [$];

  function automatic int bases_since(int first);
    int count;
    count = 0;
    for (int n = first; n < order_tile.size(); n++)
      if (!order_refine[n])
        count++;
    return count;
  endfunction

  // Waits until every tile is lossless, at the pace that the check has set.
  task automatic settle_paced(int max_cycles, string what);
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

  // Addresses that a scan sweep reads in each bank
  function automatic int sweep_addresses();
`ifdef PXE_REV_D0
    return (num_tiles() + 3) / 4;
`else
    return num_tiles() < 512 ? num_tiles() : 512;
`endif
  endfunction

  // A scan sweep, its pipeline, the copy and the merge, and the dispatch that follows
  function automatic int scan_cycles();
    return sweep_addresses() + 32;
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

  // Sends the given number of empty budgets, spaced so that none is skipped (48 ns, about one crossing), and checks
  // the interval count that they leave.
  task automatic advance_intervals(int count);
    int from_count;
    int to_count;
    read_interval(from_count);
    pace(0, 0);
    for (int n = 0; n < count; n++) begin
      pulse_queue.push_back(0);
      repeat (6) @(posedge clk_net);
    end
    core_cycles(100);
    read_interval(to_count);
    if (to_count != ((from_count + count) & 16'hFFFF))
      fail($sformatf("%0d budgets moved the interval count from %0d to %0d", count, from_count, to_count));
  endtask

`ifdef PXE_BANK_MONITOR
  // LIVE SWEEPS
  // A live sweep of a static screen reads the display's addresses in consecutive grants, one run of at least L + 1
  // enabled cycles in bank 0, where L is the sweep's last address. Otherwise a static screen enables a bank only
  // for the lookup and the decision of the tile under detection and for a guard read when the scan passes that
  // tile. The scan moves one address a grant, so two guard reads meet only where the held tile steps on, and a
  // run is at most guard, decision, lookup and guard, 4 cycles. A run of L + 1 cycles therefore counts as a live
  // sweep, and the display must have L + 1 >= 8.
  task automatic watch_sweeps();
    if (monitors != STATE_BANKS)
      fail($sformatf("%0d state banks monitored, %0d expected", monitors, STATE_BANKS));
`ifdef PXE_REV_D0
    for (int b = 0; b < STATE_BANKS; b++)
      if (bank_seen[b] != 1)
        fail($sformatf("%0d monitors found bank %0d in their instance names", bank_seen[b], b));
`endif
    if (sweep_addresses() < 8)
      fail($sformatf("%0d tiles are too few to tell a live sweep from a static screen", num_tiles()));
    long_run = sweep_addresses();
    clear_activity();
  endtask

  // D0 reads every bank that holds display tiles at each address of a sweep, so bank 0 alone counts the sweeps.
  function automatic int live_sweeps();
`ifdef PXE_REV_D0
    return bank_runs[0];
`else
    return long_runs;
`endif
  endfunction

  // Checks that no live sweep ran since watch_sweeps.
  task automatic check_static_sweeps(string what);
    if (live_sweeps() != 0)
      fail($sformatf("%s: %0d live sweeps on a static screen (runs of %0d bank enables, longest %0d)", what,
                     live_sweeps(), long_run, longest));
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
    if (live_sweeps() < 1 || live_sweeps() > 2)
      fail($sformatf("%0d live sweeps once %0d intervals have passed, 1 or 2 expected", live_sweeps(), INTERVAL_RULE));
    else
      $display("%t: %0d live sweeps once %0d intervals have passed, longest run %0d", $realtime, live_sweeps(),
               INTERVAL_RULE, longest);
  endtask
`endif

  // IDLE SCREEN AND ONE CHANGE
  // A static screen makes no state write, so no live sweep reads the banks, and a change must still start one. The
  // interval rule starts one more after 4,096 budget intervals. D0 spreads 8 tiles over two addresses, too few for a
  // live sweep to stand out, so its screen is four tiles wide and eight high.
  task automatic idle_change();
    int     tile;
    int     bases;
    int     logged;
    int     before_change;
    longint start;
    longint base_cycles;
    int     bound;
    screen_defaults(1.5);
    fb_base       = 32'h1C40_0000;
    base_plane    = 0;
    refine_planes = 2;
    pace(40, 16'hFFFF);
`ifdef PXE_REV_D0
    paced_screen(4, 256, 32'h1);
    settle_paced(200000, "idle screen");
`else
    paced_screen(4, 64, 32'h1);
    settle_paced(60000, "idle screen");
`endif

    // The sweep after the last commit is live, so the count starts once it has ended. The interval count is
    // checked below 4,096 after the spell.
    core_cycles(2 * scan_cycles());
`ifdef PXE_BANK_MONITOR
    watch_sweeps();
`endif
`ifdef PXE_REV_D0
    hold_static(3 * detect_sweep_cycles(), "idle");
`else
    hold_static(24000, "idle");
`endif
`ifdef PXE_BANK_MONITOR
    check_static_sweeps("idle");
`endif
    check_intervals("after the idle time");
    read_interval(before_change);

    // change one tile just after its detect pass, with refinements to follow its base
    base_plane = 6;
    write_coding();
    tile   = 5;
    bases  = rx_bases[tile];
    logged = order_tile.size();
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
    for (int n = logged; n < order_tile.size(); n++)
      if (order_tile[n] != tile)
        fail($sformatf("tile %0d sent after a change of tile %0d alone", order_tile[n], tile));
`ifdef PXE_REV_D0
    hold_static(2 * detect_sweep_cycles() + 2000, "after the change");
`else
    hold_static(6000, "after the change");
`endif
    check_intervals("at the end");
`ifdef PXE_BANK_MONITOR
    check_interval_rule(before_change);
`endif
  endtask

  // GROWTH OF THE DISPLAY
  // New tiles are pending from the initialization sweep, and a static screen writes nothing, so only the change
  // of the tile count can start the sweep that finds them.
  task automatic geometry_grow();
    int     old_tiles;
    int     bases [MAX_TILES];
    int     bound;
    longint start;
    bit     all_sent;
    screen_defaults(1.5);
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
    configure(1'b0);
    reg_write_word(REG_CONTROL, 32'h1);
    settle_paced(60000, "old tiles");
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

  // CLASS WRITE OF AN EQUAL SIGNATURE
  // The bases leave while detect_hold keeps every tile from its first detect pass, so each carries the class of
  // the initialization sweep (picture). Picture refinements wait for the high watermark, which the credit never
  // reaches, while text refinements go at any credit. Once detection runs, a text tile's equal signature must
  // still write its class, and its refinements then carry it.
  task automatic class_write();
    int     text_tiles [2] = '{1, 6};
    int     bound;
    int     logged;
    longint start;
    bit     done;
    screen_defaults(1.5);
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
    configure(1'b0);
    reg_write_word(REG_CONTROL, 32'h5);
    logged = order_tile.size();

    bound = num_tiles() * (scan_cycles() + pass_cycles(11 - base_plane));
    start = core_cycle;
    while (bases_since(logged) < num_tiles() && core_cycle - start < bound)
      core_cycles(50);
    if (bases_since(logged) != num_tiles())
      fail($sformatf("%0d of %0d bases sent under detect_hold", bases_since(logged), num_tiles()));
    else
      $display("%t: %0d bases sent under detect_hold in %0d cycles, bound %0d", $realtime, num_tiles(),
               core_cycle - start, bound);
    core_cycles(3000);
    for (int n = logged; n < order_tile.size(); n++)
      if (order_refine[n] || order_text[n])
        fail($sformatf("tile %0d sent with kind %0d and class %0d before its first detect pass", order_tile[n],
                       order_refine[n], order_text[n]));

    // release detection
    logged = order_tile.size();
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
    for (int n = logged; n < order_tile.size(); n++) begin
      if (!order_refine[n])
        fail($sformatf("tile %0d sent again at base with no change", order_tile[n]));
      else if (!(order_tile[n] inside {text_tiles}))
        fail($sformatf("picture tile %0d refined below the high watermark", order_tile[n]));
      else if (!order_text[n])
        fail($sformatf("refinement of text tile %0d from plane %0d carries class picture", order_tile[n],
                       order_first[n]));
    end
    $display("%t: %0d refinements after detection started", $realtime, order_tile.size() - logged);
  endtask

  // REFRESH AND NET RESET OF A STATIC SCREEN
  // A refresh and a net reset each run the initialization sweep over a static screen, which must start the scan
  // again so that every tile is sent at base. The tiles are flat and so picture, the class that the sweep writes,
  // so that no decision after the sweep writes the state.
  task automatic resend_all(string what);
    int     bound;
    longint start;
    bound = INIT_CYCLES + scan_cycles() + num_tiles() * (scan_cycles() + pass_cycles(11 - base_plane));
    start = core_cycle;
    while (unverified_tiles() != 0 && core_cycle - start < bound)
      core_cycles(50);
    check_refreshed(what);
    if (unverified_tiles() == 0)
      $display("%t: %s: every tile sent again at base %0d cycles after the request, bound %0d", $realtime, what,
               core_cycle - start, bound);
  endtask

  task automatic static_refresh();
    screen_defaults(1.5);
    fb_base       = 32'h3300_0000;
    base_plane    = 0;
    refine_planes = 1;
    screen_style  = 3;
    pace(40, 16'hFFFF);
    paced_screen(4, 32, 32'h1);
    settle_paced(40000, "first screen");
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

  // SCAN ENABLE
  // scan_en and test_mode are raised for 200 cycles while the initialization sweep writes every bank, as at the
  // start of a scan test, with the network domain in reset, so that nothing leaves on the stream. The gated
  // registers take their inputs meanwhile, so the block is reset afterwards and must come up as from any reset.
  // With the bank monitor the banks must also stay disabled while scan_en is high (Rashtel-PXE tile encoder
  // specification, section Test).
  task automatic scan_enable_banks();
`ifdef PXE_BANK_MONITOR
    int sweep_enables;
`endif
    screen_defaults(0.5);
    fb_base       = 32'h0510_0400;
    base_plane    = 8;
    refine_planes = 2;
    screen_style  = 2;
    width_tiles   = 4;
    height_lines  = 64;
    stride_bytes  = 512;
    paint_screen();
    rx_clear();
    reset_all();
    @(posedge clk_net);
    rst_net_n = 1'b0;
    core_cycles(20);
`ifdef PXE_BANK_MONITOR
    clear_activity();
    core_cycles(50);
    sweep_enables = enabled;
`endif

    checking            = 0;
    u_memory.checking   = 0;
    u_receiver.checking = 0;
    #1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
`ifdef PXE_BANK_MONITOR
    clear_activity();
`endif
    core_cycles(200);
`ifdef PXE_BANK_MONITOR
    if (sweep_enables == 0)
      fail("scan enable: no bank enabled during the initialization sweep");
    if (enabled != 0)
      fail($sformatf("scan enable: %0d bank enables in 200 cycles with scan_en high", enabled));
    else
      $display("%t: scan enable: %0d bank enables in 50 cycles of the initialization sweep, none with scan_en high",
               $realtime, sweep_enables);
`endif
    #1;
    scan_en   = 1'b0;
    test_mode = 1'b0;

    reset_all();
    configure(1'b1);
    wait_bases(40000, "after scan enable");
    check_base_crcs("after scan enable");
  endtask

  // STATIC SCREEN WITH CLAMPED AGES
  // Once an entry's age has reached 2^15, a sweep that reads it writes its clamp, and a clamp write goes ahead of a
  // change decision in the state pipeline. A static screen with no budget event runs only phantom sweeps, whose
  // one read a sweep of the tile that change detection holds may still clamp that tile, so a decision waits at most
  // one cycle and takes at most 7 (PERF_DECISION). A live sweep clamps every entry and holds decisions back longer.
  // The count of intervals is left odd, so that a rule that took the low bit for an advance would see one every
  // cycle.
  localparam int CLAMP_WINDOW = 100000;

  task automatic clamped_static();
    logic [31:0] value;
    int          decisions;
    screen_defaults(4.5);
    fb_base       = 32'h0E00_1000;
    base_plane    = 0;
    refine_planes = 1;
    screen_style  = 3;
    paced_screen(4, 256, 32'h1);
    settle_paced(150000, "screen for the clamp");
    advance_intervals(32768 + INTERVAL_RULE + 1);
    core_cycles(2 * scan_cycles());

    decisions = 0;
    for (int tile = 0; tile < num_tiles(); tile++)
      decisions -= tile_reads[tile];
    reg_write_word(REG_PERF_DECISION, 32'h0);
`ifdef PXE_BANK_MONITOR
    watch_sweeps();
`endif
    hold_static(CLAMP_WINDOW, "clamped ages", 0);
    reg_read_word(REG_PERF_DECISION, value);
`ifdef PXE_BANK_MONITOR
    check_static_sweeps("clamped ages");
`endif
    for (int tile = 0; tile < num_tiles(); tile++)
      decisions += tile_reads[tile];
    if (decisions < CLAMP_WINDOW / detect_sweep_cycles() * num_tiles() / 2)
      fail($sformatf("clamped ages: only %0d detect passes in %0d cycles", decisions, CLAMP_WINDOW));
    if (value[7:0] < 8'd6 || value[7:0] > 8'd7)
      fail($sformatf("clamped ages: PERF_DECISION %0d over %0d decisions of a static screen, 6 or 7 expected",
                     value[7:0], decisions));
    else
      $display("%t: clamped ages: %0d decisions of a static screen, the longest in %0d cycles", $realtime, decisions,
               value[7:0]);
  endtask

  // STAMP CLAMP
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
    int     interval;
    int     logged;
    int     bases;
    longint start;
    screen_defaults(5.0);
    fb_base        = 32'h1200_0000;
    base_plane     = 6;
    refine_planes  = 1;
    screen_style   = 3;
    low_watermark  = 16'h4000;
    high_watermark = 16'h8000;
    logged = order_tile.size();
    paced_screen(4, 32, 32'h1);
    start = core_cycle;
    while (bases_since(logged) < num_tiles() && core_cycle - start < num_tiles() * (scan_cycles() + pass_cycles(5)))
      core_cycles(50);
    if (bases_since(logged) != num_tiles())
      fail($sformatf("%0d of %0d bases sent", bases_since(logged), num_tiles()));
    read_interval(interval);
    if (interval != 0)
      fail($sformatf("interval count %0d before the first budget", interval));

    advance_intervals(1000);
    bases = rx_bases[1];
    after_detect_pass(1);
    touch_tile(1, 3);
    wait_base(1, bases, detect_sweep_cycles() + base_after_detect_cycles(), "second base");

    advance_intervals(65536 + 300 - 1000);
    if (order_tile.size() - bases_since(logged) != logged)
      fail($sformatf("%0d refinements sent at zero credit", order_tile.size() - bases_since(logged) - logged));
    bases = rx_bases[2];
    after_detect_pass(2);
    touch_tile(2, 3);
    wait_base(2, bases, detect_sweep_cycles() + base_after_detect_cycles(), "change after the wrap");
    core_cycles(2 * scan_cycles());

    // one budget over the high watermark releases picture refinements
    logged = order_tile.size();
    pulse_queue.push_back(16'hFFFF);
    start = core_cycle;
    while (order_tile.size() == logged && core_cycle - start < scan_cycles() + 200)
      core_cycles(10);
    if (order_tile.size() == logged)
      fail("no refinement after the budget over the high watermark");
    else if (!order_refine[logged] || order_tile[logged] != 0)
      fail($sformatf("first pick after the wrap is tile %0d (kind %0d), tile 0 ranks first", order_tile[logged],
                     order_refine[logged]));
    else
      $display("%t: first refinement after 2^16 + 300 intervals is tile 0", $realtime);
    core_cycles(3000);
  endtask
`endif
