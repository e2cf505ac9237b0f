  // RATE FIGURES OF B0
  // Each figure is taken at the AXI address channel from the bursts that the bench matches to encode passes and to
  // the detect sweep. The screen is 16 noise tiles sent at base down to plane 10 without budget, so that every pass
  // in a window is a refinement. The three windows take about 130 of its 160 planes.
  localparam int RATE_PASSES = 24;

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
  task automatic rate_window(bit hold, string what);
    longint start;
    track_start(!(hold && rate_hold_works));
    reg_write_word(REG_CONTROL, hold ? 32'h5 : 32'h1);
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
    if (meter_passes < 20 || meter_starts < 2)
      fail($sformatf("%s: %0d whole passes measured, at least 20 needed", what, meter_passes));
    if (meter_foreign != 0)
      fail($sformatf("%s: %0d bursts fit neither the sweep nor an encode pass", what, meter_foreign));
  endtask

  function automatic real subblock_cycles();
    return real'(meter_gap_cycles) / real'(meter_gaps > 0 ? meter_gaps : 1);
  endfunction

  task automatic rate_figures();
    logic [31:0] control;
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
    $display("FIGURE refine1_tile_cycles %0.1f",
             real'(meter_last_start - meter_first_start) / real'(meter_starts > 1 ? meter_starts - 1 : 1));

    // two-plane refinements, no detect sweep
    refine_planes = 2;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    rate_window(1'b1, "two-plane refinements, detect hold");
    $display("FIGURE refine2_subblock_cycles %0.1f", subblock_cycles());

    // two-plane refinements beside the sweep
    rate_window(1'b0, "two-plane refinements, sweep running");
    $display("FIGURE sweep_refine_subblock_cycles %0.1f", subblock_cycles());
    $display("FIGURE sweep_detect_pixels_per_cycle %0.3f",
             real'(side * meter_detect) / real'(meter_stop - meter_start));
    resume();
  endtask
