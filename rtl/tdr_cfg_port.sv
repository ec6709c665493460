// Register-clock side of the register port. A request is registered with its
// fields, and only the request bit crosses to the core. When the core's
// acknowledge comes back, its read data is loaded into a register-clock
// register before cfg_ack rises, and the request is withdrawn at once so the
// core finishes its half without waiting for the requester.
module tdr_cfg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  // Address bits 1:0 and write-data bits above 6 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  output logic        req,
  output logic        field_write,
  output logic [5:0]  field_addr,
  output logic [6:0]  field_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic rst_n;
  logic core_running;
  logic ack;
  logic done;
  logic start;
  logic finish;

  // Resets of both domains, seen on the register clock
  tdr_reset_sync u_reset_sync (
    .clk(reg_clk),
    .rst_n_async(reg_rst_n),
    .rst_n_sync(rst_n)
  );

  tdr_sync u_core_reset_sync (
    .clk(reg_clk),
    .d(core_rst_n),
    .q(core_running)
  );

  tdr_sync u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack)
  );

  // Four-phase handshake
  assign start = rst_n & cfg_req & ~req & ~done & ~ack;
  assign finish = req & ack & core_running;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      done <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
      done <= 1'b1;
      cfg_ack <= 1'b1;
    end else if (done) begin
      done <= cfg_req;
      cfg_ack <= cfg_ack & cfg_req & core_running;
    end
  end

  // Fields and read data change only through the handshake, so they have no reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      field_write <= cfg_write;
      field_addr <= cfg_addr[7:2];
      field_wdata <= cfg_wdata[6:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
