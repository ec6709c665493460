// End of one operand ring, always ready, that flags a flit whose mask is not empty
module tdr_operand_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_mask,
  output logic        error
);

  logic        arrived;
  logic [11:0] arrived_mask;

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
  end

  assign error = arrived & (arrived_mask != 12'd0);

endmodule
