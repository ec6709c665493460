// End of one operand ring, always ready, that flags a flit whose mask is not empty and reports
// a fence (mask 0, slot 15)
module tdr_operand_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_mask,
  input  logic [7:0]  in_tag,
  output logic        error,
  output logic        fence
);

  logic        arrived;
  logic [11:0] arrived_mask;
  logic [3:0]  arrived_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      arrived <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      arrived <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrived_mask <= in_mask;
    arrived_slot <= in_tag[3:0];
  end

  assign error = arrived & (arrived_mask != 12'd0);
  assign fence = arrived & (arrived_mask == 12'd0) & (arrived_slot == 4'hF);

endmodule
