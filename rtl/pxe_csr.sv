// Control and status registers behind the register port.
module pxe_csr #(
  parameter int COEFFS_PER_CYCLE = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic        init_busy,
  input  logic        axi_error,
  input  logic        credit_empty,
  input  logic        budget_event,
  input  logic [15:0] credit,
  input  logic [15:0] interval,
  input  logic [7:0]  budget_skipped,
  input  logic        perf_plane,
  input  logic [7:0]  perf_plane_cycles,
  input  logic [7:0]  perf_decision,
  input  logic        net_reset_core,

  output logic        cfg_enable,
  output logic        refresh_start,
  output logic [31:6] cfg_frame_base,
  output logic [15:6] cfg_stride,
`ifdef PXE_REV_D0
  output logic [6:0]  cfg_width_tiles,
`else
  output logic [5:0]  cfg_width_tiles,
`endif
  output logic [10:4] cfg_height_lines,
`ifdef PXE_REV_B0
  output logic        cfg_detect_hold,
`endif
  output logic [3:0]  cfg_base_plane,
  output logic [1:0]  cfg_refine_planes,
  output logic [15:0] cfg_low_watermark,
  output logic [15:0] cfg_high_watermark,
  output logic [4:0]  cfg_max_colours,
  output logic [9:0]  cfg_min_edges,
  output logic        perf_decision_clear
);

  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_CONTROL           = 8'h01;
  localparam logic [7:0] ADDR_STATUS            = 8'h02;
  localparam logic [7:0] ADDR_FRAME_BASE        = 8'h03;
  localparam logic [7:0] ADDR_LINE_STRIDE       = 8'h04;
  localparam logic [7:0] ADDR_WIDTH_TILES       = 8'h05;
  localparam logic [7:0] ADDR_HEIGHT_LINES      = 8'h06;
  localparam logic [7:0] ADDR_CODING            = 8'h07;
  localparam logic [7:0] ADDR_WATERMARKS        = 8'h08;
  localparam logic [7:0] ADDR_CLASS             = 8'h09;
  localparam logic [7:0] ADDR_CREDIT            = 8'h0A;
  localparam logic [7:0] ADDR_BUDGET_SKIPPED    = 8'h0B;
  localparam logic [7:0] ADDR_PERF_PLANES       = 8'h0C;
  localparam logic [7:0] ADDR_PERF_PLANE_CYCLES = 8'h0D;
  localparam logic [7:0] ADDR_PERF_DECISION     = 8'h0E;

  localparam logic [7:0] COEFFS_FIELD = 8'(COEFFS_PER_CYCLE);

  logic        write;
  logic        write_control;
  logic        write_status;
  logic        axi_error_clear;
  logic        axi_error_flag;
  logic        net_reset_seen;
  logic        budget_starved;
  logic [31:0] perf_planes;
  logic [31:0] perf_plane_sum;
  logic [31:0] status_read;

  // WRITE STROBES
  assign write         = csr_req & csr_write;
  assign write_control = write & (csr_addr == ADDR_CONTROL);
  assign write_status  = write & (csr_addr == ADDR_STATUS);

  // STATUS strobes and read bits are kept per bit for the budget_starved bit of A1
  assign axi_error_clear = write_status & csr_wdata[1];

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_frame_base     <= 26'd0;
`ifdef PXE_REV_D0
      cfg_stride         <= 10'd160;
      cfg_width_tiles    <= 7'd80;
      cfg_height_lines   <= 7'd100;
`else
      cfg_stride         <= 10'd120;
      cfg_width_tiles    <= 6'd60;
      cfg_height_lines   <= 7'd75;
`endif
      cfg_base_plane     <= 4'd6;
      cfg_refine_planes  <= 2'd1;
      cfg_low_watermark  <= 16'd256;
      cfg_high_watermark <= 16'd1024;
      cfg_max_colours    <= 5'd8;
      cfg_min_edges      <= 10'd16;
    end else if (write) begin
      case (csr_addr)
        ADDR_CONTROL: begin
          cfg_enable <= csr_wdata[0];
        end
        ADDR_FRAME_BASE: begin
          cfg_frame_base <= csr_wdata[31:6];
        end
        ADDR_LINE_STRIDE: begin
          cfg_stride <= csr_wdata[15:6];
        end
        ADDR_WIDTH_TILES: begin
`ifdef PXE_REV_D0
          cfg_width_tiles <= csr_wdata[6:0];
`else
          cfg_width_tiles <= csr_wdata[5:0];
`endif
        end
        ADDR_HEIGHT_LINES: begin
          cfg_height_lines <= csr_wdata[10:4];
        end
        ADDR_CODING: begin
          cfg_base_plane    <= csr_wdata[3:0];
          cfg_refine_planes <= csr_wdata[5:4];
        end
        ADDR_WATERMARKS: begin
          cfg_low_watermark  <= csr_wdata[15:0];
          cfg_high_watermark <= csr_wdata[31:16];
        end
        ADDR_CLASS: begin
          cfg_max_colours <= csr_wdata[4:0];
          cfg_min_edges   <= csr_wdata[25:16];
        end
        default: begin
        end
      endcase
    end
  end

`ifdef PXE_REV_B0
  // DETECT HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_detect_hold <= 1'b0;
    end else if (write_control) begin
      cfg_detect_hold <= csr_wdata[2];
    end
  end

`endif
  // EVENTS AND STICKY STATUS
  // A new error in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_flag      <= 1'b0;
      net_reset_seen      <= 1'b0;
      refresh_start       <= 1'b0;
      perf_decision_clear <= 1'b0;
    end else begin
      axi_error_flag      <= axi_error | (axi_error_flag & ~axi_error_clear);
      net_reset_seen      <= net_reset_core;
      refresh_start       <= (write_control & csr_wdata[1]) | (net_reset_core & ~net_reset_seen);
      perf_decision_clear <= write & (csr_addr == ADDR_PERF_DECISION);
    end
  end

  // BUDGET-STARVED STATUS
  // A0 has no such bit and reads 0. In A1 an interval runs from the cycle after one budget event to the next
  // event, whose cycle still holds the old credit. The first event after a core reset opens the first interval.
  // A set in the cycle of a clear is kept.
`ifdef PXE_REV_A1
  logic credit_zero_run;
  logic starved_clear;

  assign starved_clear = write_status & csr_wdata[3];

  // Only a budget event sets credit_zero_run, so it also marks that an interval has begun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_zero_run <= 1'b0;
      budget_starved  <= 1'b0;
    end else begin
      credit_zero_run <= budget_event | (credit_zero_run & credit_empty);
      budget_starved  <= (budget_event & credit_zero_run & credit_empty) | (budget_starved & ~starved_clear);
    end
  end
`else
  assign budget_starved = 1'b0;
`endif

  // PERFORMANCE COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_planes    <= 32'd0;
      perf_plane_sum <= 32'd0;
    end else begin
      if (write & (csr_addr == ADDR_PERF_PLANES)) begin
        perf_planes <= 32'd0;
      end else if (perf_plane) begin
        perf_planes <= perf_planes + 32'd1;
      end

      if (write & (csr_addr == ADDR_PERF_PLANE_CYCLES)) begin
        perf_plane_sum <= 32'd0;
      end else if (perf_plane) begin
        perf_plane_sum <= perf_plane_sum + {24'd0, perf_plane_cycles};
      end
    end
  end

  // READ MULTIPLEXER
  assign status_read[0]    = init_busy;
  assign status_read[1]    = axi_error_flag;
  assign status_read[2]    = credit_empty;
  assign status_read[3]    = budget_starved;
  assign status_read[4]    = 1'b0;
  assign status_read[31:5] = 27'd0;

  always_comb begin
    case (csr_addr)
`ifdef PXE_REV_D0
      ADDR_ID:                csr_rdata = {16'h5058, COEFFS_FIELD, 8'hD0};
`else
      ADDR_ID:                csr_rdata = {16'h5058, COEFFS_FIELD, 8'h00};
`endif
`ifdef PXE_REV_B0
      ADDR_CONTROL:           csr_rdata = {29'd0, cfg_detect_hold, 1'b0, cfg_enable};
`else
      ADDR_CONTROL:           csr_rdata = {31'd0, cfg_enable};
`endif
      ADDR_STATUS:            csr_rdata = status_read;
      ADDR_FRAME_BASE:        csr_rdata = {cfg_frame_base, 6'd0};
      ADDR_LINE_STRIDE:       csr_rdata = {16'd0, cfg_stride, 6'd0};
`ifdef PXE_REV_D0
      ADDR_WIDTH_TILES:       csr_rdata = {25'd0, cfg_width_tiles};
`else
      ADDR_WIDTH_TILES:       csr_rdata = {26'd0, cfg_width_tiles};
`endif
      ADDR_HEIGHT_LINES:      csr_rdata = {21'd0, cfg_height_lines, 4'd0};
      ADDR_CODING:            csr_rdata = {26'd0, cfg_refine_planes, cfg_base_plane};
      ADDR_WATERMARKS:        csr_rdata = {cfg_high_watermark, cfg_low_watermark};
      ADDR_CLASS:             csr_rdata = {6'd0, cfg_min_edges, 11'd0, cfg_max_colours};
      ADDR_CREDIT:            csr_rdata = {interval, credit};
      ADDR_BUDGET_SKIPPED:    csr_rdata = {24'd0, budget_skipped};
      ADDR_PERF_PLANES:       csr_rdata = perf_planes;
      ADDR_PERF_PLANE_CYCLES: csr_rdata = perf_plane_sum;
      ADDR_PERF_DECISION:     csr_rdata = {24'd0, perf_decision};
      default:                csr_rdata = 32'd0;
    endcase
  end

endmodule
