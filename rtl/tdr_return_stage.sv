// Return stage: R0 registers the passing flit, R1 reads the slot's entry and
// clears it, R2 to R4 add the entry into each lane and the sum is registered
// at the output. There is no ready, so every flit takes exactly five cycles.
module tdr_return_stage (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [tdr_pkg::SLOT_BITS-1:0]  in_slot,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  in_data,

  output logic                           clear_valid,
  output logic [tdr_pkg::SLOT_BITS-1:0]  clear_slot,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  read_entry,

  output logic                           out_valid,
  output logic [tdr_pkg::SLOT_BITS-1:0]  out_slot,
  output logic [tdr_pkg::FLIT_BITS-1:0]  out_data
);

  localparam int FLIT_BITS = tdr_pkg::FLIT_BITS;
  localparam int SLOT_BITS = tdr_pkg::SLOT_BITS;
  localparam int LANES = tdr_pkg::LANES;

  // R0 input register
  logic                 input_valid;
  logic [SLOT_BITS-1:0] input_slot;
  logic [FLIT_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_slot <= '0;
      input_data <= '0;
    end else begin
      input_valid <= in_valid;
      input_slot <= in_slot;
      input_data <= in_data;
    end
  end

  // R1 entry read and clear
  assign clear_valid = input_valid;
  assign clear_slot = input_slot;

  // Lane adders, R1 to R4
  logic [FLIT_BITS-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tdr_fp_adder u_adder (
      .clk(clk),
      .rst_n(rst_n),
      .operand_a(input_data[32*lane +: 32]),
      .operand_b(read_entry[32*lane +: 32]),
      .sum(lane_sum[32*lane +: 32])
    );
  end

  // Slot along the adders
  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic                 stage2_valid;
  logic [SLOT_BITS-1:0] stage2_slot;
  logic                 stage3_valid;
  logic [SLOT_BITS-1:0] stage3_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_slot <= '0;
      stage2_valid <= 1'b0;
      stage2_slot <= '0;
      stage3_valid <= 1'b0;
      stage3_slot <= '0;
    end else begin
      stage1_valid <= input_valid;
      stage1_slot <= input_slot;
      stage2_valid <= stage1_valid;
      stage2_slot <= stage1_slot;
      stage3_valid <= stage2_valid;
      stage3_slot <= stage2_slot;
    end
  end

  // R4 output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
      out_data <= '0;
    end else begin
      out_valid <= stage3_valid;
      out_slot <= stage3_slot;
      out_data <= lane_sum;
    end
  end

endmodule
