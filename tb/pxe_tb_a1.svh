  // STARVED-LINK RULE

  function automatic int text_tiles_open(int text_tiles [$]);
    int count;
    count = 0;
    foreach (text_tiles[n])
      if (rx_have_base[text_tiles[n]] && !rx_verified[text_tiles[n]])
        count++;
    return count;
  endfunction

  // In A1 a text tile below lossless stays eligible at any credit, so a screen without budget goes quiet only
  // once its text tiles are lossless. Picture tiles keep their base. The wait's bound is added to the watchdog.
  // The text tiles are the classifier's. A base that leaves before the tile's first decision carries the class
  // of the initialization sweep, and the decision that follows stores the classifier's.
  task automatic text_to_lossless(int max_cycles, string what);
    int     text_tiles [$];
    int     pictures;
    int     texts;
    longint start;
    watchdog_ms += max_cycles * core_period * 1.0e-6;
    for (int tile = 0; tile < num_tiles(); tile++)
      if (tile_is_text(tile, 8, 16))
        text_tiles.push_back(tile);
    pictures = rx_refine_picture;
    texts    = rx_refine_text;
    start    = core_cycle;
    while (text_tiles_open(text_tiles) != 0 && core_cycle - start < max_cycles)
      core_cycles(500);
    if (text_tiles_open(text_tiles) != 0)
      fail($sformatf("%s: %0d text tiles not lossless after %0d cycles without budget", what,
                     text_tiles_open(text_tiles), max_cycles));
    if (rx_refine_picture != pictures)
      fail($sformatf("%s: %0d picture refinements without budget", what, rx_refine_picture - pictures));
    $display("%t: %s: %0d text tiles lossless without budget after %0d refinements and %0d cycles", $realtime, what,
             text_tiles.size(), rx_refine_text - texts, core_cycle - start);
  endtask

  // The watermarks cannot hold text back in A1, so each release is a pause of CONTROL.enable. Bases stop at plane 8,
  // so that the text tiles, which are refined between the bases, still have planes to rank after them.
  task automatic rank_text_refinements_paused();
    int     tiles [6] = '{2, 5, 6, 9, 11, 14};
    int     count;
    int     rounds;
    longint start;
`ifdef PXE_REV_B0
    // a text tile still open when it changes would go back to base with its old class
    text_to_lossless(40000, "ranking");
`endif
    pause();
    base_plane    = 8;
    refine_planes = 2;
    reg_write_word(REG_CODING, (refine_planes << 4) | base_plane);
    foreach (tiles[n]) begin
      touch_tile(tiles[n], n % 2 == 0 ? 0 : 2);
      if (tile_is_text(tiles[n], 8, 16) != (n % 2 == 0))
        fail($sformatf("ranking tile %0d painted with the wrong class", tiles[n]));
    end
    count = rx_base_count;
`ifdef PXE_REV_B0
    hold_stream_for_decisions(tiles);
`else
    resume();
`endif
    start = core_cycle;
    while (rx_base_count < count + 6 && core_cycle - start < 40000)
      core_cycles(200);
    if (rx_base_count < count + 6)
      fail("ranking tiles not sent at base");

    rounds = 0;
    for (int round = 0; round < 4; round++) begin
      int best;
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
        fail($sformatf("no refinement after the resume of round %0d", round));
      rounds++;
    end
    if (rounds < 2)
      fail($sformatf("text tiles ranked in %0d rounds, expected at least 2", rounds));
  endtask

`ifdef PXE_REV_B0
  // B0 refines a text tile as soon as its base is in, while changes that detection has not reached yet wait, so
  // the text tiles would reach lossless among the bases. The stream is therefore held until a detect pass has
  // ended on every changed tile. The bases are then pending together and go ahead of most refinements, because
  // a base is picked before text.
  task automatic hold_stream_for_decisions(int tiles [6]);
    int     reads [6];
    int     waiting;
    longint start;
    foreach (tiles[n])
      reads[n] = tile_reads[tiles[n]];
    u_receiver.stall_pct = 100;
    resume();
    start   = core_cycle;
    waiting = 6;
    while (waiting > 0 && core_cycle - start < 40000) begin
      core_cycles(100);
      waiting = 0;
      foreach (tiles[n])
        if (tile_reads[tiles[n]] == reads[n])
          waiting++;
    end
    if (waiting > 0)
      fail($sformatf("%0d ranking tiles not read by detection behind a held stream", waiting));

    // the decision is written 7 cycles after the last beat
    core_cycles(10);
    u_receiver.stall_pct = 0;
  endtask
`endif

  // Watermark phase of the budget run for A1. Text refinements go on at every credit, picture refinements only
  // from the high watermark up. The text tiles are changed again at each level, so that each has planes left.
  task automatic starved_link_levels();
    int     levels [4] = '{0, 255, 256, 700};
    int     reading;
    int     previous;
    int     texts;
    int     pictures;
    longint start;
    rx_clear();
    reset_all();
    configure(1'b1);
    wait_bases(100000, "watermarks");

    // text on even tiles and picture on odd ones
    // A refinement that reads a tile after its change sends the tile back to base from its commit, which keeps the
    // stored class, and B0 picks that base before a detect pass has seen the new pixels. In B0 the tiles are
    // therefore changed only once no refinement is eligible, and while detection is paused.
`ifdef PXE_REV_B0
    text_to_lossless(100000, "watermarks");
    pause();
`endif
    previous = rx_base_count;
    for (int tile = 0; tile < num_tiles(); tile++)
      touch_tile(tile, tile % 2 == 0 ? 0 : 2);
    reading = beat_tile;
`ifdef PXE_REV_B0
    reading = -1;
    resume();
`endif
    start = core_cycle;
    while (rx_base_count < previous + num_tiles() && core_cycle - start < 40000)
      core_cycles(500);
    if (rx_base_count < previous + num_tiles())
      fail($sformatf("watermarks: %0d of %0d changed tiles sent at base", rx_base_count - previous, num_tiles()));
    for (int tile = 0; tile < num_tiles(); tile++)
      if (tile != reading && rx_text[tile] != tile_is_text(tile, 8, 16))
        fail($sformatf("tile %0d sent with class %0d", tile, rx_text[tile]));

    // no budget, one byte under the low watermark, at it, and between the watermarks
    foreach (levels[n]) begin
      pace(levels[n] > 0 ? 300 : 0, levels[n]);
      pictures = rx_refine_picture;
      previous = rx_base_count;
      for (int tile = 0; tile < num_tiles(); tile += 2)
        touch_tile(tile, 0);
      start = core_cycle;
      while (rx_base_count < previous + num_tiles() / 2 && core_cycle - start < 30000)
        core_cycles(500);
      texts = rx_refine_text;
      start = core_cycle;
      while ((rx_refine_text < texts + 2 || core_cycle - start < 6000) && core_cycle - start < 20000)
        core_cycles(500);
      if (rx_refine_text < texts + 2)
        fail($sformatf("budgets of %0d bytes, watermarks %0d and %0d: %0d text refinements", levels[n],
                       low_watermark, high_watermark, rx_refine_text - texts));
      if (rx_refine_picture != pictures)
        fail($sformatf("budgets of %0d bytes, watermarks %0d and %0d: %0d picture refinements", levels[n],
                       low_watermark, high_watermark, rx_refine_picture - pictures));
    end

    pace(300, 8000);
    start = core_cycle;
    while (rx_refine_picture == 0 && core_cycle - start < 40000)
      core_cycles(500);
    if (rx_refine_picture == 0)
      fail("no picture refinement above the high watermark");

    pace(300, 100);
    core_cycles(3000);
    pictures = rx_refine_picture + 2;
    change_random_tiles(4);
    core_cycles(15000);
    if (rx_refine_picture > pictures)
      fail($sformatf("%0d picture refinements started after the credit fell below the low watermark",
                     rx_refine_picture - pictures + 2));
    settle(200000, "budget");
  endtask

  // BUDGET-STARVED STATUS
  // A0 has no such bit, so every expectation of 1 reads 0 there.
  task automatic starved_expect(bit a1_value, string what);
    logic [31:0] status;
    bit          expected;
`ifdef PXE_REV_A1
    expected = a1_value;
`else
    expected = 1'b0;
`endif
    reg_read_word(REG_STATUS, status);
    if (status[3] != expected)
      fail($sformatf("STATUS.budget_starved reads %0d %s, expected %0d", status[3], what, expected));
  endtask

  task automatic starved_budget(int bytes);
    pulse_queue.push_back(bytes);
    repeat (40) @(posedge clk_net);
    budget_toggles++;
  endtask

  // A network reset alone at zero credit, where a false event would set the bit. The next budget closes the same
  // interval and sets it.
  task automatic starved_net_reset();
    int credit;
    int interval;
    int held_interval;
    int budgets;
    int unused;
    budgets = budget_toggles;
    read_credit(credit, held_interval, unused);
    if (credit != 0)
      fail($sformatf("credit 0x%04h before the network reset after %0d budgets", credit, budgets));
    @(posedge clk_net);
    rst_net_n = 1'b0;
    repeat (10) @(posedge clk_net);
    rst_net_n = 1'b1;
    budget_toggles = 0;
    core_cycles(100);
    read_credit(credit, interval, unused);
    if (interval != held_interval)
      fail($sformatf("network reset after %0d budgets: interval %0d to %0d", budgets, held_interval, interval));
    starved_expect(1'b0, $sformatf("after a network reset alone that followed %0d budgets", budgets));
    starved_budget(16'h0000);
    starved_expect(1'b1, $sformatf("after an interval at zero credit across a network reset that followed %0d budgets",
                                   budgets));
    reg_write_word(REG_STATUS, 32'h0000_0008);
  endtask

  // Follows the network resets of the budget run, whose last budget closed an interval at zero credit that
  // spanned two of them. The core is idle and no pacer runs.
  task automatic starved_status_idle();
    starved_expect(1'b1, "after an interval at zero credit across two network resets");
    reg_write_word(REG_STATUS, 32'hFFFF_FFF7);
    starved_expect(1'b1, "after a write of 0");
    reg_write_word(REG_STATUS, 32'h0000_0008);
    starved_expect(1'b0, "after a write of 1");

    // core reset
    starved_budget(16'h0000);
    starved_expect(1'b0, "after an interval with credit");
    starved_budget(16'h0000);
    starved_expect(1'b1, "after an interval at zero credit");
    @(posedge clk_core);
    rst_core_n = 1'b0;
    epoch++;
    core_cycles(20);
    rst_core_n = 1'b1;
    budget_toggles = 0;
    starved_expect(1'b0, "after a core reset");
    core_cycles(300);
    starved_budget(16'h0000);
    starved_expect(1'b0, "at the first budget event after a core reset");
    starved_budget(16'h0000);
    starved_expect(1'b1, "after the first interval at zero credit after a core reset");
    reg_write_word(REG_STATUS, 32'h0000_0008);

    // request toggle at 0, then at 1
    starved_net_reset();
    starved_net_reset();

    starved_set_and_clear();
  endtask

  // SET AND CLEAR IN ONE CYCLE
  // No pin can place a write of STATUS in the core cycle of a budget event. Each trial is therefore run twice, one
  // common period of the three clocks apart, so that every edge falls at the same phase. The first copy reads
  // CREDIT, whose interval count shows whether the access came after the event, and the second writes 1 to
  // budget_starved. The bit must stay set wherever the access came at or before the event.
  localparam int STARVED_TRIALS = 41;

  function automatic longint common_divisor(longint first, longint second);
    while (second != 0) begin
      longint rest;
      rest   = first % second;
      first  = second;
      second = rest;
    end
    return first;
  endfunction

  function automatic longint clock_repeat_ps();
    longint periods [3];
    longint common;
    periods = '{longint'(core_period * 1000.0), longint'(net_period * 1000.0), longint'(reg_period * 1000.0)};
    common  = 1;
    foreach (periods[n])
      common = common / common_divisor(common, periods[n]) * periods[n];
    return common;
  endfunction

  task automatic starved_trial(realtime start, realtime offset, bit write, int interval, output bit after_event,
                               output bit starved);
    logic [31:0] credit;
    logic [31:0] status;
    #(start - $realtime);
    credit = '0;
    fork
      #(60.0) pulse_queue.push_back(0);
      begin
        #(offset);
        if (write)
          reg_write_word(REG_STATUS, 32'h0000_0008);
        else
          reg_read_word(REG_CREDIT, credit);
      end
    join
    repeat (20) @(posedge clk_net);
    reg_read_word(REG_STATUS, status);
    reg_write_word(REG_STATUS, 32'h0000_0008);
    after_event = credit[31:16] != 16'(interval);
    starved     = status[3];
    if (!write && credit[31:16] != 16'(interval) && credit[31:16] != 16'(interval + 1))
      fail($sformatf("set and clear trial: interval %0d read, expected %0d or %0d", credit[31:16], interval,
                     interval + 1));
  endtask

  task automatic starved_set_and_clear();
    bit      after_event [STARVED_TRIALS];
    bit      read_starved [STARVED_TRIALS];
    bit      write_starved [STARVED_TRIALS];
    bit      unused;
    int      credit;
    int      interval;
    int      skipped;
    int      leading;
    longint  common_ps;
    realtime first;
    realtime spacing;
    spacing   = 1500.0;
    common_ps = clock_repeat_ps();
    if (common_ps < STARVED_TRIALS * spacing * 1000.0 || common_ps > 1_000_000_000) begin
      fail($sformatf("set and clear in one cycle: the clocks repeat every %0d ps", common_ps));
      return;
    end

    starved_budget(16'h0000);
    reg_write_word(REG_STATUS, 32'h0000_0008);
    read_credit(credit, interval, skipped);
    first = $realtime + 1000.0;
    for (int n = 0; n < STARVED_TRIALS; n++)
      starved_trial(first + n * spacing, 3.0 * n, 1'b0, interval + n, after_event[n], read_starved[n]);
    for (int n = 0; n < STARVED_TRIALS; n++)
      starved_trial(first + common_ps / 1000.0 + n * spacing, 3.0 * n, 1'b1, interval + STARVED_TRIALS + n, unused,
                    write_starved[n]);
    budget_toggles += 2 * STARVED_TRIALS + 1;

    leading = 0;
    for (int n = 0; n < STARVED_TRIALS; n++) begin
`ifdef PXE_REV_A1
      if (!read_starved[n])
        fail($sformatf("set and clear trial %0d: budget_starved not set by an interval at zero credit", n));
      if (write_starved[n] != !after_event[n])
        fail($sformatf("set and clear trial %0d: access %s the event, budget_starved %0d after the write of 1", n,
                       after_event[n] ? "after" : "at or before", write_starved[n]));
`else
      if (read_starved[n] || write_starved[n])
        fail($sformatf("set and clear trial %0d: budget_starved reads 1", n));
`endif
      if (!after_event[n])
        leading++;
    end
    if (leading == 0 || leading == STARVED_TRIALS)
      fail($sformatf("set and clear: %0d of %0d accesses at or before the event, so the trials miss it", leading,
                     STARVED_TRIALS));
    $display("%t: set and clear: %0d of %0d writes of 1 at or before the budget event", $realtime, leading,
             STARVED_TRIALS);
  endtask

  // Closes one interval whose credit was nonzero only until the packer's next two words. The budget of 8 bytes is
  // sent while the base of a noise tile is on the port, so words are being written when it arrives.
  task automatic starved_status_under_traffic();
    int     credit;
    int     interval;
    int     skipped;
    bit     under_way;
    longint start;
    pace(0, 0);
    starved_budget(16'h0000);
    reg_write_word(REG_STATUS, 32'h0000_0008);
    for (int tile = 0; tile < num_tiles(); tile += 3)
      touch_tile(tile, 2);
    under_way = 0;
    start     = core_cycle;
    while (!under_way && core_cycle - start < 30000) begin
      @(posedge clk_net);
      under_way = rx_length >= 8 && rx_words[0][31:28] == 4'hA && !rx_words[0][24];
    end
    if (!under_way) begin
      fail("no base on the port for the budget of 8 bytes");
      return;
    end

    starved_budget(8);
    read_credit(credit, interval, skipped);
    if (credit != 0)
      fail($sformatf("credit %0d after a budget of 8 bytes during a base", credit));
    reg_write_word(REG_STATUS, 32'h0000_0008);
    starved_budget(16'h0000);
    starved_expect(1'b0, "after an interval whose credit was nonzero until two words were written");
    starved_budget(16'h0000);
    starved_expect(1'b1, "after an interval at zero credit while words were written");
    reg_write_word(REG_STATUS, 32'h0000_0008);
  endtask
