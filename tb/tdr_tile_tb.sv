`timescale 1ns / 1ps

// Self-checking testbench of one ring stop
module tdr_tile_tb;
  import tdr_fp32_pkg::*;

  // Slots come from the ring's package, which sets the depth for every level
  localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;
  localparam int OPERAND_HOP = 2;
  localparam int RETURN_HOP = 5;
  localparam int CW = 0;
  localparam int CCW = 1;

  // The stop registers rst_n once, so its registers show the reset two cycles after rst_n is
  // sampled low. The specification bounds none of the others, so the bench's bounds are generous.
  localparam int RESET_ENTRY_CYCLES = 2;
  localparam int READY_AFTER_RESET_CYCLES = 8;
  localparam int INJECT_SETTLE_CYCLES = 24;
  localparam int HELD_CLEAR_CYCLES = 4;
  localparam int RETURN_LIMIT_CYCLES = 7;

  typedef struct packed {
    logic [7:0] tag;
    logic [11:0] mask;
    logic [127:0] data;
  } flit_t;

  typedef struct packed {
    logic [63:0] accepted;
    flit_t flit;
  } timed_flit_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [127:0] data;
  } inject_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [127:0] data;
    logic [127:0] file_sum;
    logic has_file_sum;
  } return_request_t;

  typedef struct packed {
    logic [63:0] sent;
    logic [3:0] slot;
    logic [127:0] sum;
  } return_expect_t;

  typedef enum logic [2:0] {
    HELD_LOW,
    HELD_HIGH,
    HELD_RISING,
    HELD_FALLING,
    HELD_UNKNOWN
  } held_watch_t;

  typedef enum logic [2:0] {
    ROUND_IDLE,
    ROUND_ACCUMULATE,
    ROUND_WAIT_HELD,
    ROUND_HELD,
    ROUND_RETURN
  } round_state_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic in_valid [2];
  logic in_ready [2];
  logic [127:0] in_data [2];
  logic [11:0] in_mask [2];
  logic [7:0] in_tag [2];
  logic out_valid [2];
  logic out_ready [2];
  logic [127:0] out_data [2];
  logic [11:0] out_mask [2];
  logic [7:0] out_tag [2];

  logic ret_in_valid;
  logic [3:0] ret_in_slot;
  logic [127:0] ret_in_data;
  logic ret_out_valid;
  logic [3:0] ret_out_slot;
  logic [127:0] ret_out_data;

  logic [ACC_DEPTH-1:0] sts_in_held;
  logic sts_in_err;
  logic [ACC_DEPTH-1:0] sts_out_held;
  logic sts_out_err;

  logic grp_eject_valid;
  logic grp_eject_ready;
  logic [127:0] grp_eject_data;
  logic [7:0] grp_eject_tag;
  logic grp_inject_valid;
  logic grp_inject_ready;
  logic [127:0] grp_inject_data;
  logic [7:0] grp_inject_tag;

  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  tdr_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cw_in_valid     (in_valid[CW]),
    .cw_in_ready     (in_ready[CW]),
    .cw_in_data      (in_data[CW]),
    .cw_in_mask      (in_mask[CW]),
    .cw_in_tag       (in_tag[CW]),
    .cw_out_valid    (out_valid[CW]),
    .cw_out_ready    (out_ready[CW]),
    .cw_out_data     (out_data[CW]),
    .cw_out_mask     (out_mask[CW]),
    .cw_out_tag      (out_tag[CW]),
    .ccw_in_valid    (in_valid[CCW]),
    .ccw_in_ready    (in_ready[CCW]),
    .ccw_in_data     (in_data[CCW]),
    .ccw_in_mask     (in_mask[CCW]),
    .ccw_in_tag      (in_tag[CCW]),
    .ccw_out_valid   (out_valid[CCW]),
    .ccw_out_ready   (out_ready[CCW]),
    .ccw_out_data    (out_data[CCW]),
    .ccw_out_mask    (out_mask[CCW]),
    .ccw_out_tag     (out_tag[CCW]),
    .ret_in_valid    (ret_in_valid),
    .ret_in_slot     (ret_in_slot),
    .ret_in_data     (ret_in_data),
    .ret_out_valid   (ret_out_valid),
    .ret_out_slot    (ret_out_slot),
    .ret_out_data    (ret_out_data),
    .sts_in_held     (sts_in_held),
    .sts_in_err      (sts_in_err),
    .sts_out_held    (sts_out_held),
    .sts_out_err     (sts_out_err),
    .grp_eject_valid (grp_eject_valid),
    .grp_eject_ready (grp_eject_ready),
    .grp_eject_data  (grp_eject_data),
    .grp_eject_tag   (grp_eject_tag),
    .grp_inject_valid(grp_inject_valid),
    .grp_inject_ready(grp_inject_ready),
    .grp_inject_data (grp_inject_data),
    .grp_inject_tag  (grp_inject_tag),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 1.0;
  longint max_cycles = 200000;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Knobs set by each run
  int in_gap_percent [2] = '{0, 0};
  int out_ready_percent [2] = '{100, 100};
  int eject_ready_percent = 100;
  int inject_gap_percent = 0;
  bit random_status = 1'b0;
  bit exact_hop = 1'b0;
  bit drivers_on = 1'b0;
  bit engine_rounds = 1'b0;
  int engine_start_percent = 10;
  int engine_error_percent = 0;

  // Bench state
  longint cycle = 0;
  flit_t send_queue [2][$];
  timed_flit_t forward_expect [2][$];
  flit_t eject_expect [2][$];
  inject_t inject_queue [$];
  return_request_t return_queue [$];
  return_expect_t return_expect [$];
  longint pulse_pending [$];

  longint flits_accepted [2] = '{0, 0};
  longint flits_forwarded [2] = '{0, 0};
  longint flits_ejected [2] = '{0, 0};
  longint last_accept_cycle [2] = '{0, 0};
  longint first_valid_cycle [2] = '{0, 0};
  bit out_valid_seen [2] = '{1'b0, 1'b0};
  int operand_hop_min = 1000;
  int operand_hop_max = 0;
  int return_hop_seen = -1;
  longint injects_accepted = 0;
  longint inject_last_accept = 0;
  longint errors_expected = 0;
  longint errors_seen = 0;
  longint returns_checked = 0;

  // Failure reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $fatal(1, "too many errors");
    end
  endfunction

  // Stop model
  logic [127:0] entry [ACC_DEPTH];
  logic parity [ACC_DEPTH];
  logic held [ACC_DEPTH];
  held_watch_t held_watch [ACC_DEPTH];
  longint held_deadline [ACC_DEPTH];

  // Random round engine
  round_state_t round_state [ACC_DEPTH];
  int round_parts_left [ACC_DEPTH];
  int round_inflight [ACC_DEPTH];
  longint round_last_accept [ACC_DEPTH];
  longint round_timer [ACC_DEPTH];
  bit round_return_done [ACC_DEPTH];
  bit round_held_error_sent [ACC_DEPTH];
  bit engine_slot_enabled [ACC_DEPTH] = '{default: 1'b1};

  // Reset sequencing
  int reset_hold = 0;
  longint reset_low_since = 0;
  bit reset_sampled_low = 1'b0;
  longint reset_release_cycle = 0;
  bit first_cycle_offer = 1'b0;
  logic [2:0] ready_seen = '0;

  function automatic void model_clear();
    for (int slot = 0; slot < ACC_DEPTH; slot++) begin
      entry[slot] = {4{NEGATIVE_ZERO}};
      parity[slot] = 1'b0;
      held[slot] = 1'b0;
      held_watch[slot] = HELD_LOW;
      held_deadline[slot] = 0;
      round_state[slot] = ROUND_IDLE;
      round_parts_left[slot] = 0;
      round_inflight[slot] = 0;
      round_last_accept[slot] = 0;
      round_timer[slot] = 0;
      round_return_done[slot] = 1'b0;
      round_held_error_sent[slot] = 1'b0;
    end
    for (int direction = 0; direction < 2; direction++) begin
      forward_expect[direction].delete();
      eject_expect[direction].delete();
      out_valid_seen[direction] = 1'b0;
    end
    inject_queue.delete();
    return_queue.delete();
    return_expect.delete();
    pulse_pending.delete();
  endfunction

  // Random values
  function automatic logic [31:0] random_word();
    int choice = $urandom_range(99);
    logic [31:0] value = $urandom;
    if (choice < 4)
      return {value[31], 31'b0};
    if (choice < 7)
      return {value[31], 8'h00, value[22:0]};
    if (choice < 9)
      return {value[31], 8'hFF, 23'b0};
    if (choice < 10)
      return {value[31], 8'hFF, value[22:0] | 23'h1};
    if (choice < 16)
      return {value[31], 8'($urandom_range(254, 1)), value[22:0]};
    return {value[31], 8'($urandom_range(140, 114)), value[22:0]};
  endfunction

  function automatic logic [127:0] random_lanes();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Lanes near the negated entry, so that the add cancels to a varying depth
  function automatic logic [127:0] cancelling_lanes(logic [127:0] lanes);
    logic [127:0] near;
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word = lanes[32*lane +: 32] ^ 32'h8000_0000;
      if (word[30:23] == 8'h00 || word[30:23] == 8'hFF)
        word = random_word();
      else
        word[22:0] = word[22:0] ^ 23'($urandom & ((32'h1 << $urandom_range(23)) - 1));
      if ($urandom_range(7) == 0 && word[30:23] > 8'h01 && word[30:23] < 8'hFE)
        word[30:23] = $urandom_range(1) ? word[30:23] + 8'h1 : word[30:23] - 8'h1;
      near[32*lane +: 32] = word;
    end
    return near;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [11:0] random_mask(int kind);
    logic [11:0] mask = 12'($urandom);
    case (kind)
      0: return 12'h001;
      1: return (mask & 12'hFFE) | 12'h002;
      default: return mask | 12'h001 | (12'h002 << $urandom_range(10));
    endcase
  endfunction

  function automatic logic [7:0] random_operand_tag(int direction);
    logic [7:0] tag = 8'($urandom);
    tag[5] = direction[0];
    return tag;
  endfunction

  function automatic logic [7:0] inject_tag(int slot, logic parity_bit, logic last);
    return {last, 2'b00, parity_bit, 4'(slot)};
  endfunction

  // Inject acceptance, checked in order as the stop checks it
  function automatic void model_inject(inject_t request);
    int slot = int'(request.tag[3:0]);
    bit dropped;
    dropped = slot >= ACC_DEPTH || request.tag[5] || request.tag[6];
    if (!dropped)
      dropped = request.tag[4] != parity[slot] || held[slot];
    if (slot < ACC_DEPTH) begin
      round_inflight[slot]--;
      round_last_accept[slot] = cycle;
    end
    if (dropped) begin
      errors_expected++;
      pulse_pending.push_back(cycle);
      return;
    end
    entry[slot] = fp32_add_lanes(entry[slot], request.data);
    if (request.tag[7]) begin
      held[slot] = 1'b1;
      if (held_watch[slot] != HELD_HIGH)
        held_watch[slot] = HELD_RISING;
      held_deadline[slot] = cycle + INJECT_SETTLE_CYCLES;
    end
  endfunction

  function automatic void push_inject(logic [7:0] tag, logic [127:0] data);
    inject_t request;
    request.tag = tag;
    request.data = data;
    inject_queue.push_back(request);
    if (tag[3:0] < ACC_DEPTH)
      round_inflight[tag[3:0]]++;
  endfunction

  function automatic void push_return(int slot, logic [127:0] data);
    return_request_t request;
    request.slot = 4'(slot);
    request.data = data;
    request.file_sum = '0;
    request.has_file_sum = 1'b0;
    return_queue.push_back(request);
  endfunction

  // Output protocol: a valid, once raised, holds its data until taken
  logic previous_out_valid [2];
  logic previous_out_ready [2];
  flit_t previous_out_flit [2];
  logic previous_eject_valid;
  logic previous_eject_ready;
  logic [135:0] previous_eject;
  logic [ACC_DEPTH-1:0] previous_sts_in_held;
  logic previous_sts_in_err;
  bit protocol_armed = 1'b0;

  // Per-cycle checks and drivers
  always @(posedge clk) begin
    flit_t flit;
    timed_flit_t timed;
    inject_t request;
    int hop;
    bit quiet_window;
    bit asserting;
    bit releasing;
    int eject_direction;
    logic seen;

    cycle++;

    // reset window
    if (rst_n === 1'b0) begin
      if (!reset_sampled_low) begin
        reset_low_since = cycle;
        model_clear();
      end
      reset_sampled_low = 1'b1;
      protocol_armed = 1'b0;
    end else if (reset_sampled_low) begin
      reset_sampled_low = 1'b0;
      reset_release_cycle = cycle;
    end
    quiet_window = (reset_sampled_low && cycle - reset_low_since >= RESET_ENTRY_CYCLES)
                   || (!reset_sampled_low && cycle == reset_release_cycle);

    if (quiet_window) begin
      if (in_ready[CW] !== 1'b0 || in_ready[CCW] !== 1'b0 || grp_inject_ready !== 1'b0)
        fail("a ready is high while the stop is in reset");
      if (out_valid[CW] !== 1'b0 || out_valid[CCW] !== 1'b0 || grp_eject_valid !== 1'b0
          || ret_out_valid !== 1'b0)
        fail("a valid is high while the stop is in reset");
      if (reset_sampled_low && cycle - reset_low_since > RESET_ENTRY_CYCLES
          && (sts_out_held !== '0 || sts_out_err !== 1'b0))
        fail("status chain output is not clear while the stop is in reset");
    end

    // after reset, every ready must come up
    if (!reset_sampled_low && cycle > reset_release_cycle
        && cycle <= reset_release_cycle + READY_AFTER_RESET_CYCLES) begin
      if (cycle == reset_release_cycle + 1)
        ready_seen = '0;
      ready_seen |= {in_ready[CW] === 1'b1, in_ready[CCW] === 1'b1, grp_inject_ready === 1'b1};
      if (cycle == reset_release_cycle + READY_AFTER_RESET_CYCLES && ready_seen != 3'b111)
        fail($sformatf("readies %b did not all rise within %0d cycles after reset", ready_seen,
                       READY_AFTER_RESET_CYCLES));
    end

    if (!reset_sampled_low) begin
      // operand outputs
      for (int direction = 0; direction < 2; direction++) begin
        flit = {out_tag[direction], out_mask[direction], out_data[direction]};
        if (protocol_armed && previous_out_valid[direction] && !previous_out_ready[direction]
            && (out_valid[direction] !== 1'b1 || flit !== previous_out_flit[direction]))
          fail($sformatf("%s output dropped or changed a flit before it was taken",
                         direction == CW ? "cw" : "ccw"));
        if (out_valid[direction] === 1'b1 && !out_valid_seen[direction]) begin
          out_valid_seen[direction] = 1'b1;
          first_valid_cycle[direction] = cycle;
        end
        if (out_valid[direction] === 1'b1 && out_ready[direction] === 1'b1) begin
          out_valid_seen[direction] = 1'b0;
          if (forward_expect[direction].size() == 0) begin
            fail($sformatf("%s output sent a flit that was never forwarded: mask %h tag %h",
                           direction == CW ? "cw" : "ccw", flit.mask, flit.tag));
          end else begin
            timed = forward_expect[direction].pop_front();
            hop = int'(first_valid_cycle[direction] - timed.accepted);
            if (flit !== timed.flit)
              fail($sformatf("%s output: got mask %h tag %h data %h, expected mask %h tag %h data %h",
                             direction == CW ? "cw" : "ccw", flit.mask, flit.tag, flit.data,
                             timed.flit.mask, timed.flit.tag, timed.flit.data));
            if (hop < OPERAND_HOP || (exact_hop && hop != OPERAND_HOP))
              fail($sformatf("%s operand hop of %0d cycles", direction == CW ? "cw" : "ccw", hop));
            if (hop < operand_hop_min)
              operand_hop_min = hop;
            if (hop > operand_hop_max)
              operand_hop_max = hop;
            flits_forwarded[direction]++;
          end
        end
        if (out_valid[direction] === 1'b1 && out_ready[direction] === 1'b1)
          out_valid_seen[direction] = 1'b0;
      end

      // eject port
      if (protocol_armed && previous_eject_valid && !previous_eject_ready
          && (grp_eject_valid !== 1'b1 || {grp_eject_tag, grp_eject_data} !== previous_eject))
        fail("eject port dropped or changed a flit before it was taken");
      if (grp_eject_valid === 1'b1 && grp_eject_ready === 1'b1) begin
        eject_direction = int'(grp_eject_tag[5]);
        if (eject_expect[eject_direction].size() == 0) begin
          fail($sformatf("eject port sent tag %h that no flit copied", grp_eject_tag));
        end else begin
          flit = eject_expect[eject_direction].pop_front();
          if ({grp_eject_tag, grp_eject_data} !== {flit.tag, flit.data})
            fail($sformatf("eject port: got tag %h data %h, expected tag %h data %h",
                           grp_eject_tag, grp_eject_data, flit.tag, flit.data));
          flits_ejected[eject_direction]++;
        end
      end

      // return ring
      if (ret_out_valid === 1'b1) begin
        return_expect_t expected;
        if (return_expect.size() == 0) begin
          fail($sformatf("return output with slot %0d that was never sent", ret_out_slot));
        end else begin
          expected = return_expect.pop_front();
          hop = int'(cycle - expected.sent);
          if (return_hop_seen < 0)
            return_hop_seen = hop;
          if (hop != RETURN_HOP)
            fail($sformatf("return hop of %0d cycles for slot %0d", hop, expected.slot));
          if (ret_out_slot !== expected.slot || ret_out_data !== expected.sum)
            fail($sformatf("return output slot %0d data %h, expected slot %0d data %h",
                           ret_out_slot, ret_out_data, expected.slot, expected.sum));
          if (expected.slot < ACC_DEPTH)
            round_return_done[expected.slot] = 1'b1;
          returns_checked++;
        end
      end else if (ret_out_valid !== 1'b0) begin
        fail("return valid is unknown");
      end
      if (return_expect.size() != 0 && cycle > return_expect[0].sent + RETURN_LIMIT_CYCLES) begin
        fail($sformatf("return flit for slot %0d never left the stop", return_expect[0].slot));
        void'(return_expect.pop_front());
      end

      // status chain
      for (int slot = 0; slot < ACC_DEPTH; slot++) begin
        seen = sts_out_held[slot];
        if (!protocol_armed) begin
        end else if (previous_sts_in_held[slot] !== 1'b1) begin
          if (seen !== 1'b0)
            fail($sformatf("held bit %0d is set although the chain input was clear", slot));
        end else begin
          case (held_watch[slot])
            HELD_LOW: begin
              if (seen !== 1'b0) begin
                fail($sformatf("held bit %0d set with no last partial", slot));
                held_watch[slot] = HELD_UNKNOWN;
              end
            end
            HELD_HIGH: begin
              if (seen !== 1'b1) begin
                fail($sformatf("held bit %0d cleared before its return", slot));
                held_watch[slot] = HELD_UNKNOWN;
              end
            end
            HELD_RISING: begin
              if (seen === 1'b1)
                held_watch[slot] = HELD_HIGH;
              else if (cycle > held_deadline[slot]) begin
                fail($sformatf("held bit %0d not set after its last partial", slot));
                held_watch[slot] = HELD_UNKNOWN;
              end
            end
            HELD_FALLING: begin
              if (seen === 1'b0)
                held_watch[slot] = HELD_LOW;
              else if (cycle > held_deadline[slot]) begin
                fail($sformatf("held bit %0d not cleared by its return flit", slot));
                held_watch[slot] = HELD_UNKNOWN;
              end
            end
          endcase
        end
      end

      if (protocol_armed && previous_sts_in_err === 1'b1) begin
        if (sts_out_err !== 1'b1)
          fail("error input of the chain not passed on");
      end else if (protocol_armed && sts_out_err === 1'b1) begin
        errors_seen++;
        if (pulse_pending.size() == 0)
          fail("error pulse with no dropped partial");
        else
          void'(pulse_pending.pop_front());
      end else if (protocol_armed && sts_out_err !== 1'b0) begin
        fail("error output is unknown");
      end
      if (pulse_pending.size() != 0 && cycle > pulse_pending[0] + INJECT_SETTLE_CYCLES
          && !random_status) begin
        fail("a dropped partial raised no error pulse");
        void'(pulse_pending.pop_front());
      end

      // inputs taken this cycle
      for (int direction = 0; direction < 2; direction++) begin
        if (in_valid[direction] === 1'b1 && in_ready[direction] === 1'b1) begin
          flit = {in_tag[direction], in_mask[direction], in_data[direction]};
          if (flit.mask[0])
            eject_expect[direction].push_back(flit);
          if (flit.mask[11:1] != 0) begin
            timed.accepted = 64'(cycle);
            timed.flit = flit;
            timed.flit.mask = flit.mask >> 1;
            forward_expect[direction].push_back(timed);
          end
          flits_accepted[direction]++;
          last_accept_cycle[direction] = cycle;
        end
      end
      if (grp_inject_valid === 1'b1 && grp_inject_ready === 1'b1) begin
        request.tag = grp_inject_tag;
        request.data = grp_inject_data;
        model_inject(request);
        injects_accepted++;
        inject_last_accept = cycle;
      end
      protocol_armed = 1'b1;
    end

    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    for (int direction = 0; direction < 2; direction++)
      previous_out_flit[direction] = {out_tag[direction], out_mask[direction], out_data[direction]};
    previous_eject_valid = grp_eject_valid;
    previous_eject_ready = grp_eject_ready;
    previous_eject = {grp_eject_tag, grp_eject_data};
    previous_sts_in_held = sts_in_held;
    previous_sts_in_err = sts_in_err;

    // random round engine
    if (drivers_on && !reset_sampled_low)
      engine_step();

    // drivers
    asserting = 1'b0;
    releasing = 1'b0;
    if (reset_hold > 0) begin
      reset_hold--;
      asserting = rst_n === 1'b1;
      releasing = reset_hold == 0;
    end
    if (asserting) begin
      rst_n <= 1'b0;
      for (int direction = 0; direction < 2; direction++)
        in_valid[direction] <= 1'b0;
      grp_inject_valid <= 1'b0;
      ret_in_valid <= 1'b0;
      sts_in_held <= '1;
      sts_in_err <= 1'b0;
    end else if (rst_n === 1'b0 && !releasing) begin
      sts_in_held <= '1;
      sts_in_err <= 1'b0;
    end else begin
      if (releasing) begin
        rst_n <= 1'b1;
        first_cycle_offer = 1'b1;
      end
      drive_operands();
      drive_inject();
      drive_return();
      drive_status();
    end
    first_cycle_offer = 1'b0;
  end

  task automatic drive_operands();
    for (int direction = 0; direction < 2; direction++) begin
      bit taken = in_valid[direction] === 1'b1 && in_ready[direction] === 1'b1;
      if (in_valid[direction] === 1'b1 && !taken) begin
      end else if (drivers_on && send_queue[direction].size() != 0
                   && (first_cycle_offer || $urandom_range(99) >= in_gap_percent[direction])) begin
        flit_t flit = send_queue[direction].pop_front();
        in_valid[direction] <= 1'b1;
        in_data[direction] <= flit.data;
        in_mask[direction] <= flit.mask;
        in_tag[direction] <= flit.tag;
      end else begin
        in_valid[direction] <= 1'b0;
        in_data[direction] <= random_data();
        in_mask[direction] <= 12'($urandom);
        in_tag[direction] <= 8'($urandom);
      end
      out_ready[direction] <= $urandom_range(99) < out_ready_percent[direction];
    end
    grp_eject_ready <= $urandom_range(99) < eject_ready_percent;
  endtask

  task automatic drive_inject();
    bit taken = grp_inject_valid === 1'b1 && grp_inject_ready === 1'b1;
    if (grp_inject_valid === 1'b1 && !taken) begin
    end else if (drivers_on && inject_queue.size() != 0
                 && (first_cycle_offer || $urandom_range(99) >= inject_gap_percent)) begin
      inject_t request = inject_queue.pop_front();
      grp_inject_valid <= 1'b1;
      grp_inject_tag <= request.tag;
      grp_inject_data <= request.data;
    end else begin
      grp_inject_valid <= 1'b0;
      grp_inject_tag <= 8'($urandom);
      grp_inject_data <= random_data();
    end
  endtask

  task automatic drive_return();
    if (drivers_on && return_queue.size() != 0 && !first_cycle_offer) begin
      return_request_t request = return_queue.pop_front();
      return_expect_t expected;
      int slot = int'(request.slot);
      expected.sent = 64'(cycle + 1);
      expected.slot = request.slot;
      expected.sum = fp32_add_lanes(request.data, entry[slot]);
      if (request.has_file_sum && request.file_sum !== expected.sum)
        fail($sformatf("bench model and case file disagree on the return sum of slot %0d: %h against %h",
                       slot, expected.sum, request.file_sum));
      if (request.has_file_sum)
        expected.sum = request.file_sum;
      return_expect.push_back(expected);
      entry[slot] = {4{NEGATIVE_ZERO}};
      held[slot] = 1'b0;
      parity[slot] = !parity[slot];
      held_watch[slot] = HELD_FALLING;
      held_deadline[slot] = cycle + 1 + HELD_CLEAR_CYCLES;
      ret_in_valid <= 1'b1;
      ret_in_slot <= request.slot;
      ret_in_data <= request.data;
    end else begin
      ret_in_valid <= 1'b0;
      ret_in_slot <= 4'($urandom);
      ret_in_data <= random_data();
    end
  endtask

  task automatic drive_status();
    if (random_status) begin
      sts_in_held <= ACC_DEPTH'({$urandom, $urandom} | {$urandom, $urandom});
      sts_in_err <= $urandom_range(3) == 0;
    end else begin
      sts_in_held <= '1;
      sts_in_err <= 1'b0;
    end
  endtask

  // One step of the random rounds: partials, holds, returns and the four drop causes
  function automatic void engine_step();
    for (int slot = 0; slot < ACC_DEPTH; slot++) begin
      case (round_state[slot])
        ROUND_IDLE: begin
          if (engine_rounds && engine_slot_enabled[slot] && $urandom_range(99) < engine_start_percent) begin
            round_parts_left[slot] = $urandom_range(4, 1);
            round_held_error_sent[slot] = 1'b0;
            round_state[slot] = ROUND_ACCUMULATE;
          end
        end
        ROUND_ACCUMULATE: begin
          if ($urandom_range(99) < 30) begin
            round_parts_left[slot]--;
            push_inject(inject_tag(slot, parity[slot], round_parts_left[slot] == 0),
                        $urandom_range(4) == 0 ? cancelling_lanes(entry[slot]) : random_lanes());
            if (round_parts_left[slot] == 0)
              round_state[slot] = ROUND_WAIT_HELD;
          end
          if ($urandom_range(99) < engine_error_percent) begin
            if ($urandom_range(1))
              push_inject(inject_tag(slot, !parity[slot], $urandom_range(1)), random_lanes());
            else
              push_inject(inject_tag(slot, parity[slot], 1'b0) | (8'h20 << $urandom_range(1)),
                          random_lanes());
          end
        end
        ROUND_WAIT_HELD: begin
          if (held_watch[slot] == HELD_HIGH && round_inflight[slot] == 0) begin
            round_timer[slot] = cycle + $urandom_range(12);
            round_state[slot] = ROUND_HELD;
          end
        end
        ROUND_HELD: begin
          if (!round_held_error_sent[slot] && $urandom_range(99) < engine_error_percent) begin
            round_held_error_sent[slot] = 1'b1;
            push_inject(inject_tag(slot, parity[slot], $urandom_range(1)), random_lanes());
          end
          if (round_inflight[slot] == 0 && cycle > round_last_accept[slot] + INJECT_SETTLE_CYCLES
              && cycle > round_timer[slot]) begin
            round_return_done[slot] = 1'b0;
            case ($urandom_range(3))
              0: push_return(slot, {4{NEGATIVE_ZERO}});
              1: push_return(slot, cancelling_lanes(entry[slot]));
              default: push_return(slot, random_lanes());
            endcase
            round_state[slot] = ROUND_RETURN;
          end
        end
        ROUND_RETURN: begin
          if (round_return_done[slot]) begin
            if ($urandom_range(99) < engine_error_percent)
              push_inject(inject_tag(slot, !parity[slot], 1'b1), random_lanes());
            round_state[slot] = ROUND_IDLE;
          end
        end
        default: round_state[slot] = ROUND_IDLE;
      endcase
    end
    if (engine_rounds && $urandom_range(99) < engine_error_percent / 2)
      push_inject(inject_tag($urandom_range(15, ACC_DEPTH), $urandom_range(1), $urandom_range(1)),
                  random_lanes());
  endfunction

  // Waiting for traffic to settle
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit operands_idle();
    for (int direction = 0; direction < 2; direction++) begin
      if (send_queue[direction].size() != 0 || in_valid[direction] === 1'b1
          || forward_expect[direction].size() != 0 || eject_expect[direction].size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit injects_idle();
    return inject_queue.size() == 0 && grp_inject_valid !== 1'b1
           && cycle > inject_last_accept + INJECT_SETTLE_CYCLES;
  endfunction

  function automatic bit returns_idle();
    return return_queue.size() == 0 && return_expect.size() == 0;
  endfunction

  function automatic bit rounds_idle();
    for (int slot = 0; slot < ACC_DEPTH; slot++)
      if (round_state[slot] != ROUND_IDLE)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_until_idle(string what, longint limit);
    longint start = cycle;
    while (!(operands_idle() && injects_idle() && returns_idle() && rounds_idle())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not finish within %0d cycles: %0d/%0d cw/ccw forwards, %0d/%0d ejects, %0d injects, %0d returns outstanding",
                       what, limit, forward_expect[CW].size(), forward_expect[CCW].size(),
                       eject_expect[CW].size(), eject_expect[CCW].size(), inject_queue.size(),
                       return_queue.size() + return_expect.size()));
        return;
      end
    end
  endtask

  task automatic finish_rounds(string what);
    engine_rounds = 1'b0;
    wait_until_idle(what, 20000);
    wait_cycles(INJECT_SETTLE_CYCLES + 4);
    if (pulse_pending.size() != 0)
      fail($sformatf("%s: %0d dropped partials raised no error pulse", what, pulse_pending.size()));
  endtask

  function automatic void send_flit(int direction, logic [11:0] mask, logic [127:0] data);
    flit_t flit;
    flit.tag = random_operand_tag(direction);
    flit.mask = mask;
    flit.data = data;
    send_queue[direction].push_back(flit);
  endfunction

  function automatic void send_random_flits(int direction, int count, int mask_kind);
    for (int index = 0; index < count; index++)
      send_flit(direction, random_mask(mask_kind < 0 ? $urandom_range(2) : mask_kind), random_data());
  endfunction

  task automatic open_case(string name, output int handle);
    string path = {case_dir, "/", name};
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    if ($fgets(line, handle) == 0 || line.substr(0, 0) != "#")
      fail($sformatf("%s does not start with a comment line", path));
  endtask

  // Runs

  // forwarding, copy and eject in both directions, hop figures, back-pressure
  task automatic run_forward();
    int accepted_before;
    longint first_accept;

    // one flit at a time on an idle stop
    exact_hop = 1'b1;
    for (int direction = 0; direction < 2; direction++) begin
      for (int kind = 0; kind < 3; kind++) begin
        send_random_flits(direction, 1, kind);
        wait_until_idle("a single flit", 50);
      end
    end
    push_return(3, random_lanes());
    wait_until_idle("a single return flit", 50);
    $display("FIGURE operand_hop_cycles %0d", operand_hop_max);
    $display("FIGURE return_hop_cycles %0d", return_hop_seen);

    // back-to-back forwarding, one flit a cycle in each direction
    accepted_before = int'(flits_accepted[CW]);
    send_random_flits(CW, 64, 1);
    send_random_flits(CCW, 64, 1);
    wait (flits_accepted[CW] != accepted_before);
    first_accept = cycle;
    wait_until_idle("back-to-back forwarding", 400);
    if (last_accept_cycle[CW] - first_accept > 64 || last_accept_cycle[CCW] - first_accept > 64)
      fail($sformatf("64 forwarded flits took %0d and %0d cycles to enter",
                     last_accept_cycle[CW] - first_accept + 1, last_accept_cycle[CCW] - first_accept + 1));

    // one direction alone copying and forwarding every flit, also at one a cycle
    for (int direction = 0; direction < 2; direction++) begin
      for (int kind = 0; kind < 3; kind += 2) begin
        accepted_before = int'(flits_accepted[direction]);
        send_random_flits(direction, 64, kind);
        wait (flits_accepted[direction] != accepted_before);
        first_accept = cycle;
        wait_until_idle("back-to-back copies", 400);
        if (last_accept_cycle[direction] - first_accept > 64)
          fail($sformatf("64 %s flits with mask bit 0 %s took %0d cycles to enter",
                         direction == CW ? "cw" : "ccw", kind == 0 ? "alone" : "and others",
                         last_accept_cycle[direction] - first_accept + 1));
      end
    end
    exact_hop = 1'b0;

    // every mask kind under back-pressure from each ready
    for (int phase = 0; phase < 5; phase++) begin
      out_ready_percent = '{100, 100};
      eject_ready_percent = 100;
      in_gap_percent = '{$urandom_range(40), $urandom_range(40)};
      case (phase)
        0: out_ready_percent = '{30, 60};
        1: eject_ready_percent = 25;
        2: begin
          out_ready_percent = '{50, 50};
          eject_ready_percent = 50;
        end
        3: out_ready_percent = '{0, 0};
        default: eject_ready_percent = 0;
      endcase
      send_random_flits(CW, 150, -1);
      send_random_flits(CCW, 150, -1);
      if (phase >= 3) begin
        wait_cycles(60);
        out_ready_percent = '{100, 100};
        eject_ready_percent = 100;
      end
      wait_until_idle($sformatf("back-pressure phase %0d", phase), 4000);
    end
  endtask

  // both directions copy to the group in the same cycles while the eject port stalls
  task automatic run_both_dirs();
    longint ejected_before [2];
    int share [2];

    // saturated, eject always ready: each direction at half rate
    eject_ready_percent = 100;
    for (int index = 0; index < 300; index++) begin
      send_flit(CW, $urandom_range(1) ? 12'h001 : random_mask(2), random_data());
      send_flit(CCW, $urandom_range(1) ? 12'h001 : random_mask(2), random_data());
    end
    wait_cycles(40);
    ejected_before = flits_ejected;
    wait_cycles(200);
    for (int direction = 0; direction < 2; direction++)
      share[direction] = int'(flits_ejected[direction] - ejected_before[direction]);
    if (share[CW] < 95 || share[CCW] < 95 || share[CW] + share[CCW] < 198)
      fail($sformatf("saturated eject gave %0d cw and %0d ccw flits in 200 cycles", share[CW], share[CCW]));
    wait_until_idle("saturated eject", 2000);

    // stalling eject port, bursts of stalls
    for (int phase = 0; phase < 4; phase++) begin
      eject_ready_percent = phase == 0 ? 50 : (phase == 1 ? 10 : 70);
      out_ready_percent = phase == 3 ? '{40, 40} : '{100, 100};
      for (int index = 0; index < 200; index++) begin
        send_flit(CW, $urandom_range(2) == 0 ? 12'h001 : random_mask(2), random_data());
        send_flit(CCW, $urandom_range(2) == 0 ? 12'h001 : random_mask(2), random_data());
      end
      wait_until_idle($sformatf("stalling eject phase %0d", phase), 8000);
    end
  endtask

  // tile_acc.txt: accumulate hazards, drops and returns against the model's results
  task automatic run_accumulate();
    int handle;
    string line;
    int slot;
    int count;
    int commands = 0;
    logic [7:0] tag;
    logic [31:0] word [8];
    return_request_t request;

    open_case("tile_acc.txt", handle);
    if (handle == 0)
      return;
    in_gap_percent = '{20, 20};
    out_ready_percent = '{70, 70};
    eject_ready_percent = 70;
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2)
        continue;
      commands++;
      case (line.substr(0, 0))
        "I": begin
          if ($sscanf(line, "I %d %h %h %h %h %h", slot, tag, word[0], word[1], word[2], word[3]) != 6)
            fail($sformatf("unreadable line: %s", line));
          if (int'(tag[3:0]) != slot)
            fail($sformatf("slot and tag disagree: %s", line));
          push_inject(tag, {word[3], word[2], word[1], word[0]});
          if ($urandom_range(3) == 0)
            send_random_flits($urandom_range(1), 1, -1);
        end
        "E": begin
          if ($sscanf(line, "E %d", count) != 1)
            fail($sformatf("unreadable line: %s", line));
          wait_until_idle("injects before an error count", 2000);
          if (errors_expected != count)
            fail($sformatf("bench model counts %0d drops, the case file %0d", errors_expected, count));
          if (errors_seen != count)
            fail($sformatf("stop raised %0d error pulses, expected %0d", errors_seen, count));
        end
        "R": begin
          if ($sscanf(line, "R %d %h %h %h %h %h %h %h %h", slot, word[0], word[1], word[2], word[3],
                      word[4], word[5], word[6], word[7]) != 9)
            fail($sformatf("unreadable line: %s", line));
          wait_until_idle("injects before a return", 2000);
          request.slot = 4'(slot);
          request.data = {word[3], word[2], word[1], word[0]};
          request.file_sum = {word[7], word[6], word[5], word[4]};
          request.has_file_sum = 1'b1;
          return_queue.push_back(request);
          wait_until_idle("a return flit", 100);
        end
        default: fail($sformatf("unreadable line: %s", line));
      endcase
    end
    $fclose(handle);
    if (commands < 10)
      fail($sformatf("tile_acc.txt holds only %0d commands", commands));
    wait_until_idle("the last commands", 2000);
    $display("tile_acc.txt: %0d commands, %0d returns checked, %0d drops", commands, returns_checked,
             errors_seen);
  endtask

  // fp_add.txt through both adders: a as the only partial and b on the return flit, or a and
  // b as two partials and -0.0 on the return flit
  task automatic run_fp_add();
    int handle;
    string line;
    logic [31:0] a [4 * ACC_DEPTH];
    logic [31:0] b [4 * ACC_DEPTH];
    logic [31:0] sum [4 * ACC_DEPTH];
    int count;
    int vectors = 0;
    bit more = 1'b1;
    bit through_inject = 1'b0;
    return_request_t request;

    open_case("fp_add.txt", handle);
    if (handle == 0)
      return;
    while (more) begin
      count = 0;
      while (count < 4 * ACC_DEPTH) begin
        if ($fgets(line, handle) == 0) begin
          more = 1'b0;
          break;
        end
        if (line.len() < 2)
          continue;
        if ($sscanf(line, "%h %h %h", a[count], b[count], sum[count]) != 3)
          fail($sformatf("unreadable line: %s", line));
        if (fp32_add(a[count], b[count]) !== sum[count])
          fail($sformatf("bench model and case file disagree: %s", line));
        count++;
      end
      if (count == 0)
        break;
      while (count % 4 != 0) begin
        a[count] = NEGATIVE_ZERO;
        b[count] = NEGATIVE_ZERO;
        sum[count] = NEGATIVE_ZERO;
        count++;
      end
      for (int slot = 0; slot < count / 4; slot++) begin
        push_inject(inject_tag(slot, parity[slot], !through_inject),
                    {a[4*slot+3], a[4*slot+2], a[4*slot+1], a[4*slot]});
        if (through_inject)
          push_inject(inject_tag(slot, parity[slot], 1'b1),
                      {b[4*slot+3], b[4*slot+2], b[4*slot+1], b[4*slot]});
      end
      wait_until_idle("adder operands", 500);
      for (int slot = 0; slot < count / 4; slot++) begin
        request.slot = 4'(slot);
        request.data = through_inject ? {4{NEGATIVE_ZERO}} : {b[4*slot+3], b[4*slot+2], b[4*slot+1], b[4*slot]};
        request.file_sum = {sum[4*slot+3], sum[4*slot+2], sum[4*slot+1], sum[4*slot]};
        request.has_file_sum = 1'b1;
        return_queue.push_back(request);
      end
      wait_until_idle("adder returns", 500);
      vectors += count;
      if (!more && !through_inject) begin
        more = 1'b1;
        through_inject = 1'b1;
        void'($rewind(handle));
        void'($fgets(line, handle));
      end
    end
    $fclose(handle);
    if (vectors < 200)
      fail($sformatf("fp_add.txt holds only %0d vectors", vectors / 2));
    $display("fp_add.txt: %0d vectors through each adder of the stop", vectors / 2);
  endtask

  // held AND, error OR, one cycle a stop, under random chain inputs
  task automatic run_status();
    random_status = 1'b1;
    engine_start_percent = 15;
    engine_rounds = 1'b1;
    send_random_flits(CW, 100, -1);
    send_random_flits(CCW, 100, -1);
    wait_cycles(2500);
    finish_rounds("rounds under random chain inputs");
    random_status = 1'b0;
  endtask

  // every drop cause, one at a time and then at random
  task automatic run_errors();
    logic [127:0] late;
    longint errors_before;

    // slots at and above ACC_DEPTH, tag bits 5 and 6, wrong parity
    for (int slot = ACC_DEPTH; slot < 16; slot++)
      push_inject(inject_tag(slot, 1'b0, slot[0]), random_lanes());
    push_inject(inject_tag(1, 1'b0, 1'b0) | 8'h20, random_lanes());
    push_inject(inject_tag(1, 1'b0, 1'b1) | 8'h40, random_lanes());
    push_inject(inject_tag(1, 1'b0, 1'b1) | 8'h60, random_lanes());
    push_inject(inject_tag(1, 1'b1, 1'b0), random_lanes());
    push_inject(inject_tag(1, 1'b1, 1'b1), random_lanes());
    wait_until_idle("drops on an idle slot", 500);
    if (errors_seen != 16 - ACC_DEPTH + 5)
      fail($sformatf("%0d error pulses for %0d dropped partials", errors_seen, 16 - ACC_DEPTH + 5));
    if (held_watch[1] != HELD_LOW)
      fail("a dropped last partial set the held bit");
    push_return(1, random_lanes());
    wait_until_idle("a return over dropped partials", 100);

    // a partial to a held slot, back to back with its last partial
    errors_before = errors_seen;
    push_inject(inject_tag(2, parity[2], 1'b0), random_lanes());
    push_inject(inject_tag(2, parity[2], 1'b1), random_lanes());
    push_inject(inject_tag(2, parity[2], 1'b0), random_lanes());
    push_inject(inject_tag(2, parity[2], 1'b1), random_lanes());
    wait_until_idle("partials to a held slot", 500);
    if (errors_seen - errors_before != 2)
      fail($sformatf("%0d error pulses for 2 partials to a held slot", errors_seen - errors_before));
    push_return(2, random_lanes());
    wait_until_idle("a return after a held slot", 100);

    // a late duplicate partial after the return
    errors_before = errors_seen;
    late = random_lanes();
    push_inject(inject_tag(4, parity[4], 1'b0), random_lanes());
    push_inject(inject_tag(4, parity[4], 1'b1), late);
    wait_until_idle("a round before a late duplicate", 500);
    push_return(4, random_lanes());
    wait_until_idle("the return before a late duplicate", 100);
    push_inject(inject_tag(4, !parity[4], 1'b1), late);
    push_inject(inject_tag(4, parity[4], 1'b1), random_lanes());
    wait_until_idle("a late duplicate", 500);
    if (errors_seen - errors_before != 1)
      fail($sformatf("%0d error pulses for one late duplicate", errors_seen - errors_before));
    push_return(4, random_lanes());
    wait_until_idle("the return after a late duplicate", 100);

    // all causes at random
    engine_error_percent = 12;
    engine_start_percent = 20;
    engine_rounds = 1'b1;
    inject_gap_percent = 20;
    wait_cycles(2500);
    finish_rounds("random drops");
    $display("errors run: %0d drops, %0d error pulses", errors_expected, errors_seen);
  endtask

  // random stalls at every ready input and gaps at every valid input
  task automatic run_stalls();
    engine_error_percent = 3;
    engine_start_percent = 12;
    engine_rounds = 1'b1;
    inject_gap_percent = 40;
    in_gap_percent = '{30, 50};
    out_ready_percent = '{60, 45};
    eject_ready_percent = 40;
    for (int block = 0; block < 8; block++) begin
      send_random_flits(CW, 60, -1);
      send_random_flits(CCW, 60, -1);
      out_ready_percent = '{$urandom_range(100, 10), $urandom_range(100, 10)};
      eject_ready_percent = $urandom_range(100, 10);
      wait_cycles(400);
    end
    finish_rounds("random stalls");
  endtask

  // reset in mid-traffic, with an inject and a flit offered in the first cycle after it ends
  task automatic run_reset();
    flit_t flit;
    inject_t request;
    engine_error_percent = 3;
    engine_start_percent = 20;
    in_gap_percent = '{20, 20};
    out_ready_percent = '{70, 70};
    eject_ready_percent = 60;
    for (int attempt = 0; attempt < 4; attempt++) begin
      engine_slot_enabled[5] = 1'b1;
      engine_rounds = 1'b1;
      send_random_flits(CW, 80, -1);
      send_random_flits(CCW, 80, -1);
      wait_cycles($urandom_range(300, 60));

      // flits, partials and returns in flight are lost
      engine_rounds = 1'b0;
      engine_slot_enabled[5] = 1'b0;
      reset_hold = 8 + $urandom_range(8);
      wait (reset_sampled_low && cycle > reset_low_since);
      for (int direction = 0; direction < 2; direction++) begin
        flit.tag = random_operand_tag(direction);
        flit.mask = random_mask(2);
        flit.data = random_data();
        send_queue[direction].push_front(flit);
      end
      request.tag = inject_tag(5, 1'b0, 1'b1);
      request.data = random_lanes();
      inject_queue.push_front(request);
      round_inflight[5]++;
      wait (reset_hold == 0);
      @(posedge clk);
      if (in_valid[CW] !== 1'b1 || in_valid[CCW] !== 1'b1 || grp_inject_valid !== 1'b1)
        fail("the bench did not offer traffic in the first cycle after reset");
      wait_cycles(INJECT_SETTLE_CYCLES + READY_AFTER_RESET_CYCLES);
      if (held_watch[5] != HELD_HIGH)
        fail("the partial offered in the first cycle after reset did not set its held bit");
      push_return(5, random_lanes());
      wait_until_idle($sformatf("traffic offered after reset %0d", attempt), 4000);
    end
    engine_slot_enabled[5] = 1'b1;
    engine_rounds = 1'b1;
    wait_cycles(300);
  endtask

  // Sequence
  initial begin
    bit known;
    known = 1'b1;
    in_valid = '{1'b0, 1'b0};
    in_data = '{'0, '0};
    in_mask = '{'0, '0};
    in_tag = '{'0, '0};
    out_ready = '{1'b0, 1'b0};
    ret_in_valid = 1'b0;
    ret_in_slot = '0;
    ret_in_data = '0;
    sts_in_held = '1;
    sts_in_err = 1'b0;
    grp_eject_ready = 1'b0;
    grp_inject_valid = 1'b0;
    grp_inject_data = '0;
    grp_inject_tag = '0;
    scan_en = 1'b0;
    scan_in = '0;
    previous_out_valid = '{1'b0, 1'b0};
    previous_out_ready = '{1'b0, 1'b0};
    previous_out_flit = '{'0, '0};
    previous_eject_valid = 1'b0;
    previous_eject_ready = 1'b0;
    previous_eject = '0;
    previous_sts_in_held = '0;
    previous_sts_in_err = 1'b0;
    model_clear();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    $display("run %s, seed %0d, clock period %0.3f ns, ACC_DEPTH %0d", test_name, seed, period_ns, ACC_DEPTH);
    if (ACC_DEPTH < 8 || ACC_DEPTH > 14)
      fail($sformatf("ACC_DEPTH %0d is outside 8 to 14", ACC_DEPTH));

    // power-up reset
    reset_hold = 12;
    wait (reset_hold == 0);
    drivers_on = 1'b1;
    wait_cycles(READY_AFTER_RESET_CYCLES + 1);

    case (test_name)
      "forward": run_forward();
      "both_dirs": run_both_dirs();
      "accumulate": run_accumulate();
      "fp_add": run_fp_add();
      "status": run_status();
      "errors": run_errors();
      "stalls": run_stalls();
      "reset": run_reset();
      default: begin
        known = 1'b0;
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase

    // nothing left behind
    if (known) begin
      finish_rounds("the run's last traffic");
      wait_cycles(20);
    end
    $display("cw %0d in, %0d forwarded, %0d ejected; ccw %0d in, %0d forwarded, %0d ejected",
             flits_accepted[CW], flits_forwarded[CW], flits_ejected[CW],
             flits_accepted[CCW], flits_forwarded[CCW], flits_ejected[CCW]);
    $display("%0d partials, %0d returns, %0d drops; operand hop %0d to %0d cycles", injects_accepted,
             returns_checked, errors_seen, operand_hop_min, operand_hop_max);
    if (error_count == 0 && known) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $fatal(1, "run failed");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: watchdog at %0d cycles in run %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
  end

endmodule
