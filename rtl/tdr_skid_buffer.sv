// Two-entry skid buffer with registered ready and registered output
module tdr_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;

  assign in_fire = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | in_fire;
      in_ready <= ~(skid_valid | in_fire);
    end
  end

  // The skid entry loads whenever it is empty, so in_valid drives no data enable
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
