// Descriptor store behind the head registers, one clock gate per entry
module tdr_desc_queue #(
  parameter int DEPTH = tdr_pkg::DESC_DEPTH - 1,
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  input  logic             head_pop,
  output logic [WIDTH-1:0] head_data,
  output logic [4:0]       count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                push;
  logic                pop;
  logic [4:0]          count_hold;
  logic [4:0]          count_pop;
  logic [WIDTH-1:0]    entry [DEPTH];

  assign push = push_valid & push_ready;
  assign pop = head_pop & head_valid;

  // Pointers and fill level
  // The pop arrives late from the ring ports, so it only picks between two prepared counts.
  assign count_hold = count + 5'(push);
  assign count_pop = count_hold - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        count <= count_pop;
        head_valid <= (count_pop != 5'd0);
        push_ready <= (count_pop != 5'(DEPTH));
      end else begin
        count <= count_hold;
        head_valid <= (count_hold != 5'd0);
        push_ready <= (count_hold != 5'(DEPTH));
      end
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    tdr_clock_gate u_gate (
      .clk(clk),
      .enable((push & (write_ptr == PTR_BITS'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        head_data = entry[i];
      end
    end
  end

endmodule
