// Core-side registers and the core half of the register-port crossing. The
// request arrives through a synchronizer, the held fields are sampled into core
// registers, and the access is performed in the next cycle with its read data
// held for the register side while the acknowledge crosses back.
module tdr_reg_file #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_async,
  input  logic                 field_write,
  input  logic [5:0]           field_addr,
  input  logic [6:0]           field_wdata,
  output logic                 ack,
  output logic [31:0]          rdata,

  output logic                 run,
  input  logic [4:0]           occupancy,
  input  logic [ACC_DEPTH-1:0] slot_open,
  input  logic [ACC_DEPTH-1:0] slot_reserved,
  input  logic [3:0]           desc_error,
  input  logic                 sink_cw_error,
  input  logic                 sink_ccw_error,
  input  logic                 tile_error,
  input  logic                 sent_cw,
  input  logic                 sent_ccw,
  input  logic                 drain_done
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_SLOT_OPEN = 6'h02;
  localparam logic [5:0] ADDR_SLOT_RESERVED = 6'h03;
  localparam logic [5:0] ADDR_ERROR = 6'h04;
  localparam logic [5:0] ADDR_OP_COUNT = 6'h05;
  localparam logic [5:0] ADDR_DRAIN_COUNT = 6'h06;
  localparam logic [5:0] ADDR_PARAMS = 6'h07;

  logic        req;
  logic        sampled;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [6:0]  access_wdata;
  logic [31:0] read_value;
  logic        write;
  logic [6:0]  error;
  logic [6:0]  new_error;
  logic [31:0] op_count;
  logic [31:0] drain_count;
  logic        drained;

  tdr_sync u_req_sync (
    .clk(clk),
    .d(req_async),
    .q(req)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      ack <= 1'b0;
    end else begin
      sampled <= req & ~ack & ~sampled;
      if (sampled) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // Held fields and read data change only through the handshake, so they have no reset
  always_ff @(posedge clk) begin
    if (req & ~ack & ~sampled) begin
      access_write <= field_write;
      access_addr <= field_addr;
      access_wdata <= field_wdata;
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_CTRL: read_value = {31'd0, run};
      ADDR_STATUS: read_value = {27'd0, occupancy};
      ADDR_SLOT_OPEN: read_value = 32'(slot_open);
      ADDR_SLOT_RESERVED: read_value = 32'(slot_reserved);
      ADDR_ERROR: read_value = {25'd0, error};
      ADDR_OP_COUNT: read_value = op_count;
      ADDR_DRAIN_COUNT: read_value = drain_count;
      ADDR_PARAMS: read_value = {8'd0, 8'(tdr_pkg::DESC_DEPTH), 8'(ACC_DEPTH), 8'(tdr_pkg::STOPS)};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (sampled) begin
      rdata <= read_value;
    end
  end

  assign write = sampled & access_write;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b1;
    end else if (write && access_addr == ADDR_CTRL) begin
      run <= access_wdata[0];
    end
  end

  // Sticky errors
  // A new error wins over a clear in the same cycle.
  assign new_error = {tile_error, sink_ccw_error, sink_cw_error, desc_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (write && access_addr == ADDR_ERROR) begin
      error <= (error & ~access_wdata) | new_error;
    end else begin
      error <= error | new_error;
    end
  end

  // Counters
  // A write clears a counter and drops the increment of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count <= '0;
    end else if (write && access_addr == ADDR_OP_COUNT) begin
      op_count <= '0;
    end else begin
      op_count <= op_count + 32'(sent_cw) + 32'(sent_ccw);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (write && access_addr == ADDR_DRAIN_COUNT) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 32'(drained);
    end
  end

endmodule
