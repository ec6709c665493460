// Operand injector. The next descriptor waits and is checked in a head
// register, so it can take over in the cycle its predecessor sends its last
// flit. Each operand flit is split into a clockwise and a counterclockwise half,
// loaded into the two output registers in the same cycle, and a descriptor that
// fails a check consumes its flits unsent. An empty half goes as a placeholder
// (mask 0) that no stop copies and that travels to the ring's end.
//
// A half that leaves its ring early (its last stop comes before a stop that the
// other half names) holds no place behind an earlier half for that stop on its
// ring. We keep, for each ring, the stops that its halves have named since the
// last fence. A flit exposed at such a stop first sends a fence, a placeholder
// with slot 15 on both rings. Until both ring ends have seen it, a flit that
// names a fenced stop on the other ring goes while the halves that can be ahead
// of an awaited half there stay within 38: counted one by one where the other
// ring had not named the stop since the fenced ring first did, or else bounded
// by the ring's storage up to the stop and a budget of exposed flits less pads.
// Beyond both, the flit goes after a pad, a placeholder on both rings that holds
// a place instead.
module tdr_injector #(
  parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,

  input  logic                 head_valid,
  input  logic [46:0]          head_data,
  output logic                 head_pop,

  input  logic                 op_valid,
  input  logic [255:0]         op_data,
  output logic                 op_pop,

  input  logic [ACC_DEPTH-1:0] slot_open,
  input  logic [ACC_DEPTH-1:0] slot_free,
  input  logic [ACC_DEPTH-1:0] slot_parity,
  output logic                 open_valid,
  output logic [3:0]           open_slot,

  output logic                 cw_out_valid,
  input  logic                 cw_out_ready,
  output logic [127:0]         cw_out_data,
  output logic [11:0]          cw_out_mask,
  output logic [7:0]           cw_out_tag,

  output logic                 ccw_out_valid,
  input  logic                 ccw_out_ready,
  output logic [127:0]         ccw_out_data,
  output logic [11:0]          ccw_out_mask,
  output logic [7:0]           ccw_out_tag,

  input  logic                 cw_fence_back,
  input  logic                 ccw_fence_back,

  output logic [3:0]           desc_error,
  output logic                 sent_cw,
  output logic                 sent_ccw,
  output logic [1:0]           head_occupancy
);

  // Head descriptor
  logic        head_load;
  logic        h_valid;
  logic [11:0] h_cw_mask;
  logic [11:0] h_ccw_mask;
  logic [1:0]  h_kind;
  logic [3:0]  h_slot;
  logic        h_open;
  logic [15:0] h_count;
  logic        h_zero;
  logic        h_bad_slot;
  logic        h_bad_mask;

  // Active descriptor
  logic        a_valid;
  logic        a_discard;
  logic        a_has_cw;
  logic        a_has_ccw;
  logic        a_last;
  logic [15:0] a_count;
  logic [11:0] a_cw_mask;
  logic [11:0] a_ccw_mask;
  logic [1:0]  a_kind;
  logic        a_parity;
  logic [3:0]  a_slot;

  logic [15:0] open16;
  logic [15:0] free16;
  logic [15:0] parity16;
  logic        h_closed;
  logic        h_busy;
  logic        h_drop;
  logic        h_go;
  logic        a_done;
  logic        advance;
  logic        start;
  logic        cw_free;
  logic        ccw_free;
  logic [11:0] reversed_ccw;

  // Halves that can arrive at a stop ahead of the awaited one, two places short of the
  // contract's 40
  localparam int AHEAD_MAX = 38;

  // Exposed stops, named stops, fences and pads
  logic [11:0] h_below_ccw;
  logic [11:0] h_reversed_cw;
  logic [11:0] h_above_reversed;
  logic [11:0] h_above_cw;
  logic [11:0] h_exposed_cw;
  logic [11:0] h_exposed_ccw;
  logic [11:0] a_exposed_cw;
  logic [11:0] a_exposed_ccw;
  logic [11:0] a_ccw_stops;
  logic [11:0] cw_named;
  logic [11:0] ccw_named;
  logic [11:0] cw_fenced;
  logic [11:0] ccw_fenced;
  logic [11:0] cw_both;
  logic [11:0] ccw_both;
  logic [5:0]  cw_deficit [12];
  logic [5:0]  ccw_deficit [12];
  logic [5:0]  cw_ahead [12];
  logic [5:0]  ccw_ahead [12];
  logic [11:0] cw_blocked;
  logic [11:0] ccw_blocked;
  logic        a_waits;
  logic        a_over;
  logic        fence_go;
  logic        pad_go;
  logic        fence_out;
  logic        cw_back;
  logic        ccw_back;
  logic        fence_done;
  logic        send;

  assign open16 = 16'(slot_open);
  assign free16 = 16'(slot_free);
  assign parity16 = 16'(slot_parity);

  // Head register
  assign head_load = head_valid & (~h_valid | advance);
  assign head_pop = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (head_load) begin
      h_valid <= 1'b1;
    end else if (advance) begin
      h_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      h_cw_mask <= head_data[11:0];
      h_ccw_mask <= head_data[23:12];
      h_kind <= head_data[25:24];
      h_slot <= head_data[29:26];
      h_open <= head_data[30];
      h_count <= head_data[46:31];
    end
  end

  // Checks, in the order that decides which error is raised
  assign h_zero = (h_count == 16'd0);
  assign h_bad_slot = (h_slot >= 4'(ACC_DEPTH));
  assign h_bad_mask = h_open & ((h_cw_mask | h_ccw_mask) != 12'hFFF);
  assign h_closed = ~h_open & ~open16[h_slot];
  assign h_busy = h_open & ~free16[h_slot];
  assign h_drop = h_bad_slot | h_bad_mask | h_closed;
  assign h_go = h_valid & run & (h_zero | h_drop | ~h_busy);

  // The clockwise half passes stops 0 up to its highest stop, the counterclockwise half
  // stops 11 down to its lowest. A clockwise stop below every counterclockwise stop is
  // exposed to a counterclockwise half still on its way, and a counterclockwise stop above
  // every clockwise stop to a clockwise one. An empty half is a placeholder that passes
  // every stop.
  for (genvar i = 0; i < 12; i++) begin : g_reverse_cw
    assign h_reversed_cw[i] = h_cw_mask[11 - i];
    assign h_above_cw[i] = h_above_reversed[11 - i];
  end

  assign h_below_ccw = (h_ccw_mask - 12'd1) & ~h_ccw_mask;
  assign h_above_reversed = (h_reversed_cw - 12'd1) & ~h_reversed_cw;
  assign h_exposed_ccw = (h_ccw_mask != 12'd0) ? (h_cw_mask & h_below_ccw) : 12'd0;
  assign h_exposed_cw = (h_cw_mask != 12'd0) ? (h_ccw_mask & h_above_cw) : 12'd0;

  // Hand-over to the active register
  assign cw_free = ~cw_out_valid | cw_out_ready;
  assign ccw_free = ~ccw_out_valid | ccw_out_ready;

  // A flit exposed at a stop that its ring's halves named since the last fence waits for a
  // fence. Behind the fence, a flit whose half names a stop s fenced on the other ring (the
  // awaited ring) goes while one of two bounds keeps the halves that can arrive ahead of an
  // awaited half at s within AHEAD_MAX:
  // - ahead: the halves sent to s since the awaited ring first named it in the fenced interval,
  //   counted from the fence where none went to s before it, and held at AHEAD_MAX otherwise;
  // - deficit: a later flit that is not exposed at s keeps a place behind the awaited half, so
  //   those take at most the awaited ring's storage up to s (5 + 3 per stop passed), and the
  //   exposed flits less the pads (counted from 1, so that a pad lets one exposed flit go where
  //   the budget is 0) may take the rest: 3 x s flits when the awaited half is counterclockwise
  //   and 33 - 3 x s when it is clockwise.
  for (genvar i = 0; i < 12; i++) begin : g_budget
    assign a_ccw_stops[i] = a_ccw_mask[11 - i];
    assign ccw_blocked[i] = ccw_fenced[i] & a_cw_mask[i] & (ccw_ahead[i] >= 6'(AHEAD_MAX))
                            & (ccw_deficit[i] + 6'(a_exposed_ccw[i]) > 6'(3 * i + 1));
    assign cw_blocked[i] = cw_fenced[i] & a_ccw_stops[i] & (cw_ahead[i] >= 6'(AHEAD_MAX))
                           & (cw_deficit[i] + 6'(a_exposed_cw[i]) > 6'(34 - 3 * i));
  end

  assign a_waits = ((a_exposed_ccw & ccw_named) | (a_exposed_cw & cw_named)) != 12'd0;
  assign a_over = (ccw_blocked | cw_blocked) != 12'd0;
  assign op_pop = a_valid & op_valid & (a_discard | (cw_free & ccw_free & ~a_waits & ~a_over));
  assign send = op_pop & ~a_discard & (a_has_cw | a_has_ccw);

  // One fence is out at a time. A pad holds a place on both rings for one exposed flit.
  assign fence_go = a_valid & ~a_discard & a_waits & ~fence_out & cw_free & ccw_free;
  assign pad_go = a_valid & ~a_discard & op_valid & ~a_waits & a_over & cw_free & ccw_free;
  assign fence_done = fence_out & (cw_back | cw_fence_back) & (ccw_back | ccw_fence_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_named <= '0;
      ccw_named <= '0;
      cw_both <= '0;
      ccw_both <= '0;
      cw_fenced <= '0;
      ccw_fenced <= '0;
      fence_out <= 1'b0;
      cw_back <= 1'b0;
      ccw_back <= 1'b0;
    end else begin
      if (fence_go) begin
        cw_named <= '0;
        ccw_named <= '0;
        cw_both <= '0;
        ccw_both <= '0;
        cw_fenced <= cw_named;
        ccw_fenced <= ccw_named;
        fence_out <= 1'b1;
      end else begin
        // A stop that the other ring names at or after the first half for it on one ring
        if (send) begin
          cw_named <= cw_named | a_cw_mask;
          ccw_named <= ccw_named | a_ccw_stops;
          cw_both <= cw_both | (a_ccw_stops & (cw_named | a_cw_mask));
          ccw_both <= ccw_both | (a_cw_mask & (ccw_named | a_ccw_stops));
        end
        if (fence_done) begin
          cw_fenced <= '0;
          ccw_fenced <= '0;
          fence_out <= 1'b0;
        end
      end
      cw_back <= fence_out & ~fence_done & (cw_back | cw_fence_back);
      ccw_back <= fence_out & ~fence_done & (ccw_back | ccw_fence_back);
    end
  end

  // Exposed flits behind the fence less pads, and halves that can be ahead, for each stop
  for (genvar i = 0; i < 12; i++) begin : g_counts
    always_ff @(posedge clk) begin
      if (!rst_n || fence_done) begin
        cw_deficit[i] <= 6'd1;
        ccw_deficit[i] <= 6'd1;
        cw_ahead[i] <= 6'(AHEAD_MAX);
        ccw_ahead[i] <= 6'(AHEAD_MAX);
      end else if (fence_go) begin
        cw_deficit[i] <= 6'd1;
        ccw_deficit[i] <= 6'd1;
        cw_ahead[i] <= cw_both[i] ? 6'(AHEAD_MAX) : 6'd0;
        ccw_ahead[i] <= ccw_both[i] ? 6'(AHEAD_MAX) : 6'd0;
      end else if (pad_go) begin
        if (cw_deficit[i] != 6'd0)
          cw_deficit[i] <= cw_deficit[i] - 6'd1;
        if (ccw_deficit[i] != 6'd0)
          ccw_deficit[i] <= ccw_deficit[i] - 6'd1;
      end else if (send) begin
        if (cw_fenced[i] & a_exposed_cw[i])
          cw_deficit[i] <= cw_deficit[i] + 6'd1;
        if (ccw_fenced[i] & a_exposed_ccw[i])
          ccw_deficit[i] <= ccw_deficit[i] + 6'd1;
        if (cw_fenced[i] & a_ccw_stops[i] & (cw_ahead[i] < 6'(AHEAD_MAX)))
          cw_ahead[i] <= cw_ahead[i] + 6'd1;
        if (ccw_fenced[i] & a_cw_mask[i] & (ccw_ahead[i] < 6'(AHEAD_MAX)))
          ccw_ahead[i] <= ccw_ahead[i] + 6'd1;
      end
    end
  end

  assign a_done = ~a_valid | (op_pop & a_last);
  assign advance = h_go & a_done;
  assign start = advance & ~h_zero;

  assign open_valid = start & ~h_drop & h_open;
  assign open_slot = h_slot;

  for (genvar i = 0; i < 12; i++) begin : g_reverse
    assign reversed_ccw[i] = h_ccw_mask[11 - i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (start) begin
      a_valid <= 1'b1;
    end else if (op_pop & a_last) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_count <= h_count;
      a_last <= (h_count == 16'd1);
    end else if (op_pop) begin
      a_count <= a_count - 16'd1;
      a_last <= (a_count == 16'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_discard <= h_drop;
      a_has_cw <= (h_cw_mask != 12'd0);
      a_has_ccw <= (h_ccw_mask != 12'd0);
      a_cw_mask <= h_cw_mask;
      a_ccw_mask <= reversed_ccw;
      a_exposed_cw <= h_exposed_cw;
      a_exposed_ccw <= h_exposed_ccw;
      a_kind <= h_kind;
      a_parity <= parity16[h_slot];
      a_slot <= h_slot;
    end
  end

  // Ring output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_out_valid <= 1'b0;
      ccw_out_valid <= 1'b0;
    end else begin
      cw_out_valid <= send | fence_go | pad_go | ~cw_free;
      ccw_out_valid <= send | fence_go | pad_go | ~ccw_free;
    end
  end

  // A free output register takes the candidate half every cycle, and valid says whether it was
  // sent. An empty half and a pad have mask 0, and a fence has mask 0 and slot 15.
  always_ff @(posedge clk) begin
    if (cw_free) begin
      cw_out_data <= op_data[127:0];
      cw_out_mask <= (fence_go | pad_go) ? 12'd0 : a_cw_mask;
      cw_out_tag <= {a_kind, 1'b0, a_parity, fence_go ? 4'hF : a_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (ccw_free) begin
      ccw_out_data <= op_data[255:128];
      ccw_out_mask <= (fence_go | pad_go) ? 12'd0 : a_ccw_mask;
      ccw_out_tag <= {a_kind, 1'b1, a_parity, fence_go ? 4'hF : a_slot};
    end
  end

  // Events for the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_error <= '0;
      sent_cw <= 1'b0;
      sent_ccw <= 1'b0;
    end else begin
      desc_error[0] <= advance & h_zero;
      desc_error[1] <= start & h_bad_slot;
      desc_error[2] <= start & ~h_bad_slot & h_bad_mask;
      desc_error[3] <= start & ~h_bad_slot & ~h_bad_mask & h_closed;
      sent_cw <= op_pop & ~a_discard & a_has_cw;
      sent_ccw <= op_pop & ~a_discard & a_has_ccw;
    end
  end

  assign head_occupancy = {1'b0, h_valid} + {1'b0, a_valid};

endmodule
