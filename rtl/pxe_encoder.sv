// Progressive tile encoder for one display head: fetch, change detection, coding and stream output.
module pxe_encoder #(
  parameter int COEFFS_PER_CYCLE = 16
) (
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_net_n,
  input  logic         rst_reg_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         budget_valid,
  input  logic [15:0]  budget_bytes,

  output logic         stream_valid,
  input  logic         stream_ready,
  output logic [31:0]  stream_data,
  output logic         stream_last,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,     // stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int DESC_W         = 56;
  localparam int ENC_FIFO_BEATS = 16;

  // Tile-state banks and their address width
`ifdef PXE_REV_D0
  localparam int STATE_BANKS  = 4;
  localparam int STATE_ADDR_W = 10;
  localparam int WIDTH_W      = 7;
`else
  localparam int STATE_BANKS  = 5;
  localparam int STATE_ADDR_W = 9;
  localparam int WIDTH_W      = 6;
`endif
  localparam int STATE_BANK_W = $clog2(STATE_BANKS);

  // RESETS
  logic rst_core_sync_n;
  logic rst_net_sync_n;
  logic rst_reg_sync_n;
  logic core_hold_n;          // core side of the crossings, held until clk_net has seen the core reset
  logic net_hold_n;           // network side, held until clk_core has seen the network reset
  logic net_reset_core_n;     // network hold as seen on clk_core
  logic core_reset_net_n;     // core hold as seen on clk_net
  logic core_reset_reg_n;     // core reset as seen on clk_reg
  logic net_reset_core;
  logic core_side_rst_n;
  logic net_side_rst_n;
  logic reg_ack_rst_n;
`ifdef PXE_REV_B0
  logic reg_reset_core_n;     // register-port reset as seen on clk_core
`endif

  // FRONT
  logic              pin_beat_valid;
  logic              pin_beat_kind;
  logic              pin_beat_first;
  logic              pin_beat_last;
  logic [127:0]      pin_beat_data;
  logic              det_start;
  logic [11:0]       det_tile;
  logic              det_error;
  logic              cls_beat_valid;
  logic              cls_beat_first;
  logic              cls_beat_last;
  logic [127:0]      cls_beat_data;
  logic              enc_beat_valid;
  logic              enc_beat_first;
  logic              enc_beat_last;
  logic [127:0]      enc_beat_data;
  logic              enc_credit;
  logic              det_crc_valid;
  logic [31:0]       det_crc;
  logic              enc_crc_valid;
  logic [31:0]       enc_crc;
  logic              class_valid;
  logic              class_text;
  logic              axi_error;

  // ENCODE PASSES
  logic              pass_valid;
  logic              pass_ready;
  logic [DESC_W-1:0] pass_desc;
  logic              desc_valid;
  logic              desc_ready;
  logic [DESC_W-1:0] desc;
  logic              res_valid;
  logic              res_ready;
  logic [31:0]       res_crc;
  logic              res_error;

  // TILE STATE ACCESS
  logic              lookup_req;
  logic [11:0]       lookup_tile;
  logic              lookup_grant;
  logic              decide_ready;
  logic              decide_req;
  logic              decide_changed;
  logic [11:0]       decide_tile;
  logic              decide_class;
  logic              decide_grant;
  logic              dispatch_req;
  logic [11:0]       dispatch_tile;
  logic              dispatch_grant;
  logic              scan_req;
  logic [STATE_ADDR_W-1:0] scan_addr;
  logic              scan_grant;
  logic              claim_slot;
  logic              claim_req;
  logic [STATE_BANKS-1:0] claim_banks;
  logic              clamp_slot;
  logic [STATE_BANKS-1:0] clamp_banks;
  logic [STATE_ADDR_W-1:0] clamp_addr;
  logic [15:0]       clamp_stamp;
  logic              result_valid;
  logic [1:0]        result_kind;
  logic [STATE_BANK_W-1:0] result_bank;
  logic [STATE_ADDR_W-1:0] result_addr;
  logic [31:0]       result_signature;
  logic [24*STATE_BANKS-1:0] result_status;
  logic              update_signature_valid;
  logic              update_stamp_valid;
  logic [STATE_BANKS-1:0] update_banks;
  logic [STATE_ADDR_W-1:0] update_addr;
  logic [31:0]       update_signature;
`ifdef PXE_REV_C0
  logic [STATE_BANKS-1:0] scan_banks;
  logic              state_written;
  logic [STATE_BANKS-1:0] result_banks;
  logic              result_pending;
  logic              result_class;
  logic              update_pending_valid;
  logic              update_class_valid;
  logic              update_pending;
  logic              update_class;
  logic              decide_altered;
  logic              lookup_held;
  logic [11:0]       lookup_held_tile;
`endif

  // SCHEDULING
  logic              slot_base_valid;
  logic              slot_text_valid;
  logic              slot_picture_valid;
  logic              pick_base;
  logic              pick_text;
  logic              pick_picture;
  logic              dispatch_done;
  logic              init_busy;
  logic [15:0]       credit;
  logic [15:0]       interval;
  logic              credit_empty;
  logic [7:0]        perf_decision;
  logic              perf_decision_clear;
  logic              refresh_start;

  // DATAPATH
  logic              px_valid;
  logic              px_ready;
  logic              px_first;
  logic [31:0]       px_y;
  logic [35:0]       px_co;
  logic [35:0]       px_cg;
  logic              cb_wr_free;
  logic              cb_wr_req;
  logic [7:0]        cb_wr_addr;
  logic [47:0]       cb_wr_data;
  logic [47:0]       cb_wr_mask;
  logic              cb_wr_done;
  logic              cb_wr_first;
  logic              cb_wr_last;
  logic [55:0]       cb_wr_desc;
  logic              cb_rd_avail;
  logic              cb_rd_req;
  logic [7:0]        cb_rd_addr;
  logic [47:0]       cb_rd_data;
  logic              cb_rd_done;
  logic              cb_rd_first;
  logic              cb_rd_last;
  logic [55:0]       cb_rd_desc;
  logic              pk_valid;
  logic              pk_ready;
  logic              pk_start;
  logic              pk_end;
  logic [55:0]       pk_desc;
  logic [63:0]       pk_bits;
  logic [6:0]        pk_count;
  logic              perf_plane;
  logic [7:0]        perf_plane_cycles;

  // OUTPUT
  logic              word_valid;
  logic              word_ready;
  logic [31:0]       word_data;
  logic              word_last;
  logic              word_written;
  logic              commit_valid;
  logic [11:0]       commit_tile;
  logic              commit_kind;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]        commit_first_plane;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]        commit_last_plane;
  logic [31:0]       commit_crc;
  logic [31:0]       commit_signature;
  logic              commit_aborted;
  logic              commit_error;
  logic              read_avail;
  logic              read_take;
  logic              read_valid;
  logic [31:0]       read_data;
  logic              read_last;

  // CROSSINGS AND REGISTERS
  logic              budget_event;
  logic [15:0]       event_bytes;
  logic [7:0]        event_skipped;
  logic              csr_req;
  logic              csr_write;
  logic [7:0]        csr_addr;
  logic [31:0]       csr_wdata;
  logic [31:0]       csr_rdata;
  logic              cfg_enable;
  logic [31:6]       cfg_frame_base;
  logic [15:6]       cfg_stride;
  logic [WIDTH_W-1:0] cfg_width_tiles;
  logic [10:4]       cfg_height_lines;
  logic [3:0]        cfg_base_plane;
  logic [1:0]        cfg_refine_planes;
  logic [15:0]       cfg_low_watermark;
  logic [15:0]       cfg_high_watermark;
  logic [4:0]        cfg_max_colours;
  logic [9:0]        cfg_min_edges;
`ifdef PXE_REV_B0
  logic              cfg_detect_hold;
`endif

  // RESET SYNCHRONIZERS
  pxe_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_sync_n)
  );

  pxe_reset_sync u_rst_net_sync (
    .clk       (clk_net),
    .rst_pin_n (rst_net_n),
    .test_mode (test_mode),
    .rst_n     (rst_net_sync_n)
  );

  pxe_reset_sync u_rst_reg_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (rst_reg_sync_n)
  );

  // CROSSING RESETS
  // Each side of a crossing is held in reset by the other side's reset as well. The copy of a reset in
  // another domain passes two flops of that domain, so it clears registers there just after an edge of
  // their own clock. A side that was reset stays held until the far side's copy has asserted, since a
  // reset shorter than the far clock's period could otherwise empty one side of a FIFO and not the other.
  pxe_reset_hold u_core_hold (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .far_copy_n (core_reset_net_n),
    .test_mode  (test_mode),
    .hold_n     (core_hold_n)
  );

  pxe_reset_hold u_net_hold (
    .clk        (clk_net),
    .rst_n      (rst_net_sync_n),
    .far_copy_n (net_reset_core_n),
    .test_mode  (test_mode),
    .hold_n     (net_hold_n)
  );

  pxe_reset_copy u_net_reset_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .far_rst_n  (net_hold_n),
    .test_mode  (test_mode),
    .copy_rst_n (net_reset_core_n)
  );

  pxe_reset_copy u_core_reset_net_sync (
    .clk        (clk_net),
    .rst_n      (rst_net_sync_n),
    .far_rst_n  (core_hold_n),
    .test_mode  (test_mode),
    .copy_rst_n (core_reset_net_n)
  );

  pxe_reset_copy u_core_reset_reg_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_sync_n),
    .far_rst_n  (rst_core_sync_n),
    .test_mode  (test_mode),
    .copy_rst_n (core_reset_reg_n)
  );

`ifdef PXE_REV_B0
  // The register-port reset clears only idle_seen on clk_core, and the one register that samples it is
  // held by the same reset, so this copy may assert at once
  pxe_reset_sync u_reg_reset_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_reg_sync_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_core_n)
  );

`endif
  assign core_side_rst_n = core_hold_n & net_reset_core_n;
  assign net_side_rst_n  = net_hold_n & core_reset_net_n;
  assign reg_ack_rst_n   = rst_reg_sync_n & core_reset_reg_n;

  // The packer and the refresh sweep take the network reset as a level on clk_core
  pxe_sync #(.WIDTH(1)) u_net_reset_level_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (~rst_net_sync_n),
    .q     (net_reset_core)
  );

  // FRONT
  pxe_fetch #(
    .ENC_FIFO_BEATS (ENC_FIFO_BEATS),
    .DESC_W         (DESC_W)
  ) u_fetch (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .cfg_enable       (cfg_enable),
    .cfg_frame_base   (cfg_frame_base),
    .cfg_stride       (cfg_stride),
    .cfg_width_tiles  (cfg_width_tiles),
    .cfg_height_lines (cfg_height_lines),
`ifdef PXE_REV_B0
    .cfg_detect_hold  (cfg_detect_hold),
`endif
    .init_busy        (init_busy),
    .pin_beat_valid   (pin_beat_valid),
    .pin_beat_kind    (pin_beat_kind),
    .pin_beat_first   (pin_beat_first),
    .pin_beat_last    (pin_beat_last),
    .pin_beat_data    (pin_beat_data),
    .det_start        (det_start),
    .det_tile         (det_tile),
    .det_error        (det_error),
    .cls_beat_valid   (cls_beat_valid),
    .cls_beat_first   (cls_beat_first),
    .cls_beat_last    (cls_beat_last),
    .cls_beat_data    (cls_beat_data),
    .enc_beat_valid   (enc_beat_valid),
    .enc_beat_first   (enc_beat_first),
    .enc_beat_last    (enc_beat_last),
    .enc_beat_data    (enc_beat_data),
    .enc_credit       (enc_credit),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_desc        (pass_desc),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_crc          (res_crc),
    .res_error        (res_error),
    .enc_crc_valid    (enc_crc_valid),
    .enc_crc          (enc_crc),
    .axi_error        (axi_error)
  );

  pxe_crc32 u_crc32 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .beat_valid    (pin_beat_valid),
    .beat_kind     (pin_beat_kind),
    .beat_first    (pin_beat_first),
    .beat_last     (pin_beat_last),
    .beat_data     (pin_beat_data),
    .det_crc_valid (det_crc_valid),
    .det_crc       (det_crc),
    .enc_crc_valid (enc_crc_valid),
    .enc_crc       (enc_crc)
  );

  pxe_classify u_classify (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .beat_valid      (cls_beat_valid),
    .beat_first      (cls_beat_first),
    .beat_last       (cls_beat_last),
    .beat_data       (cls_beat_data),
    .cfg_max_colours (cfg_max_colours),
    .cfg_min_edges   (cfg_min_edges),
    .class_valid     (class_valid),
    .class_text      (class_text)
  );

  // CONTROL
  pxe_change_detect u_change_detect (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .init_busy              (init_busy),
    .det_start              (det_start),
    .det_tile               (det_tile),
    .det_crc_valid          (det_crc_valid),
    .det_crc                (det_crc),
    .class_valid            (class_valid),
    .class_text             (class_text),
    .det_error              (det_error),
    .lookup_req             (lookup_req),
    .lookup_tile            (lookup_tile),
    .lookup_grant           (lookup_grant),
    .result_valid           (result_valid),
    .result_kind            (result_kind),
    .result_signature       (result_signature),
`ifdef PXE_REV_C0
    .result_pending         (result_pending),
    .result_class           (result_class),
`endif
    .update_signature_valid (update_signature_valid),
    .update_banks           (update_banks),
    .update_addr            (update_addr),
    .update_signature       (update_signature),
`ifdef PXE_REV_C0
    .update_pending_valid   (update_pending_valid),
    .update_class_valid     (update_class_valid),
    .update_pending         (update_pending),
    .update_class           (update_class),
`endif
    .decide_ready           (decide_ready),
    .decide_req             (decide_req),
    .decide_changed         (decide_changed),
    .decide_tile            (decide_tile),
    .decide_class           (decide_class),
    .decide_grant           (decide_grant),
`ifdef PXE_REV_C0
    .decide_altered         (decide_altered),
    .lookup_held            (lookup_held),
    .lookup_held_tile       (lookup_held_tile),
`endif
    .perf_decision_clear    (perf_decision_clear),
    .perf_decision          (perf_decision)
  );

  pxe_tile_state u_tile_state (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .scan_en                (scan_en),
    .refresh_start          (refresh_start),
    .init_busy              (init_busy),
    .interval               (interval),
    .commit_valid           (commit_valid),
    .commit_tile            (commit_tile),
    .commit_kind            (commit_kind),
    .commit_last_plane      (commit_last_plane),
    .commit_crc             (commit_crc),
    .commit_signature       (commit_signature),
    .commit_aborted         (commit_aborted),
    .commit_error           (commit_error),
    .lookup_req             (lookup_req),
    .lookup_tile            (lookup_tile),
    .lookup_grant           (lookup_grant),
    .decide_ready           (decide_ready),
    .decide_req             (decide_req),
    .decide_changed         (decide_changed),
    .decide_tile            (decide_tile),
    .decide_class           (decide_class),
    .decide_grant           (decide_grant),
    .dispatch_req           (dispatch_req),
    .dispatch_tile          (dispatch_tile),
    .dispatch_grant         (dispatch_grant),
    .scan_req               (scan_req),
    .scan_addr              (scan_addr),
`ifdef PXE_REV_C0
    .scan_banks             (scan_banks),
`endif
    .scan_grant             (scan_grant),
`ifdef PXE_REV_C0
    .state_written          (state_written),
`endif
    .claim_slot             (claim_slot),
    .claim_req              (claim_req),
    .claim_banks            (claim_banks),
    .clamp_slot             (clamp_slot),
    .clamp_banks            (clamp_banks),
    .clamp_addr             (clamp_addr),
    .clamp_stamp            (clamp_stamp),
    .result_valid           (result_valid),
    .result_kind            (result_kind),
    .result_bank            (result_bank),
`ifdef PXE_REV_C0
    .result_banks           (result_banks),
`endif
    .result_addr            (result_addr),
    .result_signature       (result_signature),
    .result_status          (result_status),
`ifdef PXE_REV_C0
    .result_pending         (result_pending),
    .result_class           (result_class),
    .update_pending_valid   (update_pending_valid),
    .update_class_valid     (update_class_valid),
    .update_pending         (update_pending),
    .update_class           (update_class),
`endif
    .update_signature_valid (update_signature_valid),
    .update_stamp_valid     (update_stamp_valid),
    .update_banks           (update_banks),
    .update_addr            (update_addr),
    .update_signature       (update_signature)
  );

  pxe_scheduler u_scheduler (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
`ifdef PXE_REV_C0
    .scan_en            (scan_en),
`endif
    .init_busy          (init_busy),
    .interval           (interval),
    .cfg_width_tiles    (cfg_width_tiles),
    .cfg_height_lines   (cfg_height_lines),
    .cfg_base_plane     (cfg_base_plane),
    .cfg_refine_planes  (cfg_refine_planes),
    .scan_req           (scan_req),
    .scan_addr          (scan_addr),
`ifdef PXE_REV_C0
    .scan_banks         (scan_banks),
`endif
    .scan_grant         (scan_grant),
    .dispatch_req       (dispatch_req),
    .dispatch_tile      (dispatch_tile),
    .dispatch_grant     (dispatch_grant),
`ifdef PXE_REV_C0
    .state_written      (state_written),
    .decide_altered     (decide_altered),
    .lookup_held        (lookup_held),
    .lookup_held_tile   (lookup_held_tile),
    .commit_valid       (commit_valid),
`endif
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_bank        (result_bank),
`ifdef PXE_REV_C0
    .result_banks       (result_banks),
`endif
    .result_addr        (result_addr),
    .result_signature   (result_signature),
    .result_status      (result_status),
    .claim_slot         (claim_slot),
    .claim_req          (claim_req),
    .claim_banks        (claim_banks),
    .clamp_slot         (clamp_slot),
    .clamp_banks        (clamp_banks),
    .clamp_addr         (clamp_addr),
    .clamp_stamp        (clamp_stamp),
    .update_stamp_valid (update_stamp_valid),
    .update_banks       (update_banks),
    .update_addr        (update_addr),
    .slot_base_valid    (slot_base_valid),
    .slot_text_valid    (slot_text_valid),
    .slot_picture_valid (slot_picture_valid),
    .pick_base          (pick_base),
    .pick_text          (pick_text),
    .pick_picture       (pick_picture),
    .dispatch_done      (dispatch_done),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .pass_desc          (pass_desc)
  );

  pxe_governor u_governor (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .budget_event       (budget_event),
    .budget_bytes       (event_bytes),
    .word_written       (word_written),
    .cfg_enable         (cfg_enable),
    .cfg_low_watermark  (cfg_low_watermark),
    .cfg_high_watermark (cfg_high_watermark),
    .pass_ready         (pass_ready),
    .slot_base_valid    (slot_base_valid),
    .slot_text_valid    (slot_text_valid),
    .slot_picture_valid (slot_picture_valid),
    .dispatch_done      (dispatch_done),
    .pick_base          (pick_base),
    .pick_text          (pick_text),
    .pick_picture       (pick_picture),
    .credit             (credit),
    .interval           (interval),
    .credit_empty       (credit_empty)
  );

  // DATAPATH
  pxe_colour_transform #(
    .ENC_FIFO_BEATS (ENC_FIFO_BEATS)
  ) u_colour_transform (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .enc_beat_valid (enc_beat_valid),
    .enc_beat_first (enc_beat_first),
    .enc_beat_last  (enc_beat_last),
    .enc_beat_data  (enc_beat_data),
    .enc_credit     (enc_credit),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_first       (px_first),
    .px_y           (px_y),
    .px_co          (px_co),
    .px_cg          (px_cg)
  );

  pxe_wavelet u_wavelet (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc       (desc),
    .px_valid   (px_valid),
    .px_ready   (px_ready),
    .px_first   (px_first),
    .px_y       (px_y),
    .px_co      (px_co),
    .px_cg      (px_cg),
    .wr_free    (cb_wr_free),
    .wr_req     (cb_wr_req),
    .wr_addr    (cb_wr_addr),
    .wr_data    (cb_wr_data),
    .wr_mask    (cb_wr_mask),
    .wr_done    (cb_wr_done),
    .wr_first   (cb_wr_first),
    .wr_last    (cb_wr_last),
    .wr_desc    (cb_wr_desc)
  );

  pxe_coef_buffer u_coef_buffer (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .scan_en  (scan_en),
    .wr_free  (cb_wr_free),
    .wr_req   (cb_wr_req),
    .wr_addr  (cb_wr_addr),
    .wr_data  (cb_wr_data),
    .wr_mask  (cb_wr_mask),
    .wr_done  (cb_wr_done),
    .wr_first (cb_wr_first),
    .wr_last  (cb_wr_last),
    .wr_desc  (cb_wr_desc),
    .rd_avail (cb_rd_avail),
    .rd_req   (cb_rd_req),
    .rd_addr  (cb_rd_addr),
    .rd_data  (cb_rd_data),
    .rd_done  (cb_rd_done),
    .rd_first (cb_rd_first),
    .rd_last  (cb_rd_last),
    .rd_desc  (cb_rd_desc)
  );

  pxe_plane_coder #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_plane_coder (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .rd_avail          (cb_rd_avail),
    .rd_req            (cb_rd_req),
    .rd_addr           (cb_rd_addr),
    .rd_data           (cb_rd_data),
    .rd_done           (cb_rd_done),
    .rd_first          (cb_rd_first),
    .rd_last           (cb_rd_last),
    .rd_desc           (cb_rd_desc),
    .pk_valid          (pk_valid),
    .pk_ready          (pk_ready),
    .pk_start          (pk_start),
    .pk_end            (pk_end),
    .pk_desc           (pk_desc),
    .pk_bits           (pk_bits),
    .pk_count          (pk_count),
    .perf_plane        (perf_plane),
    .perf_plane_cycles (perf_plane_cycles)
  );

  // OUTPUT
  pxe_bit_packer u_bit_packer (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .pk_valid           (pk_valid),
    .pk_ready           (pk_ready),
    .pk_start           (pk_start),
    .pk_end             (pk_end),
    .pk_desc            (pk_desc),
    .pk_bits            (pk_bits),
    .pk_count           (pk_count),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_crc            (res_crc),
    .res_error          (res_error),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_written       (word_written),
    .commit_valid       (commit_valid),
    .commit_tile        (commit_tile),
    .commit_kind        (commit_kind),
    .commit_first_plane (commit_first_plane),
    .commit_last_plane  (commit_last_plane),
    .commit_crc         (commit_crc),
    .commit_signature   (commit_signature),
    .commit_aborted     (commit_aborted),
    .commit_error       (commit_error),
    .net_reset_core     (net_reset_core)
  );

  pxe_out_fifo u_out_fifo (
    .scan_en    (scan_en),
    .clk_core   (clk_core),
    .core_rst_n (core_side_rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .clk_net    (clk_net),
    .net_rst_n  (net_side_rst_n),
    .read_avail (read_avail),
    .read_take  (read_take),
    .read_valid (read_valid),
    .read_data  (read_data),
    .read_last  (read_last)
  );

  pxe_stream_out u_stream_out (
    .clk          (clk_net),
    .rst_n        (rst_net_sync_n),
    .read_rst_n   (net_side_rst_n),
    .read_avail   (read_avail),
    .read_take    (read_take),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data),
    .stream_last  (stream_last)
  );

  // CROSSINGS AND REGISTERS
  pxe_budget_sync u_budget_sync (
    .clk_net         (clk_net),
    .net_rst_n       (rst_net_sync_n),
    .net_side_rst_n  (net_side_rst_n),
    .budget_valid    (budget_valid),
    .budget_bytes    (budget_bytes),
    .clk_core        (clk_core),
    .core_side_rst_n (core_side_rst_n),
    .budget_event    (budget_event),
    .event_bytes     (event_bytes),
    .event_skipped   (event_skipped)
  );

  pxe_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .reg_rst_n  (rst_reg_sync_n),
    .ack_rst_n  (reg_ack_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst_n (rst_core_sync_n),
`ifdef PXE_REV_B0
    .reg_rst_core_n (reg_reset_core_n),
`endif
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata)
  );

  pxe_csr #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_csr (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .init_busy           (init_busy),
    .axi_error           (axi_error),
    .credit_empty        (credit_empty),
    .budget_event        (budget_event),
    .credit              (credit),
    .interval            (interval),
    .budget_skipped      (event_skipped),
    .perf_plane          (perf_plane),
    .perf_plane_cycles   (perf_plane_cycles),
    .perf_decision       (perf_decision),
    .net_reset_core      (net_reset_core),
    .cfg_enable          (cfg_enable),
    .refresh_start       (refresh_start),
    .cfg_frame_base      (cfg_frame_base),
    .cfg_stride          (cfg_stride),
    .cfg_width_tiles     (cfg_width_tiles),
    .cfg_height_lines    (cfg_height_lines),
`ifdef PXE_REV_B0
    .cfg_detect_hold     (cfg_detect_hold),
`endif
    .cfg_base_plane      (cfg_base_plane),
    .cfg_refine_planes   (cfg_refine_planes),
    .cfg_low_watermark   (cfg_low_watermark),
    .cfg_high_watermark  (cfg_high_watermark),
    .cfg_max_colours     (cfg_max_colours),
    .cfg_min_edges       (cfg_min_edges),
    .perf_decision_clear (perf_decision_clear)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
