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

  // Bases of a static screen go out in tile order, two a bank a sweep, and the second of a sweep follows the first as
  // soon as the fetch can take it. Tiles after 1,533 are sent at base plane 9, so that they lead the picture
  // refinements at equal age, and tiles after 1,537 one interval later.
  task automatic refill_bases();
    int  quick [4];
    int  count [4];
    int  expected;
    int  first;
    bit  skip_gap;
    first = order_tile.size();
    wait_for_base(1533, 700000, "refill");
    pause();
    base_plane = 9;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    reg_write_word(REG_CONTROL, 32'h5);
    wait_for_base(1537, 20000, "refill");
    pause();
    pulse_queue.push_back(0);
    repeat (40) @(posedge clk_net);
    reg_write_word(REG_CONTROL, 32'h5);
    wait_bases(100000, "refill");

    expected = 0;
    skip_gap = 1;
    for (int n = first; n < order_tile.size(); n++) begin
      if (order_refine[n])
        continue;
      if (order_tile[n] != expected) begin
        fail($sformatf("refill: base of tile %0d sent where tile %0d ranks first", order_tile[n], expected));
        return;
      end
      if (!skip_gap && !(expected inside {1534, 1538})) begin
        count[expected / 512]++;
        if (order_cycle[n] - order_cycle[n - 1] <= QUICK_BASE)
          quick[expected / 512]++;
      end
      skip_gap = 0;
      expected++;
    end
    foreach (count[b]) begin
      $display("%t: refill: bank %0d, %0d of %0d bases within %0d cycles of the one before", $realtime, b, quick[b],
               count[b], QUICK_BASE);
      if (quick[b] * 4 < count[b])
        fail($sformatf("refill: bank %0d gives %0d of %0d bases within %0d cycles of the one before", b, quick[b],
                       count[b], QUICK_BASE));
    end
  endtask

  // Every stamp is 0 or 1 and the interval is 64. Plane 8 leads plane 9, so the picture refinements start with the
  // tiles sent at plane 9 and stamp 0 in tile order, the two of bank 3 from one sweep. Bank 3's later tiles are one
  // interval younger, across a multiple of 64, so tile 0 comes next. Tile 1,536's refinement meets an AXI error,
  // which leaves its entry as it was, but bank 3 has had its two picks of the sweep.
  task automatic refill_pictures();
    int     expected [$];
    int     seen [$];
    int     first;
    int     interval;
    int     credit;
    int     skipped;
    longint start;
    send_budgets(63);
    read_credit(credit, interval, skipped);
    if (interval != 64)
      fail($sformatf("refill: interval count %0d after 64 budgets", interval));
    for (int tile = 1534; tile < 1538; tile++)
      if (rx_next[tile] == 4'd8)
        expected.push_back(tile);
    expected.push_back(0);
    rx_error_tile              = -1;
    u_memory.error_tile        = 1536;
    u_memory.error_visit       = 1;
    u_memory.error_reads       = 1;
    u_memory.error_visits_seen = 0;
    first = order_tile.size();
    reg_write_word(REG_WATERMARKS, 32'h0000_0000);
    start = core_cycle;
    while (rx_next[0] != 4'd8 && core_cycle - start < 8000)
      core_cycles(100);
    reg_write_word(REG_WATERMARKS, (high_watermark << 16) | low_watermark);
    u_memory.error_tile = -1;
    if (rx_error_tile != 1536)
      fail("refill: no AXI error in the refinement of tile 1536");
    for (int n = first; n < order_tile.size() && seen.size() < expected.size(); n++)
      if (order_refine[n])
        seen.push_back(order_tile[n]);
    if (seen != expected)
      fail($sformatf("refill: picture refinements of tiles %p, expected %p", seen, expected));
    else
      $display("%t: refill: picture refinements of tiles %p", $realtime, seen);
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
    $display("%t: across banks: text tiles ranked in %0d rounds, tiles %0d and %0d on each side of banks 2 and 3",
             $realtime, rounds, CROSS_TEXT[0], CROSS_TEXT[1]);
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
    wait_for_read(CROSS_RANKED[1], 60000, "across banks");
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
    refill_bases();
    refill_pictures();
    cross_bank_ranking();
  endtask
