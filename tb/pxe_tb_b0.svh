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
  endtask
