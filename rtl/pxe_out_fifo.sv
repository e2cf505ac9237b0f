// Output FIFO: packet words cross from clk_core to clk_net through the two-port SRAM.
module pxe_out_fifo (
  input  logic        scan_en,

  input  logic        clk_core,
  input  logic        core_rst_n,    // low while either side is in reset
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_last,

  input  logic        clk_net,
  input  logic        net_rst_n,     // low while either side is in reset
  output logic        read_avail,
  input  logic        read_take,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last
);

  // WRITE SIDE (clk_core)
  logic       write_live;
  logic [8:0] wr_bin;
  logic [8:0] wr_bin_next;
  logic [8:0] wr_gray;
  logic [8:0] wr_gray_delay1;
  logic [8:0] wr_gray_delay2;
  logic [8:0] wr_gray_publish;
  logic [8:0] rd_gray_core;
  logic       full;
  logic       word_fire;

  logic [7:0] end_addr [8];
  logic [3:0] end_wr_bin;
  logic [3:0] end_wr_bin_next;
  logic [3:0] end_wr_gray;
  logic [3:0] end_rd_gray_core;
  logic       ends_full;

  // READ SIDE (clk_net)
  logic [8:0] rd_bin;
  logic [8:0] rd_bin_next;
  logic [8:0] rd_gray;
  logic [8:0] wr_gray_net;
  logic [3:0] end_rd_bin;
  logic [3:0] end_rd_bin_next;
  logic [3:0] end_rd_gray;
  logic [3:0] end_wr_gray_net;
  logic       ends_waiting;
  logic [7:0] end_head;
  logic       take_last;

  // STORE
  pxe_sram_2p_256x32 u_store (
    .scan_en (scan_en),
    .wr_clk  (clk_core),
    .wr_en   (word_fire),
    .wr_addr (wr_bin[7:0]),
    .wr_data (word_data),
    .rd_clk  (clk_net),
    .rd_en   (read_take),
    .rd_addr (rd_bin[7:0]),
    .rd_data (read_data)
  );

  // WRITE POINTER
  assign full       = wr_gray == {~rd_gray_core[8:7], rd_gray_core[6:0]};
  assign ends_full  = end_wr_gray == {~end_rd_gray_core[3:2], end_rd_gray_core[1:0]};
  assign word_ready = write_live & ~full & ~ends_full;
  assign word_fire  = word_valid & word_ready;

  assign wr_bin_next     = wr_bin + 9'd1;
  assign end_wr_bin_next = end_wr_bin + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_live      <= 1'b0;
      wr_bin          <= 9'd0;
      wr_gray         <= 9'd0;
      wr_gray_delay1  <= 9'd0;
      wr_gray_delay2  <= 9'd0;
      wr_gray_publish <= 9'd0;
      end_wr_bin      <= 4'd0;
      end_wr_gray     <= 4'd0;
    end else begin
      write_live      <= 1'b1;
      wr_gray_delay1  <= wr_gray;
      wr_gray_delay2  <= wr_gray_delay1;
      wr_gray_publish <= wr_gray_delay2;
      if (word_fire) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (word_fire & word_last) begin
        end_wr_bin  <= end_wr_bin_next;
        end_wr_gray <= end_wr_bin_next ^ (end_wr_bin_next >> 1);
      end
    end
  end

  // Status word addresses, read on clk_net once the synchronized end pointer covers them
  always_ff @(posedge clk_core) begin
    if (word_fire & word_last) begin
      end_addr[end_wr_bin[2:0]] <= wr_bin[7:0];
    end
  end

  // POINTER SYNCHRONIZERS
  // The published write pointer trails the end pointer by three core cycles. A status word
  // then never becomes readable on clk_net before its end entry does, whatever the
  // synchronizers resolve.
  pxe_sync #(.WIDTH(9)) u_wr_gray_sync (
    .clk   (clk_net),
    .rst_n (net_rst_n),
    .d     (wr_gray_publish),
    .q     (wr_gray_net)
  );

  pxe_sync #(.WIDTH(4)) u_end_wr_sync (
    .clk   (clk_net),
    .rst_n (net_rst_n),
    .d     (end_wr_gray),
    .q     (end_wr_gray_net)
  );

  pxe_sync #(.WIDTH(9)) u_rd_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_core)
  );

  pxe_sync #(.WIDTH(4)) u_end_rd_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (end_rd_gray),
    .q     (end_rd_gray_core)
  );

  // READ POINTER
  assign read_avail   = rd_gray != wr_gray_net;
  assign ends_waiting = end_rd_gray != end_wr_gray_net;
  assign end_head     = end_addr[end_rd_bin[2:0]];
  assign take_last    = ends_waiting & (end_head == rd_bin[7:0]);

  assign rd_bin_next     = rd_bin + 9'd1;
  assign end_rd_bin_next = end_rd_bin + 4'd1;

  always_ff @(posedge clk_net or negedge net_rst_n) begin
    if (!net_rst_n) begin
      rd_bin      <= 9'd0;
      rd_gray     <= 9'd0;
      end_rd_bin  <= 4'd0;
      end_rd_gray <= 4'd0;
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
    end else begin
      read_valid <= read_take;
      if (read_take) begin
        rd_bin    <= rd_bin_next;
        rd_gray   <= rd_bin_next ^ (rd_bin_next >> 1);
        read_last <= take_last;
      end
      if (read_take & take_last) begin
        end_rd_bin  <= end_rd_bin_next;
        end_rd_gray <= end_rd_bin_next ^ (end_rd_bin_next >> 1);
      end
    end
  end

endmodule
