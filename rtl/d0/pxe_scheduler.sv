// Refinement scheduler: interleaved bank scan on demand, candidate slots and the compare-and-set dispatch of a pass.
module pxe_scheduler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          init_busy,
  input  logic [15:0]   interval,
  input  logic [6:0]    cfg_width_tiles,
  input  logic [10:4]   cfg_height_lines,
  input  logic [3:0]    cfg_base_plane,
  input  logic [1:0]    cfg_refine_planes,

  output logic          scan_req,
  output logic [9:0]    scan_addr,
  output logic [3:0]    scan_banks,       // banks that the scan read at scan_addr enables
  input  logic          scan_grant,
  output logic          dispatch_req,
  output logic [11:0]   dispatch_tile,
  input  logic          dispatch_grant,
  input  logic          state_written,    // a claim, a commit or an initialization write is in the grant stage
  input  logic          decide_altered,   // the decision granted last cycle changed its entry
  input  logic          lookup_held,      // change detection holds lookup_held_tile until its decision
  input  logic [11:0]   lookup_held_tile,
  input  logic          commit_valid,

  input  logic          result_valid,
  input  logic [1:0]    result_kind,
  input  logic [1:0]    result_bank,
  input  logic [3:0]    result_banks,     // banks that the access read
  input  logic [9:0]    result_addr,
  input  logic [31:0]   result_signature,
  input  logic [95:0]   result_status,
  output logic          claim_slot,
  output logic          claim_req,
  output logic [3:0]    claim_banks,
  output logic          clamp_slot,
  output logic [3:0]    clamp_banks,
  output logic [9:0]    clamp_addr,
  output logic [15:0]   clamp_stamp,
  input  logic          update_stamp_valid,
  input  logic [3:0]    update_banks,
  input  logic [9:0]    update_addr,

  output logic          slot_base_valid,
  output logic          slot_text_valid,
  output logic          slot_picture_valid,
  input  logic          pick_base,
  input  logic          pick_text,
  input  logic          pick_picture,
  output logic          dispatch_done,

  output logic          pass_valid,
  input  logic          pass_ready,
  output logic [55:0]   pass_desc
);

  localparam int BANKS = 4;
  localparam logic [1:0] KIND_DISPATCH = 2'd1;
  localparam logic [1:0] KIND_SCAN     = 2'd2;
  localparam logic [3:0] LOSSLESS      = 4'hF;
  localparam logic [3:0] TOP_PLANE     = 4'd10;

  // A candidate ranks by age, then by the lower plane; a tie keeps the earlier one, which has the lower tile.
  // The key is compared in two halves side by side to shorten the ripple chain of each compare.
  function automatic logic later_wins(input logic first_valid, input logic [19:0] first_key,
                                      input logic second_valid, input logic [19:0] second_key);
    logic upper_greater;
    logic upper_equal;
    logic lower_greater;
    upper_greater = second_key[19:10] > first_key[19:10];
    upper_equal   = second_key[19:10] == first_key[19:10];
    lower_greater = second_key[9:0] > first_key[9:0];
    return second_valid && (!first_valid || upper_greater || (upper_equal && lower_greater));
  endfunction

  // Across banks a tie of keys goes to the lower address, and then to the lower bank, so to the lower tile
  function automatic logic merge_wins(input logic first_valid, input logic [19:0] first_key,
                                      input logic [9:0] first_addr, input logic second_valid,
                                      input logic [19:0] second_key, input logic [9:0] second_addr);
    return later_wins(first_valid, first_key, second_valid, second_key)
           || (first_valid && second_valid && (second_key == first_key) && (second_addr < first_addr));
  endfunction

  // DISPLAY SIZE
  // The product is taken in two registered halves to keep each cycle's ripple chain short. The size registers
  // load only while a new width or height passes through them, and during reset.
  logic [6:0]  tiles_high;
  logic [13:0] size_seen;     // width and height of the last cycle
  logic        size_new;
  logic [2:0]  size_settle;
  logic        size_load;
  logic        size_clk;
  logic [10:0] count_lower;
  logic [9:0]  count_upper;
  logic [12:0] tile_count;
  logic [12:0] half_row_start;
  logic [12:0] tile_count_less;   // tile count less one, so the last address is its upper bits
  logic [9:0]  sweep_last_addr;

  assign tiles_high = 7'((8'(cfg_height_lines) + 8'd1) >> 1);
  assign size_new   = ({cfg_width_tiles, cfg_height_lines} != size_seen);
  assign size_load  = size_new || (size_settle != 3'd0);
  assign tile_count_less = tile_count - 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_seen   <= '0;
      size_settle <= '1;
    end else begin
      size_seen   <= {cfg_width_tiles, cfg_height_lines};
      size_settle <= {size_settle[1:0], size_new};
    end
  end

  pxe_clock_gate u_size_gate (
    .clk     (clk),
    .enable  (size_load),
    .test_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk) begin
    count_lower     <= 11'(cfg_width_tiles * tiles_high[3:0]);
    count_upper     <= 10'(cfg_width_tiles * tiles_high[6:4]);
    tile_count      <= 13'(count_lower) + {count_upper, 4'd0};
    half_row_start  <= tile_count - 13'(cfg_width_tiles);
    sweep_last_addr <= tile_count_less[12] ? 10'd1023 : tile_count_less[11:2];
  end

  // The last address of a sweep holds the display's last tile in one of its banks
  sweep_covers_display: assert property (@(posedge clk) disable iff (!rst_n)
    !size_load && tile_count != 13'd0 && tile_count <= 13'd4096
    |-> {1'b0, sweep_last_addr, 2'b00} <= tile_count_less && tile_count_less <= {1'b0, sweep_last_addr, 2'b11});

  // SCAN
  // A sweep ends at the highest address that bank 0 uses, because no other bank uses a higher one. The next
  // sweep starts once the merge of its candidates has loaded the slots, and the scan pauses during every
  // dispatch, so that no read is granted between a pick and its claim. The scan requests and advances exactly as
  // in B0.
  logic       scan_at_end;
  logic       sweep_hold;
  logic       sweep_open;    // a sweep has started and not yet read its last address
  logic       sweep_start;
  logic [9:0] sweep_end_addr;
  logic       sweep_end_clk;
  logic       sweep_done;   // the candidates hold the whole sweep
  logic       copy_now;
  logic       take_pick;
  logic       sweep_ranked;  // the copy's comparisons hold the whole sweep
  logic       slots_settled;
  logic       dispatch_idle;
  logic [3:0] scan_range;    // banks that hold a display tile at scan_addr

  // Bank b holds a display tile at address a when 4 a + b is below the tile count
  function automatic logic [3:0] banks_below(input logic [9:0] addr, input logic [12:0] count);
    logic [3:0] banks;
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = {1'b0, addr, 2'(b)} < count;
    end
    return banks;
  endfunction

  assign scan_at_end = (scan_addr >= sweep_last_addr);
  assign sweep_start = scan_grant && !sweep_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addr  <= '0;
      sweep_hold <= 1'b0;
      sweep_open <= 1'b0;
    end else if (init_busy) begin
      scan_addr  <= '0;
      sweep_hold <= 1'b0;
      sweep_open <= 1'b0;
    end else if (scan_grant) begin
      scan_addr  <= scan_at_end ? 10'd0 : scan_addr + 10'd1;
      sweep_hold <= scan_at_end;
      sweep_open <= !scan_at_end;
    end else if (slots_settled) begin
      sweep_hold <= 1'b0;
    end
  end

  // The bank mask follows scan_addr, and a change of the tile count one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_range <= '0;
    end else if (scan_grant) begin
      scan_range <= banks_below(scan_at_end ? 10'd0 : scan_addr + 10'd1, tile_count);
    end else begin
      scan_range <= banks_below(scan_addr, tile_count);
    end
  end

  pxe_clock_gate u_sweep_end_gate (
    .clk     (clk),
    .enable  (scan_grant && scan_at_end),
    .test_en (scan_en),
    .gclk    (sweep_end_clk)
  );

  always_ff @(posedge sweep_end_clk) begin
    sweep_end_addr <= scan_addr;
  end

  assign scan_req = !init_busy && !sweep_hold && dispatch_idle;

  scan_req_as_b0: assert property (@(posedge clk) disable iff (!rst_n)
    scan_req == (!init_busy && !sweep_hold && dispatch_idle));
  sweep_from_zero: assert property (@(posedge clk) disable iff (!rst_n) sweep_start |-> scan_addr == 10'd0);

  // LIVE AND PHANTOM SWEEPS
  // A live sweep reads the display banks at each address. A phantom sweep takes the same grants and enables no
  // bank, so its results carry no bank and it ends with no candidate, which is what B0 reads there: it follows a
  // sweep that found no candidate, with no write that changed an entry since that sweep started. A sweep starts
  // live when one is wanted or the last copy held a candidate, and turns live at the first grant after a demand.
  //
  // A write is also forwarded into the reads granted in the four cycles before it, which a demand cannot reach.
  // A phantom read therefore still enables the bank of every tile that such a write can hit: the tile of each
  // open pass, whose commit may come at any time, and the tile that change detection holds for its decision.
  localparam int PASSES = 4;

  logic                sweep_wanted;
  logic                sweep_demand;
  logic                sweep_live;     // the running sweep started live or has turned live
  logic                sweep_found;    // the last copy held a candidate
  logic                sweep_phantom;  // no grant of the running sweep was live and no demand came
  logic                live_now;
  logic [3:0]          guard_banks;
  logic [PASSES-1:0]   open_valid;     // passes claimed and not yet committed, oldest at open_head
  logic [11:0]         open_tile [PASSES];
  logic [1:0]          open_head;
  logic [1:0]          open_tail;
  logic                open_clk;

  assign live_now   = sweep_wanted || sweep_demand || (sweep_open ? sweep_live : sweep_found);
  assign scan_banks = live_now ? scan_range : (scan_range & guard_banks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_live    <= 1'b0;
      sweep_phantom <= 1'b0;
    end else if (scan_grant) begin
      sweep_live    <= live_now;
      sweep_phantom <= !live_now && (sweep_start || sweep_phantom);
    end else if (sweep_demand) begin
      sweep_phantom <= 1'b0;
    end
  end

  // Open passes, in the order of their claims, which is the order of their commits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= '0;
      open_head  <= '0;
      open_tail  <= '0;
    end else begin
      if (claim_req) begin
        open_valid[open_tail] <= 1'b1;
        open_tail             <= open_tail + 2'd1;
      end
      if (commit_valid) begin
        open_valid[open_head] <= 1'b0;
        open_head             <= open_head + 2'd1;
      end
    end
  end

  pxe_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (claim_req),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_tile[open_tail] <= dispatch_tile;
  end

  always_comb begin
    guard_banks = '0;
    if (lookup_held && lookup_held_tile[11:2] == scan_addr) begin
      guard_banks = bank_onehot(lookup_held_tile[1:0]);
    end
    for (int i = 0; i < PASSES; i++) begin
      if (open_valid[i] && open_tile[i][11:2] == scan_addr) begin
        guard_banks = guard_banks | bank_onehot(open_tile[i][1:0]);
      end
    end
  end

  open_room: assert property (@(posedge clk) disable iff (!rst_n) claim_req |-> !open_valid[open_tail]);
  open_commit: assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> open_valid[open_head]);
  live_mask: assert property (@(posedge clk) disable iff (!rst_n)
    scan_grant && live_now |-> scan_banks == banks_below(scan_addr, $past(tile_count)));
  phantom_mask: assert property (@(posedge clk) disable iff (!rst_n)
    scan_grant && !live_now |-> (scan_banks & ~guard_banks) == 4'd0);
  demand_reaches_grant: assert property (@(posedge clk) disable iff (!rst_n)
    scan_grant && (state_written || decide_altered) |-> live_now);

  // SWEEP DEMAND
  // A sweep is wanted after a write that changes an entry (the initialization sweep, a claim, a commit or a
  // decision that sets pending or changes the class), a change of the display size, or 4,096 budget intervals
  // since the last sweep that started live, so that the stamp clamp still reaches every entry long before an age
  // can wrap. The scan's own clamp is no demand. A demand in the cycle of a sweep's first grant stays wanted,
  // because that sweep may have been live only from that grant on.
  logic        interval_parity;
  logic        interval_step;
  logic        interval_clk;
  logic [11:0] intervals_seen;   // budget intervals since the last live sweep started
  logic        intervals_due;
  logic        live_start;

  // The interval count advances by one at each budget event, so its low bit toggles at every advance
  assign interval_step = interval[0] ^ interval_parity;
  assign intervals_due = interval_step && (intervals_seen == 12'hFFF);
  assign sweep_demand  = init_busy || state_written || decide_altered || size_load || intervals_due;
  assign live_start    = sweep_start && live_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_parity <= 1'b0;
      sweep_wanted    <= 1'b1;
    end else begin
      interval_parity <= interval[0];
      sweep_wanted    <= sweep_demand || (sweep_wanted && !sweep_start);
    end
  end

  pxe_clock_gate u_interval_gate (
    .clk     (clk),
    .enable  (live_start || interval_step),
    .test_en (scan_en),
    .gclk    (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      intervals_seen <= '0;
    end else if (live_start) begin
      intervals_seen <= {11'd0, interval_step};
    end else begin
      intervals_seen <= intervals_seen + 12'd1;
    end
  end

  interval_by_one: assert property (@(posedge clk) disable iff (!rst_n)
    interval != $past(interval) |-> interval == $past(interval) + 16'd1);
  wanted_first_live: assert property (@(posedge clk) disable iff (!rst_n) sweep_start && sweep_wanted |-> live_now);
  wanted_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    state_written || decide_altered |=> sweep_wanted);
  wanted_until_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    sweep_wanted && !sweep_start |=> sweep_wanted);

  // SCAN RESULTS
  // Two registered steps follow the result stage, and the age is subtracted a byte in each, because synthesis
  // builds a subtraction as a ripple chain. The candidates use the second copy, so no compare shares a cycle
  // with the forwarding or the subtraction. A bank that the scan did not read counts as outside the display,
  // whatever the tile count is now, and its registers keep their value.
  logic        scan_result;
  logic [3:0]  base_now;
  logic [3:0]  text_now;
  logic [3:0]  picture_now;
  logic [3:0]  range_now;
  logic        scan_checked;
  logic        checked_clk;
  logic [9:0]  checked_addr;
  logic [3:0]  checked_range;
  logic [3:0]  checked_base;
  logic [3:0]  checked_text;
  logic [3:0]  checked_picture;
  logic [7:0]  checked_interval;
  logic [15:0] checked_age   [BANKS];
  logic [3:0]  stamp_changed;
  logic        scan_aged;
  logic        aged_clk;
  logic [9:0]  aged_addr;
  logic        sweep_first;
  logic        sweep_last;
  logic [3:0]  base_ok;
  logic [3:0]  text_ok;
  logic [3:0]  picture_ok;
  logic [15:0] entry_age   [BANKS];
  logic [3:0]  entry_plane [BANKS];

  assign scan_result = result_valid && (result_kind == KIND_SCAN) && !init_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic in_flight;
      logic pending;
      logic sent;
      logic refinable;
      in_flight      = result_status[24*b+23];
      pending        = result_status[24*b+22];
      sent           = result_status[24*b+21];
      range_now[b]   = result_banks[b] && ({1'b0, result_addr, 2'(b)} < tile_count);
      refinable      = range_now[b] && sent && !pending && !in_flight && (result_status[24*b+1 +: 4] != LOSSLESS);
      base_now[b]    = range_now[b] && pending && !in_flight;
      text_now[b]    = refinable && result_status[24*b];
      picture_now[b] = refinable && !result_status[24*b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_checked <= 1'b0;
      scan_aged    <= 1'b0;
    end else begin
      scan_checked <= scan_result;
      scan_aged    <= scan_checked && !init_busy;
    end
  end

  pxe_clock_gate u_checked_gate (
    .clk     (clk),
    .enable  (scan_result),
    .test_en (scan_en),
    .gclk    (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_addr     <= result_addr;
    checked_range    <= range_now;
    checked_base     <= base_now;
    checked_text     <= text_now;
    checked_picture  <= picture_now;
    checked_interval <= interval[15:8];
  end

  pxe_clock_gate u_aged_gate (
    .clk     (clk),
    .enable  (scan_checked),
    .test_en (scan_en),
    .gclk    (aged_clk)
  );

  always_ff @(posedge aged_clk) begin
    aged_addr  <= checked_addr;
    base_ok    <= checked_base;
    text_ok    <= checked_text;
    picture_ok <= checked_picture;
  end

  // Each bank's fields load only when the scan read that bank
  for (genvar b = 0; b < BANKS; b++) begin : g_scan_bank
    logic        field_clk;
    logic        age_clk;
    logic [8:0]  lower_q;   // lower byte of the age and its borrow
    logic [7:0]  stamp_q;   // upper byte of the stamp
    logic [3:0]  plane_q;
    logic [15:0] age_q;
    logic [3:0]  entry_plane_q;
    logic [7:0]  upper;

    pxe_clock_gate u_field_gate (
      .clk     (clk),
      .enable  (scan_result && result_banks[b]),
      .test_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk) begin
      lower_q <= {1'b0, interval[7:0]} - {1'b0, result_status[24*b+5 +: 8]};
      stamp_q <= result_status[24*b+13 +: 8];
      plane_q <= result_status[24*b+1 +: 4];
    end

    // Upper byte of the age, with the borrow of the lower byte
    assign upper            = checked_interval - stamp_q - {7'd0, lower_q[8]};
    assign checked_age[b]   = {upper, lower_q[7:0]};
    assign stamp_changed[b] = update_stamp_valid && update_banks[b] && (update_addr == checked_addr);

    pxe_clock_gate u_age_gate (
      .clk     (clk),
      .enable  (scan_checked && checked_range[b]),
      .test_en (scan_en),
      .gclk    (age_clk)
    );

    // Ages of half the stamp range or more count as exactly half the range
    always_ff @(posedge age_clk) begin
      age_q         <= checked_age[b][15] ? 16'h8000 : checked_age[b];
      entry_plane_q <= plane_q;
    end

    assign entry_age[b]   = age_q;
    assign entry_plane[b] = entry_plane_q;
  end

  // No grant follows the last address of a sweep, so its read is the only one in flight with that address
  assign sweep_first = (aged_addr == 10'd0);
  assign sweep_last  = sweep_hold && (aged_addr == sweep_end_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else if (init_busy) begin
      sweep_done <= 1'b0;
    end else if (scan_aged && sweep_last) begin
      sweep_done <= 1'b1;
    end else if (copy_now) begin
      sweep_done <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ranked <= 1'b0;
    end else begin
      sweep_ranked <= sweep_done && !copy_now && !init_busy;
    end
  end

  // BANK CANDIDATES
  // Each bank keeps its best entry of the sweep and the best of its other entries (the second), each the earliest
  // of equal keys. An entry that beats the candidate pushes the candidate down to second.
  logic [BANKS-1:0] base_valid;  // bit b is bank b
  logic [9:0]  base_addr            [BANKS];
  logic [15:0] base_age             [BANKS];
  logic [BANKS-1:0] base_second_valid;  // bit b is bank b
  logic [9:0]  base_second_addr     [BANKS];
  logic [15:0] base_second          [BANKS];
  logic [BANKS-1:0] text_valid;  // bit b is bank b
  logic [9:0]  text_addr            [BANKS];
  logic [19:0] text_key             [BANKS];   // age, then the inverted plane
  logic [BANKS-1:0] text_second_valid;  // bit b is bank b
  logic [9:0]  text_second_addr     [BANKS];
  logic [19:0] text_second          [BANKS];
  logic [BANKS-1:0] picture_valid;  // bit b is bank b
  logic [9:0]  picture_addr         [BANKS];
  logic [19:0] picture_key          [BANKS];
  logic [BANKS-1:0] picture_second_valid;  // bit b is bank b
  logic [9:0]  picture_second_addr  [BANKS];
  logic [19:0] picture_second       [BANKS];
  logic [19:0] entry_key            [BANKS];
  logic [3:0]  base_take;
  logic [3:0]  text_take;
  logic [3:0]  picture_take;
  logic [3:0]  base_second_take;
  logic [3:0]  text_second_take;
  logic [3:0]  picture_second_take;
  logic [3:0]  base_fresh;      // eligible, and not a held entry whose pick may follow the read
  logic [3:0]  text_fresh;
  logic [3:0]  picture_fresh;
  logic        candidate_clk;

  // The first address of a sweep replaces the candidate, so a stale one never survives into the next merge
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_key[b]           = {entry_age[b], ~entry_plane[b]};
      base_take[b]           = scan_aged && base_fresh[b]
                               && (sweep_first || later_wins(base_valid[b], {base_age[b], 4'd0},
                                                             1'b1, {entry_age[b], 4'd0}));
      text_take[b]           = scan_aged && text_fresh[b]
                               && (sweep_first || later_wins(text_valid[b], text_key[b], 1'b1, entry_key[b]));
      picture_take[b]        = scan_aged && picture_fresh[b]
                               && (sweep_first || later_wins(picture_valid[b], picture_key[b], 1'b1, entry_key[b]));
      base_second_take[b]    = scan_aged && base_fresh[b] && !sweep_first
                               && later_wins(base_second_valid[b], {base_second[b], 4'd0},
                                             1'b1, {entry_age[b], 4'd0});
      text_second_take[b]    = scan_aged && text_fresh[b] && !sweep_first
                               && later_wins(text_second_valid[b], text_second[b], 1'b1, entry_key[b]);
      picture_second_take[b] = scan_aged && picture_fresh[b] && !sweep_first
                               && later_wins(picture_second_valid[b], picture_second[b], 1'b1, entry_key[b]);
    end
  end

  pxe_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (scan_aged),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        base_valid[b]           <= 1'b0;
        base_second_valid[b]    <= 1'b0;
        text_valid[b]           <= 1'b0;
        text_second_valid[b]    <= 1'b0;
        picture_valid[b]        <= 1'b0;
        picture_second_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (scan_aged && sweep_first) begin
          base_valid[b]          <= base_fresh[b];
          base_second_valid[b]    <= 1'b0;
          text_valid[b]          <= text_fresh[b];
          text_second_valid[b]    <= 1'b0;
          picture_valid[b]       <= picture_fresh[b];
          picture_second_valid[b] <= 1'b0;
        end else begin
          base_valid[b]          <= base_valid[b] | base_take[b];
          base_second_valid[b]    <= base_take[b] ? base_valid[b] : base_second_valid[b] | base_second_take[b];
          text_valid[b]          <= text_valid[b] | text_take[b];
          text_second_valid[b]    <= text_take[b] ? text_valid[b] : text_second_valid[b] | text_second_take[b];
          picture_valid[b]       <= picture_valid[b] | picture_take[b];
          picture_second_valid[b] <= picture_take[b] ? picture_valid[b]
                                                    : picture_second_valid[b] | picture_second_take[b];
        end
      end
    end
  end

  // Each slot of each bank loads only when the sweep offers it an eligible entry
  for (genvar b = 0; b < BANKS; b++) begin : g_candidates
    logic        base_clk;
    logic        text_clk;
    logic        picture_clk;
    logic [9:0]  base_addr_q;
    logic [15:0] base_age_q;
    logic [9:0]  base_second_addr_q;
    logic [15:0] base_second_q;
    logic [9:0]  text_addr_q;
    logic [19:0] text_key_q;
    logic [9:0]  text_second_addr_q;
    logic [19:0] text_second_q;
    logic [9:0]  picture_addr_q;
    logic [19:0] picture_key_q;
    logic [9:0]  picture_second_addr_q;
    logic [19:0] picture_second_q;

    pxe_clock_gate u_base_gate (
      .clk     (clk),
      .enable  (scan_aged && base_ok[b]),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (base_take[b]) begin
        base_addr_q        <= aged_addr;
        base_age_q         <= entry_age[b];
        base_second_addr_q <= base_addr_q;
        base_second_q      <= base_age_q;
      end else if (base_second_take[b]) begin
        base_second_addr_q <= aged_addr;
        base_second_q      <= entry_age[b];
      end
    end

    pxe_clock_gate u_text_gate (
      .clk     (clk),
      .enable  (scan_aged && text_ok[b]),
      .test_en (scan_en),
      .gclk    (text_clk)
    );

    always_ff @(posedge text_clk) begin
      if (text_take[b]) begin
        text_addr_q        <= aged_addr;
        text_key_q         <= entry_key[b];
        text_second_addr_q <= text_addr_q;
        text_second_q      <= text_key_q;
      end else if (text_second_take[b]) begin
        text_second_addr_q <= aged_addr;
        text_second_q      <= entry_key[b];
      end
    end

    pxe_clock_gate u_picture_gate (
      .clk     (clk),
      .enable  (scan_aged && picture_ok[b]),
      .test_en (scan_en),
      .gclk    (picture_clk)
    );

    always_ff @(posedge picture_clk) begin
      if (picture_take[b]) begin
        picture_addr_q        <= aged_addr;
        picture_key_q         <= entry_key[b];
        picture_second_addr_q <= picture_addr_q;
        picture_second_q      <= picture_key_q;
      end else if (picture_second_take[b]) begin
        picture_second_addr_q <= aged_addr;
        picture_second_q      <= entry_key[b];
      end
    end

    assign base_addr[b]           = base_addr_q;
    assign base_age[b]            = base_age_q;
    assign base_second_addr[b]    = base_second_addr_q;
    assign base_second[b]         = base_second_q;
    assign text_addr[b]           = text_addr_q;
    assign text_key[b]            = text_key_q;
    assign text_second_addr[b]    = text_second_addr_q;
    assign text_second[b]         = text_second_q;
    assign picture_addr[b]        = picture_addr_q;
    assign picture_key[b]         = picture_key_q;
    assign picture_second_addr[b] = picture_second_addr_q;
    assign picture_second[b]      = picture_second_q;
  end

  for (genvar b = 0; b < BANKS; b++) begin : second_checks
    base_second_below: assert property (@(posedge clk) disable iff (!rst_n)
      base_second_valid[b] |-> base_valid[b]
                              && !later_wins(1'b1, {base_age[b], 4'd0}, 1'b1, {base_second[b], 4'd0}));
    text_second_below: assert property (@(posedge clk) disable iff (!rst_n)
      text_second_valid[b] |-> text_valid[b] && !later_wins(1'b1, text_key[b], 1'b1, text_second[b]));
    picture_second_below: assert property (@(posedge clk) disable iff (!rst_n)
      picture_second_valid[b] |-> picture_valid[b] && !later_wins(1'b1, picture_key[b], 1'b1, picture_second[b]));
    base_second_apart: assert property (@(posedge clk) disable iff (!rst_n)
      base_second_valid[b] |-> base_second_addr[b] != base_addr[b]);
    text_second_apart: assert property (@(posedge clk) disable iff (!rst_n)
      text_second_valid[b] |-> text_second_addr[b] != text_addr[b]);
    picture_second_apart: assert property (@(posedge clk) disable iff (!rst_n)
      picture_second_valid[b] |-> picture_second_addr[b] != picture_addr[b]);
  end

  // SWEEP RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_found <= 1'b0;
    end else if (init_busy) begin
      sweep_found <= 1'b0;
    end else if (copy_now) begin
      sweep_found <= (copy_base_valid != '0) || (copy_text_valid != '0) || (copy_picture_valid != '0);
    end
  end

  phantom_copy_empty: assert property (@(posedge clk) disable iff (!rst_n)
    copy_now && sweep_phantom |-> base_valid == '0 && text_valid == '0 && picture_valid == '0);

  // HELD CANDIDATES
  // The merges between two sweeps work on a copy of every bank's candidate and second. Each pick of a bank's
  // leading entry advances its use count. After two picks the bank offers nothing more for the rest of its sweep,
  // so a refill gives the best of the other banks' held entries. A bank's further entries, which the sweep did not
  // keep, wait for the next copy. Where the oldest tiles gather in one bank, the slot is thus refilled from the
  // other banks instead of staying empty until the sweep ends.
  logic [BANKS-1:0] held_base_valid;  // bit b is bank b
  logic [9:0]  held_base_addr            [BANKS];
  logic [15:0] held_base_age             [BANKS];
  logic [BANKS-1:0] held_base_second_valid;  // bit b is bank b
  logic [9:0]  held_base_second_addr     [BANKS];
  logic [15:0] held_base_second          [BANKS];
  logic [1:0]  held_base_used            [BANKS];
  logic [BANKS-1:0] held_text_valid;  // bit b is bank b
  logic [9:0]  held_text_addr            [BANKS];
  logic [19:0] held_text_key             [BANKS];
  logic [BANKS-1:0] held_text_second_valid;  // bit b is bank b
  logic [9:0]  held_text_second_addr     [BANKS];
  logic [19:0] held_text_second          [BANKS];
  logic [1:0]  held_text_used            [BANKS];
  logic [BANKS-1:0] held_picture_valid;  // bit b is bank b
  logic [9:0]  held_picture_addr         [BANKS];
  logic [19:0] held_picture_key          [BANKS];
  logic [BANKS-1:0] held_picture_second_valid;  // bit b is bank b
  logic [9:0]  held_picture_second_addr  [BANKS];
  logic [19:0] held_picture_second       [BANKS];
  logic [1:0]  held_picture_used         [BANKS];
  logic [9:0]  lead_base_addr            [BANKS];   // address of the entry that the merge can load
  logic [9:0]  lead_text_addr            [BANKS];
  logic [9:0]  lead_picture_addr         [BANKS];
  logic [2:0]  slot_pick;                           // picture, text, base
  logic [11:0] slot_base_tile;
  logic [11:0] slot_text_tile;
  logic [3:0]  slot_text_plane;
  logic [11:0] slot_picture_tile;
  logic [3:0]  slot_picture_plane;
  logic        pick_possible;
  logic        pick_clk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lead_base_addr[b]    = (held_base_used[b] == 2'd0) ? held_base_addr[b] : held_base_second_addr[b];
      lead_text_addr[b]    = (held_text_used[b] == 2'd0) ? held_text_addr[b] : held_text_second_addr[b];
      lead_picture_addr[b] = (held_picture_used[b] == 2'd0) ? held_picture_addr[b] : held_picture_second_addr[b];
    end
  end

  // HELD ENTRIES IN THE NEXT SWEEP
  // A sweep runs while the held set of the sweep before still gives picks, so a read can meet a held entry that
  // is picked after the read, and the read is then stale. A held entry that was still unused when its read was
  // granted stays out of the sweep's candidates. Its fresh key is carried instead, and the copy ranks it with
  // the bank's candidate and second while it is still unused. A read is granted 7 cycles before its aged stage,
  // and a slot is picked at most once in 9 cycles, so the latest advance of a slot's bank tells which entry a
  // read in flight saw unused. The copy therefore holds the two best entries of the sweep's reads without the
  // tiles picked since, and a pick of a leading entry is refused only where change detection or a commit changed
  // the tile after the read.
  logic [BANKS-1:0] base_advance;          // the pick of the base slot uses bank b's leading entry
  logic [2:0]  base_window;                 // cycles in which a read in flight may predate the latest advance
  logic [1:0]  base_window_bank;
  logic        base_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] base_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] base_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] base_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [15:0] base_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  base_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_base_valid;
  logic [BANKS-1:0] copy_base_second_valid;
  logic [9:0]  copy_base_addr        [BANKS];
  logic [15:0] copy_base_key         [BANKS];
  logic [9:0]  copy_base_second_addr [BANKS];
  logic [15:0] copy_base_second      [BANKS];
  logic [BANKS-1:0] text_advance;          // the pick of the text slot uses bank b's leading entry
  logic [2:0]  text_window;                 // cycles in which a read in flight may predate the latest advance
  logic [1:0]  text_window_bank;
  logic        text_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] text_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] text_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] text_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [19:0] text_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  text_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_text_valid;
  logic [BANKS-1:0] copy_text_second_valid;
  logic [9:0]  copy_text_addr        [BANKS];
  logic [19:0] copy_text_key         [BANKS];
  logic [9:0]  copy_text_second_addr [BANKS];
  logic [19:0] copy_text_second      [BANKS];
  logic [BANKS-1:0] picture_advance;          // the pick of the picture slot uses bank b's leading entry
  logic [2:0]  picture_window;                 // cycles in which a read in flight may predate the latest advance
  logic [1:0]  picture_window_bank;
  logic        picture_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] picture_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] picture_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] picture_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [19:0] picture_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  picture_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_picture_valid;
  logic [BANKS-1:0] copy_picture_second_valid;
  logic [9:0]  copy_picture_addr        [BANKS];
  logic [19:0] copy_picture_key         [BANKS];
  logic [9:0]  copy_picture_second_addr [BANKS];
  logic [19:0] copy_picture_second      [BANKS];
  logic        window_clk;
  logic        carry_clk;
  logic        beats_clk;

  // One entry ranks above another of its bank by key, and on equal keys by the lower address
  function automatic logic ranks_above(input logic [19:0] first_key, input logic [9:0] first_addr,
                                       input logic [19:0] second_key, input logic [9:0] second_addr);
    return (first_key > second_key) || ((first_key == second_key) && (first_addr < second_addr));
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      base_advance[b] = slot_pick[0] && (slot_base_tile[1:0] == 2'(b)) && (lead_base_addr[b] == slot_base_tile[11:2])
                       && (held_base_used[b] != 2'd2);
      base_hit[0][b]  = held_base_valid[b] && (held_base_addr[b] == aged_addr);
      base_hit[1][b]  = held_base_second_valid[b] && (held_base_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        base_open[e][b] = (held_base_used[b] <= 2'(e))
                         || ((base_window != 3'd0) && (base_window_bank == 2'(b)) && (base_window_entry == e[0]));
      end
      base_fresh[b] = base_ok[b] && !(base_hit[0][b] && base_open[0][b]) && !(base_hit[1][b] && base_open[1][b]);
      text_advance[b] = slot_pick[1] && (slot_text_tile[1:0] == 2'(b)) && (lead_text_addr[b] == slot_text_tile[11:2])
                       && (held_text_used[b] != 2'd2);
      text_hit[0][b]  = held_text_valid[b] && (held_text_addr[b] == aged_addr);
      text_hit[1][b]  = held_text_second_valid[b] && (held_text_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        text_open[e][b] = (held_text_used[b] <= 2'(e))
                         || ((text_window != 3'd0) && (text_window_bank == 2'(b)) && (text_window_entry == e[0]));
      end
      text_fresh[b] = text_ok[b] && !(text_hit[0][b] && text_open[0][b]) && !(text_hit[1][b] && text_open[1][b]);
      picture_advance[b] = slot_pick[2] && (slot_picture_tile[1:0] == 2'(b)) && (lead_picture_addr[b] == slot_picture_tile[11:2])
                       && (held_picture_used[b] != 2'd2);
      picture_hit[0][b]  = held_picture_valid[b] && (held_picture_addr[b] == aged_addr);
      picture_hit[1][b]  = held_picture_second_valid[b] && (held_picture_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        picture_open[e][b] = (held_picture_used[b] <= 2'(e))
                         || ((picture_window != 3'd0) && (picture_window_bank == 2'(b)) && (picture_window_entry == e[0]));
      end
      picture_fresh[b] = picture_ok[b] && !(picture_hit[0][b] && picture_open[0][b]) && !(picture_hit[1][b] && picture_open[1][b]);
    end
  end

  pxe_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (init_busy || copy_now || (base_advance != '0) || (text_advance != '0) || (picture_advance != '0)
              || (base_window != 3'd0) || (text_window != 3'd0) || (picture_window != 3'd0)),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_window <= 3'd0;
      text_window <= 3'd0;
      picture_window <= 3'd0;
    end else if (init_busy || copy_now) begin
      base_window <= 3'd0;
      text_window <= 3'd0;
      picture_window <= 3'd0;
    end else begin
      if (base_advance != '0) begin
        base_window <= 3'd7;
      end else if (base_window != 3'd0) begin
        base_window <= base_window - 3'd1;
      end
      if (text_advance != '0) begin
        text_window <= 3'd7;
      end else if (text_window != 3'd0) begin
        text_window <= text_window - 3'd1;
      end
      if (picture_advance != '0) begin
        picture_window <= 3'd7;
      end else if (picture_window != 3'd0) begin
        picture_window <= picture_window - 3'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (base_advance != '0) begin
      base_window_bank  <= slot_base_tile[1:0];
      base_window_entry <= held_base_used[slot_base_tile[1:0]][0];
    end
    if (text_advance != '0) begin
      text_window_bank  <= slot_text_tile[1:0];
      text_window_entry <= held_text_used[slot_text_tile[1:0]][0];
    end
    if (picture_advance != '0) begin
      picture_window_bank  <= slot_picture_tile[1:0];
      picture_window_entry <= held_picture_used[slot_picture_tile[1:0]][0];
    end
  end

  pxe_clock_gate u_carry_gate (
    .clk     (clk),
    .enable  (init_busy || copy_now || (scan_aged && ((base_hit[0] | base_hit[1] | text_hit[0] | text_hit[1]
                                                       | picture_hit[0] | picture_hit[1]) != '0))),
    .test_en (scan_en),
    .gclk    (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_carry_valid[0] <= '0;
      base_carry_valid[1] <= '0;
      text_carry_valid[0] <= '0;
      text_carry_valid[1] <= '0;
      picture_carry_valid[0] <= '0;
      picture_carry_valid[1] <= '0;
    end else if (init_busy || copy_now) begin
      base_carry_valid[0] <= '0;
      base_carry_valid[1] <= '0;
      text_carry_valid[0] <= '0;
      text_carry_valid[1] <= '0;
      picture_carry_valid[0] <= '0;
      picture_carry_valid[1] <= '0;
    end else if (scan_aged) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < 2; e++) begin
          if (base_hit[e][b] && base_open[e][b]) begin
            base_carry_valid[e][b] <= base_ok[b] && (held_base_used[b] <= 2'(e));
          end
          if (text_hit[e][b] && text_open[e][b]) begin
            text_carry_valid[e][b] <= text_ok[b] && (held_text_used[b] <= 2'(e));
          end
          if (picture_hit[e][b] && picture_open[e][b]) begin
            picture_carry_valid[e][b] <= picture_ok[b] && (held_picture_used[b] <= 2'(e));
          end
        end
      end
    end
  end

  always_ff @(posedge carry_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        if (scan_aged && base_hit[e][b] && base_open[e][b]) begin
          base_carry_key[e*BANKS+b] <= entry_age[b];
        end
        if (scan_aged && text_hit[e][b] && text_open[e][b]) begin
          text_carry_key[e*BANKS+b] <= entry_key[b];
        end
        if (scan_aged && picture_hit[e][b] && picture_open[e][b]) begin
          picture_carry_key[e*BANKS+b] <= entry_key[b];
        end
      end
    end
  end

  // The comparisons of the copy are registered; the sweep's candidates, the carried keys and the held addresses
  // stay unchanged from the sweep's last read to the copy.
  pxe_clock_gate u_beats_gate (
    .clk     (clk),
    .enable  (sweep_done && !sweep_ranked),
    .test_en (scan_en),
    .gclk    (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      base_beats[b] <= {ranks_above({base_carry_key[b], 4'd0}, held_base_addr[b], {base_carry_key[BANKS+b], 4'd0}, held_base_second_addr[b]),
                        ranks_above({base_second[b], 4'd0}, base_second_addr[b], {base_carry_key[BANKS+b], 4'd0}, held_base_second_addr[b]),
                        ranks_above({base_second[b], 4'd0}, base_second_addr[b], {base_carry_key[b], 4'd0}, held_base_addr[b]),
                        ranks_above({base_age[b], 4'd0}, base_addr[b], {base_carry_key[BANKS+b], 4'd0}, held_base_second_addr[b]),
                        ranks_above({base_age[b], 4'd0}, base_addr[b], {base_carry_key[b], 4'd0}, held_base_addr[b])};
      text_beats[b] <= {ranks_above(text_carry_key[b], held_text_addr[b], text_carry_key[BANKS+b], held_text_second_addr[b]),
                        ranks_above(text_second[b], text_second_addr[b], text_carry_key[BANKS+b], held_text_second_addr[b]),
                        ranks_above(text_second[b], text_second_addr[b], text_carry_key[b], held_text_addr[b]),
                        ranks_above(text_key[b], text_addr[b], text_carry_key[BANKS+b], held_text_second_addr[b]),
                        ranks_above(text_key[b], text_addr[b], text_carry_key[b], held_text_addr[b])};
      picture_beats[b] <= {ranks_above(picture_carry_key[b], held_picture_addr[b], picture_carry_key[BANKS+b], held_picture_second_addr[b]),
                        ranks_above(picture_second[b], picture_second_addr[b], picture_carry_key[BANKS+b], held_picture_second_addr[b]),
                        ranks_above(picture_second[b], picture_second_addr[b], picture_carry_key[b], held_picture_addr[b]),
                        ranks_above(picture_key[b], picture_addr[b], picture_carry_key[BANKS+b], held_picture_second_addr[b]),
                        ranks_above(picture_key[b], picture_addr[b], picture_carry_key[b], held_picture_addr[b])};
    end
  end

  // The copy takes the two best of the candidate (S0), the second (S1) and the held entries still unused (C0, C1)
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0] valid;   // C1, C0, S1, S0
      logic [1:0] rank [4];
      valid   = {base_carry_valid[1][b] && (held_base_used[b] != 2'd2), base_carry_valid[0][b] && (held_base_used[b] == 2'd0),
                 base_second_valid[b], base_valid[b]};
      rank[0] = 2'(valid[2] && !base_beats[b][0]) + 2'(valid[3] && !base_beats[b][1]);
      rank[1] = 2'(valid[0]) + 2'(valid[2] && !base_beats[b][2]) + 2'(valid[3] && !base_beats[b][3]);
      rank[2] = 2'(valid[0] && base_beats[b][0]) + 2'(valid[1] && base_beats[b][2]) + 2'(valid[3] && !base_beats[b][4]);
      rank[3] = 2'(valid[0] && base_beats[b][1]) + 2'(valid[1] && base_beats[b][3]) + 2'(valid[2] && base_beats[b][4]);
      copy_base_valid[b]        = (valid != 4'd0);
      copy_base_second_valid[b] = (valid & (valid - 4'd1)) != 4'd0;
      copy_base_addr[b]         = base_addr[b];
      copy_base_key[b]          = base_age[b];
      copy_base_second_addr[b]  = base_second_addr[b];
      copy_base_second[b]       = base_second[b];
      if (valid[2] && rank[2] == 2'd0) begin
        copy_base_addr[b] = held_base_addr[b];
        copy_base_key[b]  = base_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd0) begin
        copy_base_addr[b] = held_base_second_addr[b];
        copy_base_key[b]  = base_carry_key[BANKS+b];
      end
      if (valid[0] && rank[0] == 2'd1) begin
        copy_base_second_addr[b] = base_addr[b];
        copy_base_second[b]      = base_age[b];
      end else if (valid[2] && rank[2] == 2'd1) begin
        copy_base_second_addr[b] = held_base_addr[b];
        copy_base_second[b]      = base_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd1) begin
        copy_base_second_addr[b] = held_base_second_addr[b];
        copy_base_second[b]      = base_carry_key[BANKS+b];
      end
      valid   = {text_carry_valid[1][b] && (held_text_used[b] != 2'd2), text_carry_valid[0][b] && (held_text_used[b] == 2'd0),
                 text_second_valid[b], text_valid[b]};
      rank[0] = 2'(valid[2] && !text_beats[b][0]) + 2'(valid[3] && !text_beats[b][1]);
      rank[1] = 2'(valid[0]) + 2'(valid[2] && !text_beats[b][2]) + 2'(valid[3] && !text_beats[b][3]);
      rank[2] = 2'(valid[0] && text_beats[b][0]) + 2'(valid[1] && text_beats[b][2]) + 2'(valid[3] && !text_beats[b][4]);
      rank[3] = 2'(valid[0] && text_beats[b][1]) + 2'(valid[1] && text_beats[b][3]) + 2'(valid[2] && text_beats[b][4]);
      copy_text_valid[b]        = (valid != 4'd0);
      copy_text_second_valid[b] = (valid & (valid - 4'd1)) != 4'd0;
      copy_text_addr[b]         = text_addr[b];
      copy_text_key[b]          = text_key[b];
      copy_text_second_addr[b]  = text_second_addr[b];
      copy_text_second[b]       = text_second[b];
      if (valid[2] && rank[2] == 2'd0) begin
        copy_text_addr[b] = held_text_addr[b];
        copy_text_key[b]  = text_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd0) begin
        copy_text_addr[b] = held_text_second_addr[b];
        copy_text_key[b]  = text_carry_key[BANKS+b];
      end
      if (valid[0] && rank[0] == 2'd1) begin
        copy_text_second_addr[b] = text_addr[b];
        copy_text_second[b]      = text_key[b];
      end else if (valid[2] && rank[2] == 2'd1) begin
        copy_text_second_addr[b] = held_text_addr[b];
        copy_text_second[b]      = text_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd1) begin
        copy_text_second_addr[b] = held_text_second_addr[b];
        copy_text_second[b]      = text_carry_key[BANKS+b];
      end
      valid   = {picture_carry_valid[1][b] && (held_picture_used[b] != 2'd2), picture_carry_valid[0][b] && (held_picture_used[b] == 2'd0),
                 picture_second_valid[b], picture_valid[b]};
      rank[0] = 2'(valid[2] && !picture_beats[b][0]) + 2'(valid[3] && !picture_beats[b][1]);
      rank[1] = 2'(valid[0]) + 2'(valid[2] && !picture_beats[b][2]) + 2'(valid[3] && !picture_beats[b][3]);
      rank[2] = 2'(valid[0] && picture_beats[b][0]) + 2'(valid[1] && picture_beats[b][2]) + 2'(valid[3] && !picture_beats[b][4]);
      rank[3] = 2'(valid[0] && picture_beats[b][1]) + 2'(valid[1] && picture_beats[b][3]) + 2'(valid[2] && picture_beats[b][4]);
      copy_picture_valid[b]        = (valid != 4'd0);
      copy_picture_second_valid[b] = (valid & (valid - 4'd1)) != 4'd0;
      copy_picture_addr[b]         = picture_addr[b];
      copy_picture_key[b]          = picture_key[b];
      copy_picture_second_addr[b]  = picture_second_addr[b];
      copy_picture_second[b]       = picture_second[b];
      if (valid[2] && rank[2] == 2'd0) begin
        copy_picture_addr[b] = held_picture_addr[b];
        copy_picture_key[b]  = picture_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd0) begin
        copy_picture_addr[b] = held_picture_second_addr[b];
        copy_picture_key[b]  = picture_carry_key[BANKS+b];
      end
      if (valid[0] && rank[0] == 2'd1) begin
        copy_picture_second_addr[b] = picture_addr[b];
        copy_picture_second[b]      = picture_key[b];
      end else if (valid[2] && rank[2] == 2'd1) begin
        copy_picture_second_addr[b] = held_picture_addr[b];
        copy_picture_second[b]      = picture_carry_key[b];
      end else if (valid[3] && rank[3] == 2'd1) begin
        copy_picture_second_addr[b] = held_picture_second_addr[b];
        copy_picture_second[b]      = picture_carry_key[BANKS+b];
      end
    end
  end

  read_to_aged: assert property (@(posedge clk) disable iff (!rst_n || init_busy) scan_aged |-> $past(scan_grant, 7));
  base_pick_leads: assert property (@(posedge clk) disable iff (!rst_n) slot_pick[0] |-> base_advance != '0);
  base_window_single: assert property (@(posedge clk) disable iff (!rst_n) base_advance != '0 |-> base_window == 3'd0);
  text_pick_leads: assert property (@(posedge clk) disable iff (!rst_n) slot_pick[1] |-> text_advance != '0);
  text_window_single: assert property (@(posedge clk) disable iff (!rst_n) text_advance != '0 |-> text_window == 3'd0);
  picture_pick_leads: assert property (@(posedge clk) disable iff (!rst_n) slot_pick[2] |-> picture_advance != '0);
  picture_window_single: assert property (@(posedge clk) disable iff (!rst_n) picture_advance != '0 |-> picture_window == 3'd0);

  // Use counts change only at a copy or a pick, and a pick needs its slot valid and the dispatch idle. The pick
  // itself ends the governor's one-cycle loop, so it stays off the enable of the clock gate.
  assign pick_possible = dispatch_idle && (slot_base_valid || slot_text_valid || slot_picture_valid);

  pxe_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (init_busy || copy_now || pick_possible),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        held_base_valid[b]           <= 1'b0;
        held_base_second_valid[b]    <= 1'b0;
        held_base_used[b]            <= 2'd0;
        held_text_valid[b]           <= 1'b0;
        held_text_second_valid[b]    <= 1'b0;
        held_text_used[b]            <= 2'd0;
        held_picture_valid[b]        <= 1'b0;
        held_picture_second_valid[b] <= 1'b0;
        held_picture_used[b]         <= 2'd0;
      end
    end else if (init_busy) begin
      for (int b = 0; b < BANKS; b++) begin
        held_base_valid[b]           <= 1'b0;
        held_base_second_valid[b]    <= 1'b0;
        held_base_used[b]            <= 2'd0;
        held_text_valid[b]           <= 1'b0;
        held_text_second_valid[b]    <= 1'b0;
        held_text_used[b]            <= 2'd0;
        held_picture_valid[b]        <= 1'b0;
        held_picture_second_valid[b] <= 1'b0;
        held_picture_used[b]         <= 2'd0;
      end
    end else if (copy_now) begin
      for (int b = 0; b < BANKS; b++) begin
        held_base_valid[b]           <= copy_base_valid[b];
        held_base_second_valid[b]    <= copy_base_second_valid[b];
        held_base_used[b]            <= 2'd0;
        held_text_valid[b]           <= copy_text_valid[b];
        held_text_second_valid[b]    <= copy_text_second_valid[b];
        held_text_used[b]            <= 2'd0;
        held_picture_valid[b]        <= copy_picture_valid[b];
        held_picture_second_valid[b] <= copy_picture_second_valid[b];
        held_picture_used[b]         <= 2'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (base_advance[b]) begin
          held_base_used[b] <= held_base_used[b] + 2'd1;
        end
        if (text_advance[b]) begin
          held_text_used[b] <= held_text_used[b] + 2'd1;
        end
        if (picture_advance[b]) begin
          held_picture_used[b] <= held_picture_used[b] + 2'd1;
        end
      end
    end
  end

  // Each slot of each bank is copied only when its candidate is valid. A slot whose candidate and second are both
  // invalid never offers a tile, so its old addresses and keys do not matter.
  for (genvar b = 0; b < BANKS; b++) begin : g_held
    logic        base_clk;
    logic        text_clk;
    logic        picture_clk;
    logic [9:0]  base_addr_q;
    logic [15:0] base_age_q;
    logic [9:0]  base_second_addr_q;
    logic [15:0] base_second_q;
    logic [9:0]  text_addr_q;
    logic [19:0] text_key_q;
    logic [9:0]  text_second_addr_q;
    logic [19:0] text_second_q;
    logic [9:0]  picture_addr_q;
    logic [19:0] picture_key_q;
    logic [9:0]  picture_second_addr_q;
    logic [19:0] picture_second_q;

    pxe_clock_gate u_base_gate (
      .clk     (clk),
      .enable  (copy_now && copy_base_valid[b]),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_addr_q        <= copy_base_addr[b];
      base_age_q         <= copy_base_key[b];
      base_second_addr_q <= copy_base_second_addr[b];
      base_second_q      <= copy_base_second[b];
    end

    pxe_clock_gate u_text_gate (
      .clk     (clk),
      .enable  (copy_now && copy_text_valid[b]),
      .test_en (scan_en),
      .gclk    (text_clk)
    );

    always_ff @(posedge text_clk) begin
      text_addr_q        <= copy_text_addr[b];
      text_key_q         <= copy_text_key[b];
      text_second_addr_q <= copy_text_second_addr[b];
      text_second_q      <= copy_text_second[b];
    end

    pxe_clock_gate u_picture_gate (
      .clk     (clk),
      .enable  (copy_now && copy_picture_valid[b]),
      .test_en (scan_en),
      .gclk    (picture_clk)
    );

    always_ff @(posedge picture_clk) begin
      picture_addr_q        <= copy_picture_addr[b];
      picture_key_q         <= copy_picture_key[b];
      picture_second_addr_q <= copy_picture_second_addr[b];
      picture_second_q      <= copy_picture_second[b];
    end

    assign held_base_addr[b]           = base_addr_q;
    assign held_base_age[b]            = base_age_q;
    assign held_base_second_addr[b]    = base_second_addr_q;
    assign held_base_second[b]         = base_second_q;
    assign held_text_addr[b]           = text_addr_q;
    assign held_text_key[b]            = text_key_q;
    assign held_text_second_addr[b]    = text_second_addr_q;
    assign held_text_second[b]         = text_second_q;
    assign held_picture_addr[b]        = picture_addr_q;
    assign held_picture_key[b]         = picture_key_q;
    assign held_picture_second_addr[b] = picture_second_addr_q;
    assign held_picture_second[b]      = picture_second_q;
  end

  // MERGE
  // One bank a cycle through a staging register, after each copy for all three slots and after each pick for the
  // picked slot. The copy waits until no merge reads the held candidates. A slot picked while a merge runs is
  // left out of that merge, because the merge may have staged its bank before the pick, and gets the next one.
  logic        merge_busy;
  logic        merge_active;
  logic        merge_start;
  logic        merge_last;
  logic [1:0]  merge_bank;
  logic [2:0]  merge_load;    // slots the running merge loads
  logic [2:0]  refill_want;   // slots picked since their last merge started
  logic        merge_copied;  // the running merge follows a copy
  logic        stage_valid;
  logic [1:0]  stage_bank;
  logic        stage_base_valid;
  logic [15:0] stage_base_age;
  logic [9:0]  stage_base_addr;
  logic        stage_text_valid;
  logic [19:0] stage_text_key;
  logic [9:0]  stage_text_addr;
  logic        stage_picture_valid;
  logic [19:0] stage_picture_key;
  logic [9:0]  stage_picture_addr;
  logic        merge_base_valid;
  logic [15:0] merge_base_age;
  logic [11:0] merge_base_tile;
  logic        merge_text_valid;
  logic [19:0] merge_text_key;
  logic [11:0] merge_text_tile;
  logic        merge_picture_valid;
  logic [19:0] merge_picture_key;
  logic [11:0] merge_picture_tile;
  logic        base_replace;
  logic        text_replace;
  logic        picture_replace;
  logic        merge_done;
  logic        stage_clk;
  logic        merge_clk;

  assign merge_last   = merge_busy && (merge_bank == 2'd3);
  assign merge_active = merge_busy || stage_valid || merge_done;
  assign copy_now     = sweep_done && sweep_ranked && !merge_active && !take_pick;
  assign merge_start  = copy_now || (!merge_active && (refill_want != 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_busy    <= 1'b0;
      merge_bank    <= '0;
      merge_load    <= '0;
      refill_want   <= '0;
      merge_copied  <= 1'b0;
      stage_valid   <= 1'b0;
      merge_done    <= 1'b0;
      slots_settled <= 1'b0;
    end else if (init_busy) begin
      merge_busy    <= 1'b0;
      merge_bank    <= '0;
      merge_load    <= '0;
      refill_want   <= '0;
      merge_copied  <= 1'b0;
      stage_valid   <= 1'b0;
      merge_done    <= 1'b0;
      slots_settled <= 1'b0;
    end else begin
      if (merge_start) begin
        merge_busy   <= 1'b1;
        merge_bank   <= '0;
        merge_load   <= (copy_now ? 3'b111 : refill_want) & ~slot_pick;
        merge_copied <= copy_now;
        refill_want  <= slot_pick;
      end else begin
        if (merge_busy) begin
          merge_busy <= !merge_last;
          merge_bank <= merge_bank + 2'd1;
        end
        merge_load  <= merge_load & ~slot_pick;
        refill_want <= refill_want | slot_pick;
      end
      stage_valid   <= merge_busy;
      merge_done    <= stage_valid && (stage_bank == 2'd3);
      slots_settled <= merge_done && merge_copied;
    end
  end

  pxe_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (merge_busy),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bank <= merge_bank;
    for (int b = 0; b < BANKS; b++) begin
      if (merge_bank == 2'(b)) begin
        stage_base_valid    <= (held_base_used[b] == 2'd0) ? held_base_valid[b]
                                                           : (held_base_used[b] == 2'd1) && held_base_second_valid[b];
        stage_base_age      <= (held_base_used[b] == 2'd0) ? held_base_age[b] : held_base_second[b];
        stage_base_addr     <= lead_base_addr[b];
        stage_text_valid    <= (held_text_used[b] == 2'd0) ? held_text_valid[b]
                                                           : (held_text_used[b] == 2'd1) && held_text_second_valid[b];
        stage_text_key      <= (held_text_used[b] == 2'd0) ? held_text_key[b] : held_text_second[b];
        stage_text_addr     <= lead_text_addr[b];
        stage_picture_valid <= (held_picture_used[b] == 2'd0) ? held_picture_valid[b]
                                                              : (held_picture_used[b] == 2'd1)
                                                                && held_picture_second_valid[b];
        stage_picture_key   <= (held_picture_used[b] == 2'd0) ? held_picture_key[b] : held_picture_second[b];
        stage_picture_addr  <= lead_picture_addr[b];
      end
    end
  end

  // Bank 0 always loads; a later bank replaces the running best only when it ranks strictly higher
  assign base_replace    = (stage_bank == 2'd0)
                           || merge_wins(merge_base_valid, {merge_base_age, 4'd0}, merge_base_tile[11:2],
                                         stage_base_valid, {stage_base_age, 4'd0}, stage_base_addr);
  assign text_replace    = (stage_bank == 2'd0)
                           || merge_wins(merge_text_valid, merge_text_key, merge_text_tile[11:2],
                                         stage_text_valid, stage_text_key, stage_text_addr);
  assign picture_replace = (stage_bank == 2'd0)
                           || merge_wins(merge_picture_valid, merge_picture_key, merge_picture_tile[11:2],
                                         stage_picture_valid, stage_picture_key, stage_picture_addr);

  pxe_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (stage_valid) begin
      if (base_replace) begin
        merge_base_valid <= stage_base_valid;
        merge_base_age   <= stage_base_age;
        merge_base_tile  <= {stage_base_addr, stage_bank};
      end
      if (text_replace) begin
        merge_text_valid <= stage_text_valid;
        merge_text_key   <= stage_text_key;
        merge_text_tile  <= {stage_text_addr, stage_bank};
      end
      if (picture_replace) begin
        merge_picture_valid <= stage_picture_valid;
        merge_picture_key   <= stage_picture_key;
        merge_picture_tile  <= {stage_picture_addr, stage_bank};
      end
    end
  end

  copy_between_merges: assert property (@(posedge clk) disable iff (!rst_n) copy_now |-> !merge_active);

  // MERGE CHECK
  // A slot that a merge loads holds the offer with the highest key, and of equal keys the one with the lower tile
  // index. The held set of such a slot does not change during its merge, so the offers are read at its end.
  function automatic logic [12:0] best_offer(input logic [BANKS-1:0] valid, input logic [BANKS-1:0][19:0] key,
                                             input logic [BANKS-1:0][9:0] addr);
    logic        found;
    logic [19:0] best_key;
    logic [11:0] best_tile;
    found     = 1'b0;
    best_key  = '0;
    best_tile = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (valid[b] && (!found || key[b] > best_key || (key[b] == best_key && {addr[b], 2'(b)} < best_tile))) begin
        found     = 1'b1;
        best_key  = key[b];
        best_tile = {addr[b], 2'(b)};
      end
    end
    return {found, best_tile};
  endfunction

  logic [BANKS-1:0]       offer_base_valid;
  logic [BANKS-1:0]       offer_text_valid;
  logic [BANKS-1:0]       offer_picture_valid;
  logic [BANKS-1:0][19:0] offer_base_key;
  logic [BANKS-1:0][19:0] offer_text_key;
  logic [BANKS-1:0][19:0] offer_picture_key;
  logic [BANKS-1:0][9:0]  offer_base_addr;
  logic [BANKS-1:0][9:0]  offer_text_addr;
  logic [BANKS-1:0][9:0]  offer_picture_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer_base_valid[b]    = (held_base_used[b] == 2'd0) ? held_base_valid[b]
                                                           : (held_base_used[b] == 2'd1) && held_base_second_valid[b];
      offer_base_key[b]      = {(held_base_used[b] == 2'd0) ? held_base_age[b] : held_base_second[b], 4'd0};
      offer_base_addr[b]     = lead_base_addr[b];
      offer_text_valid[b]    = (held_text_used[b] == 2'd0) ? held_text_valid[b]
                                                           : (held_text_used[b] == 2'd1) && held_text_second_valid[b];
      offer_text_key[b]      = (held_text_used[b] == 2'd0) ? held_text_key[b] : held_text_second[b];
      offer_text_addr[b]     = lead_text_addr[b];
      offer_picture_valid[b] = (held_picture_used[b] == 2'd0) ? held_picture_valid[b]
                                                              : (held_picture_used[b] == 2'd1)
                                                                && held_picture_second_valid[b];
      offer_picture_key[b]   = (held_picture_used[b] == 2'd0) ? held_picture_key[b] : held_picture_second[b];
      offer_picture_addr[b]  = lead_picture_addr[b];
    end
  end

  merge_base_ranked: assert property (@(posedge clk) disable iff (!rst_n)
    merge_done && merge_load[0] && !init_busy
    |-> {merge_base_valid, merge_base_valid ? merge_base_tile : 12'd0}
        == best_offer(offer_base_valid, offer_base_key, offer_base_addr));
  merge_text_ranked: assert property (@(posedge clk) disable iff (!rst_n)
    merge_done && merge_load[1] && !init_busy
    |-> {merge_text_valid, merge_text_valid ? merge_text_tile : 12'd0}
        == best_offer(offer_text_valid, offer_text_key, offer_text_addr));
  merge_picture_ranked: assert property (@(posedge clk) disable iff (!rst_n)
    merge_done && merge_load[2] && !init_busy
    |-> {merge_picture_valid, merge_picture_valid ? merge_picture_tile : 12'd0}
        == best_offer(offer_picture_valid, offer_picture_key, offer_picture_addr));

  // SLOTS
  // A pick empties its slot at once, ahead of a merge that ends in the same cycle. The copy empties every slot,
  // which the merge that follows loads from the new held set, so each pick uses a leading entry of the held set
  // in place. The copy waits for a cycle without a pick.
  logic slot_base_clk;
  logic slot_text_clk;
  logic slot_picture_clk;

  assign slot_pick = {dispatch_idle && pick_picture, dispatch_idle && pick_text, dispatch_idle && pick_base};
  assign take_pick = (slot_pick != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_base_valid    <= 1'b0;
      slot_text_valid    <= 1'b0;
      slot_picture_valid <= 1'b0;
    end else if (init_busy) begin
      slot_base_valid    <= 1'b0;
      slot_text_valid    <= 1'b0;
      slot_picture_valid <= 1'b0;
    end else if (copy_now) begin
      slot_base_valid    <= 1'b0;
      slot_text_valid    <= 1'b0;
      slot_picture_valid <= 1'b0;
    end else begin
      if (slot_pick[0]) begin
        slot_base_valid <= 1'b0;
      end else if (merge_done && merge_load[0]) begin
        slot_base_valid <= merge_base_valid;
      end
      if (slot_pick[1]) begin
        slot_text_valid <= 1'b0;
      end else if (merge_done && merge_load[1]) begin
        slot_text_valid <= merge_text_valid;
      end
      if (slot_pick[2]) begin
        slot_picture_valid <= 1'b0;
      end else if (merge_done && merge_load[2]) begin
        slot_picture_valid <= merge_picture_valid;
      end
    end
  end

  pxe_clock_gate u_slot_base_gate (
    .clk     (clk),
    .enable  (merge_done && merge_load[0]),
    .test_en (scan_en),
    .gclk    (slot_base_clk)
  );

  always_ff @(posedge slot_base_clk) begin
    slot_base_tile <= merge_base_tile;
  end

  pxe_clock_gate u_slot_text_gate (
    .clk     (clk),
    .enable  (merge_done && merge_load[1]),
    .test_en (scan_en),
    .gclk    (slot_text_clk)
  );

  always_ff @(posedge slot_text_clk) begin
    slot_text_tile  <= merge_text_tile;
    slot_text_plane <= ~merge_text_key[3:0];
  end

  pxe_clock_gate u_slot_picture_gate (
    .clk     (clk),
    .enable  (merge_done && merge_load[2]),
    .test_en (scan_en),
    .gclk    (slot_picture_clk)
  );

  always_ff @(posedge slot_picture_clk) begin
    slot_picture_tile  <= merge_picture_tile;
    slot_picture_plane <= ~merge_picture_key[3:0];
  end

  pick_of_valid_slot: assert property (@(posedge clk) disable iff (!rst_n)
    slot_pick != 3'd0 |-> pick_possible && !(slot_pick[0] && !slot_base_valid)
                          && !(slot_pick[1] && !slot_text_valid) && !(slot_pick[2] && !slot_picture_valid));

  // DISPATCH
  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_READ,
    DISPATCH_WAIT,
    DISPATCH_OFFER
  } dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic            dispatch_refine;
  logic [3:0]      dispatch_plane;
  logic            dispatch_result;
  logic            cas_ok;
  logic [7:0]      dispatch_status;   // in_flight, pending, sent, plane, class
  logic [3:0]      first_plane;
  logic [3:0]      last_plane;
  logic            desc_clk;

  assign dispatch_idle = (dispatch_state == DISPATCH_IDLE);
  assign dispatch_req  = (dispatch_state == DISPATCH_READ);
  assign pass_valid    = (dispatch_state == DISPATCH_OFFER);

  always_ff @(posedge pick_clk) begin
    if (take_pick) begin
      dispatch_refine <= !pick_base;
      if (pick_base) begin
        dispatch_tile <= slot_base_tile;
      end else if (pick_text) begin
        dispatch_tile <= slot_text_tile;
      end else begin
        dispatch_tile <= slot_picture_tile;
      end
      dispatch_plane <= pick_text ? slot_text_plane : slot_picture_plane;
    end
  end

  // Compare-and-set on the forwarded entry
  assign dispatch_result = result_valid && (result_kind == KIND_DISPATCH) && (dispatch_state == DISPATCH_WAIT);

  always_comb begin
    dispatch_status = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_bank == 2'(b)) begin
        dispatch_status = {result_status[24*b+21 +: 3], result_status[24*b +: 5]};
      end
    end
  end

  assign cas_ok = !init_busy && ({1'b0, dispatch_tile} < tile_count) && !dispatch_status[7]
                  && (dispatch_refine ? (dispatch_status[5] && !dispatch_status[6]
                                         && (dispatch_status[4:1] == dispatch_plane)
                                         && (dispatch_plane != LOSSLESS))
                                      : dispatch_status[6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_state <= DISPATCH_IDLE;
    end else begin
      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (take_pick) begin
            dispatch_state <= DISPATCH_READ;
          end
        end
        DISPATCH_READ: begin
          if (dispatch_grant) begin
            dispatch_state <= DISPATCH_WAIT;
          end
        end
        DISPATCH_WAIT: begin
          if (dispatch_result) begin
            dispatch_state <= cas_ok ? DISPATCH_OFFER : DISPATCH_IDLE;
          end
        end
        default: begin
          if (pass_ready) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
      endcase
    end
  end

  assign dispatch_done = (dispatch_result && !cas_ok) || (pass_valid && pass_ready);

  // PASS DESCRIPTOR
  assign first_plane = dispatch_refine ? dispatch_plane : TOP_PLANE;
  assign last_plane  = !dispatch_refine ? cfg_base_plane
                     : (cfg_refine_planes == 2'd2 && dispatch_plane != 4'd0) ? dispatch_plane - 4'd1
                     : dispatch_plane;

  pxe_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (dispatch_result),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    pass_desc <= {1'b0, result_signature, cfg_height_lines[4] && ({1'b0, dispatch_tile} >= half_row_start),
                  dispatch_status[0], last_plane, first_plane, dispatch_refine, dispatch_tile};
  end

  // CLAIM
  assign claim_slot  = dispatch_result;
  assign claim_req   = dispatch_result && cas_ok;
  assign claim_banks = bank_onehot(dispatch_tile[1:0]);

  // STAMP CLAMP
  // The clamp is written two cycles after the scan read. Only a commit can change the stamp meanwhile, and it
  // leaves a young tile, so the clamp is dropped where a write in the grant stage changes the same stamp. A
  // claim in the same cycle also drops it, and so does the initialization sweep. The next scan clamps the tile
  // again long before its age can wrap.
  logic [3:0] clamp_pending;
  logic [3:0] clamp_live;
  logic       clamp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_pending <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        clamp_pending[b] <= scan_checked && !init_busy && checked_range[b] && checked_age[b][15] && !stamp_changed[b];
      end
    end
  end

  pxe_clock_gate u_clamp_gate (
    .clk     (clk),
    .enable  (scan_checked),
    .test_en (scan_en),
    .gclk    (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_addr <= checked_addr;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clamp_live[b] = clamp_pending[b] && !(update_stamp_valid && update_banks[b] && (update_addr == clamp_addr));
    end
  end

  assign clamp_slot  = (clamp_pending != 4'd0);
  assign clamp_banks = clamp_live;
  assign clamp_stamp = {~interval[15], interval[14:0]};

  function automatic logic [3:0] bank_onehot(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

endmodule
