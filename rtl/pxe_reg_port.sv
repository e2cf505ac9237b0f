// Register port: four-phase request/acknowledge from clk_reg into the CSR block on clk_core.
module pxe_reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,      // register-port reset alone
  input  logic        ack_rst_n,      // low while the register port or the core is in reset
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        request;
  logic        acknowledge_reg;
  logic        core_idle_reg;
  logic        request_core;
  logic        request_seen;
  logic        arrived;
  logic        copy_taken;
  logic        copy_checked;
  logic        acknowledge;
  logic [1:0]  core_settled;
  logic        core_idle;
  logic [31:0] rdata_hold;

  // PIN REGISTERS
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // The held copy of the access. The master may change these inputs as soon as it drops reg_req, which reaches
  // the request flop one edge later, so they load only while the request is low and hold while it is high. A copy
  // that the core takes while it still sees the request is then the request's own, even where a core reset made
  // the core take the request again after the master had its acknowledge.
  always_ff @(posedge clk_reg) begin
    if (!request) begin
      write_pin <= reg_write;
      addr_pin  <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // REQUEST LEVEL (clk_reg)
  // A new request waits until the core has dropped its acknowledge of the last one, and after a
  // core reset also until the core reports the handshake idle. The core takes a request that is
  // still high when it leaves reset again, and its acknowledge can rise after the master has
  // taken the acknowledge of before the reset and dropped the request.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      request <= req_pin & (request | (~acknowledge_reg & core_idle_reg));
      if (acknowledge_reg & request & ~reg_ack) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_reg & request;
    end
  end

  pxe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_reg)
  );

  pxe_sync #(.WIDTH(1)) u_core_idle_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_idle),
    .q     (core_idle_reg)
  );

  // ACCESS (clk_core)
  // Address and data are copied when the request arrives. The access goes ahead two cycles
  // later only if the request was still high at the copy edge: a register-port reset can
  // change the pin registers after it drops the request, and such a copy is discarded.
  pxe_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign arrived = request_core & ~request_seen;
  assign csr_req = copy_checked & request_core;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      copy_taken   <= 1'b0;
      copy_checked <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_core;
      copy_taken   <= arrived;
      copy_checked <= copy_taken;
      acknowledge  <= request_core & (acknowledge | csr_req);
    end
  end

  // CORE IDLE REPORT (clk_core)
  // The core reset clears the flag at once, and the register side's copy of it two clk_reg edges
  // later. The flag rises once the request synchronizer, refilled for two edges after the reset,
  // shows the request low with no acknowledge, and then stays high until the next core reset. A
  // request that was high when the core left reset has then been served or dropped, and its
  // acknowledge has fallen, so the next request's acknowledge is its own. Where the core can take
  // the last request again, that request was still high at the reset, so reg_ack falls no earlier
  // than the second clk_reg edge after the reset started, and the master raises its next request
  // only after it sees reg_ack low: the copy of the flag that gates that request is taken after
  // the reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settled <= 2'b00;
      core_idle    <= 1'b0;
    end else begin
      core_settled <= {core_settled[0], 1'b1};
      core_idle    <= core_idle | (core_settled[1] & ~request_core & ~acknowledge);
    end
  end

  core_idle_flushed: assert property (@(posedge clk_core) disable iff (!core_rst_n)
                                      $rose(core_idle) |-> $past(!request_core && !acknowledge));

  // HELD COPIES
  always_ff @(posedge clk_core) begin
    if (arrived) begin
      csr_write <= write_pin;
      csr_addr  <= addr_pin;
      csr_wdata <= wdata_pin;
    end
    if (csr_req) begin
      rdata_hold <= csr_rdata;
    end
  end

endmodule
