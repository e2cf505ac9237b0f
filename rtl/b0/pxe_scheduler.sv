// Refinement scheduler: bank scan, candidate slots and the compare-and-set dispatch of a pass.
module pxe_scheduler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_busy,
  input  logic [15:0]   interval,
  input  logic [5:0]    cfg_width_tiles,
  input  logic [10:4]   cfg_height_lines,
  input  logic [3:0]    cfg_base_plane,
  input  logic [1:0]    cfg_refine_planes,

  output logic          scan_req,
  output logic [8:0]    scan_addr,
  input  logic          scan_grant,
  output logic          dispatch_req,
  output logic [11:0]   dispatch_tile,
  input  logic          dispatch_grant,

  input  logic          result_valid,
  input  logic [1:0]    result_kind,
  input  logic [2:0]    result_bank,
  input  logic [8:0]    result_addr,
  input  logic [31:0]   result_signature,
  input  logic [119:0]  result_status,
  output logic          claim_slot,
  output logic          claim_req,
  output logic [4:0]    claim_banks,
  output logic          clamp_slot,
  output logic [4:0]    clamp_banks,
  output logic [8:0]    clamp_addr,
  output logic [15:0]   clamp_stamp,
  input  logic          update_stamp_valid,
  input  logic [4:0]    update_banks,
  input  logic [8:0]    update_addr,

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

  localparam int BANKS = 5;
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

  // DISPLAY SIZE
  // The product is taken in two registered halves to keep each cycle's ripple chain short.
  logic [6:0]  tiles_high;
  logic [9:0]  count_lower;
  logic [8:0]  count_upper;
  logic [12:0] tile_count;
  logic [12:0] half_row_start;

  assign tiles_high = 7'((8'(cfg_height_lines) + 8'd1) >> 1);

  always_ff @(posedge clk) begin
    count_lower    <= 10'(cfg_width_tiles * tiles_high[3:0]);
    count_upper    <= 9'(cfg_width_tiles * tiles_high[6:4]);
    tile_count     <= 13'(count_lower) + {count_upper, 4'd0};
    half_row_start <= tile_count - 13'(cfg_width_tiles);
  end

  // SCAN
  // A sweep ends at the highest address that bank 0 uses, because no other bank uses a higher one. The next
  // sweep starts only after the merge of its candidates has loaded the slots and the pick that follows has been
  // claimed, and the scan pauses during every dispatch. A read granted between a pick and its claim would make
  // the picked tile a stale candidate, and a pick right after a merge is often of a low address, which the next
  // sweep reads first.
  logic [8:0] sweep_last_addr;
  logic       scan_at_end;
  logic       sweep_hold;
  logic [8:0] sweep_end_addr;
  logic       sweep_done;   // the candidates hold the whole sweep
  logic       copy_now;
  logic       take_pick;
  logic       sweep_ranked;  // the copy's comparisons hold the whole sweep
  logic       slots_settled;
  logic       dispatch_idle;

  always_ff @(posedge clk) begin
    sweep_last_addr <= (tile_count[12:9] != 4'd0) ? 9'd511 : tile_count[8:0] - 9'd1;
  end

  assign scan_at_end = (scan_addr >= sweep_last_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addr  <= '0;
      sweep_hold <= 1'b0;
    end else if (init_busy) begin
      scan_addr  <= '0;
      sweep_hold <= 1'b0;
    end else if (scan_grant) begin
      scan_addr  <= scan_at_end ? 9'd0 : scan_addr + 9'd1;
      sweep_hold <= scan_at_end;
    end else if (slots_settled) begin
      sweep_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_grant && scan_at_end) begin
      sweep_end_addr <= scan_addr;
    end
  end

  assign scan_req = !init_busy && !sweep_hold && dispatch_idle;

  // SCAN RESULTS
  // Two registered steps follow the result stage, and the age is subtracted a byte in each, because synthesis
  // builds a subtraction as a ripple chain. The candidates use the second copy, so no compare shares a cycle
  // with the forwarding or the subtraction.
  logic        scan_result;
  logic [4:0]  base_now;
  logic [4:0]  text_now;
  logic [4:0]  picture_now;
  logic [4:0]  range_now;
  logic        scan_checked;
  logic [8:0]  checked_addr;
  logic [4:0]  checked_range;
  logic [4:0]  checked_base;
  logic [4:0]  checked_text;
  logic [4:0]  checked_picture;
  logic [7:0]  checked_interval;
  logic [8:0]  checked_lower [BANKS];   // lower byte of the age and its borrow
  logic [7:0]  checked_stamp [BANKS];   // upper byte of the stamp
  logic [3:0]  checked_plane [BANKS];
  logic [15:0] checked_age   [BANKS];
  logic [4:0]  stamp_changed;
  logic        scan_aged;
  logic [8:0]  aged_addr;
  logic        sweep_first;
  logic        sweep_last;
  logic [4:0]  base_ok;
  logic [4:0]  text_ok;
  logic [4:0]  picture_ok;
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
      range_now[b]   = {4'(b), result_addr} < tile_count;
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

  always_ff @(posedge clk) begin
    checked_addr     <= result_addr;
    checked_range    <= range_now;
    checked_base     <= base_now;
    checked_text     <= text_now;
    checked_picture  <= picture_now;
    checked_interval <= interval[15:8];
    for (int b = 0; b < BANKS; b++) begin
      checked_lower[b] <= {1'b0, interval[7:0]} - {1'b0, result_status[24*b+5 +: 8]};
      checked_stamp[b] <= result_status[24*b+13 +: 8];
      checked_plane[b] <= result_status[24*b+1 +: 4];
    end
  end

  // Upper byte of the age, with the borrow of the lower byte
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0] upper;
      upper            = checked_interval - checked_stamp[b] - {7'd0, checked_lower[b][8]};
      checked_age[b]   = {upper, checked_lower[b][7:0]};
      stamp_changed[b] = update_stamp_valid && update_banks[b] && (update_addr == checked_addr);
    end
  end

  // Ages of half the stamp range or more count as exactly half the range
  always_ff @(posedge clk) begin
    aged_addr  <= checked_addr;
    base_ok    <= checked_base;
    text_ok    <= checked_text;
    picture_ok <= checked_picture;
    for (int b = 0; b < BANKS; b++) begin
      entry_age[b]   <= checked_age[b][15] ? 16'h8000 : checked_age[b];
      entry_plane[b] <= checked_plane[b];
    end
  end

  // No grant follows the last address of a sweep, so its read is the only one in flight with that address
  assign sweep_first = (aged_addr == 9'd0);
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
  logic [8:0]  base_addr            [BANKS];
  logic [15:0] base_age             [BANKS];
  logic [BANKS-1:0] base_second_valid;  // bit b is bank b
  logic [8:0]  base_second_addr     [BANKS];
  logic [15:0] base_second          [BANKS];
  logic [BANKS-1:0] text_valid;  // bit b is bank b
  logic [8:0]  text_addr            [BANKS];
  logic [19:0] text_key             [BANKS];   // age, then the inverted plane
  logic [BANKS-1:0] text_second_valid;  // bit b is bank b
  logic [8:0]  text_second_addr     [BANKS];
  logic [19:0] text_second          [BANKS];
  logic [BANKS-1:0] picture_valid;  // bit b is bank b
  logic [8:0]  picture_addr         [BANKS];
  logic [19:0] picture_key          [BANKS];
  logic [BANKS-1:0] picture_second_valid;  // bit b is bank b
  logic [8:0]  picture_second_addr  [BANKS];
  logic [19:0] picture_second       [BANKS];
  logic [19:0] entry_key            [BANKS];
  logic [4:0]  base_take;
  logic [4:0]  text_take;
  logic [4:0]  picture_take;
  logic [4:0]  base_second_take;
  logic [4:0]  text_second_take;
  logic [4:0]  picture_second_take;
  logic [4:0]  base_fresh;      // eligible, and not a held entry whose pick may follow the read
  logic [4:0]  text_fresh;
  logic [4:0]  picture_fresh;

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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (base_take[b]) begin
        base_addr[b]        <= aged_addr;
        base_age[b]         <= entry_age[b];
        base_second_addr[b] <= base_addr[b];
        base_second[b]      <= base_age[b];
      end else if (base_second_take[b]) begin
        base_second_addr[b] <= aged_addr;
        base_second[b]      <= entry_age[b];
      end
      if (text_take[b]) begin
        text_addr[b]        <= aged_addr;
        text_key[b]         <= entry_key[b];
        text_second_addr[b] <= text_addr[b];
        text_second[b]      <= text_key[b];
      end else if (text_second_take[b]) begin
        text_second_addr[b] <= aged_addr;
        text_second[b]      <= entry_key[b];
      end
      if (picture_take[b]) begin
        picture_addr[b]        <= aged_addr;
        picture_key[b]         <= entry_key[b];
        picture_second_addr[b] <= picture_addr[b];
        picture_second[b]      <= picture_key[b];
      end else if (picture_second_take[b]) begin
        picture_second_addr[b] <= aged_addr;
        picture_second[b]      <= entry_key[b];
      end
    end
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

  // HELD CANDIDATES
  // The merges between two sweeps work on a copy of every bank's candidate and second. Each pick of a bank's
  // leading entry advances its use count. After two picks the bank stands for the rest of its sweep by the key of
  // the second alone, which takes part in the merge but can never be loaded. A refill therefore gives exactly the
  // tile that a merge of the sweep without the picked tiles would give, or leaves the slot empty when that tile is
  // one the sweep did not keep.
  logic [BANKS-1:0] held_base_valid;  // bit b is bank b
  logic [8:0]  held_base_addr            [BANKS];
  logic [15:0] held_base_age             [BANKS];
  logic [BANKS-1:0] held_base_second_valid;  // bit b is bank b
  logic [8:0]  held_base_second_addr     [BANKS];
  logic [15:0] held_base_second          [BANKS];
  logic [1:0]  held_base_used            [BANKS];
  logic [BANKS-1:0] held_text_valid;  // bit b is bank b
  logic [8:0]  held_text_addr            [BANKS];
  logic [19:0] held_text_key             [BANKS];
  logic [BANKS-1:0] held_text_second_valid;  // bit b is bank b
  logic [8:0]  held_text_second_addr     [BANKS];
  logic [19:0] held_text_second          [BANKS];
  logic [1:0]  held_text_used            [BANKS];
  logic [BANKS-1:0] held_picture_valid;  // bit b is bank b
  logic [8:0]  held_picture_addr         [BANKS];
  logic [19:0] held_picture_key          [BANKS];
  logic [BANKS-1:0] held_picture_second_valid;  // bit b is bank b
  logic [8:0]  held_picture_second_addr  [BANKS];
  logic [19:0] held_picture_second       [BANKS];
  logic [1:0]  held_picture_used         [BANKS];
  logic [8:0]  lead_base_addr            [BANKS];   // address of the entry that the merge can load
  logic [8:0]  lead_text_addr            [BANKS];
  logic [8:0]  lead_picture_addr         [BANKS];
  logic [2:0]  slot_pick;                           // picture, text, base
  logic [11:0] slot_base_tile;
  logic [11:0] slot_text_tile;
  logic [3:0]  slot_text_plane;
  logic [11:0] slot_picture_tile;
  logic [3:0]  slot_picture_plane;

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
  logic [2:0]  base_window_bank;
  logic        base_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] base_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] base_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] base_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [15:0] base_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  base_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_base_valid;
  logic [BANKS-1:0] copy_base_second_valid;
  logic [8:0]  copy_base_addr        [BANKS];
  logic [15:0] copy_base_key         [BANKS];
  logic [8:0]  copy_base_second_addr [BANKS];
  logic [15:0] copy_base_second      [BANKS];
  logic [BANKS-1:0] text_advance;          // the pick of the text slot uses bank b's leading entry
  logic [2:0]  text_window;                 // cycles in which a read in flight may predate the latest advance
  logic [2:0]  text_window_bank;
  logic        text_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] text_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] text_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] text_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [19:0] text_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  text_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_text_valid;
  logic [BANKS-1:0] copy_text_second_valid;
  logic [8:0]  copy_text_addr        [BANKS];
  logic [19:0] copy_text_key         [BANKS];
  logic [8:0]  copy_text_second_addr [BANKS];
  logic [19:0] copy_text_second      [BANKS];
  logic [BANKS-1:0] picture_advance;          // the pick of the picture slot uses bank b's leading entry
  logic [2:0]  picture_window;                 // cycles in which a read in flight may predate the latest advance
  logic [2:0]  picture_window_bank;
  logic        picture_window_entry;           // entry that the latest advance used: 0 candidate, 1 second
  logic [BANKS-1:0] picture_hit         [2];     // the aged read's address is the held candidate (0) or second (1)
  logic [BANKS-1:0] picture_open        [2];     // the held entry was unused when the read was granted
  logic [BANKS-1:0] picture_carry_valid [2];     // the held entry, read eligible in this sweep and unused since
  logic [19:0] picture_carry_key   [2*BANKS];   // index e * BANKS + b
  logic [4:0]  picture_beats       [BANKS];    // C0 over C1, S1 over C1, S1 over C0, S0 over C1, S0 over C0
  logic [BANKS-1:0] copy_picture_valid;
  logic [BANKS-1:0] copy_picture_second_valid;
  logic [8:0]  copy_picture_addr        [BANKS];
  logic [19:0] copy_picture_key         [BANKS];
  logic [8:0]  copy_picture_second_addr [BANKS];
  logic [19:0] copy_picture_second      [BANKS];

  // One entry ranks above another of its bank by key, and on equal keys by the lower address
  function automatic logic ranks_above(input logic [19:0] first_key, input logic [8:0] first_addr,
                                       input logic [19:0] second_key, input logic [8:0] second_addr);
    return (first_key > second_key) || ((first_key == second_key) && (first_addr < second_addr));
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      base_advance[b] = slot_pick[0] && (slot_base_tile[11:9] == 3'(b)) && (lead_base_addr[b] == slot_base_tile[8:0])
                       && (held_base_used[b] != 2'd2);
      base_hit[0][b]  = held_base_valid[b] && (held_base_addr[b] == aged_addr);
      base_hit[1][b]  = held_base_second_valid[b] && (held_base_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        base_open[e][b] = (held_base_used[b] <= 2'(e))
                         || ((base_window != 3'd0) && (base_window_bank == 3'(b)) && (base_window_entry == e[0]));
      end
      base_fresh[b] = base_ok[b] && !(base_hit[0][b] && base_open[0][b]) && !(base_hit[1][b] && base_open[1][b]);
      text_advance[b] = slot_pick[1] && (slot_text_tile[11:9] == 3'(b)) && (lead_text_addr[b] == slot_text_tile[8:0])
                       && (held_text_used[b] != 2'd2);
      text_hit[0][b]  = held_text_valid[b] && (held_text_addr[b] == aged_addr);
      text_hit[1][b]  = held_text_second_valid[b] && (held_text_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        text_open[e][b] = (held_text_used[b] <= 2'(e))
                         || ((text_window != 3'd0) && (text_window_bank == 3'(b)) && (text_window_entry == e[0]));
      end
      text_fresh[b] = text_ok[b] && !(text_hit[0][b] && text_open[0][b]) && !(text_hit[1][b] && text_open[1][b]);
      picture_advance[b] = slot_pick[2] && (slot_picture_tile[11:9] == 3'(b)) && (lead_picture_addr[b] == slot_picture_tile[8:0])
                       && (held_picture_used[b] != 2'd2);
      picture_hit[0][b]  = held_picture_valid[b] && (held_picture_addr[b] == aged_addr);
      picture_hit[1][b]  = held_picture_second_valid[b] && (held_picture_second_addr[b] == aged_addr);
      for (int e = 0; e < 2; e++) begin
        picture_open[e][b] = (held_picture_used[b] <= 2'(e))
                         || ((picture_window != 3'd0) && (picture_window_bank == 3'(b)) && (picture_window_entry == e[0]));
      end
      picture_fresh[b] = picture_ok[b] && !(picture_hit[0][b] && picture_open[0][b]) && !(picture_hit[1][b] && picture_open[1][b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (base_advance != '0) begin
      base_window_bank  <= slot_base_tile[11:9];
      base_window_entry <= held_base_used[slot_base_tile[11:9]][0];
    end
    if (text_advance != '0) begin
      text_window_bank  <= slot_text_tile[11:9];
      text_window_entry <= held_text_used[slot_text_tile[11:9]][0];
    end
    if (picture_advance != '0) begin
      picture_window_bank  <= slot_picture_tile[11:9];
      picture_window_entry <= held_picture_used[slot_picture_tile[11:9]][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (copy_now) begin
      for (int b = 0; b < BANKS; b++) begin
        held_base_addr[b]           <= copy_base_addr[b];
        held_base_age[b]            <= copy_base_key[b];
        held_base_second_addr[b]    <= copy_base_second_addr[b];
        held_base_second[b]         <= copy_base_second[b];
        held_text_addr[b]           <= copy_text_addr[b];
        held_text_key[b]            <= copy_text_key[b];
        held_text_second_addr[b]    <= copy_text_second_addr[b];
        held_text_second[b]         <= copy_text_second[b];
        held_picture_addr[b]        <= copy_picture_addr[b];
        held_picture_key[b]         <= copy_picture_key[b];
        held_picture_second_addr[b] <= copy_picture_second_addr[b];
        held_picture_second[b]      <= copy_picture_second[b];
      end
    end
  end

  // MERGE
  // One bank a cycle through a staging register, after each copy for all three slots and after each pick for the
  // picked slot. The copy waits until no merge reads the held candidates. A slot picked while a merge runs is
  // left out of that merge, because the merge may have staged its bank before the pick, and gets the next one.
  logic        merge_busy;
  logic        merge_active;
  logic        merge_start;
  logic        merge_last;
  logic [2:0]  merge_bank;
  logic [2:0]  merge_load;    // slots the running merge loads
  logic [2:0]  refill_want;   // slots picked since their last merge started
  logic        merge_copied;  // the running merge follows a copy
  logic        stage_valid;
  logic [2:0]  stage_bank;
  logic        stage_base_valid;
  logic        stage_base_open;
  logic [15:0] stage_base_age;
  logic [8:0]  stage_base_addr;
  logic        stage_text_valid;
  logic        stage_text_open;
  logic [19:0] stage_text_key;
  logic [8:0]  stage_text_addr;
  logic        stage_picture_valid;
  logic        stage_picture_open;
  logic [19:0] stage_picture_key;
  logic [8:0]  stage_picture_addr;
  logic        merge_base_valid;
  logic        merge_base_open;
  logic [15:0] merge_base_age;
  logic [11:0] merge_base_tile;
  logic        merge_text_valid;
  logic        merge_text_open;
  logic [19:0] merge_text_key;
  logic [11:0] merge_text_tile;
  logic        merge_picture_valid;
  logic        merge_picture_open;
  logic [19:0] merge_picture_key;
  logic [11:0] merge_picture_tile;
  logic        base_replace;
  logic        text_replace;
  logic        picture_replace;
  logic        merge_done;

  assign merge_last   = merge_busy && (merge_bank == 3'd4);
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
          merge_bank <= merge_bank + 3'd1;
        end
        merge_load  <= merge_load & ~slot_pick;
        refill_want <= refill_want | slot_pick;
      end
      stage_valid   <= merge_busy;
      merge_done    <= stage_valid && (stage_bank == 3'd4);
      slots_settled <= merge_done && merge_copied;
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= merge_bank;
    for (int b = 0; b < BANKS; b++) begin
      if (merge_bank == 3'(b)) begin
        stage_base_valid    <= (held_base_used[b] == 2'd0) ? held_base_valid[b] : held_base_second_valid[b];
        stage_base_open     <= (held_base_used[b] != 2'd2);
        stage_base_age      <= (held_base_used[b] == 2'd0) ? held_base_age[b] : held_base_second[b];
        stage_base_addr     <= lead_base_addr[b];
        stage_text_valid    <= (held_text_used[b] == 2'd0) ? held_text_valid[b] : held_text_second_valid[b];
        stage_text_open     <= (held_text_used[b] != 2'd2);
        stage_text_key      <= (held_text_used[b] == 2'd0) ? held_text_key[b] : held_text_second[b];
        stage_text_addr     <= lead_text_addr[b];
        stage_picture_valid <= (held_picture_used[b] == 2'd0) ? held_picture_valid[b]
                                                              : held_picture_second_valid[b];
        stage_picture_open  <= (held_picture_used[b] != 2'd2);
        stage_picture_key   <= (held_picture_used[b] == 2'd0) ? held_picture_key[b] : held_picture_second[b];
        stage_picture_addr  <= lead_picture_addr[b];
      end
    end
  end

  // Bank 0 always loads; a later bank replaces the running best only when strictly better
  assign base_replace    = (stage_bank == 3'd0)
                           || later_wins(merge_base_valid, {merge_base_age, 4'd0},
                                         stage_base_valid, {stage_base_age, 4'd0});
  assign text_replace    = (stage_bank == 3'd0)
                           || later_wins(merge_text_valid, merge_text_key, stage_text_valid, stage_text_key);
  assign picture_replace = (stage_bank == 3'd0)
                           || later_wins(merge_picture_valid, merge_picture_key,
                                         stage_picture_valid, stage_picture_key);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      if (base_replace) begin
        merge_base_valid <= stage_base_valid;
        merge_base_open  <= stage_base_open;
        merge_base_age   <= stage_base_age;
        merge_base_tile  <= {stage_bank, stage_base_addr};
      end
      if (text_replace) begin
        merge_text_valid <= stage_text_valid;
        merge_text_open  <= stage_text_open;
        merge_text_key   <= stage_text_key;
        merge_text_tile  <= {stage_bank, stage_text_addr};
      end
      if (picture_replace) begin
        merge_picture_valid <= stage_picture_valid;
        merge_picture_open  <= stage_picture_open;
        merge_picture_key   <= stage_picture_key;
        merge_picture_tile  <= {stage_bank, stage_picture_addr};
      end
    end
  end

  copy_between_merges: assert property (@(posedge clk) disable iff (!rst_n) copy_now |-> !merge_active);

  // SLOTS
  // A pick empties its slot at once, ahead of a merge that ends in the same cycle. The copy empties every slot,
  // which the merge that follows loads from the new held set, so each pick uses a leading entry of the held set
  // in place. The copy waits for a cycle without a pick.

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
        slot_base_valid <= merge_base_valid && merge_base_open;
      end
      if (slot_pick[1]) begin
        slot_text_valid <= 1'b0;
      end else if (merge_done && merge_load[1]) begin
        slot_text_valid <= merge_text_valid && merge_text_open;
      end
      if (slot_pick[2]) begin
        slot_picture_valid <= 1'b0;
      end else if (merge_done && merge_load[2]) begin
        slot_picture_valid <= merge_picture_valid && merge_picture_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_done && merge_load[0]) begin
      slot_base_tile <= merge_base_tile;
    end
    if (merge_done && merge_load[1]) begin
      slot_text_tile  <= merge_text_tile;
      slot_text_plane <= ~merge_text_key[3:0];
    end
    if (merge_done && merge_load[2]) begin
      slot_picture_tile  <= merge_picture_tile;
      slot_picture_plane <= ~merge_picture_key[3:0];
    end
  end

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

  assign dispatch_idle = (dispatch_state == DISPATCH_IDLE);
  assign dispatch_req  = (dispatch_state == DISPATCH_READ);
  assign pass_valid    = (dispatch_state == DISPATCH_OFFER);

  always_ff @(posedge clk) begin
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
      if (result_bank == 3'(b)) begin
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

  always_ff @(posedge clk) begin
    if (dispatch_result) begin
      pass_desc <= {1'b0, result_signature, cfg_height_lines[4] && ({1'b0, dispatch_tile} >= half_row_start),
                    dispatch_status[0], last_plane, first_plane, dispatch_refine, dispatch_tile};
    end
  end

  // CLAIM
  assign claim_slot  = dispatch_result;
  assign claim_req   = dispatch_result && cas_ok;
  assign claim_banks = bank_onehot(dispatch_tile[11:9]);

  // STAMP CLAMP
  // The clamp is written two cycles after the scan read. Only a commit can change the stamp meanwhile, and it
  // leaves a young tile, so the clamp is dropped where a write in the grant stage changes the same stamp. A
  // claim in the same cycle also drops it, and so does the initialization sweep. The next scan clamps the tile
  // again long before its age can wrap.
  logic [4:0] clamp_pending;
  logic [4:0] clamp_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_pending <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        clamp_pending[b] <= scan_checked && !init_busy && checked_range[b] && checked_age[b][15] && !stamp_changed[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    clamp_addr <= checked_addr;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clamp_live[b] = clamp_pending[b] && !(update_stamp_valid && update_banks[b] && (update_addr == clamp_addr));
    end
  end

  assign clamp_slot  = (clamp_pending != 5'd0);
  assign clamp_banks = clamp_live;
  assign clamp_stamp = {~interval[15], interval[14:0]};

  function automatic logic [4:0] bank_onehot(input logic [2:0] bank);
    logic [4:0] onehot;
    onehot = '0;
    if (bank < 3'd5) begin
      onehot[bank] = 1'b1;
    end
    return onehot;
  endfunction

endmodule
