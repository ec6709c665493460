// Operand forwarding for one ring direction. O0 is a skid buffer with a
// registered ready and O1 is the output register. A flit with mask bit 0 set is
// copied into the two-entry eject buffer, a flit with any other bit set goes on
// to O1 with its mask shifted right, a placeholder (mask 0) goes on to O1, and
// the flit leaves O0 only when every place it goes can take it.
module tdr_operand_path (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  in_data,
  input  logic [tdr_pkg::STOPS-1:0]      in_mask,
  input  logic [tdr_pkg::TAG_BITS-1:0]   in_tag,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  out_data,
  output logic [tdr_pkg::STOPS-1:0]      out_mask,
  output logic [tdr_pkg::TAG_BITS-1:0]   out_tag,

  output logic                           eject_valid,
  input  logic                           eject_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  eject_data,
  output logic [tdr_pkg::TAG_BITS-1:0]   eject_tag
);

  localparam int FLIT_BITS = tdr_pkg::FLIT_BITS;
  localparam int TAG_BITS = tdr_pkg::TAG_BITS;
  localparam int STOPS = tdr_pkg::STOPS;

  // O0 skid buffer
  logic                 head_valid;
  logic                 head_pop;
  logic [FLIT_BITS-1:0] head_data;
  logic [STOPS-1:0]     head_mask;
  logic [TAG_BITS-1:0]  head_tag;

  tdr_skid_buffer #(
    .WIDTH(TAG_BITS + STOPS + FLIT_BITS)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_tag, in_mask, in_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data({head_tag, head_mask, head_data})
  );

  // Destinations
  logic head_eject;
  logic head_forward;
  logic output_free;
  logic eject_free;
  logic eject_push;

  assign head_eject = head_mask[0];
  assign head_forward = |head_mask[STOPS-1:1] | ~|head_mask;
  assign output_free = ~out_valid | out_ready;

  // A placeholder holds its place on the ring up to the ring's end
  assign head_pop = head_valid & (~head_eject | eject_free) & (~head_forward | output_free);
  assign eject_push = head_pop & head_eject;

  // O1 output register, whose top mask bit is always zero after the shift
  logic [STOPS-2:0] out_mask_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_mask_low <= '0;
      out_tag <= '0;
    end else if (output_free) begin
      out_valid <= head_pop & head_forward;
      out_data <= head_data;
      out_mask_low <= head_mask[STOPS-1:1];
      out_tag <= head_tag;
    end
  end

  assign out_mask = {1'b0, out_mask_low};

  // Eject buffer
  tdr_skid_buffer #(
    .WIDTH(TAG_BITS + FLIT_BITS)
  ) u_eject (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(eject_push),
    .in_ready(eject_free),
    .in_data({head_tag, head_data}),
    .out_valid(eject_valid),
    .out_ready(eject_ready),
    .out_data({eject_tag, eject_data})
  );

endmodule
