// Ping-pong ownership of the two 256x48 coefficient buffers between the wavelet and the coder.
module pxe_coef_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        wr_free,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic [47:0] wr_mask,
  input  logic        wr_done,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic [55:0] wr_desc,
  output logic        rd_avail,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data,
  input  logic        rd_done,
  output logic        rd_first,
  output logic        rd_last,
  output logic [55:0] rd_desc
);

  // OWNERSHIP

  logic       write_select;
  logic       read_select;
  logic       write_now_select;
  logic       read_now_select;
  logic [1:0] full;
  logic [1:0] tag_first;
  logic [1:0] tag_last;
  logic [55:0] tag_desc [2];

  // A side that closes its buffer in this cycle already looks at the other one. A write issued
  // now reaches the buffer a cycle later, so a buffer that the coder releases now is free for it.
  assign write_now_select = wr_done ? !write_select : write_select;
  assign read_now_select  = rd_done ? !read_select : read_select;
  assign wr_free  = !full[write_now_select] || (rd_done && (read_select == write_now_select));
  assign rd_avail = full[read_now_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      full         <= '0;
    end else begin
      if (wr_done) begin
        write_select <= !write_select;
      end
      if (rd_done) begin
        read_select <= !read_select;
      end
      for (int index = 0; index < 2; index++) begin
        if (wr_done && (write_select == 1'(index))) begin
          full[index] <= 1'b1;
        end else if (rd_done && (read_select == 1'(index))) begin
          full[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_done) begin
      tag_first[write_select] <= wr_first;
      tag_last[write_select]  <= wr_last;
      tag_desc[write_select]  <= wr_desc;
    end
  end

  assign rd_first = tag_first[read_now_select];
  assign rd_last  = tag_last[read_now_select];
  assign rd_desc  = tag_desc[read_now_select];

  // BUFFERS

  logic [47:0] bank_rdata [2];

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic       owner_write;
    logic       owner_read;

    assign owner_write = wr_req && (write_select == 1'(index));
    assign owner_read  = rd_req && (read_now_select == 1'(index));

    pxe_sram_256x48 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (owner_write || owner_read),
      .write   (owner_write),
      .addr    (owner_write ? wr_addr : rd_addr),
      .wdata   (wr_data),
      .wmask   (wr_mask),
      .rdata   (bank_rdata[index])
    );
  end

  assign rd_data = bank_rdata[read_select];

  // The wavelet and the coder never share a buffer, and the coder reads only finished ones
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_req && rd_req && (write_select == read_now_select)));
  assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> full[read_now_select]);

endmodule
