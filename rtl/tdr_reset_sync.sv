// Reset synchronizer of two flip-flops on an asynchronous active-low reset pin
module tdr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    rst_n_sync <= meta;
  end

endmodule
