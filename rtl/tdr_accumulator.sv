// The stop's accumulator entries with their held and parity bits. Each entry
// holds four FP32 lanes behind its own clock gate, which opens for a write from
// the inject pipeline, a clear from the return stage or the reset. The inject
// pipeline and the return stage each read through their own one-hot mux, and a
// clear wins over a write to the same entry in the same cycle.
module tdr_accumulator #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic [tdr_pkg::SLOT_BITS-1:0]       inject_slot,
  output logic [tdr_pkg::FLIT_BITS-1:0]       inject_entry,

  input  logic                                write_valid,
  input  logic [tdr_pkg::SLOT_BITS-1:0]       write_slot,
  input  logic                                write_last,
  input  logic [tdr_pkg::FLIT_BITS-1:0]       write_data,

  input  logic                                return_valid,
  input  logic [tdr_pkg::SLOT_BITS-1:0]       return_slot,
  output logic [tdr_pkg::FLIT_BITS-1:0]       return_entry,

  output logic [ACC_DEPTH-1:0]                held,
  output logic [ACC_DEPTH-1:0]                parity
);

  localparam int FLIT_BITS = tdr_pkg::FLIT_BITS;
  localparam int SLOT_BITS = tdr_pkg::SLOT_BITS;
  localparam logic [FLIT_BITS-1:0] NEGATIVE_ZEROS = {tdr_pkg::LANES{32'h8000_0000}};

  // Slot decode
  logic [ACC_DEPTH-1:0] inject_hit;
  logic [ACC_DEPTH-1:0] write_hit;
  logic [ACC_DEPTH-1:0] clear_hit;
  logic [ACC_DEPTH-1:0] return_hit;

  for (genvar e = 0; e < ACC_DEPTH; e++) begin : g_decode
    assign inject_hit[e] = inject_slot == SLOT_BITS'(e);
    assign return_hit[e] = return_slot == SLOT_BITS'(e);
    assign write_hit[e] = write_valid & (write_slot == SLOT_BITS'(e));
    assign clear_hit[e] = return_valid & return_hit[e];
  end

  // Entries
  logic                                 reset;
  logic [ACC_DEPTH-1:0][FLIT_BITS-1:0]  entry;

  assign reset = ~rst_n;

  for (genvar e = 0; e < ACC_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] value;

    // The gate opens in reset too, so the entry sees its synchronous reset
    tdr_clock_gate u_gate (
      .clk(clk),
      .enable(reset | write_hit[e] | clear_hit[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= NEGATIVE_ZEROS;
      end else if (clear_hit[e]) begin
        value <= NEGATIVE_ZEROS;
      end else begin
        value <= write_data;
      end
    end

    assign entry[e] = value;
  end

  // Held and parity bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      parity <= '0;
    end else begin
      held <= (held | (write_hit & {ACC_DEPTH{write_last}})) & ~clear_hit;
      parity <= parity ^ clear_hit;
    end
  end

  // Read muxes
  always_comb begin
    inject_entry = '0;
    for (int e = 0; e < ACC_DEPTH; e++) begin
      inject_entry = inject_entry | (entry[e] & {FLIT_BITS{inject_hit[e]}});
    end
  end

  // A return slot with no entry reads -0.0, which leaves the flit as it was
  logic [FLIT_BITS-1:0] return_read;

  always_comb begin
    return_read = '0;
    for (int e = 0; e < ACC_DEPTH; e++) begin
      return_read = return_read | (entry[e] & {FLIT_BITS{return_hit[e]}});
    end
  end

  assign return_entry = (|return_hit) ? return_read : NEGATIVE_ZEROS;

endmodule
