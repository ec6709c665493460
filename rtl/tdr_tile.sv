// Ring stop: operand forwarding in both directions, the group's eject and inject
// ports, the accumulator, the return stage and one stop of the status chain.
// The reset from the top's tree is registered once here and drives every
// synchronous reset in the stop.
module tdr_tile #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cw_in_valid,
  output logic                           cw_in_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  cw_in_data,
  input  logic [tdr_pkg::STOPS-1:0]      cw_in_mask,
  input  logic [tdr_pkg::TAG_BITS-1:0]   cw_in_tag,
  output logic                           cw_out_valid,
  input  logic                           cw_out_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  cw_out_data,
  output logic [tdr_pkg::STOPS-1:0]      cw_out_mask,
  output logic [tdr_pkg::TAG_BITS-1:0]   cw_out_tag,

  input  logic                           ccw_in_valid,
  output logic                           ccw_in_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  ccw_in_data,
  input  logic [tdr_pkg::STOPS-1:0]      ccw_in_mask,
  input  logic [tdr_pkg::TAG_BITS-1:0]   ccw_in_tag,
  output logic                           ccw_out_valid,
  input  logic                           ccw_out_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  ccw_out_data,
  output logic [tdr_pkg::STOPS-1:0]      ccw_out_mask,
  output logic [tdr_pkg::TAG_BITS-1:0]   ccw_out_tag,

  input  logic                           ret_in_valid,
  input  logic [tdr_pkg::SLOT_BITS-1:0]  ret_in_slot,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  ret_in_data,
  output logic                           ret_out_valid,
  output logic [tdr_pkg::SLOT_BITS-1:0]  ret_out_slot,
  output logic [tdr_pkg::FLIT_BITS-1:0]  ret_out_data,

  input  logic [ACC_DEPTH-1:0]           sts_in_held,
  input  logic                           sts_in_err,
  output logic [ACC_DEPTH-1:0]           sts_out_held,
  output logic                           sts_out_err,

  output logic                           grp_eject_valid,
  input  logic                           grp_eject_ready,
  output logic [tdr_pkg::FLIT_BITS-1:0]  grp_eject_data,
  output logic [tdr_pkg::TAG_BITS-1:0]   grp_eject_tag,
  input  logic                           grp_inject_valid,
  output logic                           grp_inject_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  grp_inject_data,
  input  logic [tdr_pkg::TAG_BITS-1:0]   grp_inject_tag,

  input  logic                           scan_en,
  input  logic [tdr_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [tdr_pkg::TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int FLIT_BITS = tdr_pkg::FLIT_BITS;
  localparam int TAG_BITS = tdr_pkg::TAG_BITS;
  localparam int SLOT_BITS = tdr_pkg::SLOT_BITS;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Operand forwarding
  logic                 cw_eject_valid;
  logic                 cw_eject_ready;
  logic [FLIT_BITS-1:0] cw_eject_data;
  logic [TAG_BITS-1:0]  cw_eject_tag;
  logic                 ccw_eject_valid;
  logic                 ccw_eject_ready;
  logic [FLIT_BITS-1:0] ccw_eject_data;
  logic [TAG_BITS-1:0]  ccw_eject_tag;

  tdr_operand_path u_cw (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(cw_in_valid),
    .in_ready(cw_in_ready),
    .in_data(cw_in_data),
    .in_mask(cw_in_mask),
    .in_tag(cw_in_tag),
    .out_valid(cw_out_valid),
    .out_ready(cw_out_ready),
    .out_data(cw_out_data),
    .out_mask(cw_out_mask),
    .out_tag(cw_out_tag),
    .eject_valid(cw_eject_valid),
    .eject_ready(cw_eject_ready),
    .eject_data(cw_eject_data),
    .eject_tag(cw_eject_tag)
  );

  tdr_operand_path u_ccw (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(ccw_in_valid),
    .in_ready(ccw_in_ready),
    .in_data(ccw_in_data),
    .in_mask(ccw_in_mask),
    .in_tag(ccw_in_tag),
    .out_valid(ccw_out_valid),
    .out_ready(ccw_out_ready),
    .out_data(ccw_out_data),
    .out_mask(ccw_out_mask),
    .out_tag(ccw_out_tag),
    .eject_valid(ccw_eject_valid),
    .eject_ready(ccw_eject_ready),
    .eject_data(ccw_eject_data),
    .eject_tag(ccw_eject_tag)
  );

  // Eject to the group
  tdr_eject_arbiter u_eject (
    .clk(clk),
    .rst_n(reset_n),
    .cw_valid(cw_eject_valid),
    .cw_ready(cw_eject_ready),
    .cw_data(cw_eject_data),
    .cw_tag(cw_eject_tag),
    .ccw_valid(ccw_eject_valid),
    .ccw_ready(ccw_eject_ready),
    .ccw_data(ccw_eject_data),
    .ccw_tag(ccw_eject_tag),
    .out_valid(grp_eject_valid),
    .out_ready(grp_eject_ready),
    .out_data(grp_eject_data),
    .out_tag(grp_eject_tag)
  );

  // Inject and accumulate
  logic [SLOT_BITS-1:0] inject_slot;
  logic [FLIT_BITS-1:0] inject_entry;
  logic                 write_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_last;
  logic [FLIT_BITS-1:0] write_data;
  logic [ACC_DEPTH-1:0] held;
  logic [ACC_DEPTH-1:0] parity;
  logic                 error_pulse;

  tdr_inject_stage #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_inject (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(grp_inject_valid),
    .in_ready(grp_inject_ready),
    .in_data(grp_inject_data),
    .in_tag(grp_inject_tag),
    .read_slot(inject_slot),
    .read_entry(inject_entry),
    .held(held),
    .parity(parity),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_last(write_last),
    .write_data(write_data),
    .error_pulse(error_pulse)
  );

  // Return ring
  logic                 clear_valid;
  logic [SLOT_BITS-1:0] clear_slot;
  logic [FLIT_BITS-1:0] return_entry;

  tdr_return_stage u_return (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(ret_in_valid),
    .in_slot(ret_in_slot),
    .in_data(ret_in_data),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .read_entry(return_entry),
    .out_valid(ret_out_valid),
    .out_slot(ret_out_slot),
    .out_data(ret_out_data)
  );

  // Accumulator
  tdr_accumulator #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_accumulator (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .inject_slot(inject_slot),
    .inject_entry(inject_entry),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_last(write_last),
    .write_data(write_data),
    .return_valid(clear_valid),
    .return_slot(clear_slot),
    .return_entry(return_entry),
    .held(held),
    .parity(parity)
  );

  // Status chain
  tdr_status_chain #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_status (
    .clk(clk),
    .rst_n(reset_n),
    .in_held(sts_in_held),
    .in_err(sts_in_err),
    .held(held),
    .error_pulse(error_pulse),
    .out_held(sts_out_held),
    .out_err(sts_out_err)
  );

  // Scan chains are stitched in layout
  logic [tdr_pkg::TILE_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
