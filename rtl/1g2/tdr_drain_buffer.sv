// Drain buffer of the 1.2 GHz grade. A return flit arriving from the last stop is
// written into its slot's own place, and the slot number joins a queue that keeps
// arrival order. The head of that queue is read into the registered global-buffer
// port, one flit a cycle, and the transfer there frees the slot. Every port and
// register behaves as in the 1.0 GHz grade's drain buffer in every cycle; only the
// structure behind gb_drain_ready differs, as noted below.
module tdr_drain_buffer #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ret_in_valid,
  input  logic [3:0]           ret_in_slot,
  input  logic [127:0]         ret_in_data,

  input  logic [ACC_DEPTH-1:0] slot_parity,

  output logic                 gb_drain_valid,
  input  logic                 gb_drain_ready,
  output logic [127:0]         gb_drain_data,
  output logic [7:0]           gb_drain_tag,

  output logic                 drain_done,
  output logic [3:0]           drain_slot
);

  localparam int PTR_BITS = $clog2(ACC_DEPTH);

  logic                 arrived;
  logic [3:0]           arrived_slot;
  logic [127:0]         arrived_data;
  logic [127:0]         place [ACC_DEPTH];
  logic [3:0]           order [ACC_DEPTH];
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [4:0]           waiting;
  logic [4:0]           waiting_next;
  logic [4:0]           waiting_kept;
  logic [4:0]           waiting_taken;
  logic                 port_load;
  logic                 tag_clk;
  logic                 have_flit;
  logic                 out_free;
  logic                 take;
  logic [3:0]           head_slot;
  logic [127:0]         head_data;
  logic [15:0]          parity16;

  // Return flit from the last stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= ret_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_slot <= ret_in_slot;
    arrived_data <= ret_in_data;
  end

  // Places, one per slot
  for (genvar p = 0; p < ACC_DEPTH; p++) begin : g_place
    logic         gated_clk;
    logic [127:0] value;

    tdr_clock_gate u_gate (
      .clk(clk),
      .enable((arrived & (arrived_slot == 4'(p))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= arrived_data;
    end

    assign place[p] = value;
  end

  // Arrival order
  assign out_free = ~gb_drain_valid | gb_drain_ready;
  assign take = out_free & have_flit;

  always_comb begin
    head_slot = '0;
    for (int i = 0; i < ACC_DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        head_slot = order[i];
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < ACC_DEPTH; i++) begin
      if (head_slot == 4'(i)) begin
        head_data = place[i];
      end
    end
  end

  // Both counts are formed ahead of the port's ready, which then only selects one
  assign waiting_kept = waiting + 5'(arrived);
  assign waiting_taken = waiting_kept - 5'd1;
  assign waiting_next = take ? waiting_taken : waiting_kept;

  always_ff @(posedge clk) begin
    if (arrived) begin
      order[write_ptr] <= arrived_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      waiting <= '0;
      have_flit <= 1'b0;
    end else begin
      if (arrived) begin
        write_ptr <= (write_ptr == PTR_BITS'(ACC_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == PTR_BITS'(ACC_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      waiting <= waiting_next;
      have_flit <= take ? (waiting_taken != 5'd0) : (waiting_kept != 5'd0);
    end
  end

  // Global-buffer port
  assign parity16 = 16'(slot_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_drain_valid <= 1'b0;
    end else if (out_free) begin
      gb_drain_valid <= have_flit;
    end
  end

  // The flit and tag registers load through clock gates that the port's ready opens, so
  // gb_drain_ready drives nine gate enables instead of 136 register enables, and the head
  // flit reaches the registers without an enable mux. A gate's enable is timed at its own
  // clock pin, so each gate clocks only 16 registers and sits close to them in the tree.
  // Unlike the other gates, these leave the reset out of their enable: the registers have
  // no reset, and with it they would load at a reset's first edge while the port stalls,
  // where the 1.0 GHz grade's keep their flit.
  assign port_load = out_free;

  for (genvar g = 0; g < 8; g++) begin : g_port_data
    logic gated_clk;

    tdr_clock_gate u_gate (
      .clk(clk),
      .enable(port_load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      gb_drain_data[16*g +: 16] <= head_data[16*g +: 16];
    end
  end

  tdr_clock_gate u_tag_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    gb_drain_tag <= {3'b000, parity16[head_slot], head_slot};
  end

  assign drain_done = gb_drain_valid & gb_drain_ready;
  assign drain_slot = gb_drain_tag[3:0];

endmodule
