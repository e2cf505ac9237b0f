// Stream port: registered valid/ready output of the packet words on clk_net.
module pxe_stream_out (
  input  logic        clk,
  input  logic        rst_n,        // network reset alone
  input  logic        read_rst_n,   // low while either side is in reset

  input  logic        read_avail,
  output logic        read_take,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,

  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [31:0] stream_data,
  output logic        stream_last
);

  localparam logic [31:0] ABORTED_WORD = 32'h5002_0000;

  logic [31:0] buffer_data [3];
  logic [2:0]  buffer_last;
  logic [1:0]  wr_index;
  logic [1:0]  rd_index;
  logic [1:0]  count;
  logic [2:0]  pending;

  logic        live;          // the read side has left its reset
  logic        cut;           // a reset of either side is not yet answered
  logic        packet_open;   // words sent since the last stream_last
  logic        open_next;     // the same, after this cycle's transfer

  logic        load;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic        pop;
  logic        abort_close;

  // READ REQUESTS
  // Three entries cover the SRAM read latency, so the port can send a word every cycle
  assign pending   = {1'b0, count} + {2'b00, read_valid};
  assign read_take = read_avail & (pending < 3'd3) & ~cut;

  // stream_ready reaches the output register through one gate, since a registered copy
  // would arrive a cycle after the transfer it has to stop
  assign load        = stream_ready | ~stream_valid;
  assign head_valid  = count != 2'd0;
  assign pop         = load & head_valid;
  assign open_next   = (stream_valid & stream_ready) ? ~stream_last : packet_open;
  assign abort_close = cut & live & open_next;

  // ENTRY BUFFER
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (read_valid & (wr_index == 2'(entry))) begin
        buffer_data[entry] <= read_data;
        buffer_last[entry] <= read_last;
      end
    end
  end

  assign head_data = rd_index[1] ? buffer_data[2] : (rd_index[0] ? buffer_data[1] : buffer_data[0]);
  assign head_last = rd_index[1] ? buffer_last[2] : (rd_index[0] ? buffer_last[1] : buffer_last[0]);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      wr_index <= 2'd0;
      rd_index <= 2'd0;
      count    <= 2'd0;
    end else begin
      if (read_valid) begin
        wr_index <= (wr_index == 2'd2) ? 2'd0 : wr_index + 2'd1;
      end
      if (pop) begin
        rd_index <= (rd_index == 2'd2) ? 2'd0 : rd_index + 2'd1;
      end
      count <= count + {1'b0, read_valid} - {1'b0, pop};
    end
  end

  // RESET ANSWER
  // After a reset of either side the first load decides on the aborted close, so a word that was offered when
  // the core reset came is taken first. No word is read from the FIFO until then.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      live <= 1'b0;
      cut  <= 1'b1;
    end else begin
      live <= 1'b1;
      if (live & load) begin
        cut <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // A core reset leaves an offered word in place until it is taken, as the valid/ready handshake requires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_last  <= 1'b0;
    end else begin
      if (load) begin
        stream_valid <= head_valid | abort_close;
        stream_last  <= abort_close | (head_valid & head_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stream_data <= abort_close ? ABORTED_WORD : head_data;
    end
  end

  // OPEN PACKET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (stream_valid & stream_ready) begin
      packet_open <= ~stream_last;
    end
  end

endmodule
