  // RATE FIGURES OF B0
  // Each figure is taken at the AXI address channel from the bursts that the bench matches to encode passes and to
  // the detect sweep. The screen is 16 noise tiles sent at base down to plane 10 without budget, so that every pass
  // in a window is a refinement. The three windows take about 130 of its 160 planes.
  localparam int RATE_PASSES       = 24;
  localparam int RATE_FLOOR_PASSES = 8;    // passes of the one-plane window beside the sweep, for the detect floor

  bit rate_hold_works;             // CONTROL.detect_hold reads back

  task automatic rate_screen();
    fb_base       = 32'h1A80_0400;
    base_plane    = 10;
    refine_planes = 1;
    screen_style  = 2;
    u_memory.latency     = 6;
    u_receiver.stall_pct = 0;
    pace(0, 0);
    start_screen(4, 128, 512, 1'b0);
    wait_bases(40000, "rate screen");
    pause();
  endtask

  // Starts refinements from a stopped sweep and measures RATE_PASSES passes after the first two. Without
  // detect_hold in the design the sweep runs in every phase, and its bursts are matched as such.
  task automatic rate_window(bit hold, string what, int passes = RATE_PASSES);
    longint start;
    track_start(!(hold && rate_hold_works));
    reg_write_word(REG_CONTROL, hold ? 32'h5 : 32'h1);
    pace(200, 16'hFFFF);
    start = core_cycle;
    while (track_starts < 2 && core_cycle - start < 20000)
      core_cycles(10);
    meter_begin();
    while (meter_passes < passes && core_cycle - start < 80000)
      core_cycles(10);
    meter_end();
    track_on = 0;
    pace(0, 0);
    pause();
    $display("%t: %s: %0d passes, %0d encode and %0d detect bursts in %0d cycles, %0d unmatched, %0d passes beside the sweep on their tile left out, %0d swaps undone",
             $realtime, what, meter_passes, meter_encode, meter_detect, meter_stop - meter_start, meter_foreign,
             meter_shared, meter_swaps);
    if (meter_passes < passes - passes / 6 || meter_starts < 2)
      fail($sformatf("%s: %0d whole passes measured, at least %0d needed", what, meter_passes, passes - passes / 6));
    if (meter_foreign != 0)
      fail($sformatf("%s: %0d bursts fit neither the sweep nor an encode pass", what, meter_foreign));
  endtask

  // Detection earns 5 beats of port time in every 16 cycles whatever the encode side does, and a burst takes 4,
  // so a window holds at least that many detect bursts, less the two that the account can hold at its start.
  function automatic void detect_floor(string what);
    if (meter_detect < (meter_stop - meter_start) * 5 / 64 - 2)
      fail($sformatf("%s: %0d detect bursts in %0d cycles, below the floor of 5 beats in 16", what, meter_detect,
                     meter_stop - meter_start));
  endfunction

  function automatic real subblock_cycles();
    return real'(meter_gap_cycles) / real'(meter_gaps > 0 ? meter_gaps : 1);
  endfunction

  // A figure past its bound of section Rate targets fails the run as well as the goal
  function automatic void rate_bound(string figure, real value, real bound, bit at_most);
    if (at_most ? value > bound : value < bound)
      fail($sformatf("%s %0.3f, %s the target of %0.3f", figure, value, at_most ? "above" : "below", bound));
  endfunction

  task automatic rate_figures();
    logic [31:0] control;
    real         sweep_one_plane;
    real         figure;
    watchdog_ms += 2.0;

    // one-plane refinements, no detect sweep
    rate_screen();
    reg_write_word(REG_CONTROL, 32'h4);
    reg_read_word(REG_CONTROL, control);
    rate_hold_works = control[2];
    if (!rate_hold_works)
      fail("CONTROL.detect_hold reads back 0 after a write of 1");
    rate_window(1'b1, "one-plane refinements, detect hold");
    $display("FIGURE refine1_subblock_cycles %0.1f", subblock_cycles());
    rate_bound("refine1_subblock_cycles", subblock_cycles(), 72.0, 1'b1);
    figure = real'(meter_last_start - meter_first_start) / real'(meter_starts > 1 ? meter_starts - 1 : 1);
    $display("FIGURE refine1_tile_cycles %0.1f", figure);
    rate_bound("refine1_tile_cycles", figure, 320.0, 1'b1);

    // one-plane refinements beside the sweep, whose transform could take the port in every cycle, for the floor
    rate_window(1'b0, "one-plane refinements, sweep running", RATE_FLOOR_PASSES);
    detect_floor("one-plane refinements, sweep running");
    sweep_one_plane = subblock_cycles();
    $display("one-plane refinements, sweep running: %0.1f cycles a sub-block, %0.3f detect pixels a cycle",
             sweep_one_plane, real'(side * meter_detect) / real'(meter_stop - meter_start));

    // The floor is earned by time, so it holds while the memory takes a burst address in one cycle of three on
    // average and an encode burst is ready in nearly every cycle that it does
    u_memory.ar_stall_pct = 67;
    rate_window(1'b0, "one-plane refinements, sweep running, address channel stalled", RATE_FLOOR_PASSES);
    u_memory.ar_stall_pct = 0;
    detect_floor("one-plane refinements, sweep running, address channel stalled");
    $display("one-plane refinements, sweep running, address channel stalled: %0.1f cycles a sub-block, %0.3f detect pixels a cycle",
             subblock_cycles(), real'(side * meter_detect) / real'(meter_stop - meter_start));

    // two-plane refinements, no detect sweep
    refine_planes = 2;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    rate_window(1'b1, "two-plane refinements, detect hold");
    $display("FIGURE refine2_subblock_cycles %0.1f", subblock_cycles());
    rate_bound("refine2_subblock_cycles", subblock_cycles(), 96.0, 1'b1);

    // two-plane refinements beside the sweep
    // The target holds for one- and two-plane refinements, so the figure is the slower of the two windows
    rate_window(1'b0, "two-plane refinements, sweep running");
    $display("two-plane refinements, sweep running: %0.1f cycles a sub-block", subblock_cycles());
    figure = (sweep_one_plane > subblock_cycles()) ? sweep_one_plane : subblock_cycles();
    $display("FIGURE sweep_refine_subblock_cycles %0.1f", figure);
    rate_bound("sweep_refine_subblock_cycles", figure, 96.0, 1'b1);
    figure = real'(side * meter_detect) / real'(meter_stop - meter_start);
    $display("FIGURE sweep_detect_pixels_per_cycle %0.3f", figure);
    rate_bound("sweep_detect_pixels_per_cycle", figure, 1.172, 1'b0);
    detect_floor("two-plane refinements, sweep running");
    resume();
  endtask

  // PACKET ORDER
  int     order_tile [$];
  bit     order_refine [$];
  longint order_cycle [$];
  int     order_words;


  // SLOT REFILL
  localparam int REFILL_WIDTH = 60;
  localparam int REFILL_TILES = 1560;
  localparam int QUICK_BASE   = 400;   // cycles from one base header to the next when the slot refills at once

  task automatic wait_for_base(int tile, int max_cycles, string what);
    longint start;
    start = core_cycle;
    while (!rx_have_base[tile] && core_cycle - start < max_cycles)
      core_cycles(100);
    if (!rx_have_base[tile])
      fail($sformatf("%s: no base of tile %0d after %0d cycles", what, tile, max_cycles));
  endtask

  function automatic int bank_of_tile(int tile);
`ifdef PXE_REV_D0
    return tile % 4;
`else
    return tile / 512;
`endif
  endfunction

  // Waits for the first burst of the tile's pass, which detection, being held, cannot have issued. The pause that
  // follows takes effect long before the pass ends, so the tile's pass is the last before the pause.
  task automatic wait_for_pass(int tile, int max_cycles, string what);
    longint start;
    watch_tile = tile;
    watch_seen = 0;
    start      = core_cycle;
    while (!watch_seen && core_cycle - start < max_cycles)
      core_cycles(1);
    watch_tile = -1;
    if (!watch_seen)
      fail($sformatf("%s: no pass of tile %0d after %0d cycles", what, tile, max_cycles));
  endtask

  // The pass of the tile was the last before a pause
  task automatic check_last_base(int tile, string what);
    wait_for_base(tile, 20000, what);
    if (rx_have_base[tile + 1])
      fail($sformatf("%s: base of tile %0d sent after the pass of tile %0d and a pause", what, tile + 1, tile));
  endtask

  // Bases of a static screen go out in tile order, two a bank a sweep, and the second of a sweep follows the first as
  // soon as the fetch can take it. From tile lead_first on, tiles are sent at base plane 9, so that they lead the
  // picture refinements at equal age, and tiles after lead_last one interval later. Each change waits for the pass
  // of the tile before it to start and pauses, since the next pass can start before that tile's packet arrives.
  task automatic refill_bases(int lead_first, int lead_last, string what);
    int  quick [4];
    int  count [4];
    int  expected;
    int  first;
    bit  skip_gap;
    first = order_tile.size();
    wait_for_pass(lead_first - 1, 700000, what);
    pause();
    check_last_base(lead_first - 1, what);
    base_plane = 9;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    reg_write_word(REG_CONTROL, 32'h5);
    wait_for_pass(lead_last, 20000, what);
    pause();
    check_last_base(lead_last, what);
    pulse_queue.push_back(0);
    repeat (40) @(posedge clk_net);
    reg_write_word(REG_CONTROL, 32'h5);
    wait_bases(100000, what);

    expected = 0;
    skip_gap = 1;
    for (int n = first; n < order_tile.size(); n++) begin
      if (order_refine[n])
        continue;
      if (order_tile[n] != expected) begin
        fail($sformatf("%s: base of tile %0d sent where tile %0d ranks first", what, order_tile[n], expected));
        return;
      end
      if (!skip_gap && expected != lead_first && expected != lead_last + 1) begin
        count[bank_of_tile(expected)]++;
        if (order_cycle[n] - order_cycle[n - 1] <= QUICK_BASE)
          quick[bank_of_tile(expected)]++;
      end
      skip_gap = 0;
      expected++;
    end
    foreach (count[b]) begin
      if (count[b] == 0)
        continue;
      $display("%t: %s: bank %0d, %0d of %0d bases within %0d cycles of the one before", $realtime, what, b, quick[b],
               count[b], QUICK_BASE);
      if (quick[b] * 4 < count[b])
        fail($sformatf("%s: bank %0d gives %0d of %0d bases within %0d cycles of the one before", what, b, quick[b],
                       count[b], QUICK_BASE));
    end
  endtask

  // Every stamp is 0 or 1 and the interval is 64. Plane 8 leads plane 9, so the picture refinements start with the
  // tiles from lead_first to lead_last, sent at plane 9 and stamp 0, in tile order and two a bank a sweep. The
  // later tiles of the last lead bank are one interval younger, across a multiple of 64, so tile 0 comes next. The
  // refinement of error_tile, the first of the last bank's pair, meets an AXI error, which leaves its entry as it
  // was, but its bank has had its two picks of the sweep, so it waits for a sweep that reads it again. Where
  // hold_cycles is not 0, the memory holds the read data for that many cycles after the failed beat, so that the
  // pass stays open longer than a sweep; release_delay places the release of the picks (see the half-row screen).
  task automatic refill_pictures(int lead_first, int lead_last, int error_tile, int hold_cycles, int release_delay,
                                 string what);
    int     expected [$];
    int     errors;
    int     seen [$];
    int     first;
    int     interval;
    int     credit;
    int     skipped;
    longint start;
    send_budgets(63);
    read_credit(credit, interval, skipped);
    if (interval != 64)
      fail($sformatf("%s: interval count %0d after 64 budgets", what, interval));
    for (int tile = lead_first; tile <= lead_last; tile++)
      if (rx_next[tile] == 4'd8)
        expected.push_back(tile);
`ifdef PXE_REV_D0
    // A sweep of D0's 390 addresses is shorter than the lead passes, so one may read the failed tile again before tile
    // 0 is picked, and that tile, still at plane 8, then goes ahead of tile 0. Either order of the two is taken.
    if (error_tile inside {expected})
      expected.push_back(error_tile);
    else
      fail($sformatf("%s: tile %0d does not lead the picture refinements", what, error_tile));
`endif
    expected.push_back(0);
    rx_error_tile              = -1;
    u_memory.error_tile        = error_tile;
    u_memory.error_visit       = 1;
    u_memory.error_reads       = 1;
    u_memory.error_visits_seen = 0;
    first = order_tile.size();
    core_cycles(release_delay);
    errors = u_memory.errors_sent;
    reg_write_word(REG_WATERMARKS, 32'h0000_0000);
    start = core_cycle;
    if (hold_cycles > 0) begin
      while (u_memory.errors_sent == errors && core_cycle - start < 8000)
        core_cycles(1);
      u_memory.r_hold = 1'b1;
      core_cycles(hold_cycles);
      u_memory.r_hold = 1'b0;
    end
    while (rx_next[0] != 4'd8 && core_cycle - start < 8000)
      core_cycles(100);
    reg_write_word(REG_WATERMARKS, (high_watermark << 16) | low_watermark);
    u_memory.error_tile = -1;
    if (rx_error_tile != error_tile)
      fail($sformatf("%s: no AXI error in the refinement of tile %0d", what, error_tile));
    for (int n = first; n < order_tile.size() && seen.size() < expected.size(); n++)
      if (order_refine[n])
        seen.push_back(order_tile[n]);
`ifdef PXE_REV_D0
    if (seen.size() == expected.size() && seen[seen.size() - 2] == 0 && seen[seen.size() - 1] == error_tile) begin
      seen[seen.size() - 2] = error_tile;
      seen[seen.size() - 1] = 0;
    end
`endif
    if (seen != expected)
      fail($sformatf("%s: picture refinements of tiles %p, expected %p", what, seen, expected));
    else
      $display("%t: %s: picture refinements of tiles %p", $realtime, what, seen);
    core_cycles(3000);
  endtask

  // RANKING ACROSS BANKS
  // Detection runs once more over the refill screen, from tile 0, with no budget event, and finds changes that the
  // bench made ahead of it.
  //
  // Tiles 1,533 and 1,534 of bank 2 and tile 1,538 of bank 3 are repainted flat, so that they go back to base with
  // the stamps of their last commits: 0, 64 (the picture refinement above) and 1. At the interval of 64 their ages
  // are 64, 0 and 63, so their bases go out in the order 1,533, 1,538, 1,534, while bank 2 holds two of them. The
  // stream is held from just before two text tiles at 1,510 and 1,511, whose passes fill the output FIFO and the
  // pipeline behind it, until detection has decided all three, so that one merge sees them together.
  //
  // Tiles 1,535 and 1,536, the last of bank 2 and the first of bank 3, are painted as text and go back to base in the
  // same merges; where they fall among the three bases above does not change those three's order. Once all are sent,
  // rounds of a pause, which lets every pass end and the scan merge all candidates, and a resume check that the first
  // text refinement is of the text tile that ranks first: the lower plane, then the lower tile, since every stamp of
  // a text tile is now the interval count. Text tiles of banks 2 and 3 are open in every round, so each round checks
  // the merge of the text slot across the banks.
  localparam int CROSS_FILLERS [2] = '{1510, 1511};
  localparam int CROSS_RANKED [3]  = '{1533, 1538, 1534};
  localparam int CROSS_LAST        = 1538;   // the last of the three that detection reads
  localparam int CROSS_TEXT [2]    = '{1535, 1536};

  function automatic int order_index(int first, int tile, bit refine);
    for (int n = first; n < order_tile.size(); n++)
      if (order_tile[n] == tile && order_refine[n] == refine)
        return n;
    return -1;
  endfunction

  task automatic wait_for_read(int tile, int max_cycles, string what);
    int     reads;
    longint start;
    reads = tile_reads[tile];
    start = core_cycle;
    while (tile_reads[tile] == reads && core_cycle - start < max_cycles)
      core_cycles(200);
    if (tile_reads[tile] == reads)
      fail($sformatf("%s: detection has not read tile %0d after %0d cycles", what, tile, max_cycles));
  endtask

  function automatic bit sent_as_painted(int tile);
    return rx_have_base[tile] && rx_crc[tile] == tile_crc(tile);
  endfunction

  task automatic cross_bank_text();
    int     rounds;
    int     count;
    longint start;
    start = core_cycle;
    while (!(sent_as_painted(CROSS_TEXT[0]) && sent_as_painted(CROSS_TEXT[1])) && core_cycle - start < 40000)
      core_cycles(100);
    pause();
    foreach (CROSS_TEXT[n])
      if (!sent_as_painted(CROSS_TEXT[n]) || !rx_text[CROSS_TEXT[n]] || rx_next[CROSS_TEXT[n]] == 4'hF) begin
        fail($sformatf("across banks: text tile %0d not open for refinement after its base", CROSS_TEXT[n]));
        return;
      end
    rounds = 0;
    for (int round = 0; round < 3; round++) begin
      int best;
      if (round > 0)
        pause();
      best = best_text_tile();
      if (best < 0)
        break;
      expect_refine_tile  = best;
      expect_refine_plane = rx_next[best];
      count = rx_refine_count;
      resume();
      start = core_cycle;
      while (rx_refine_count == count && core_cycle - start < 20000)
        core_cycles(100);
      if (rx_refine_count == count)
        fail($sformatf("across banks: no refinement after the resume of round %0d", round));
      rounds++;
    end
    $display("%t: across banks: text tiles ranked in %0d rounds, tiles %0d and %0d in banks %0d and %0d", $realtime,
             rounds, CROSS_TEXT[0], CROSS_TEXT[1], bank_of_tile(CROSS_TEXT[0]), bank_of_tile(CROSS_TEXT[1]));
  endtask

  task automatic cross_bank_ranking();
    int     first;
    int     bases [3];
    longint start;
    watchdog_ms += 4.0;
    pause();
    foreach (CROSS_FILLERS[n]) begin
      touch_tile(CROSS_FILLERS[n], 0);
      if (!tile_is_text(CROSS_FILLERS[n], 8, 16))
        fail($sformatf("across banks: tile %0d not painted as text", CROSS_FILLERS[n]));
    end
    foreach (CROSS_RANKED[n]) begin
      touch_tile(CROSS_RANKED[n], 3);
      if (tile_is_text(CROSS_RANKED[n], 8, 16))
        fail($sformatf("across banks: tile %0d painted as text", CROSS_RANKED[n]));
      bases[n] = rx_bases[CROSS_RANKED[n]];
    end
    foreach (CROSS_TEXT[n]) begin
      touch_tile(CROSS_TEXT[n], 0);
      if (!tile_is_text(CROSS_TEXT[n], 8, 16))
        fail($sformatf("across banks: tile %0d not painted as text", CROSS_TEXT[n]));
    end
    first = order_tile.size();
    resume();
    wait_for_read(CROSS_FILLERS[0] - 4, 600000, "across banks");
    u_receiver.stall_pct = 100;
    wait_for_read(CROSS_LAST, 60000, "across banks");
    core_cycles(2000);
    u_receiver.stall_pct = 0;
    start = core_cycle;
    while (core_cycle - start < 40000 && (rx_bases[CROSS_RANKED[0]] == bases[0] || rx_bases[CROSS_RANKED[1]] == bases[1]
                                          || rx_bases[CROSS_RANKED[2]] == bases[2]))
      core_cycles(200);
    foreach (CROSS_RANKED[n])
      if (rx_bases[CROSS_RANKED[n]] == bases[n]) begin
        fail($sformatf("across banks: tile %0d not sent at base", CROSS_RANKED[n]));
        return;
      end
    for (int n = 1; n < 3; n++)
      if (order_index(first, CROSS_RANKED[n], 1'b0) < order_index(first, CROSS_RANKED[n - 1], 1'b0)) begin
        fail($sformatf("across banks: base of tile %0d sent before tile %0d, which is older", CROSS_RANKED[n],
                       CROSS_RANKED[n - 1]));
        return;
      end
    $display("%t: across banks: bases of tiles %p in the order of their ages", $realtime, CROSS_RANKED);
    cross_bank_text();
  endtask

  task automatic refill_ranking();
    watchdog_ms    = $realtime / 1.0e6 + 9.0;
    fb_base        = 32'h0440_0C00;
    base_plane     = 10;
    refine_planes  = 1;
    screen_style   = 3;
    paint_limit    = MAX_TILES;
    sweep_on_start = 0;
    sweep_lenient  = 0;
    pace(0, 0);
    start_screen(REFILL_WIDTH, 816, 7680, 1'b0);
    if (num_tiles() != REFILL_TILES)
      fail($sformatf("refill: %0d tiles", num_tiles()));
    reg_write_word(REG_CONTROL, 32'h5);
    refill_bases(1534, 1537, "refill");
    refill_pictures(1534, 1537, 1536, 0, 0, "refill");
    cross_bank_ranking();
`ifdef PXE_REV_D0
    // The half-row screen needs one bank whose tiles all lie in the row of half tiles. D0 spreads every row over the
    // four banks, so no such screen exists, and the check is not run.
    $display("%t: half row: not run, no D0 screen puts one bank's tiles in the row of half tiles", $realtime);
`else
    half_row_refill();
`endif
  endtask

  // HALF ROW OF BANK 1
  // A screen of 60 x 8.5 tile rows, 540 tiles, whose row of half tiles, 480 to 539, holds all of bank 1's tiles, so
  // that bank 1's passes take half as long as on the refill screen, as bank 3's do there. Tiles 512 and 513 lead the
  // picture refinements and go out first, as bank 1's candidate and second; tile 512 meets the AXI error, and tile 0
  // must come third.
  //
  // Sweeps go on while the passes run, and a sweep that started before tile 512 was claimed still holds it as the
  // candidate. The memory therefore holds tile 512's read data for HALF_ROW_HOLD cycles, so that its fetch ends
  // after every such sweep has ended and been merged (a sweep takes 528 to about 555 cycles): each of them offers
  // tile 512 while its pass is open, and the dispatch refuses it. Tile 513 is claimed once the fetch is free, and
  // tile 512's entry is put back about 90 cycles later. From then on a bank that offered its candidate again after
  // its two picks would have tile 512 accepted, and refined again, ahead of tile 0, unless a sweep ends before tile
  // 513's fetch has ended, about 150 cycles after its claim, or ends twice during tile 512's fetch. Whether it does
  // depends on where the release falls against the sweeps, which the bench cannot see. In run b10, values of
  // HALF_ROW_DELAY from 0 to 270 and from 510 to 540 cycles showed such a bank, 300 to 480 did not, and every value
  // gave 512, 513, 0 with the correct refill. 120 lies in the middle of the range that shows it, which wraps round
  // from 510 to 270 since a sweep takes about 540 cycles here.
  localparam int HALF_ROW_TILES = 540;
  localparam int HALF_ROW_HOLD  = 460;   // cycles of held read data after the failed beat of tile 512
  localparam int HALF_ROW_DELAY = 120;   // cycles from the budgets' settling to the release of the picks

  task automatic half_row_refill();
    watchdog_ms    = $realtime / 1.0e6 + 4.0;
    fb_base        = 32'h0440_0C00;
    base_plane     = 10;
    refine_planes  = 1;
    screen_style   = 3;
    paint_limit    = MAX_TILES;
    sweep_on_start = 0;
    sweep_lenient  = 0;
    pace(0, 0);
    start_screen(60, 272, 7680, 1'b0);
    if (num_tiles() != HALF_ROW_TILES)
      fail($sformatf("half row: %0d tiles", num_tiles()));
    reg_write_word(REG_CONTROL, 32'h5);
    refill_bases(512, 513, "half row");
    refill_pictures(512, 513, 512, HALF_ROW_HOLD, HALF_ROW_DELAY, "half row");
  endtask

  // WINDOWS OF PASSES
  // A long run of refinements is timed in consecutive windows of passes, start to start, from the meter's first
  // pass start, and its figure is the slowest window.
  longint window_marks [$];

  task automatic slowest_window(int size, int count, int max_cycles, string what, output real slowest);
    string  figures;
    longint start;
    window_marks.delete();
    meter_begin();
    start = core_cycle;
    while (window_marks.size() <= size * count && core_cycle - start < max_cycles) begin
      core_cycles(10);
      if (meter_starts > window_marks.size() + 1)
        fail($sformatf("%s: %0d pass starts within 10 cycles", what, meter_starts - window_marks.size()));
      if (meter_starts > window_marks.size())
        window_marks.push_back(meter_last_start);
    end
    meter_end();
    slowest = 0.0;
    figures = "";
    for (int w = 0; (w + 1) * size < window_marks.size(); w++) begin
      real figure;
      figure  = real'(window_marks[(w + 1) * size] - window_marks[w * size]) / real'(size);
      figures = {figures, $sformatf(" %0.1f", figure)};
      if (figure > slowest)
        slowest = figure;
    end
    $display("%t: %s: %0d pass starts in %0d cycles, windows of %0d passes:%s", $realtime, what,
             window_marks.size(), meter_stop - meter_start, size, figures);
    if (window_marks.size() <= size * count)
      fail($sformatf("%s: %0d pass starts within %0d cycles, %0d needed", what, window_marks.size(), max_cycles,
                     size * count + 1));
    if (meter_foreign != 0 || meter_detect != 0)
      fail($sformatf("%s: %0d detect bursts and %0d bursts of neither kind under detect_hold", what, meter_detect,
                     meter_foreign));
  endtask

  // ONE LOADED BANK
  // A screen of 60 x 9 tiles whose text tiles are bank 0's, with every other tile flat. A sweep reads 512
  // addresses, as on any display of 512 tiles or more, so the few tiles of the other banks only shorten the bases.
  // Bases go out while detection gives the text tiles their class. Then a budget below the high watermark every
  // 200 clk_net cycles lets only the text tiles refine, so every pass comes from bank 0, which gives the text slot
  // two tiles a sweep. Two passes take about as long as a sweep, and once the ages have spread a pick that the
  // dispatch refuses leaves the slot empty until the next sweep. The slowest window of 48 passes must stay within
  // refine1_tile_cycles.
  localparam int BANK_WINDOW  = 48;
  localparam int BANK_WINDOWS = 12;

  function automatic int last_of_bank(int bank);
    for (int tile = num_tiles() - 1; tile >= 0; tile--)
      if (bank_of_tile(tile) == bank)
        return tile;
    return -1;
  endfunction

  task automatic one_bank_rate();
    logic [31:0] control;
    real         slowest;
    int          first;
    screen_defaults(12.0);
    fb_base       = 32'h1A80_0400;
    base_plane    = 10;
    refine_planes = 1;
    screen_style  = 3;
    width_tiles   = 60;
    height_lines  = 288;
    stride_bytes  = 7680;
    for (int n = 0; n < FB_WORDS; n++)
      fb[n] = 32'hDEAD_0000 | n[15:0];
    paint_screen();
    for (int tile = 0; tile < num_tiles(); tile++)
      if (bank_of_tile(tile) == 0)
        paint_tile(tile, 0);
    rx_clear();
    reset_all();
    configure(1'b0);

    reg_write_word(REG_CONTROL, 32'h1);
    wait_bases(400000, "one bank");
    check_base_crcs("one bank");
    wait_for_read(last_of_bank(0), 400000, "one bank");
    reg_write_word(REG_CONTROL, 32'h5);

    reg_read_word(REG_CONTROL, control);
    if (!control[2])
      fail("CONTROL.detect_hold reads back 0 after a write of 1");
    pause();
    track_start(1'b0);
    first = order_tile.size();
    reg_write_word(REG_CONTROL, 32'h5);
    pace(200, 16'h0200);
    slowest_window(BANK_WINDOW, BANK_WINDOWS, BANK_WINDOW * BANK_WINDOWS * 600, "one bank", slowest);
    track_on = 0;
    pace(0, 0);
    pause();
    $display("one bank: slowest window %0.1f cycles a pass", slowest);
    rate_bound("one bank refine1_tile_cycles", slowest, 320.0, 1'b1);
    for (int n = first; n < order_tile.size(); n++)
      if (!order_refine[n] || bank_of_tile(order_tile[n]) != 0) begin
        fail($sformatf("one bank: packet of tile %0d (kind %0d) among the text refinements of bank 0",
                       order_tile[n], order_refine[n]));
        break;
      end
  endtask
