// One stop of the status chain
module tdr_status_chain #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ACC_DEPTH-1:0] in_held,
  input  logic                 in_err,
  input  logic [ACC_DEPTH-1:0] held,
  input  logic                 error_pulse,
  output logic [ACC_DEPTH-1:0] out_held,
  output logic                 out_err
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_held <= '0;
      out_err <= 1'b0;
    end else begin
      out_held <= in_held & held;
      out_err <= in_err | error_pulse;
    end
  end

endmodule
