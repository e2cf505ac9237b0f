  // LARGE DISPLAY OF D0
  // The bank of tile t is t[1:0] and its address t[11:2]. The bases of a whole 2560x1600 screen take about 1.2
  // million cycles, and a detect sweep of it about a million, so only the rate run of the regular bench builds the
  // screen through the ports. The bench with the bank monitor instead loads the entries of the tiles that a run does
  // not exercise straight into the kit's SRAM model, through the monitor, once the initialization sweep is done and
  // while CONTROL.enable is 0, and the receiver is told that it holds what those entries claim was sent. Every check
  // still looks only at the ports and at the banks' pins.
  localparam int FULL_WIDTH  = 80;
  localparam int FULL_LINES  = 1600;
  localparam int FULL_TILES  = 4000;
  localparam int REGION_ROWS = 12;   // tile rows of the changed region of the rate run

  // One-plane refinements of the changed rows under detect_hold, with budgets at the pace of B0's rate windows.
  task automatic large_window(string what);
    logic [31:0] control;
    real         figure;
    int          first;
    longint      start;
    reg_write_word(REG_CONTROL, 32'h4);
    reg_read_word(REG_CONTROL, control);
    if (!control[2])
      fail("CONTROL.detect_hold reads back 0 after a write of 1");
    track_start(1'b0);
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h5);
    pace(200, 16'hFFFF);
    start = core_cycle;
    while (track_starts < 2 && core_cycle - start < 20000)
      core_cycles(10);
    meter_begin();
    while (meter_passes < RATE_PASSES && core_cycle - start < 80000)
      core_cycles(10);
    meter_end();
    track_on = 0;
    pace(0, 0);
    pause();
    $display("%t: %s: %0d passes, %0d encode and %0d detect bursts in %0d cycles, %0d unmatched", $realtime, what,
             meter_passes, meter_encode, meter_detect, meter_stop - meter_start, meter_foreign);
    if (meter_passes < RATE_PASSES - RATE_PASSES / 6 || meter_starts < 2)
      fail($sformatf("%s: %0d whole passes measured, at least %0d needed", what, meter_passes,
                     RATE_PASSES - RATE_PASSES / 6));
    if (meter_foreign != 0 || meter_detect != 0)
      fail($sformatf("%s: %0d detect bursts and %0d bursts of neither kind under detect_hold", what, meter_detect,
                     meter_foreign));
    figure = real'(meter_last_start - meter_first_start) / real'(meter_starts > 1 ? meter_starts - 1 : 1);
    $display("FIGURE large_refine1_tile_cycles %0.1f", figure);
    rate_bound("large_refine1_tile_cycles", figure, 320.0, 1'b1);
    for (int n = first; n < order_tile.size(); n++)
      if (!order_refine[n] || order_tile[n] >= REGION_ROWS * FULL_WIDTH) begin
        fail($sformatf("%s: packet of tile %0d (kind %0d) among the refinements of the first %0d tile rows", what,
                       order_tile[n], order_refine[n], REGION_ROWS));
        break;
      end
  endtask

  // Steady one-plane refinements of the changed rows, which are text, under detect_hold: the slowest window of
  // LARGE_WINDOW passes over the first LARGE_WINDOWS windows, every tile of the rows refined twice. A budget below
  // the high watermark every 200 clk_net cycles keeps the flat tiles of the other rows from refining.
  localparam int LARGE_WINDOW  = 96;
  localparam int LARGE_WINDOWS = 20;

  task automatic large_steady(string what);
    logic [31:0] control;
    real         slowest;
    int          first;
    reg_write_word(REG_CONTROL, 32'h4);
    reg_read_word(REG_CONTROL, control);
    if (!control[2])
      fail("CONTROL.detect_hold reads back 0 after a write of 1");
    track_start(1'b0);
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h5);
    pace(200, 16'h0200);
    slowest_window(LARGE_WINDOW, LARGE_WINDOWS, LARGE_WINDOW * LARGE_WINDOWS * 500, what, slowest);
    track_on = 0;
    pace(0, 0);
    pause();
    $display("FIGURE large_refine1_tile_cycles %0.1f", slowest);
    rate_bound("large_refine1_tile_cycles", slowest, 320.0, 1'b1);
    for (int n = first; n < order_tile.size(); n++)
      if (!order_refine[n] || !order_text[n] || order_tile[n] >= REGION_ROWS * FULL_WIDTH) begin
        fail($sformatf("%s: packet of tile %0d (kind %0d, text %0d) among the text refinements of the first %0d tile rows",
                       what, order_tile[n], order_refine[n], order_text[n], REGION_ROWS));
        break;
      end
  endtask

`ifdef PXE_BANK_MONITOR
  localparam logic [63:0] SWEPT_ENTRY = 64'h0040_0000_0000_0000;   // pending, as the initialization sweep writes

  // Entry as in Rashtel-PXE tile encoder specification, section Tile state
  function automatic logic [63:0] state_entry(logic [31:0] signature, bit text, int plane, int stamp, bit sent,
                                              bit pending);
    return {8'h00, 1'b0, pending, sent, 16'(stamp), 4'(plane), text, signature};
  endfunction

  function automatic void image_clear();
    foreach (preload_image[b, a])
      preload_image[b][a] = SWEPT_ENTRY;
  endfunction

  function automatic void image_set(int tile, logic [63:0] entry);
    preload_image[tile % 4][tile / 4] = entry;
  endfunction

  // Loads the image at the next core edge. Scan reads may run meanwhile, and the sweep after the next one reads
  // the new entries.
  task automatic preload_banks();
    preload_serial++;
    core_cycles(4);
    core_cycles(2 * scan_cycles());
  endtask

  // The receiver takes the tile as sent down to plane + 1, with the coefficients of a flat tile, whose magnitudes
  // are below 2^8, so planes 10 to 8 carry no bit, or as lossless where plane is 15.
  function automatic void assume_received(int tile, int plane);
    rx_have_base[tile] = 1;
    rx_crc[tile]       = tile_crc(tile);
    rx_next[tile]      = 4'(plane);
    rx_half[tile]      = tile_is_half(tile);
    rx_text[tile]      = 0;
    rx_epoch[tile]     = epoch;
    rx_verified[tile]  = plane == 15;
    for (int n = 0; n < TILE_COEFS; n++)
      rx_coef[tile * TILE_COEFS + n] = '0;
  endfunction

  // Brings the block up on a frame buffer of the given geometry with CONTROL at 0, so that nothing but the scan
  // reads the banks.
  task automatic held_screen(int width, int lines);
    width_tiles  = width;
    height_lines = lines;
    stride_bytes = width * 128;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    rx_clear();
    reset_all();
    configure(1'b0);
  endtask

  // Every bank that holds display tiles is read up to address L = ceil(T / 4) - 1 and no further, and bank b not
  // at all past the last address a with 4a + b < T.
  task automatic check_bank_tops(string what);
    for (int b = 0; b < STATE_BANKS; b++) begin
      int top;
      top = (num_tiles() - 1 - b) >= 0 ? (num_tiles() - 1 - b) / 4 : -1;
      if (bank_top[b] != top)
        fail($sformatf("%s: bank %0d enabled up to address %0d, %0d expected for %0d tiles", what, b, bank_top[b],
                       top, num_tiles()));
    end
    $display("%t: %s: highest bank addresses %0d %0d %0d %0d, %0d %0d %0d %0d enables", $realtime, what, bank_top[0],
             bank_top[1], bank_top[2], bank_top[3], bank_enabled[0], bank_enabled[1], bank_enabled[2],
             bank_enabled[3]);
  endtask

  // FULL SCREEN
  // Tiles in every bank, past the 2,560 entries of C0 and up to the highest, 3,999, wait for a base on a screen
  // whose other tiles are lossless. Under detect_hold they alone are sent, in tile order. Detection then finds a
  // change of tile 6 and no other, which holds only if the stored signatures are the frame buffer's.
  task automatic large_display();
    int     changed [12] = '{0, 1, 2, 3, 1022, 2047, 2559, 2560, 3001, 3997, 3998, 3999};
    int     first;
    int     bases;
    int     bound;
    longint start;
    screen_defaults(2.5);
    fb_base       = 32'h0100_0000;
    base_plane    = 0;
    refine_planes = 2;
    screen_style  = 3;
    held_screen(FULL_WIDTH, FULL_LINES);
    foreach (changed[n])
      touch_tile(changed[n], n % 3);
    image_clear();
    for (int tile = 0; tile < FULL_TILES; tile++)
      if (tile inside {changed})
        rx_verified[tile] = 0;
      else begin
        image_set(tile, state_entry(tile_crc(tile), 0, 15, 0, 1, 0));
        assume_received(tile, 15);
      end
    preload_banks();

    clear_activity();
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h5);
    bound = $size(changed) * (scan_cycles() + pass_cycles(11));
    start = core_cycle;
    while (unverified_tiles() != 0 && core_cycle - start < bound)
      core_cycles(200);
    foreach (changed[n])
      if (!rx_verified[changed[n]])
        fail($sformatf("full screen: tile %0d not sent lossless within %0d cycles (base %0d, CRC 0x%08h, screen 0x%08h)",
                       changed[n], bound, rx_have_base[changed[n]], rx_crc[changed[n]], tile_crc(changed[n])));
    for (int n = first; n < order_tile.size(); n++)
      if (order_refine[n] || n - first >= $size(changed) || order_tile[n] != changed[n - first])
        fail($sformatf("full screen: packet %0d is of tile %0d (kind %0d), base of tile %0d expected", n - first,
                       order_tile[n], order_refine[n], n - first < $size(changed) ? changed[n - first] : -1));
    check_bank_tops("full screen");
    $display("%t: full screen: %0d bases sent in %0d cycles, up to tile %0d", $realtime, order_tile.size() - first,
             core_cycle - start, changed[$size(changed) - 1]);

    // detection from tile 0
    first = order_tile.size();
    bases = rx_bases[6];
    touch_tile(6, 3);
    reg_write_word(REG_CONTROL, 32'h1);
    bound = 8 * 64 * 4 + 64 + base_after_detect_cycles();
    start = core_cycle;
    while (rx_bases[6] == bases && core_cycle - start < bound)
      core_cycles(50);
    core_cycles(2000);
    if (rx_bases[6] == bases)
      fail($sformatf("full screen: change of tile 6 not sent within %0d cycles", bound));
    for (int n = first; n < order_tile.size(); n++)
      if (order_tile[n] != 6)
        fail($sformatf("full screen: tile %0d sent after a change of tile 6 alone", order_tile[n]));
    pause();
  endtask
`endif

  // EDGES OF THE GEOMETRY
  // One tile, a display whose tile count is no multiple of the four banks, a row of 80 half tiles and a column of
  // 50 tiles at the full stride. Banks past the display's last tile stay disabled after the initialization sweep.
  task automatic edge_screen(int width, int lines, int stride);
    width_tiles  = width;
    height_lines = lines;
    stride_bytes = stride;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    rx_clear();
    reset_all();
    configure(1'b0);
`ifdef PXE_BANK_MONITOR
    clear_activity();
`endif
    reg_write_word(REG_CONTROL, 32'h1);
  endtask

  task automatic edges();
    int     refinements;
    longint start;
    screen_defaults(2.0);
    fb_base = 32'h0280_0000;

    // one half tile, sent at base and refined to lossless
    base_plane    = 4;
    refine_planes = 2;
    screen_style  = 2;
    pace(200, 16'hFFFF);
    refinements = rx_refine_count;
    edge_screen(1, 16, 128);
    settle_paced(40000, "one half tile");
    if (!rx_half[0] || rx_refine_count == refinements)
      fail($sformatf("one tile: half flag %0d, %0d refinements", rx_half[0], rx_refine_count - refinements));
`ifdef PXE_BANK_MONITOR
    check_bank_tops("one tile");
`endif

    // six tiles, two addresses in banks 0 and 1 and one in banks 2 and 3
    base_plane = 6;
    edge_screen(3, 64, 384);
    settle_paced(80000, "six tiles");
`ifdef PXE_BANK_MONITOR
    check_bank_tops("six tiles");
`endif

    // the widest display, one row of half tiles
    pace(0, 0);
    base_plane   = 10;
    screen_style = 3;
    edge_screen(FULL_WIDTH, 16, FULL_WIDTH * 128);
    wait_bases(120000, "80 half tiles");
    check_base_crcs("80 half tiles");
    for (int tile = 0; tile < num_tiles(); tile++)
      if (rx_have_base[tile] && !rx_half[tile])
        fail($sformatf("80 half tiles: tile %0d sent as a whole tile", tile));
`ifdef PXE_BANK_MONITOR
    check_bank_tops("80 half tiles");
`endif

    // the tallest display, one tile wide at the stride of the full display, swept from tile 0 and back to it
    fb_base        = 32'h0A00_0000;
    sweep_lenient  = 1;
    sweep_on_start = 1;
    edge_screen(1, FULL_LINES, FULL_WIDTH * 128);
    sweep_arm(51);
    start = core_cycle;
    while (sweep_state < 3 && core_cycle - start < 80000)
      core_cycles(500);
    if (sweep_state != 3)
      fail($sformatf("1 x 50 tiles: %0d of %0d beats of a sweep and its return to tile 0 seen in order", sweep_expect,
                     sweep_addrs.size()));
    wait_bases(60000, "1 x 50 tiles");
    check_base_crcs("1 x 50 tiles");
`ifdef PXE_BANK_MONITOR
    check_bank_tops("1 x 50 tiles");
`endif
    sweep_lenient  = 0;
    sweep_on_start = 0;
  endtask

  // REFRESH OF THE FULL SCREEN
  // The initialization sweep of a refresh writes every entry of every bank in 1,024 consecutive cycles, so
  // STATUS.init_busy stays set for that long, and the bases go out again from tile 0 in tile order. Only the first
  // bases are awaited, which take every bank in turn. A budget of zero bytes first holds every refinement back.
  localparam int REFRESH_BASES = 48;

  task automatic refresh_resend();
    logic [31:0] status;
    int          first;
    longint      written;
    longint      busy;
    longint      start;
    pulse_queue.push_back(0);
    core_cycles(100);
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h3);
    written = core_cycle;
    do
      reg_read_word(REG_STATUS, status);
    while (status[0] && core_cycle - written < 4 * INIT_CYCLES);
    busy = core_cycle - written;
    if (status[0] || busy < INIT_CYCLES || busy > INIT_CYCLES + 100)
      fail($sformatf("refresh of the full screen: STATUS.init_busy set for %0d cycles after the write, %0d expected",
                     busy, INIT_CYCLES));
    else
      $display("%t: refresh of the full screen: STATUS.init_busy clear %0d cycles after the write", $realtime, busy);

    start = core_cycle;
    while (order_tile.size() - first < REFRESH_BASES && core_cycle - start < 60000)
      core_cycles(200);
    core_cycles(3000);
    for (int n = 0; n < REFRESH_BASES; n++)
      if (first + n >= order_tile.size() || order_refine[first + n] || order_tile[first + n] != n) begin
        fail($sformatf("refresh of the full screen: packet %0d after the refresh is of tile %0d (kind %0d), not the base of tile %0d",
                       n, first + n < order_tile.size() ? order_tile[first + n] : -1,
                       first + n < order_tile.size() ? order_refine[first + n] : -1, n));
        break;
      end
    for (int tile = 0; tile < REFRESH_BASES; tile++)
      if (!rx_refreshed[tile] || rx_crc[tile] != tile_crc(tile))
        fail($sformatf("refresh of the full screen: tile %0d not sent again as painted", tile));
    $display("%t: refresh of the full screen: first %0d bases in tile order", $realtime, REFRESH_BASES);
    refresh_open = 0;
  endtask

  // RATE ON THE LARGE DISPLAY, THROUGH THE PORTS
  // The figure with every entry written by the design itself. The first 12 tile rows are text and the others flat.
  // Every tile is sent at base down to plane 10, the first 12 tile rows under detect_hold at interval 0 and the
  // others after 64 budget events, so that these are younger and rank behind the changed rows. Detection runs
  // beside the later bases and gives the changed rows their text class.
  task automatic large_rate_built();
    int     reads;
    longint start;
    screen_defaults(24.0);
    fb_base       = 32'h1A80_0400;
    base_plane    = 10;
    refine_planes = 1;
    screen_style  = 3;
    width_tiles   = FULL_WIDTH;
    height_lines  = FULL_LINES;
    stride_bytes  = FULL_WIDTH * 128;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    for (int tile = 0; tile < REGION_ROWS * FULL_WIDTH; tile++)
      paint_tile(tile, 0);
    rx_clear();
    reset_all();
    configure(1'b0);
    reg_write_word(REG_CONTROL, 32'h5);
    start = core_cycle;
    while (!rx_have_base[REGION_ROWS * FULL_WIDTH - 1] && core_cycle - start < 400000)
      core_cycles(100);
    pause();
    repeat (64) begin
      pulse_queue.push_back(0);
      repeat (6) @(posedge clk_net);
    end
    reads = tile_reads[REGION_ROWS * FULL_WIDTH - 1];
    reg_write_word(REG_CONTROL, 32'h1);
    wait_bases(2000000, "large display");
    check_base_crcs("large display");
    start = core_cycle;
    while (tile_reads[REGION_ROWS * FULL_WIDTH - 1] == reads && core_cycle - start < 1000000)
      core_cycles(500);
    if (tile_reads[REGION_ROWS * FULL_WIDTH - 1] == reads)
      fail($sformatf("large display: detection has not read tile %0d", REGION_ROWS * FULL_WIDTH - 1));
    pause();
    large_steady("large display, built through the ports");

    // No tile is text after the refresh, so that its first packets are bases alone
    reg_write_word(REG_CLASS, 32'h03FF_0008);
    refresh_resend();
    pause();
  endtask

`ifdef PXE_BANK_MONITOR
  // REFRESH OF A STATIC FULL SCREEN
  // The screen is lossless, loaded into the banks.
  task automatic refresh_full();
    screen_defaults(2.0);
    fb_base       = 32'h0040_0000;
    base_plane    = 10;
    refine_planes = 1;
    screen_style  = 3;
    held_screen(FULL_WIDTH, FULL_LINES);
    image_clear();
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      image_set(tile, state_entry(tile_crc(tile), 0, 15, 0, 1, 0));
      assume_received(tile, 15);
    end
    preload_banks();
    hold_static(4 * 256 + 2000, "full screen before the refresh", 0);
    clear_activity();
    refresh_resend();
    for (int b = 0; b < STATE_BANKS; b++)
      if (bank_writes[b] < INIT_CYCLES || bank_longest[b] < INIT_CYCLES || bank_top[b] != INIT_CYCLES - 1)
        fail($sformatf("refresh of the full screen: bank %0d written %0d times, longest run %0d, up to address %0d",
                       b, bank_writes[b], bank_longest[b], bank_top[b]));
    pause();
  endtask

  // RATE ON THE LARGE DISPLAY
  // The tiles of the first 12 tile rows, 0 to 959, wait for one-plane refinements from plane 7, every other tile is
  // lossless, and the stream takes the refinements while detect_hold keeps detection off the port. The figure is
  // taken as B0's refine1_tile_cycles, from pass start to pass start at the address channel.
  task automatic large_rate();
    screen_defaults(2.0);
    fb_base       = 32'h1A80_0400;
    base_plane    = 8;
    refine_planes = 1;
    screen_style  = 3;
    held_screen(FULL_WIDTH, FULL_LINES);
    write_coding();
    image_clear();
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      bit changed;
      changed = tile < REGION_ROWS * FULL_WIDTH;
      image_set(tile, state_entry(tile_crc(tile), 0, changed ? 7 : 15, 0, 1, 0));
      assume_received(tile, changed ? 7 : 15);
    end
    preload_banks();
    large_window("large display, preloaded");
    bank3_picture_seconds();
  endtask

  // PICTURE SECONDS OF BANK 3
  // Tiles 3, 7 and 11 lie at addresses 0, 1 and 2 of bank 3 and are the only tiles below lossless, all picture
  // tiles at plane 7. Tile 3 is the oldest, so it is the bank's candidate. Tile 7 is older than tile 11 by bits
  // 15 to 6 of the age, while tile 11 has the larger low bits, so tile 7 becomes the bank's second only when the
  // whole key is compared. One budget fills the credit and no budget follows, which keeps the ages fixed.
  //
  // Tile 7 must follow tile 3 quickly, because only the refill from the second can load it before the next copy.
  // A copy that led with tile 7 would need a scan sweep that reads address 0 after the claim of tile 3, so its
  // packet would come at least a sweep of 1,000 addresses after the packet of tile 3.
  localparam int SECOND_TILES [3] = '{3, 7, 11};
  localparam int SECOND_AGES  [3] = '{400, 130, 60};

  task automatic bank3_picture_seconds();
    int     credit;
    int     interval;
    int     skipped;
    int     first;
    int     bound;
    int     gap_limit;
    longint gap;
    int     picture [$];
    int     errors_before;
    longint start;
    errors_before = errors;

    // credit and fixed ages
    pulse_queue.push_back(16'hFFFF);
    repeat (40) @(posedge clk_net);
    core_cycles(20);
    read_credit(credit, interval, skipped);
    if (credit < high_watermark)
      fail($sformatf("bank 3 seconds: credit %0d below the high watermark %0d", credit, high_watermark));

    // screen
    image_clear();
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      image_set(tile, state_entry(tile_crc(tile), 0, 15, 0, 1, 0));
      assume_received(tile, 15);
    end
    foreach (SECOND_TILES[n]) begin
      image_set(SECOND_TILES[n], state_entry(tile_crc(SECOND_TILES[n]), 0, 7, interval - SECOND_AGES[n], 1, 0));
      assume_received(SECOND_TILES[n], 7);
    end
    preload_banks();

    // refinements
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h5);
    bound = 3 * (scan_cycles() + pass_cycles(1));
    start = core_cycle;
    while (picture.size() < 3 && core_cycle - start < bound) begin
      core_cycles(50);
      picture.delete();
      for (int n = first; n < order_tile.size(); n++)
        if (order_refine[n] && !order_text[n])
          picture.push_back(n);
    end
    pause();

    // order and refill
    for (int n = first; n < order_tile.size(); n++)
      if (!order_refine[n] || order_text[n] || !(order_tile[n] inside {SECOND_TILES})) begin
        fail($sformatf("bank 3 seconds: packet of tile %0d (kind %0d, text %0d) among the picture refinements",
                       order_tile[n], order_refine[n], order_text[n]));
        return;
      end
    if (picture.size() < 3) begin
      fail($sformatf("bank 3 seconds: %0d picture refinements within %0d cycles, 3 expected", picture.size(), bound));
      return;
    end
    gap_limit = sweep_addresses() / 2;
    gap       = order_cycle[picture[1]] - order_cycle[picture[0]];
    if (order_tile[picture[0]] != SECOND_TILES[0] || order_tile[picture[1]] != SECOND_TILES[1]
        || order_tile[picture[2]] != SECOND_TILES[2])
      fail($sformatf("bank 3 seconds: picture refinements of tiles %0d, %0d, %0d, tiles 3, 7, 11 of ages 400, 130, 60 expected",
                     order_tile[picture[0]], order_tile[picture[1]], order_tile[picture[2]]));
    if (gap >= gap_limit)
      fail($sformatf("bank 3 seconds: second picture refinement %0d cycles after the first, a refill from the second takes less than %0d",
                     gap, gap_limit));
    if (errors == errors_before)
      $display("%t: bank 3 seconds: tiles 3, 7, 11 in the order of their ages, tile 7 refilled %0d cycles after tile 3",
               $realtime, gap);
  endtask
`endif

  // TEXT RANKING INSIDE BANK 0
  // Tiles 0, 4 and 8 of a 4 x 3 screen are text, all in bank 0, and every other tile is lossless. Text is refined
  // at any credit, so each round pauses, predicts the first text refinement from the planes that the receiver
  // holds and the stamps that the bench has noted, and resumes until that refinement arrives. Budgets come only
  // while the block is paused, so the stamp of a tile is the interval count of the run in which its last packet
  // arrived. A round refines one or two of the three tiles, so the next, one interval later, sees ages that
  // differ in their low bits as well as equal ages at different planes.
  localparam int RANK_TEXT [3] = '{0, 4, 8};

  int rank_stamp [3];

  // From a pause, runs until the base of the given tile arrives, or with tile -1 the first refinement, and
  // pauses again
  task automatic rank_run(int tile, string what);
    int         bases [3];
    logic [3:0] planes [3];
    int         previous;
    int         credit;
    int         interval;
    int         skipped;
    bit         seen;
    longint     start;
    read_credit(credit, interval, skipped);
    foreach (RANK_TEXT[n]) begin
      bases[n]  = rx_bases[RANK_TEXT[n]];
      planes[n] = rx_next[RANK_TEXT[n]];
    end
    previous = (tile >= 0) ? rx_bases[tile] : rx_refine_count;
    resume();
    start = core_cycle;
    seen  = 0;
    while (!seen && core_cycle - start < 20000) begin
      core_cycles(20);
      seen = ((tile >= 0) ? rx_bases[tile] : rx_refine_count) != previous;
    end
    pause();
    if (!seen)
      fail($sformatf("%s: no %s within 20000 cycles", what, (tile >= 0) ? "base" : "refinement"));
    foreach (RANK_TEXT[n])
      if (rx_bases[RANK_TEXT[n]] != bases[n] || rx_next[RANK_TEXT[n]] != planes[n])
        rank_stamp[n] = interval;
  endtask

  // Index into RANK_TEXT of the tile that ranks first, and what decided against the runner-up: 0 the age, 1 the
  // plane at equal age, 2 the tile index
  function automatic int rank_best(int interval, output int decided);
    int best;
    int second;
    best   = -1;
    second = -1;
    foreach (RANK_TEXT[n]) begin
      int tile;
      tile = RANK_TEXT[n];
      if (!rx_have_base[tile] || rx_next[tile] == 4'hF)
        continue;
      if (best < 0 || rank_wins(n, best, interval)) begin
        second = best;
        best   = n;
      end else if (second < 0 || rank_wins(n, second, interval)) begin
        second = n;
      end
    end
    decided = 2;
    if (best >= 0 && second >= 0) begin
      if (16'(interval - rank_stamp[best]) != 16'(interval - rank_stamp[second]))
        decided = 0;
      else if (rx_next[RANK_TEXT[best]] != rx_next[RANK_TEXT[second]])
        decided = 1;
    end
    return best;
  endfunction

  function automatic bit rank_wins(int challenger, int holder, int interval);
    logic [15:0] age_challenger;
    logic [15:0] age_holder;
    age_challenger = 16'(interval - rank_stamp[challenger]);
    age_holder     = 16'(interval - rank_stamp[holder]);
    if (age_challenger != age_holder)
      return age_challenger > age_holder;
    if (rx_next[RANK_TEXT[challenger]] != rx_next[RANK_TEXT[holder]])
      return rx_next[RANK_TEXT[challenger]] < rx_next[RANK_TEXT[holder]];
    return RANK_TEXT[challenger] < RANK_TEXT[holder];
  endfunction

  task automatic bank_text_order();
    int rounds [3];
    int credit;
    int interval;
    int skipped;
    watchdog_ms    = $realtime / 1.0e6 + 1.0;
    fb_base        = 32'h0230_0800;
    base_plane     = 0;
    refine_planes  = 1;
    screen_style   = 3;
    paint_limit    = MAX_TILES;
    sweep_on_start = 0;
    pace(0, 0);
    u_receiver.stall_pct = 0;
    start_screen(4, 96, 512, 1'b0);
    wait_bases(40000, "bank 0 text");
    pause();
    foreach (rank_stamp[n])
      rank_stamp[n] = 0;

    // text bases at interval 0
    base_plane = 10;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    foreach (RANK_TEXT[n]) begin
      touch_tile(RANK_TEXT[n], 0);
      if (!tile_is_text(RANK_TEXT[n], 8, 16))
        fail($sformatf("bank 0 text: tile %0d not painted as text", RANK_TEXT[n]));
    end
    rank_run(RANK_TEXT[2], "bank 0 text, bases");
    foreach (RANK_TEXT[n])
      if (rx_bases[RANK_TEXT[n]] != 2)
        fail($sformatf("bank 0 text: tile %0d sent at base %0d times", RANK_TEXT[n], rx_bases[RANK_TEXT[n]]));

    // rounds one interval apart
    for (int round = 0; round < 6; round++) begin
      int best;
      int decided;
      send_budgets(1);
      read_credit(credit, interval, skipped);
      best = rank_best(interval, decided);
      if (best < 0)
        break;
      expect_refine_tile  = RANK_TEXT[best];
      expect_refine_plane = rx_next[RANK_TEXT[best]];
      rank_run(-1, $sformatf("bank 0 text, round %0d", round));
      expect_refine_tile = -1;
      rounds[decided]++;
    end
    $display("%t: bank 0 text: first refinements ranked in %0d rounds by age, %0d by plane and %0d by tile",
             $realtime, rounds[0], rounds[1], rounds[2]);
    if (rounds[0] == 0 || rounds[1] == 0)
      fail($sformatf("bank 0 text: %0d rounds decided by age and %0d by plane, at least one of each expected",
                     rounds[0], rounds[1]));
  endtask

  // BASE RANKING ACROSS BANKS
  // On a 4 x 4 screen sent lossless, tiles 6, 5 and 10 are sent at base again at intervals 0, 5 and 8, so that
  // at interval 10 their ages are 10, 5 and 2. Bank 2 then holds the oldest and the youngest, and bank 1 the
  // middle one. Noise bases of tiles 0 to 3 fill every open pass behind a held stream before detection reaches
  // the three changed tiles, so that one merge sees all three pending. They must go out in the order of age,
  // 6, 5, 10, which is neither the tile order nor the order of detection, so a tile sent as soon as detection
  // decided it fails the check as well. The decision is written 7 cycles after the last beat.
  localparam int BASE_RANKED [3] = '{6, 5, 10};
  localparam int BASE_STAMPS [3] = '{0, 5, 8};
  localparam int BASE_NOW        = 10;
  localparam int BASE_FILLERS    = 4;

  task automatic base_rebase(int tile, string what);
    int     bases;
    longint start;
    pause();
    touch_tile(tile, 3);
    bases = rx_bases[tile];
    resume();
    start = core_cycle;
    while (rx_bases[tile] == bases && core_cycle - start < 20000)
      core_cycles(100);
    if (rx_bases[tile] == bases)
      fail($sformatf("%s: tile %0d not sent at base after its change", what, tile));
    pause();
  endtask

  task automatic base_age_order();
    int     credit;
    int     interval;
    int     skipped;
    int     first;
    int     bases [3];
    int     index [3];
    int     reads;
    longint start;
    watchdog_ms    = $realtime / 1.0e6 + 1.0;
    fb_base        = 32'h0370_0000;
    base_plane     = 0;
    refine_planes  = 1;
    screen_style   = 3;
    paint_limit    = MAX_TILES;
    sweep_on_start = 0;
    pace(0, 0);
    u_receiver.stall_pct = 0;
    start_screen(4, 128, 512, 1'b0);
    wait_bases(40000, "bases across banks");

    // stamps
    for (int n = 0; n < 3; n++) begin
      read_credit(credit, interval, skipped);
      if (BASE_STAMPS[n] > interval)
        send_budgets(BASE_STAMPS[n] - interval);
      base_rebase(BASE_RANKED[n], "bases across banks");
    end
    read_credit(credit, interval, skipped);
    send_budgets(BASE_NOW - interval);
    read_credit(credit, interval, skipped);
    if (interval != BASE_NOW)
      fail($sformatf("bases across banks: interval count %0d, %0d expected", interval, BASE_NOW));

    // fillers, then the ranked tiles, behind a held stream
    pause();
    for (int tile = 0; tile < BASE_FILLERS; tile++)
      touch_tile(tile, 2);
    foreach (BASE_RANKED[n]) begin
      touch_tile(BASE_RANKED[n], 3);
      bases[n] = rx_bases[BASE_RANKED[n]];
    end
    first = order_tile.size();
    reads = tile_reads[BASE_RANKED[2]];
    u_receiver.stall_pct = 100;
    resume();
    start = core_cycle;
    while (tile_reads[BASE_RANKED[2]] == reads && core_cycle - start < 40000)
      core_cycles(50);
    if (tile_reads[BASE_RANKED[2]] == reads)
      fail($sformatf("bases across banks: detection has not read tile %0d behind the held stream", BASE_RANKED[2]));
    core_cycles(300);
    u_receiver.stall_pct = 0;
    start = core_cycle;
    while ((rx_bases[BASE_RANKED[0]] == bases[0] || rx_bases[BASE_RANKED[1]] == bases[1]
            || rx_bases[BASE_RANKED[2]] == bases[2]) && core_cycle - start < 60000)
      core_cycles(200);
    foreach (BASE_RANKED[n]) begin
      index[n] = order_index(first, BASE_RANKED[n], 1'b0);
      if (index[n] < 0) begin
        fail($sformatf("bases across banks: tile %0d not sent at base", BASE_RANKED[n]));
        return;
      end
    end
    if (!(index[0] < index[1] && index[1] < index[2]))
      fail($sformatf("bases across banks: tiles 6, 5 and 10 of ages 10, 5 and 2 sent at places %0d, %0d and %0d",
                     index[0] - first, index[1] - first, index[2] - first));
    else
      $display("%t: bases across banks: tiles 6, 5 and 10 sent in the order of their ages", $realtime);
    pause();
  endtask
