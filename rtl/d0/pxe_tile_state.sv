// Tile-state store: four interleaved SRAM banks behind one access pipeline with forwarding.
module pxe_tile_state (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          refresh_start,
  output logic          init_busy,
  input  logic [15:0]   interval,

  input  logic          commit_valid,
  input  logic [11:0]   commit_tile,
  input  logic          commit_kind,
  input  logic [3:0]    commit_last_plane,
  input  logic [31:0]   commit_crc,
  input  logic [31:0]   commit_signature,
  input  logic          commit_aborted,
  input  logic          commit_error,

  input  logic          lookup_req,
  input  logic [11:0]   lookup_tile,
  output logic          lookup_grant,
  input  logic          decide_ready,     // a decision is due; decide_req then says if it writes
  input  logic          decide_req,
  input  logic          decide_changed,   // the signature differs, so the write also sets pending
  input  logic [11:0]   decide_tile,
  input  logic          decide_class,
  output logic          decide_grant,
  input  logic          dispatch_req,
  input  logic [11:0]   dispatch_tile,
  output logic          dispatch_grant,
  input  logic          scan_req,
  input  logic [9:0]    scan_addr,
  input  logic [3:0]    scan_banks,       // banks that the scan read enables
  output logic          scan_grant,
  output logic          state_written,    // a claim, a commit or an initialization write is in the grant stage

  input  logic          claim_slot,       // a dispatch is in the result stage; claim_req then says if it writes
  input  logic          claim_req,
  input  logic [3:0]    claim_banks,
  input  logic          clamp_slot,       // a clamp is due; clamp_banks then says where it still writes
  input  logic [3:0]    clamp_banks,
  input  logic [9:0]    clamp_addr,
  input  logic [15:0]   clamp_stamp,

  output logic          result_valid,
  output logic [1:0]    result_kind,
  output logic [1:0]    result_bank,
  output logic [3:0]    result_banks,     // banks that the access read
  output logic [9:0]    result_addr,
  output logic [31:0]   result_signature,
  output logic [95:0]   result_status,    // bits [55:32] of each bank's entry
  output logic          result_pending,   // pending and class of result_bank's entry
  output logic          result_class,

  output logic          update_signature_valid,
  output logic          update_stamp_valid,
  output logic          update_pending_valid,
  output logic          update_class_valid,
  output logic [3:0]    update_banks,
  output logic [9:0]    update_addr,
  output logic [31:0]   update_signature,
  output logic          update_pending,
  output logic          update_class
);

  localparam int BANKS = 4;
  localparam logic [1:0] KIND_LOOKUP   = 2'd0;
  localparam logic [1:0] KIND_DISPATCH = 2'd1;
  localparam logic [1:0] KIND_SCAN     = 2'd2;

  // Field groups of the write mask
  localparam int F_SIGNATURE = 0;
  localparam int F_CLASS     = 1;
  localparam int F_PLANE     = 2;
  localparam int F_STAMP     = 3;
  localparam int F_SENT      = 4;
  localparam int F_PENDING   = 5;
  localparam int F_IN_FLIGHT = 6;
  localparam int F_UNUSED    = 7;

  // Bank of a tile and its address there
  function automatic logic [3:0] bank_select(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  function automatic logic [9:0] tile_addr(input logic [11:0] tile);
    return tile[11:2];
  endfunction

  function automatic logic [63:0] expand_mask(input logic [7:0] fields);
    return {{8{fields[F_UNUSED]}}, fields[F_IN_FLIGHT], fields[F_PENDING], fields[F_SENT],
            {16{fields[F_STAMP]}}, {4{fields[F_PLANE]}}, fields[F_CLASS], {32{fields[F_SIGNATURE]}}};
  endfunction

  function automatic logic [23:0] patch_status(input logic [23:0] status, input logic [23:0] data,
                                               input logic [6:1] fields);
    logic [23:0] mask;
    mask = {fields[F_IN_FLIGHT], fields[F_PENDING], fields[F_SENT], {16{fields[F_STAMP]}},
            {4{fields[F_PLANE]}}, fields[F_CLASS]};
    return (status & ~mask) | (data & mask);
  endfunction

  // INITIALIZATION SWEEP
  logic [9:0] init_addr;
  logic       init_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else if (refresh_start) begin
      init_busy <= 1'b1;
    end else if (init_busy && init_addr == 10'd1023) begin
      init_busy <= 1'b0;
    end
  end

  pxe_clock_gate u_init_gate (
    .clk     (clk),
    .enable  (refresh_start || init_busy),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= '0;
    end else if (refresh_start) begin
      init_addr <= '0;
    end else begin
      init_addr <= init_addr + 10'd1;
    end
  end

  // COMMIT HOLD
  logic        commit_held;
  logic [11:0] commit_held_tile;
  logic [6:0]  commit_held_mask;
  logic [31:0] commit_held_signature;
  logic [3:0]  commit_held_plane;
  logic [15:0] commit_held_stamp;
  logic        commit_held_pending;
  logic        commit_grant;
  logic [6:0]  commit_mask;
  logic        commit_crc_match;
  logic        commit_clk;

  assign commit_crc_match = (commit_crc == commit_signature);

  always_comb begin
    commit_mask = '0;
    commit_mask[F_IN_FLIGHT] = 1'b1;
    if (commit_aborted) begin
      commit_mask[F_PENDING] = 1'b1;
    end else if (!commit_error) begin
      commit_mask[F_SIGNATURE] = 1'b1;
      if (!commit_kind || commit_crc_match) begin
        commit_mask[F_PLANE] = 1'b1;
        commit_mask[F_STAMP] = 1'b1;
      end
      if (!commit_kind) begin
        commit_mask[F_SENT] = 1'b1;
      end
      if (!commit_kind || !commit_crc_match) begin
        commit_mask[F_PENDING] = 1'b1;
      end
    end
  end

  // STALE PASSES
  // Every pass claimed before a sweep starts is stale, and its commit is dropped, so that the entry keeps what
  // the sweep wrote and the tile goes out again at base. Passes commit in the order of their claims, so a count
  // of the passes still open when the sweep starts marks the stale ones. A commit held at the start is dropped.
  logic [3:0] passes_open;    // claimed, not yet committed
  logic [3:0] passes_stale;   // the oldest of them, claimed before the latest sweep started
  logic       commit_stale;
  logic       commit_taken;
  logic       passes_clk;

  assign commit_stale = commit_valid & (refresh_start | (passes_stale != 4'd0));
  assign commit_taken = commit_valid & ~commit_stale;

  // The counts move only at a claim, a commit or the start of a sweep
  pxe_clock_gate u_passes_gate (
    .clk     (clk),
    .enable  (claim_slot || commit_valid || refresh_start),
    .test_en (scan_en),
    .gclk    (passes_clk)
  );

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_open  <= 4'd0;
      passes_stale <= 4'd0;
    end else begin
      passes_open <= passes_open + {3'd0, claim_req} - {3'd0, commit_valid};
      if (refresh_start) begin
        passes_stale <= passes_open + {3'd0, claim_req} - {3'd0, commit_valid};
      end else if (commit_stale) begin
        passes_stale <= passes_stale - 4'd1;
      end
    end
  end

  commit_claimed: assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> passes_open != 4'd0);
  passes_bounded: assert property (@(posedge clk) disable iff (!rst_n) passes_open != 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held <= 1'b0;
    end else if (refresh_start) begin
      commit_held <= 1'b0;
    end else if (commit_taken) begin
      commit_held <= 1'b1;
    end else if (commit_grant) begin
      commit_held <= 1'b0;
    end
  end

  pxe_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit_taken),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_held_tile      <= commit_tile;
    commit_held_mask      <= commit_mask;
    commit_held_signature <= commit_crc;
    commit_held_plane     <= (commit_last_plane == 4'd0) ? 4'hF : commit_last_plane - 4'd1;
    commit_held_stamp     <= interval;
    commit_held_pending   <= commit_aborted | commit_kind;
  end

  // ARBITER
  // The claim of a dispatch comes first after the sweep because its check has already seen every earlier write.
  // A claim, a clamp or a decision holds its cycle before its own check has settled, so that the late compare
  // only chooses between a write and an idle cycle.
  logic write_ahead;

  assign write_ahead    = init_busy || claim_slot || clamp_slot;
  assign commit_grant   = !write_ahead && commit_held;
  assign decide_grant   = !write_ahead && !commit_held && decide_ready;
  assign lookup_grant   = !write_ahead && !commit_held && !decide_ready && lookup_req;
  assign dispatch_grant = !write_ahead && !commit_held && !decide_ready && !lookup_req && dispatch_req;
  assign scan_grant     = !write_ahead && !commit_held && !decide_ready && !lookup_req && !dispatch_req && scan_req;

  // GRANT STAGE
  logic        grant_valid;
  logic        grant_write;
  logic        grant_clamp;
  logic        grant_decide;
  logic [3:0]  grant_banks;
  logic [1:0]  grant_bank;
  logic [9:0]  grant_addr;
  logic [1:0]  grant_kind;
  logic [7:0]  grant_mask;
  logic [55:0] grant_data;
  logic        write_wanted;
  logic        access_wanted;
  logic        access_clk;
  logic        write_clk;

  logic        next_valid;
  logic        next_write;
  logic [3:0]  next_banks;
  logic [1:0]  next_bank;
  logic [9:0]  next_addr;
  logic [1:0]  next_kind;
  logic [7:0]  next_mask;
  logic [55:0] next_data;

  always_comb begin
    next_valid = 1'b1;
    next_write = 1'b1;
    next_banks = '0;
    next_bank  = '0;
    next_addr  = '0;
    next_kind  = KIND_LOOKUP;
    next_mask  = '0;
    next_data  = '0;
    if (init_busy) begin
      next_banks = '1;
      next_addr  = init_addr;
      next_mask  = '1;
      next_data[54] = 1'b1;
    end else if (claim_slot) begin
      next_valid = claim_req;
      next_banks = claim_banks;
      next_addr  = result_addr;
      next_mask[F_IN_FLIGHT] = 1'b1;
      next_data[55] = 1'b1;
    end else if (clamp_slot) begin
      next_valid = |clamp_banks;
      next_banks = clamp_banks;
      next_addr  = clamp_addr;
      next_mask[F_STAMP] = 1'b1;
      next_data[52:37] = clamp_stamp;
    end else if (commit_grant) begin
      next_banks = bank_select(commit_held_tile[1:0]);
      next_addr  = tile_addr(commit_held_tile);
      next_mask  = {1'b0, commit_held_mask};
      next_data  = {1'b0, commit_held_pending, 1'b1, commit_held_stamp, commit_held_plane, 1'b0,
                    commit_held_signature};
    end else if (decide_grant) begin
      next_valid = decide_req;
      next_banks = bank_select(decide_tile[1:0]);
      next_addr  = tile_addr(decide_tile);
      next_mask[F_CLASS]   = 1'b1;
      next_mask[F_PENDING] = decide_changed;
      next_data[32] = decide_class;
      next_data[54] = 1'b1;
    end else begin
      next_write = 1'b0;
      if (lookup_grant) begin
        next_banks = bank_select(lookup_tile[1:0]);
        next_bank  = lookup_tile[1:0];
        next_addr  = tile_addr(lookup_tile);
        next_kind  = KIND_LOOKUP;
      end else if (dispatch_grant) begin
        next_banks = bank_select(dispatch_tile[1:0]);
        next_bank  = dispatch_tile[1:0];
        next_addr  = tile_addr(dispatch_tile);
        next_kind  = KIND_DISPATCH;
      end else begin
        next_valid = scan_grant;
        next_banks = scan_banks;
        next_addr  = scan_addr;
        next_kind  = KIND_SCAN;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      grant_valid <= next_valid;
      grant_write <= next_valid & next_write;
    end
  end

  // The address fields load only when a client asks, and the data fields only when a writer asks, so both hold
  // still while the pipeline is idle. The enables are the requests, off the late compare of each write.
  assign write_wanted  = init_busy || claim_slot || clamp_slot || commit_held || decide_ready;
  assign access_wanted = write_wanted || lookup_req || dispatch_req || scan_req;

  pxe_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_wanted),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    grant_banks  <= next_banks;
    grant_bank   <= next_bank;
    grant_addr   <= next_addr;
    grant_kind   <= next_kind;
    grant_clamp  <= !init_busy && !claim_slot && clamp_slot;
    grant_decide <= decide_grant;
  end

  pxe_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_wanted),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    grant_mask <= next_mask;
    grant_data <= next_data;
  end

  grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid |-> access_wanted && (!next_write || write_wanted));

  // A decision tells by itself whether its write changes the entry
  assign state_written          = grant_write & ~grant_clamp & ~grant_decide;
  assign update_signature_valid = grant_write & grant_mask[F_SIGNATURE];
  assign update_stamp_valid     = grant_write & grant_mask[F_STAMP];
  assign update_pending_valid   = grant_write & grant_mask[F_PENDING];
  assign update_class_valid     = grant_write & grant_mask[F_CLASS];
  assign update_banks           = grant_banks;
  assign update_addr            = grant_addr;
  assign update_signature       = grant_data[31:0];
  assign update_pending         = grant_data[54];
  assign update_class           = grant_data[32];

  // WRITE HISTORY
  // Writes granted after a read left the grant stage are replayed onto its data in the result stage. Each step
  // loads only when it takes a write.
  logic        history_write [1:2];
  logic [3:0]  history_banks [1:3];
  logic [9:0]  history_addr  [1:2];
  logic [6:0]  history_mask  [1:3];
  logic [55:0] history_data  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_write[1] <= 1'b0;
      history_write[2] <= 1'b0;
    end else begin
      history_write[1] <= grant_write;
      history_write[2] <= history_write[1];
    end
  end

  for (genvar i = 1; i <= 3; i++) begin : g_history
    logic        take;
    logic [3:0]  banks_in;
    logic [9:0]  addr_in;
    logic [6:0]  mask_in;
    logic [55:0] data_in;
    logic        step_clk;
    logic [3:0]  banks_q;
    logic [6:0]  mask_q;
    logic [55:0] data_q;

    if (i == 1) begin : g_in
      assign take     = grant_write;
      assign banks_in = grant_banks;
      assign addr_in  = grant_addr;
      assign mask_in  = grant_mask[6:0];
      assign data_in  = grant_data;
    end else begin : g_in
      assign take     = history_write[i-1];
      assign banks_in = history_banks[i-1];
      assign addr_in  = history_addr[i-1];
      assign mask_in  = history_mask[i-1];
      assign data_in  = history_data[i-1];
    end

    pxe_clock_gate u_step_gate (
      .clk     (clk),
      .enable  (take),
      .test_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      banks_q <= banks_in;
      mask_q  <= mask_in;
      data_q  <= data_in;
    end

    assign history_banks[i] = banks_q;
    assign history_mask[i]  = mask_q;
    assign history_data[i]  = data_q;

    // The last step's address is never compared
    if (i < 3) begin : g_addr
      logic [9:0] addr_q;

      always_ff @(posedge step_clk) begin
        addr_q <= addr_in;
      end

      assign history_addr[i] = addr_q;
    end
  end

  // READ TAGS
  // Index 1 is the pin cycle, 2 the macro cycle, 3 the read register cycle. Each step loads only when it takes
  // a read, and carries the banks that the read enables.
  logic       tag_valid [1:3];
  logic [1:0] tag_kind  [1:3];
  logic [1:0] tag_bank  [1:3];
  logic [3:0] tag_banks [1:3];
  logic [9:0] tag_addr  [1:3];
  logic       result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tag_valid[1] <= grant_valid & ~grant_write;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
      result_valid <= tag_valid[3];
    end
  end

  for (genvar i = 1; i <= 3; i++) begin : g_tag
    logic       take;
    logic [1:0] kind_in;
    logic [1:0] bank_in;
    logic [3:0] banks_in;
    logic [9:0] addr_in;
    logic       step_clk;
    logic [1:0] kind_q;
    logic [1:0] bank_q;
    logic [3:0] banks_q;
    logic [9:0] addr_q;

    if (i == 1) begin : g_in
      assign take     = grant_valid & ~grant_write;
      assign kind_in  = grant_kind;
      assign bank_in  = grant_bank;
      assign banks_in = grant_banks;
      assign addr_in  = grant_addr;
    end else begin : g_in
      assign take     = tag_valid[i-1];
      assign kind_in  = tag_kind[i-1];
      assign bank_in  = tag_bank[i-1];
      assign banks_in = tag_banks[i-1];
      assign addr_in  = tag_addr[i-1];
    end

    pxe_clock_gate u_step_gate (
      .clk     (clk),
      .enable  (take),
      .test_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      kind_q  <= kind_in;
      bank_q  <= bank_in;
      banks_q <= banks_in;
      addr_q  <= addr_in;
    end

    assign tag_kind[i]  = kind_q;
    assign tag_bank[i]  = bank_q;
    assign tag_banks[i] = banks_q;
    assign tag_addr[i]  = addr_q;
  end

  pxe_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (tag_valid[3]),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_kind  <= tag_kind[3];
    result_bank  <= tag_bank[3];
    result_banks <= tag_banks[3];
    result_addr  <= tag_addr[3];
  end

  // BANKS
  logic [55:0]            bank_read [BANKS];
  logic [BANKS-1:0]       bank_access;
  logic [BANKS-1:0][9:0]  bank_pin_addr;

  for (genvar b = 0; b < BANKS; b++) begin : u_state_bank
    logic        pin_req;
    logic        pin_write;
    logic [9:0]  pin_addr;
    logic [55:0] pin_data;
    logic [7:0]  pin_mask;
    logic        access_here;
    logic        write_here;
    logic        addr_clk;
    logic        data_clk;
    logic        read_due;     // the macro reads in this cycle
    logic        read_clk;
    logic [7:0]  rdata_unused;
    logic [55:0] rdata_entry;
    logic [55:0] read_q;

    assign access_here = grant_valid & grant_banks[b];
    assign write_here  = grant_write & grant_banks[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_req   <= 1'b0;
        pin_write <= 1'b0;
        read_due  <= 1'b0;
      end else begin
        pin_req   <= access_here;
        pin_write <= grant_write;
        read_due  <= pin_req & ~pin_write;
      end
    end

    // Address pins load only on an access to this bank, so an idle bank's pins stay still
    pxe_clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (access_here),
      .test_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      pin_addr <= grant_addr;
    end


    // Data and mask pins load only on a write to this bank
    pxe_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (write_here),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      pin_data <= grant_data;
      pin_mask <= grant_mask;
    end

    pxe_sram_1024x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (pin_req),
      .write   (pin_write),
      .addr    (pin_addr),
      .wdata   ({8'd0, pin_data}),
      .wmask   (expand_mask(pin_mask)),
      .rdata   ({rdata_unused, rdata_entry})
    );

    // The read register stays a plain flop under its pin, and its clock opens only after a read of this macro
    pxe_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_due),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= rdata_entry;
    end

    assign bank_read[b]     = read_q;
    assign bank_access[b]   = access_here;
    assign bank_pin_addr[b] = pin_addr;
  end

  // A bank's address pins change only at an edge that takes an access to that bank. The pins are unknown until
  // the first access after reset, so the check starts once they are known.
  function automatic logic [BANKS-1:0][9:0] spread_banks(input logic [BANKS-1:0] banks);
    logic [BANKS-1:0][9:0] spread;
    for (int b = 0; b < BANKS; b++) begin
      spread[b] = {10{banks[b]}};
    end
    return spread;
  endfunction

  idle_pins_still: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown($past(bank_pin_addr))
    |-> ((bank_pin_addr ^ $past(bank_pin_addr)) & ~spread_banks($past(bank_access))) == '0);

  // TRANSPORT
  // A bank's status loads only for a read of that bank, and the signature for any read
  logic [23:0] transport_status [BANKS];
  logic [31:0] transport_signature;
  logic        signature_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_transport
    logic        status_clk;
    logic [23:0] status_q;

    pxe_clock_gate u_status_gate (
      .clk     (clk),
      .enable  (tag_valid[3] && tag_banks[3][b]),
      .test_en (scan_en),
      .gclk    (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status_q <= bank_read[b][55:32];
    end

    assign transport_status[b] = status_q;
  end

  pxe_clock_gate u_signature_gate (
    .clk     (clk),
    .enable  (tag_valid[3]),
    .test_en (scan_en),
    .gclk    (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    transport_signature <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (tag_bank[3] == 2'(b)) begin
        transport_signature <= bank_read[b][31:0];
      end
    end
  end

  // RESULT STAGE FORWARDING
  // Address hits on the older writes are found a cycle early. Index 0 is the write now in the grant stage.
  logic       early_hit [1:3];
  logic [3:0] hit_banks [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_hit[1] <= 1'b0;
      early_hit[2] <= 1'b0;
      early_hit[3] <= 1'b0;
    end else begin
      early_hit[1] <= grant_write && (grant_addr == tag_addr[3]);
      early_hit[2] <= history_write[1] && (history_addr[1] == tag_addr[3]);
      early_hit[3] <= history_write[2] && (history_addr[2] == tag_addr[3]);
    end
  end

  always_comb begin
    hit_banks[0] = (grant_write && (grant_addr == result_addr)) ? grant_banks : 4'd0;
    for (int j = 1; j <= 3; j++) begin
      hit_banks[j] = early_hit[j] ? history_banks[j] : 4'd0;
    end
  end

  logic [3:0] result_bank_onehot;

  assign result_bank_onehot = bank_select(result_bank);

  always_comb begin
    result_pending = 1'b0;
    result_class   = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_bank_onehot[b]) begin
        result_pending = result_status[24*b+22];
        result_class   = result_status[24*b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [23:0] status;
      status = transport_status[b];
      for (int j = 3; j >= 1; j--) begin
        if (hit_banks[j][b]) begin
          status = patch_status(status, history_data[j][55:32], history_mask[j][6:1]);
        end
      end
      if (hit_banks[0][b]) begin
        status = patch_status(status, grant_data[55:32], grant_mask[6:1]);
      end
      result_status[24*b +: 24] = status;
    end
    result_signature = transport_signature;
    for (int j = 3; j >= 1; j--) begin
      if (|(hit_banks[j] & result_bank_onehot) && history_mask[j][F_SIGNATURE]) begin
        result_signature = history_data[j][31:0];
      end
    end
    if (|(hit_banks[0] & result_bank_onehot) && grant_mask[F_SIGNATURE]) begin
      result_signature = grant_data[31:0];
    end
  end

  // A scan read that left a bank unread takes no forwarded write to that bank other than a clamp, which changes
  // the stamp alone. Phantom sweeps rely on this.
  localparam logic [6:0] CLAMP_MASK = 7'(1 << F_STAMP);

  logic [3:0] scan_hits_unread;

  always_comb begin
    scan_hits_unread = '0;
    if (grant_mask[6:0] != CLAMP_MASK) begin
      scan_hits_unread = hit_banks[0];
    end
    for (int j = 1; j <= 3; j++) begin
      if (history_mask[j] != CLAMP_MASK) begin
        scan_hits_unread = scan_hits_unread | hit_banks[j];
      end
    end
  end

  scan_forward_read: assert property (@(posedge clk) disable iff (!rst_n)
    result_valid && result_kind == KIND_SCAN && !init_busy |-> (scan_hits_unread & ~result_banks) == 4'd0);

endmodule
