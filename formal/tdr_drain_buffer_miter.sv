// The 1.0 GHz drain buffer against the 1.2 GHz grade's, fed the same inputs
module tdr_drain_buffer_miter (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          ret_in_valid,
  input logic [3:0]                    ret_in_slot,
  input logic [127:0]                  ret_in_data,
  input logic [tdr_pkg::ACC_DEPTH-1:0] slot_parity,
  input logic                          gb_drain_ready
);

  localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;

  logic         valid_1g0;
  logic [127:0] data_1g0;
  logic [7:0]   tag_1g0;
  logic         done_1g0;
  logic [3:0]   slot_1g0;
  logic         valid_1g2;
  logic [127:0] data_1g2;
  logic [7:0]   tag_1g2;
  logic         done_1g2;
  logic [3:0]   slot_1g2;

  tdr_drain_buffer_1g0 u_1g0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ret_in_valid(ret_in_valid),
    .ret_in_slot(ret_in_slot),
    .ret_in_data(ret_in_data),
    .slot_parity(slot_parity),
    .gb_drain_valid(valid_1g0),
    .gb_drain_ready(gb_drain_ready),
    .gb_drain_data(data_1g0),
    .gb_drain_tag(tag_1g0),
    .drain_done(done_1g0),
    .drain_slot(slot_1g0)
  );

  tdr_drain_buffer_1g2 u_1g2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ret_in_valid(ret_in_valid),
    .ret_in_slot(ret_in_slot),
    .ret_in_data(ret_in_data),
    .slot_parity(slot_parity),
    .gb_drain_valid(valid_1g2),
    .gb_drain_ready(gb_drain_ready),
    .gb_drain_data(data_1g2),
    .gb_drain_tag(tag_1g2),
    .drain_done(done_1g2),
    .drain_slot(slot_1g2)
  );

  // Reset edges and rst_n history
  logic [1:0] reset_edges = 2'd0;
  logic       rst_n_last;
  logic       rst_n_before;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end


  // Registers of both copies
  logic state_equal;
  logic port_equal;

  always_comb begin
    state_equal = u_1g0.arrived == u_1g2.arrived
      && u_1g0.arrived_slot == u_1g2.arrived_slot
      && u_1g0.arrived_data == u_1g2.arrived_data
      && u_1g0.write_ptr == u_1g2.write_ptr
      && u_1g0.read_ptr == u_1g2.read_ptr
      && u_1g0.waiting == u_1g2.waiting
      && u_1g0.have_flit == u_1g2.have_flit
      && valid_1g0 == valid_1g2;
    for (int i = 0; i < ACC_DEPTH; i++) begin
      state_equal &= u_1g0.order[i] == u_1g2.order[i] && u_1g0.place[i] == u_1g2.place[i];
    end
  end

  assign port_equal = data_1g0 == data_1g2 && tag_1g0 == tag_1g2;

  // Environment
  always_comb begin
    assume (!scan_en);
    if (reset_edges != 2'd2) begin
      assume (!rst_n);
    end

    // Both copies start from one arbitrary state, since order, the places and the
    // port registers have no reset and would otherwise start apart
    if (reset_edges == 2'd0) begin
      assume (state_equal && port_equal);
    end
  end

  // Lemmas for the induction
  always_comb begin
    assert (state_equal);
    assert (port_equal);
    if (reset_edges == 2'd1) begin
      assert (!rst_n_last);
    end
    if (reset_edges != 2'd0 && !rst_n_last) begin
      assert (!valid_1g0);
    end
  end

  // Outputs after the first reset
  always_comb begin
    if (reset_edges == 2'd2) begin
      assert (valid_1g0 == valid_1g2);
      assert (done_1g0 == done_1g2);
      assert (data_1g0 == data_1g2);
      assert (tag_1g0 == tag_1g2);
      assert (slot_1g0 == slot_1g2);
    end
  end

endmodule
