// Round-robin arbiter from the two eject buffers into the group's eject register
module tdr_eject_arbiter (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cw_valid,
  output logic                           cw_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  cw_data,
  input  logic [tdr_pkg::TAG_BITS-1:0]   cw_tag,

  input  logic                           ccw_valid,
  output logic                           ccw_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  ccw_data,
  input  logic [tdr_pkg::TAG_BITS-1:0]   ccw_tag,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  out_data,
  output logic [tdr_pkg::TAG_BITS-1:0]   out_tag
);

  // Grant
  logic load;
  logic prefer_ccw;
  logic grant_cw;
  logic grant_ccw;

  assign load = ~out_valid | out_ready;
  assign grant_cw = cw_valid & (~ccw_valid | ~prefer_ccw);
  assign grant_ccw = ccw_valid & (~cw_valid | prefer_ccw);
  assign cw_ready = load & grant_cw;
  assign ccw_ready = load & grant_ccw;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
      prefer_ccw <= 1'b0;
    end else if (load) begin
      out_valid <= cw_valid | ccw_valid;
      out_data <= grant_ccw ? ccw_data : cw_data;
      out_tag <= grant_ccw ? ccw_tag : cw_tag;
      if (cw_valid | ccw_valid) begin
        prefer_ccw <= grant_cw;
      end
    end
  end

endmodule
