// Ring top with the controller, the core reset tree and twelve ring stops
module tdr_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          gb_op_valid,
  output logic          gb_op_ready,
  input  logic [255:0]  gb_op_data,
  input  logic          gb_desc_valid,
  output logic          gb_desc_ready,
  input  logic [63:0]   gb_desc_data,
  output logic          gb_drain_valid,
  input  logic          gb_drain_ready,
  output logic [127:0]  gb_drain_data,
  output logic [7:0]    gb_drain_tag,

  output logic [11:0]   grp_eject_valid,
  input  logic [11:0]   grp_eject_ready,
  output logic [1535:0] grp_eject_data,
  output logic [95:0]   grp_eject_tag,
  input  logic [11:0]   grp_inject_valid,
  output logic [11:0]   grp_inject_ready,
  input  logic [1535:0] grp_inject_data,
  input  logic [95:0]   grp_inject_tag,

  input  logic          cfg_req,
  output logic          cfg_ack,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,

  input  logic          scan_en,
  input  logic [51:0]   scan_in,
  output logic [51:0]   scan_out
);

  localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;

  localparam int STOPS = tdr_pkg::STOPS;

  // Links are indexed by the stop they enter on the clockwise, return and
  // status rings, and by the stop they leave on the counterclockwise ring.
  // Index 12 is the controller's end.
  logic                 cw_valid [STOPS + 1];
  logic                 cw_ready [STOPS + 1];
  logic [127:0]         cw_data [STOPS + 1];
  logic [11:0]          cw_mask [STOPS + 1];
  logic [7:0]           cw_tag [STOPS + 1];

  logic                 ccw_valid [STOPS + 1];
  logic                 ccw_ready [STOPS + 1];
  logic [127:0]         ccw_data [STOPS + 1];
  logic [11:0]          ccw_mask [STOPS + 1];
  logic [7:0]           ccw_tag [STOPS + 1];

  logic                 ret_valid [STOPS + 1];
  logic [3:0]           ret_slot [STOPS + 1];
  logic [127:0]         ret_data [STOPS + 1];

  logic [ACC_DEPTH-1:0] sts_held [STOPS + 1];
  logic                 sts_err [STOPS + 1];

  logic                 stop_rst_n;
  logic                 reset_row_n [2];
  logic                 reset_stop_n [STOPS];

  tdr_ctrl #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .stop_rst_n(stop_rst_n),
    .gb_op_valid(gb_op_valid),
    .gb_op_ready(gb_op_ready),
    .gb_op_data(gb_op_data),
    .gb_desc_valid(gb_desc_valid),
    .gb_desc_ready(gb_desc_ready),
    .gb_desc_data(gb_desc_data),
    .gb_drain_valid(gb_drain_valid),
    .gb_drain_ready(gb_drain_ready),
    .gb_drain_data(gb_drain_data),
    .gb_drain_tag(gb_drain_tag),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cw_out_valid(cw_valid[0]),
    .cw_out_ready(cw_ready[0]),
    .cw_out_data(cw_data[0]),
    .cw_out_mask(cw_mask[0]),
    .cw_out_tag(cw_tag[0]),
    .cw_in_valid(cw_valid[STOPS]),
    .cw_in_ready(cw_ready[STOPS]),
    .cw_in_mask(cw_mask[STOPS]),
    .cw_in_tag(cw_tag[STOPS]),
    .ccw_out_valid(ccw_valid[STOPS]),
    .ccw_out_ready(ccw_ready[STOPS]),
    .ccw_out_data(ccw_data[STOPS]),
    .ccw_out_mask(ccw_mask[STOPS]),
    .ccw_out_tag(ccw_tag[STOPS]),
    .ccw_in_valid(ccw_valid[0]),
    .ccw_in_ready(ccw_ready[0]),
    .ccw_in_mask(ccw_mask[0]),
    .ccw_in_tag(ccw_tag[0]),
    .ret_out_valid(ret_valid[0]),
    .ret_out_slot(ret_slot[0]),
    .ret_out_data(ret_data[0]),
    .ret_in_valid(ret_valid[STOPS]),
    .ret_in_slot(ret_slot[STOPS]),
    .ret_in_data(ret_data[STOPS]),
    .sts_out_held(sts_held[0]),
    .sts_out_err(sts_err[0]),
    .sts_in_held(sts_held[STOPS]),
    .sts_in_err(sts_err[STOPS]),
    .scan_en(scan_en),
    .scan_in(scan_in[51:48]),
    .scan_out(scan_out[51:48])
  );

  // Reset tree, one register per row and one per stop
  for (genvar r = 0; r < 2; r++) begin : g_reset_row
    always_ff @(posedge clk) begin
      reset_row_n[r] <= stop_rst_n;
    end
  end

  for (genvar k = 0; k < STOPS; k++) begin : g_stop
    always_ff @(posedge clk) begin
      reset_stop_n[k] <= reset_row_n[k / 6];
    end

    // The hardened stop is built at its own default depth, so no override here
    tdr_tile u_tile (
      .clk(clk),
      .rst_n(reset_stop_n[k]),
      .cw_in_valid(cw_valid[k]),
      .cw_in_ready(cw_ready[k]),
      .cw_in_data(cw_data[k]),
      .cw_in_mask(cw_mask[k]),
      .cw_in_tag(cw_tag[k]),
      .cw_out_valid(cw_valid[k + 1]),
      .cw_out_ready(cw_ready[k + 1]),
      .cw_out_data(cw_data[k + 1]),
      .cw_out_mask(cw_mask[k + 1]),
      .cw_out_tag(cw_tag[k + 1]),
      .ccw_in_valid(ccw_valid[k + 1]),
      .ccw_in_ready(ccw_ready[k + 1]),
      .ccw_in_data(ccw_data[k + 1]),
      .ccw_in_mask(ccw_mask[k + 1]),
      .ccw_in_tag(ccw_tag[k + 1]),
      .ccw_out_valid(ccw_valid[k]),
      .ccw_out_ready(ccw_ready[k]),
      .ccw_out_data(ccw_data[k]),
      .ccw_out_mask(ccw_mask[k]),
      .ccw_out_tag(ccw_tag[k]),
      .ret_in_valid(ret_valid[k]),
      .ret_in_slot(ret_slot[k]),
      .ret_in_data(ret_data[k]),
      .ret_out_valid(ret_valid[k + 1]),
      .ret_out_slot(ret_slot[k + 1]),
      .ret_out_data(ret_data[k + 1]),
      .sts_in_held(sts_held[k]),
      .sts_in_err(sts_err[k]),
      .sts_out_held(sts_held[k + 1]),
      .sts_out_err(sts_err[k + 1]),
      .grp_eject_valid(grp_eject_valid[k]),
      .grp_eject_ready(grp_eject_ready[k]),
      .grp_eject_data(grp_eject_data[128 * k +: 128]),
      .grp_eject_tag(grp_eject_tag[8 * k +: 8]),
      .grp_inject_valid(grp_inject_valid[k]),
      .grp_inject_ready(grp_inject_ready[k]),
      .grp_inject_data(grp_inject_data[128 * k +: 128]),
      .grp_inject_tag(grp_inject_tag[8 * k +: 8]),
      .scan_en(scan_en),
      .scan_in(scan_in[4 * k +: 4]),
      .scan_out(scan_out[4 * k +: 4])
    );
  end

endmodule
