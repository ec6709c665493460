// Ring controller. Descriptors and operand flits from the global buffer are
// split into the two operand rings, the slot table reserves a slot once every
// stop holds its entry and launches the return flit, and the reduced flits
// drain back to the global buffer in arrival order. The registers sit in the
// core domain behind a request and acknowledge crossing from the register clock.
module tdr_ctrl #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  output logic                 stop_rst_n,

  input  logic                 gb_op_valid,
  output logic                 gb_op_ready,
  input  logic [255:0]         gb_op_data,
  input  logic                 gb_desc_valid,
  output logic                 gb_desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          gb_desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 gb_drain_valid,
  input  logic                 gb_drain_ready,
  output logic [127:0]         gb_drain_data,
  output logic [7:0]           gb_drain_tag,

  input  logic                 cfg_req,
  output logic                 cfg_ack,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,

  output logic                 cw_out_valid,
  input  logic                 cw_out_ready,
  output logic [127:0]         cw_out_data,
  output logic [11:0]          cw_out_mask,
  output logic [7:0]           cw_out_tag,
  input  logic                 cw_in_valid,
  output logic                 cw_in_ready,
  input  logic [11:0]          cw_in_mask,
  input  logic [7:0]           cw_in_tag,

  output logic                 ccw_out_valid,
  input  logic                 ccw_out_ready,
  output logic [127:0]         ccw_out_data,
  output logic [11:0]          ccw_out_mask,
  output logic [7:0]           ccw_out_tag,
  input  logic                 ccw_in_valid,
  output logic                 ccw_in_ready,
  input  logic [11:0]          ccw_in_mask,
  input  logic [7:0]           ccw_in_tag,

  output logic                 ret_out_valid,
  output logic [3:0]           ret_out_slot,
  output logic [127:0]         ret_out_data,
  input  logic                 ret_in_valid,
  input  logic [3:0]           ret_in_slot,
  input  logic [127:0]         ret_in_data,

  output logic [ACC_DEPTH-1:0] sts_out_held,
  output logic                 sts_out_err,
  input  logic [ACC_DEPTH-1:0] sts_in_held,
  input  logic                 sts_in_err,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  localparam int DESC_BITS = 47;

  logic                 reset_row_n;
  logic                 reset_stop_n;
  logic                 core_rst_n;

  logic                 op_valid;
  logic [255:0]         op_data;
  logic                 op_pop;
  logic                 desc_valid;
  logic                 desc_ready;
  logic [DESC_BITS-1:0] desc_data;
  logic                 head_valid;
  logic                 head_pop;
  logic [DESC_BITS-1:0] head_data;
  logic [4:0]           stored;
  logic                 store_ready;
  logic [4:0]           occupancy;
  logic [1:0]           head_occupancy;

  logic [ACC_DEPTH-1:0] slot_open;
  logic [ACC_DEPTH-1:0] slot_reserved;
  logic [ACC_DEPTH-1:0] slot_free;
  logic [ACC_DEPTH-1:0] slot_parity;
  logic                 open_valid;
  logic [3:0]           open_slot;
  logic                 drain_done;
  logic [3:0]           drain_slot;

  logic                 run;
  logic [3:0]           desc_error;
  logic                 sink_cw_error;
  logic                 sink_ccw_error;
  logic                 cw_fence_back;
  logic                 ccw_fence_back;
  logic                 tile_error;
  logic                 sent_cw;
  logic                 sent_ccw;

  logic                 cfg_req_held;
  logic                 field_write;
  logic [5:0]           field_addr;
  logic [6:0]           field_wdata;
  logic                 core_ack;
  logic [31:0]          core_rdata;

  // Core reset. The stops see the synchronized reset through a row register and
  // a stop register at the top and then their own input register. The
  // controller's logic takes it through three registers as well, so the whole
  // ring leaves reset in the same cycle.
  tdr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(stop_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_row_n <= stop_rst_n;
    reset_stop_n <= reset_row_n;
    core_rst_n <= reset_stop_n;
  end

  // Global-buffer inputs
  tdr_skid_buffer #(
    .WIDTH(256)
  ) u_op_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(gb_op_valid),
    .in_ready(gb_op_ready),
    .in_data(gb_op_data),
    .out_valid(op_valid),
    .out_ready(op_pop),
    .out_data(op_data)
  );

  tdr_skid_buffer #(
    .WIDTH(DESC_BITS)
  ) u_desc_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(gb_desc_valid),
    .in_ready(gb_desc_ready),
    .in_data({gb_desc_data[47:32], gb_desc_data[30:0]}),
    .out_valid(desc_valid),
    .out_ready(desc_ready),
    .out_data(desc_data)
  );

  // Descriptor queue and injection
  // The store has one place more than the queue may use, because the active
  // register holds a descriptor only while it sends. The queue as a whole is
  // limited to 16.
  assign occupancy = stored + 5'(head_occupancy);
  assign desc_ready = store_ready & (occupancy != 5'(tdr_pkg::DESC_DEPTH));

  tdr_desc_queue #(
    .DEPTH(tdr_pkg::DESC_DEPTH - 1),
    .WIDTH(DESC_BITS)
  ) u_desc_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(desc_valid & desc_ready),
    .push_ready(store_ready),
    .push_data(desc_data),
    .head_valid(head_valid),
    .head_pop(head_pop),
    .head_data(head_data),
    .count(stored)
  );

  tdr_injector #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_injector (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_pop(op_pop),
    .slot_open(slot_open),
    .slot_free(slot_free),
    .slot_parity(slot_parity),
    .open_valid(open_valid),
    .open_slot(open_slot),
    .cw_out_valid(cw_out_valid),
    .cw_out_ready(cw_out_ready),
    .cw_out_data(cw_out_data),
    .cw_out_mask(cw_out_mask),
    .cw_out_tag(cw_out_tag),
    .ccw_out_valid(ccw_out_valid),
    .ccw_out_ready(ccw_out_ready),
    .ccw_out_data(ccw_out_data),
    .ccw_out_mask(ccw_out_mask),
    .ccw_out_tag(ccw_out_tag),
    .desc_error(desc_error),
    .cw_fence_back(cw_fence_back),
    .ccw_fence_back(ccw_fence_back),
    .sent_cw(sent_cw),
    .sent_ccw(sent_ccw),
    .head_occupancy(head_occupancy)
  );

  // Ring ends
  tdr_operand_sink u_cw_sink (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(cw_in_valid),
    .in_ready(cw_in_ready),
    .in_mask(cw_in_mask),
    .in_tag(cw_in_tag),
    .error(sink_cw_error),
    .fence(cw_fence_back)
  );

  tdr_operand_sink u_ccw_sink (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ccw_in_valid),
    .in_ready(ccw_in_ready),
    .in_mask(ccw_in_mask),
    .in_tag(ccw_in_tag),
    .error(sink_ccw_error),
    .fence(ccw_fence_back)
  );

  // Slots, return and drain
  tdr_slot_table #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_slot_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .open_valid(open_valid),
    .open_slot(open_slot),
    .sts_held(sts_in_held),
    .sts_err(sts_in_err),
    .drain_done(drain_done),
    .drain_slot(drain_slot),
    .slot_open(slot_open),
    .slot_reserved(slot_reserved),
    .slot_free(slot_free),
    .slot_parity(slot_parity),
    .ret_out_valid(ret_out_valid),
    .ret_out_slot(ret_out_slot),
    .ret_out_data(ret_out_data),
    .tile_error(tile_error)
  );

  tdr_drain_buffer #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_drain_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ret_in_valid(ret_in_valid),
    .ret_in_slot(ret_in_slot),
    .ret_in_data(ret_in_data),
    .slot_parity(slot_parity),
    .gb_drain_valid(gb_drain_valid),
    .gb_drain_ready(gb_drain_ready),
    .gb_drain_data(gb_drain_data),
    .gb_drain_tag(gb_drain_tag),
    .drain_done(drain_done),
    .drain_slot(drain_slot)
  );

  assign sts_out_held = '1;
  assign sts_out_err = 1'b0;

  // Registers and their crossing
  tdr_reg_file #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_async(cfg_req_held),
    .field_write(field_write),
    .field_addr(field_addr),
    .field_wdata(field_wdata),
    .ack(core_ack),
    .rdata(core_rdata),
    .run(run),
    .occupancy(occupancy),
    .slot_open(slot_open),
    .slot_reserved(slot_reserved),
    .desc_error(desc_error),
    .sink_cw_error(sink_cw_error),
    .sink_ccw_error(sink_ccw_error),
    .tile_error(tile_error),
    .sent_cw(sent_cw),
    .sent_ccw(sent_ccw),
    .drain_done(drain_done)
  );

  tdr_cfg_port u_cfg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .req(cfg_req_held),
    .field_write(field_write),
    .field_addr(field_addr),
    .field_wdata(field_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
