// Inject and accumulate pipeline. Partials wait in the I0 skid buffer until no
// earlier partial for the same slot is left in I1 to I4, since the pipeline has
// no bypass. I1 reads the slot's entry and checks the tag, and a partial that
// fails the check is dropped there with a one-cycle error pulse. I2 aligns, I3
// adds and I4 normalizes, rounds and writes the sum back into the entry.
module tdr_inject_stage #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  in_data,
  input  logic [tdr_pkg::TAG_BITS-1:0]   in_tag,

  output logic [tdr_pkg::SLOT_BITS-1:0]  read_slot,
  input  logic [tdr_pkg::FLIT_BITS-1:0]  read_entry,
  input  logic [ACC_DEPTH-1:0]           held,
  input  logic [ACC_DEPTH-1:0]           parity,

  output logic                           write_valid,
  output logic [tdr_pkg::SLOT_BITS-1:0]  write_slot,
  output logic                           write_last,
  output logic [tdr_pkg::FLIT_BITS-1:0]  write_data,

  output logic                           error_pulse
);

  localparam int FLIT_BITS = tdr_pkg::FLIT_BITS;
  localparam int TAG_BITS = tdr_pkg::TAG_BITS;
  localparam int SLOT_BITS = tdr_pkg::SLOT_BITS;
  localparam int LANES = tdr_pkg::LANES;

  // I0 skid buffer
  logic                 head_valid;
  logic                 head_pop;
  logic [FLIT_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]  head_tag;

  tdr_skid_buffer #(
    .WIDTH(TAG_BITS + FLIT_BITS)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_tag, in_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data({head_tag, head_data})
  );

  // Hold the head while an earlier partial for its slot is still in the adders
  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic                 stage1_last;
  logic                 stage2_valid;
  logic [SLOT_BITS-1:0] stage2_slot;
  logic                 stage2_last;
  logic                 stage3_valid;
  logic [SLOT_BITS-1:0] stage3_slot;
  logic                 stage3_last;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 hazard;

  assign head_slot = head_tag[SLOT_BITS-1:0];
  assign hazard = (stage1_valid & (stage1_slot == head_slot))
                | (stage2_valid & (stage2_slot == head_slot))
                | (stage3_valid & (stage3_slot == head_slot));
  assign head_pop = head_valid & ~hazard;

  // Tag check
  logic [ACC_DEPTH-1:0] head_hit;
  logic                 slot_exists;
  logic                 slot_held;
  logic                 slot_parity;
  logic                 head_accepted;

  for (genvar e = 0; e < ACC_DEPTH; e++) begin : g_decode
    assign head_hit[e] = head_slot == SLOT_BITS'(e);
  end

  assign slot_exists = |head_hit;
  assign slot_held = |(head_hit & held);
  assign slot_parity = |(head_hit & parity);
  assign head_accepted = slot_exists
                       & ~slot_held
                       & (head_tag[4] == slot_parity)
                       & ~head_tag[5]
                       & ~head_tag[6];

  assign read_slot = head_slot;

  // Lane adders, I1 to I4
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tdr_fp_adder u_adder (
      .clk(clk),
      .rst_n(rst_n),
      .operand_a(read_entry[32*lane +: 32]),
      .operand_b(head_data[32*lane +: 32]),
      .sum(write_data[32*lane +: 32])
    );
  end

  // Control along the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_slot <= '0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_slot <= '0;
      stage2_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_slot <= '0;
      stage3_last <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      stage1_valid <= head_pop & head_accepted;
      stage1_slot <= head_slot;
      stage1_last <= head_tag[7];
      stage2_valid <= stage1_valid;
      stage2_slot <= stage1_slot;
      stage2_last <= stage1_last;
      stage3_valid <= stage2_valid;
      stage3_slot <= stage2_slot;
      stage3_last <= stage2_last;
      error_pulse <= head_pop & ~head_accepted;
    end
  end

  // I4 write back
  assign write_valid = stage3_valid;
  assign write_slot = stage3_slot;
  assign write_last = stage3_last;

endmodule
