// Slot table and return launcher. Each slot is free, open or reserved, and an
// open slot whose held bit arrives set from the last stop is reserved and its
// return flit launched into stop 0, lowest slot first, one a cycle. The slot is
// freed and its parity toggled when its reduced flit is taken by the global buffer.
module tdr_slot_table #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 open_valid,
  input  logic [3:0]           open_slot,

  input  logic [ACC_DEPTH-1:0] sts_held,
  input  logic                 sts_err,

  input  logic                 drain_done,
  input  logic [3:0]           drain_slot,

  output logic [ACC_DEPTH-1:0] slot_open,
  output logic [ACC_DEPTH-1:0] slot_reserved,
  output logic [ACC_DEPTH-1:0] slot_free,
  output logic [ACC_DEPTH-1:0] slot_parity,

  output logic                 ret_out_valid,
  output logic [3:0]           ret_out_slot,
  output logic [127:0]         ret_out_data,

  output logic                 tile_error
);

  logic [ACC_DEPTH-1:0] held;
  logic                 held_error;
  logic [ACC_DEPTH-1:0] ready_to_launch;
  logic [ACC_DEPTH-1:0] launch;
  logic [3:0]           launch_slot;

  // Status chain from the last stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_error <= 1'b0;
    end else begin
      held <= sts_held;
      held_error <= sts_err;
    end
  end

  assign tile_error = held_error;

  // Lowest open slot held at every stop
  assign ready_to_launch = slot_open & held;

  always_comb begin
    launch = '0;
    launch_slot = '0;
    for (int s = ACC_DEPTH - 1; s >= 0; s--) begin
      if (ready_to_launch[s]) begin
        launch = '0;
        launch[s] = 1'b1;
        launch_slot = 4'(s);
      end
    end
  end

  // Slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_reserved <= '0;
      slot_parity <= '0;
    end else begin
      for (int s = 0; s < ACC_DEPTH; s++) begin
        if (open_valid && open_slot == 4'(s)) begin
          slot_open[s] <= 1'b1;
        end else if (launch[s]) begin
          slot_open[s] <= 1'b0;
        end
        if (launch[s]) begin
          slot_reserved[s] <= 1'b1;
        end else if (drain_done && drain_slot == 4'(s)) begin
          slot_reserved[s] <= 1'b0;
        end
        if (drain_done && drain_slot == 4'(s)) begin
          slot_parity[s] <= ~slot_parity[s];
        end
      end
    end
  end

  assign slot_free = ~(slot_open | slot_reserved);

  // Return flit into stop 0, every lane -0.0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= |ready_to_launch;
    end
  end

  always_ff @(posedge clk) begin
    ret_out_slot <= launch_slot;
  end

  assign ret_out_data = {4{32'h8000_0000}};

endmodule
