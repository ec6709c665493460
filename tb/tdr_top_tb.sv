`timescale 1ns / 1ps

// Self-checking testbench of the whole ring
module tdr_top_tb;
  import tdr_group_pkg::*;
  import tdr_ring_plan_pkg::*;

  localparam int DESC_DEPTH = 16;
  localparam int SCAN_TOP = 52;
  localparam real REG_PERIOD_NS = 4.015;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] SLOT_OPEN = 8'h08;
  localparam logic [7:0] SLOT_RESERVED = 8'h0C;
  localparam logic [7:0] ERROR = 8'h10;
  localparam logic [7:0] OP_COUNT = 8'h14;
  localparam logic [7:0] DRAIN_COUNT = 8'h18;
  localparam logic [7:0] PARAMS = 8'h1C;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(DESC_DEPTH), 8'(ACC_DEPTH), 8'(STOPS)};

  // error bits
  localparam int DESC_COUNT = 0;
  localparam int DESC_SLOT = 1;
  localparam int DESC_MASK = 2;
  localparam int DESC_CLOSED = 3;
  localparam int TILE = 6;

  // The specification bounds the exit from reset at 6 cycles; the bench allows as much for the entry.
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_RESET_ENTRY_CYCLES = 8;
  localparam int CORE_RESET_EXIT_CYCLES = 6;
  localparam int CFG_CORE_RESET_CYCLES = 6;
  localparam int CFG_TIMEOUT_CYCLES = 40;
  localparam int STALL_LIMIT_CYCLES = 4000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  logic gb_op_valid;
  logic gb_op_ready;
  logic [255:0] gb_op_data;
  logic gb_desc_valid;
  logic gb_desc_ready;
  logic [63:0] gb_desc_data;
  logic gb_drain_valid;
  logic gb_drain_ready;
  logic [127:0] gb_drain_data;
  logic [7:0] gb_drain_tag;

  logic [STOPS-1:0] grp_eject_valid;
  logic [STOPS-1:0] grp_eject_ready;
  logic [128*STOPS-1:0] grp_eject_data;
  logic [8*STOPS-1:0] grp_eject_tag;
  logic [STOPS-1:0] grp_inject_valid;
  logic [STOPS-1:0] grp_inject_ready;
  logic [128*STOPS-1:0] grp_inject_data;
  logic [8*STOPS-1:0] grp_inject_tag;

  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic scan_en;
  logic [SCAN_TOP-1:0] scan_in;
  logic [SCAN_TOP-1:0] scan_out;

  tdr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .gb_op_valid     (gb_op_valid),
    .gb_op_ready     (gb_op_ready),
    .gb_op_data      (gb_op_data),
    .gb_desc_valid   (gb_desc_valid),
    .gb_desc_ready   (gb_desc_ready),
    .gb_desc_data    (gb_desc_data),
    .gb_drain_valid  (gb_drain_valid),
    .gb_drain_ready  (gb_drain_ready),
    .gb_drain_data   (gb_drain_data),
    .gb_drain_tag    (gb_drain_tag),
    .grp_eject_valid (grp_eject_valid),
    .grp_eject_ready (grp_eject_ready),
    .grp_eject_data  (grp_eject_data),
    .grp_eject_tag   (grp_eject_tag),
    .grp_inject_valid(grp_inject_valid),
    .grp_inject_ready(grp_inject_ready),
    .grp_inject_data (grp_inject_data),
    .grp_inject_tag  (grp_inject_tag),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int round_limit = 0;
  real period_ns = 1.0;
  real reg_period_ns = REG_PERIOD_NS;
  longint max_cycles = 400000;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.37 + 0.1 * (phase_seed % 7));
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Bench state
  longint cycle = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $fatal(1, "too many errors");
    end
  endfunction

  tdr_ring_plan plan;
  logic run_expected = 1'b1;
  longint halves_at_clear = 0;
  longint drains_at_clear = 0;

  // Knobs set by each run
  int descriptor_gap_percent = 0;
  int operand_gap_percent = 0;
  int drain_ready_percent = 100;
  bit traffic_on = 1'b0;

  // Global-buffer and group activity
  longint descriptor_transfers = 0;
  longint operand_transfers = 0;
  longint operand_port_halves = 0;
  longint operand_transfer_cycle [$];
  int operand_transfer_halves [$];
  longint drain_cycle [$];
  int drain_slot [$];
  longint last_progress = 0;
  longint ejects_seen = 0;
  longint injects_seen = 0;
  typedef struct packed {
    logic [63:0] at;
    logic [7:0] stop;
    logic [31:0] round;
  } release_t;

  release_t release_queue [$];
  longint accept_marker = 0;
  longint first_accept [STOPS];

  // Core reset sequencing
  int core_reset_hold = 0;
  bit core_low = 1'b0;
  longint core_low_since = 0;
  longint core_release_cycle = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime reg_fall_time = 0.0;
  longint first_descriptor_after_release = 0;
  bit release_offer = 1'b0;

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Forget everything in flight, as a core reset does
  function automatic void clear_plan();
    plan.clear();
    release_queue.delete();
    halves_at_clear = 0;
    drains_at_clear = 0;
    run_expected = 1'b1;
  endfunction

  function automatic bit traffic_done();
    return plan.settled() && gb_desc_valid !== 1'b1 && gb_op_valid !== 1'b1;
  endfunction

  task automatic load_case(string name);
    plan.load({case_dir, "/", name});
    $display("%s: %0d rounds", name, plan.case_sum.size());
  endtask

  function automatic int case_rounds();
    if (round_limit > 0 && round_limit < plan.case_sum.size())
      return round_limit;
    return plan.case_sum.size();
  endfunction

  // Protocol memory
  logic previous_drain_valid = 1'b0;
  logic previous_drain_ready = 1'b0;
  logic [135:0] previous_drain = '0;
  logic [STOPS-1:0] previous_eject_valid = '0;
  logic [STOPS-1:0] previous_eject_ready = '0;
  logic [136*STOPS-1:0] previous_eject = '0;
  bit core_armed = 1'b0;
  bit drain_unused = 1'b0;

  // Core-clock checks and drivers
  always @(posedge clk) begin
    bit quiet;
    bit asserting;
    bit releasing;

    cycle++;

    if (rst_n === 1'b0) begin
      if (!core_low) begin
        core_low = 1'b1;
        core_low_since = cycle;
        clear_plan();
      end
      core_armed = 1'b0;
    end else if (core_low) begin
      core_low = 1'b0;
      core_release_cycle = cycle;
      first_descriptor_after_release = 0;
      drain_unused = 1'b1;
    end

    // nothing is taken or offered while the core is in reset
    quiet = core_low && cycle - core_low_since >= CORE_RESET_ENTRY_CYCLES;
    if (quiet || (!core_low && cycle == core_release_cycle)) begin
      if (gb_op_ready !== 1'b0 || gb_desc_ready !== 1'b0 || grp_inject_ready !== '0)
        fail("a ready is high while the core is in reset");
      if (gb_drain_valid !== 1'b0 || grp_eject_valid !== '0)
        fail("a valid is high while the core is in reset");
    end

    if (!core_low) begin
      // global buffer
      if (gb_desc_valid === 1'b1 && gb_desc_ready === 1'b1) begin
        if (first_descriptor_after_release == 0)
          first_descriptor_after_release = cycle;
        descriptor_transfers++;
        last_progress = cycle;
      end
      if (gb_op_valid === 1'b1 && gb_op_ready === 1'b1) begin
        operand_transfers++;
        operand_transfer_cycle.push_back(cycle);
        operand_transfer_halves.push_back(int'(operand_port_halves));
        last_progress = cycle;
      end
      if (core_armed && previous_drain_valid && !previous_drain_ready
          && (gb_drain_valid !== 1'b1 || {gb_drain_tag, gb_drain_data} !== previous_drain))
        fail("drain port dropped or changed a flit before it was taken");
      if (gb_drain_valid === 1'b1 && gb_drain_ready === 1'b1) begin
        drain_cycle.push_back(cycle);
        drain_slot.push_back(int'(gb_drain_tag[3:0]));
        plan.check_drain(gb_drain_data, gb_drain_tag);
        last_progress = cycle;
      end else if (gb_drain_valid !== 1'b0 && gb_drain_valid !== 1'b1 && core_armed) begin
        fail("drain valid is unknown");
      end

      // The core reset empties the drain buffer, so no sum from before it may show on the
      // port, valid or not. The bench takes the data to read 0 until the first flit is offered.
      if (gb_drain_valid === 1'b1)
        drain_unused = 1'b0;
      else if (drain_unused && gb_drain_data !== '0) begin
        fail($sformatf("gb_drain_data reads %h after a core reset, before any flit was offered", gb_drain_data));
        drain_unused = 1'b0;
      end

      // groups
      for (int stop = 0; stop < STOPS; stop++) begin
        if (core_armed && previous_eject_valid[stop] && !previous_eject_ready[stop]
            && (grp_eject_valid[stop] !== 1'b1
                || {grp_eject_tag[8*stop +: 8], grp_eject_data[128*stop +: 128]} !== previous_eject[136*stop +: 136]))
          fail($sformatf("stop %0d eject port dropped or changed a flit before it was taken", stop));
        if (grp_eject_valid[stop] === 1'b1 && grp_eject_ready[stop] === 1'b1) begin
          plan.check_eject(stop, grp_eject_tag[8*stop +: 8], grp_eject_data[128*stop +: 128]);
          ejects_seen++;
          last_progress = cycle;
        end else if (grp_eject_valid[stop] !== 1'b0 && grp_eject_valid[stop] !== 1'b1 && core_armed) begin
          fail($sformatf("stop %0d eject valid is unknown", stop));
        end
        if (grp_inject_valid[stop] === 1'b1 && grp_inject_ready[stop] === 1'b1) begin
          plan.groups[stop].injected();
          if (accept_marker > 0 && cycle >= accept_marker && first_accept[stop] == 0)
            first_accept[stop] = cycle;
          injects_seen++;
          last_progress = cycle;
        end
        plan.groups[stop].consume();
      end
      core_armed = 1'b1;
    end
    while (plan.problems.size() != 0)
      fail(plan.problems.pop_front());

    previous_drain_valid = gb_drain_valid;
    previous_drain_ready = gb_drain_ready;
    previous_drain = {gb_drain_tag, gb_drain_data};
    previous_eject_valid = grp_eject_valid;
    previous_eject_ready = grp_eject_ready;
    for (int stop = 0; stop < STOPS; stop++)
      previous_eject[136*stop +: 136] = {grp_eject_tag[8*stop +: 8], grp_eject_data[128*stop +: 128]};

    // drivers
    asserting = 1'b0;
    releasing = 1'b0;
    if (core_reset_hold > 0) begin
      core_reset_hold--;
      asserting = rst_n === 1'b1;
      releasing = core_reset_hold == 0;
    end
    if (asserting) begin
      rst_n <= 1'b0;
      core_fall_time = $realtime;
      gb_desc_valid <= 1'b0;
      gb_op_valid <= 1'b0;
      grp_inject_valid <= '0;
    end else if (rst_n === 1'b0 && !releasing) begin
      gb_desc_valid <= 1'b0;
      gb_op_valid <= 1'b0;
      grp_inject_valid <= '0;
      grp_eject_ready <= '0;
    end else begin
      if (releasing) begin
        rst_n <= 1'b1;
        core_rise_time = $realtime;
      end
      release_offer = releasing;
      drive_global_buffer();
      drive_groups();
    end
  end

  task automatic drive_global_buffer();
    bit taken;

    taken = gb_desc_valid === 1'b1 && gb_desc_ready === 1'b1;
    if (gb_desc_valid === 1'b1 && !taken) begin
    end else if (traffic_on && plan.descriptor_queue.size() != 0
                 && (release_offer || $urandom_range(99) >= descriptor_gap_percent)) begin
      gb_desc_valid <= 1'b1;
      gb_desc_data <= plan.descriptor_queue.pop_front();
    end else begin
      gb_desc_valid <= 1'b0;
      gb_desc_data <= {$urandom, $urandom};
    end

    taken = gb_op_valid === 1'b1 && gb_op_ready === 1'b1;
    if (gb_op_valid === 1'b1 && !taken) begin
    end else if (traffic_on && plan.operand_queue.size() != 0
                 && (release_offer || $urandom_range(99) >= operand_gap_percent)) begin
      gb_op_valid <= 1'b1;
      gb_op_data <= plan.operand_queue.pop_front();
      operand_port_halves = plan.operand_halves.pop_front();
    end else begin
      gb_op_valid <= 1'b0;
      gb_op_data <= {random_data(), random_data()};
    end

    gb_drain_ready <= $urandom_range(99) < drain_ready_percent;
  endtask

  task automatic drive_groups();
    bit taken;
    for (int index = release_queue.size() - 1; index >= 0; index--) begin
      if (release_queue[index].at <= 64'(cycle)) begin
        plan.groups[int'(release_queue[index].stop)].release_round(int'(release_queue[index].round));
        release_queue.delete(index);
      end
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      grp_eject_ready[stop] <= plan.groups[stop].eject_ready();
      taken = grp_inject_valid[stop] === 1'b1 && grp_inject_ready[stop] === 1'b1;
      if (grp_inject_valid[stop] === 1'b1 && !taken) begin
      end else if (plan.groups[stop].offer()) begin
        grp_inject_valid[stop] <= 1'b1;
        grp_inject_tag[8*stop +: 8] <= plan.groups[stop].offered_tag;
        grp_inject_data[128*stop +: 128] <= plan.groups[stop].offered_data;
      end else begin
        grp_inject_valid[stop] <= 1'b0;
        grp_inject_tag[8*stop +: 8] <= 8'($urandom);
        grp_inject_data[128*stop +: 128] <= random_data();
      end
    end
  endtask

  // Register-port requester and checks. Every cfg_* input and reg_rst_n is driven here, on
  // reg_clk, from a queue of requests that the runs fill.
  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] gap;
    logic [1:0] start;
    logic keep;
    logic [9:0] timeout;
  } cfg_request_t;

  localparam logic [1:0] START_AT_ONCE = 2'd0;
  localparam logic [1:0] START_CORE_UP = 2'd1;
  localparam logic [1:0] START_REG_UP = 2'd2;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT_ACK,
    CFG_WAIT_LOW
  } cfg_state_t;

  cfg_request_t cfg_requests [$];
  logic [31:0] cfg_results [$];
  realtime cfg_ack_times [$];
  longint cfg_issued = 0;
  longint cfg_done = 0;
  cfg_state_t cfg_state = CFG_IDLE;
  cfg_request_t cfg_current;
  logic [31:0] cfg_value = '0;
  int cfg_waited = 0;
  int cfg_gap = 0;
  int reg_reset_hold = 0;
  logic previous_ack = 1'b0;
  bit reg_armed = 1'b0;

  always @(posedge reg_clk) begin
    bit releasing;
    cfg_request_t next;

    // checks
    if (reg_rst_n === 1'b1 && rst_n === 1'b1 && cfg_ack !== 1'b0 && cfg_ack !== 1'b1 && reg_armed)
      fail("cfg_ack is unknown");
    if (reg_rst_n === 1'b0 && $realtime - reg_fall_time >= 3.0 * reg_period_ns && cfg_ack !== 1'b0)
      fail("cfg_ack is high during a register-port reset");
    if (cfg_ack !== 1'b0 && $realtime - core_fall_time > CFG_CORE_RESET_CYCLES * reg_period_ns
        && (rst_n === 1'b0 || $realtime <= core_rise_time + CORE_RESET_EXIT_CYCLES * period_ns))
      fail("cfg_ack is high while the core is in reset");
    if (reg_armed && previous_ack === 1'b0 && cfg_ack === 1'b1 && cfg_req !== 1'b1)
      fail("cfg_ack rose with no request");
    if (reg_armed && previous_ack === 1'b1 && cfg_ack === 1'b0 && cfg_req === 1'b1
        && rst_n === 1'b1 && reg_rst_n === 1'b1)
      fail("cfg_ack fell while the request was still raised");
    if (reg_rst_n === 1'b1 && $realtime - reg_fall_time >= 8.0 * reg_period_ns)
      reg_armed = 1'b1;
    if (reg_rst_n === 1'b0)
      reg_armed = 1'b0;
    previous_ack = cfg_ack;

    // register-port reset; an access it cuts short is abandoned
    releasing = 1'b0;
    if (reg_reset_hold > 0) begin
      reg_reset_hold--;
      if (reg_rst_n === 1'b1) begin
        reg_rst_n <= 1'b0;
        reg_fall_time = $realtime;
        if (cfg_state != CFG_IDLE) begin
          cfg_req <= 1'b0;
          cfg_results.push_back('x);
          cfg_done++;
          cfg_state = CFG_IDLE;
        end
      end
      if (reg_reset_hold == 0) begin
        reg_rst_n <= 1'b1;
        releasing = 1'b1;
      end
    end

    // four-phase handshake
    case (cfg_state)
      CFG_WAIT_ACK: begin
        cfg_waited++;
        if (cfg_ack === 1'b1) begin
          cfg_value = cfg_rdata;
          cfg_ack_times.push_back($realtime);
          if (!cfg_current.keep) begin
            cfg_req <= 1'b0;
            cfg_write <= 1'($urandom);
            cfg_addr <= 8'($urandom);
            cfg_wdata <= $urandom;
          end
          cfg_waited = 0;
          cfg_state = CFG_WAIT_LOW;
        end else if (cfg_waited > int'(cfg_current.timeout)) begin
          fail($sformatf("no acknowledge for the %s of %h", cfg_current.write ? "write" : "read",
                         cfg_current.address));
          cfg_req <= 1'b0;
          cfg_value = 'x;
          cfg_waited = 0;
          cfg_state = CFG_WAIT_LOW;
        end
      end
      CFG_WAIT_LOW: begin
        cfg_waited++;
        if (cfg_ack === 1'b0 || cfg_waited > int'(cfg_current.timeout)) begin
          if (cfg_ack !== 1'b0)
            fail($sformatf("acknowledge of %h never fell", cfg_current.address));
          cfg_req <= 1'b0;
          cfg_results.push_back(cfg_value);
          cfg_done++;
          cfg_state = CFG_IDLE;
        end
      end
      default: ;
    endcase

    // the next request, on the edge where the last acknowledge is seen low
    if (cfg_state == CFG_IDLE && cfg_requests.size() != 0 && (reg_rst_n === 1'b1 || releasing)) begin
      next = cfg_requests[0];
      if (cfg_gap > 0) begin
        cfg_gap--;
      end else if (next.start == START_AT_ONCE || (next.start == START_CORE_UP && rst_n === 1'b1)
                   || (next.start == START_REG_UP && releasing)) begin
        cfg_current = cfg_requests.pop_front();
        cfg_req <= 1'b1;
        cfg_write <= cfg_current.write;
        cfg_addr <= cfg_current.address;
        cfg_wdata <= cfg_current.data;
        cfg_waited = 0;
        cfg_state = CFG_WAIT_ACK;
        if (cfg_requests.size() != 0)
          cfg_gap = int'(cfg_requests[0].gap);
      end
    end
  end

  function automatic void cfg_submit(bit write, logic [7:0] address, logic [31:0] data, int gap = 0,
                                     logic [1:0] start = START_AT_ONCE, bit keep = 1'b0,
                                     int timeout = CFG_TIMEOUT_CYCLES);
    cfg_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.gap = 4'(gap);
    request.start = start;
    request.keep = keep;
    request.timeout = 10'(timeout);
    if (cfg_requests.size() == 0 && cfg_state == CFG_IDLE)
      cfg_gap = gap;
    cfg_requests.push_back(request);
    cfg_issued++;
  endfunction

  task automatic cfg_wait();
    wait (cfg_done == cfg_issued);
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] read_data);
    cfg_results.delete();
    cfg_submit(1'b0, address, $urandom);
    cfg_wait();
    read_data = cfg_results.pop_back();
  endtask

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] data);
    cfg_submit(1'b1, address, data);
    cfg_wait();
    cfg_results.delete();
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  function automatic logic [31:0] slot_mask(int slots [$]);
    logic [31:0] mask = '0;
    foreach (slots[index])
      mask[slots[index]] = 1'b1;
    return mask;
  endfunction

  // Every register against the bench's own count, with the ring idle
  task automatic check_registers(string what);
    logic [7:0] address [8] = '{CTRL, STATUS, SLOT_OPEN, SLOT_RESERVED, ERROR, OP_COUNT, DRAIN_COUNT, PARAMS};
    logic [31:0] mask [8] = '{32'h1, 32'h1F, ALL_SLOTS, ALL_SLOTS, 32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF};
    logic [31:0] expected [8];
    logic [31:0] value;
    expected = '{{31'b0, run_expected}, 32'h0, 32'h0, 32'h0, 32'(plan.errors_expected),
                 32'(plan.halves_planned - halves_at_clear), 32'(plan.rounds_drained - drains_at_clear), PARAMS_VALUE};
    cfg_results.delete();
    for (int index = 0; index < 8; index++)
      cfg_submit(1'b0, address[index], $urandom);
    wait (cfg_done == cfg_issued);
    for (int index = 0; index < 8; index++) begin
      value = cfg_results.pop_front();
      if ((value & mask[index]) !== (expected[index] & mask[index]))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address[index], value,
                       expected[index], mask[index]));
    end
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_traffic(string what, longint limit = 200000);
    longint start = cycle;
    last_progress = cycle;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT_CYCLES || cycle - start > limit) begin
        fail($sformatf("%s stopped: %s", what, plan.describe()));
        $display("BENCH FAIL: %s did not finish", what);
        $fatal(1, "traffic stopped");
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_groups_received(int first_plan, int last_plan, longint limit);
    longint start = cycle;
    while (!plan.rounds_waiting_last(first_plan, last_plan)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("the groups never received every flit of the held rounds");
        return;
      end
    end
  endtask

  task automatic core_reset_begin(int cycles);
    core_reset_hold = cycles;
    wait (core_low && cycle > core_low_since);
  endtask

  task automatic core_reset_end();
    wait (core_reset_hold == 0);
    @(posedge clk);
  endtask

  task automatic wait_stop_received(int stop, int plan_index, int flits, longint limit);
    longint start = cycle;
    while (plan.groups[stop].round_received[plan_index] < flits) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stop %0d never received flit %0d of its round", stop, flits));
        return;
      end
    end
  endtask

  task automatic wait_eject_offered(int stop, longint limit);
    longint start = cycle;
    while (grp_eject_valid[stop] !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stop %0d never offered its next flit", stop));
        return;
      end
    end
  endtask

  // Rounds written by the bench

  // A round in the plan's case list, with two partials from every stop, the second one last
  function automatic int add_case_round(logic [11:0] cw_mask, logic [11:0] ccw_mask, int flits,
                                        logic [127:0] first [STOPS], logic [127:0] second [STOPS],
                                        logic [127:0] sum);
    plan.case_slot.push_back(plan.case_slot.size() % ACC_DEPTH);
    plan.case_kind.push_back($urandom_range(3));
    plan.case_flits.push_back(flits);
    plan.case_cw.push_back(cw_mask);
    plan.case_ccw.push_back(ccw_mask);
    for (int stop = 0; stop < STOPS; stop++) begin
      plan.case_part_start.push_back(plan.case_part_data.size());
      plan.case_part_count.push_back(2);
      plan.case_part_data.push_back(first[stop]);
      plan.case_part_last.push_back(1'b0);
      plan.case_part_data.push_back(second[stop]);
      plan.case_part_last.push_back(1'b1);
    end
    plan.case_sum.push_back(sum);
    return plan.case_sum.size() - 1;
  endfunction

  // Every vector through every adder of every lane, placed as load_adder_rounds places the
  // file's vectors, with one adder of each lane in a round. Returns the first new case round.
  function automatic int add_adder_vectors(logic [31:0] a [$], logic [31:0] b [$], logic [31:0] sum [$]);
    int adders = 2 * STOPS - 1;
    int tests = a.size() * adders;
    int first_round = plan.case_sum.size();
    int test;
    int vector;
    int stop;
    logic [127:0] first [STOPS];
    logic [127:0] second [STOPS];
    logic [127:0] lane_sum;
    logic [11:0] cw_mask;

    for (int round = 0; round < tests; round++) begin
      for (int index = 0; index < STOPS; index++) begin
        first[index] = {4{32'h8000_0000}};
        second[index] = {4{32'h8000_0000}};
      end
      for (int lane = 0; lane < 4; lane++) begin
        test = (round + 7 * lane) % tests;
        vector = test / adders;
        stop = (1 + test % adders) / 2;
        lane_sum[32*lane +: 32] = sum[vector];
        if ((1 + test % adders) % 2 == 0) begin
          first[stop - 1][32*lane +: 32] = a[vector];
          first[stop][32*lane +: 32] = b[vector];
        end else begin
          first[stop][32*lane +: 32] = a[vector];
          second[stop][32*lane +: 32] = b[vector];
        end
      end
      cw_mask = 12'($urandom_range(ALL_STOPS - 1, 1));
      void'(add_case_round(cw_mask, ~cw_mask, 1, first, second, lane_sum));
    end
    return first_round;
  endfunction

  // Runs

  // sustained workload: disjoint masks, rounds of 16 flits or more, eject always ready
  task automatic run_workload();
    int rounds;
    int low;
    int high;
    longint halves = 0;
    load_case("ring_sustained.txt");
    rounds = case_rounds();
    plan.set_groups(0, 0, 100, 100, 0, 1'b0);
    plan.plan_rounds(0, rounds);
    traffic_on = 1'b1;
    wait_traffic("the sustained workload");

    // steady window: the middle 80% of the operand transfers
    low = operand_transfer_cycle.size() / 10;
    high = operand_transfer_cycle.size() * 9 / 10;
    for (int index = low + 1; index <= high; index++)
      halves += operand_transfer_halves[index];
    if (high - low < 100)
      fail("the workload is too short for a steady window");
    else
      $display("FIGURE operand_flits_per_kcycle %0d",
               halves * 1000 / (operand_transfer_cycle[high] - operand_transfer_cycle[low]));
    $display("steady window: cycles %0d to %0d, %0d ring flits", operand_transfer_cycle[low],
             operand_transfer_cycle[high], halves);
    check_registers("after the workload");
  endtask

  // drain bursts: every slot reservable at once
  task automatic run_drain();
    int rounds;
    int holder;
    int first;
    longint start;
    longint burst_start;
    int drains;
    int next_slot;
    release_t entry;
    bit scheduled = 1'b1;
    load_case("ring_drain.txt");
    rounds = case_rounds();
    if (rounds != ACC_DEPTH)
      fail($sformatf("ring_drain.txt has %0d rounds, one per slot is needed", rounds));
    for (int index = 0; index < rounds; index++)
      for (int other = 0; other < index; other++)
        if (plan.case_slot[index] == plan.case_slot[other])
          fail("ring_drain.txt names a slot twice");
    plan.set_groups(0, 0, 100, 100, 0, 1'b0);
    traffic_on = 1'b1;

    // Burst 1: the last partial of each slot is held back by one stop, and the stops send
    // them one cycle apart in stop order. The held bits of the first STOPS slots then reach
    // the controller in the same cycle, so those slots are reserved at once.
    plan.plan_rounds(0, rounds);
    for (int index = 0; index < rounds; index++)
      plan.hold_last(index);
    wait_groups_received(0, rounds - 1, 3000);
    for (int index = 0; index < rounds; index++) begin
      holder = STOPS - 1 - plan.plan_slot[index] % STOPS;
      for (int stop = 0; stop < STOPS; stop++)
        if (stop != holder)
          plan.groups[stop].release_round(index);
    end
    wait_cycles(60);
    if (plan.rounds_drained != 0)
      fail("a slot drained before its last stop sent its last partial");
    start = cycle + 4;
    for (int stop = 0; stop < STOPS; stop++)
      first_accept[stop] = 0;
    accept_marker = start;
    for (int index = 0; index < rounds; index++) begin
      holder = STOPS - 1 - plan.plan_slot[index] % STOPS;
      entry.at = 64'(start + holder + plan.plan_slot[index] / STOPS);
      entry.stop = 8'(holder);
      entry.round = 32'(index);
      release_queue.push_back(entry);
    end
    first = drain_cycle.size();
    wait_traffic("the first drain burst", 2000);
    for (int slot = 0; slot < ACC_DEPTH && slot < STOPS; slot++)
      if (first_accept[STOPS - 1 - slot] != start + STOPS - 1 - slot + 1)
        scheduled = 1'b0;
    accept_marker = 0;
    if (!scheduled)
      fail("an idle stop did not take its last partial in the cycle it was offered");
    drains = drain_cycle.size() - first;
    if (drains != ACC_DEPTH) begin
      fail($sformatf("the burst drained %0d flits", drains));
    end else begin
      $display("FIGURE drain_flits_per_kcycle %0d",
               drains * 1000 / (drain_cycle[first + drains - 1] - drain_cycle[first] + 1));

      // slots reserved in the same cycle launch lowest first
      next_slot = 0;
      for (int index = 0; index < drains; index++) begin
        if (drain_slot[first + index] >= STOPS)
          continue;
        if (drain_slot[first + index] != next_slot)
          fail($sformatf("slots reserved in one cycle drained out of order: slot %0d came where slot %0d was due",
                         drain_slot[first + index], next_slot));
        next_slot++;
      end
    end
    $display("first burst: %0d drains in cycles %0d to %0d", drains, drain_cycle[first],
             drain_cycle[drain_cycle.size() - 1]);

    // Burst 2: the drain port stalls until every slot is reserved, then takes one a cycle
    drain_ready_percent = 0;
    plan.plan_rounds(0, rounds);
    burst_start = cycle;
    begin
      logic [31:0] value;
      do begin
        wait_cycles(50);
        cfg_read(SLOT_RESERVED, value);
      end while ((value & ALL_SLOTS) != ALL_SLOTS && cycle - burst_start < 3000);
      if ((value & ALL_SLOTS) != ALL_SLOTS)
        fail($sformatf("SLOT_RESERVED reads %h with every slot's flit held at the drain port", value));
      expect_register(SLOT_OPEN, ALL_SLOTS, 32'h0, "reserved slots are not open");
    end
    first = drain_cycle.size();
    drain_ready_percent = 100;
    wait_traffic("the second drain burst", 2000);
    drains = drain_cycle.size() - first;
    if (drains != ACC_DEPTH || drain_cycle[first + drains - 1] - drain_cycle[first] != ACC_DEPTH - 1)
      fail($sformatf("the stalled burst drained %0d flits over %0d cycles", drains,
                     drain_cycle[drain_cycle.size() - 1] - drain_cycle[first] + 1));
    check_registers("after the drain bursts");
  endtask

  // random stalls at every port
  task automatic run_stalls();
    int rounds;
    load_case("ring_mixed.txt");
    rounds = round_limit > 0 ? case_rounds() : 150;
    plan.set_groups(1, 4, 20, 90, 30, 1'b1);
    descriptor_gap_percent = 50;
    operand_gap_percent = 20;
    drain_ready_percent = 60;
    plan.junk_reserved = 1'b1;
    traffic_on = 1'b1;
    for (int block = 0; block < rounds; block += 20) begin
      plan.plan_rounds(block, block + 20 > rounds ? rounds - block : 20, 1'b1);
      descriptor_gap_percent = $urandom_range(70);
      operand_gap_percent = $urandom_range(70);
      drain_ready_percent = $urandom_range(100, 20);
      plan.set_group_rates(10, 100, $urandom_range(60));
      wait_cycles(200);
    end
    wait_traffic("the stalled traffic");
    for (int stop = 0; stop < STOPS; stop++)
      check_eject_turns(stop);
    check_registers("after the stalled traffic");
  endtask

  // Round-robin after a grant without contention. The stop's group takes one flit at a time.
  // A clockwise flit waits in the eject register while a counterclockwise one arrives, which
  // is then granted alone as the first leaves. With a flit waiting in each direction after
  // that, the clockwise one must come next, since the counterclockwise side was granted last.
  task automatic check_eject_turns(int stop);
    // On an idle ring a flit reached the eject register of the farthest stop (clockwise to
    // stop 11) 31 cycles after its descriptor was queued, so every flit sent has arrived
    // after this wait.
    localparam int ARRIVAL_CYCLES = 100;
    logic [127:0] first [STOPS];
    logic [127:0] second [STOPS];
    logic [11:0] only;
    int case_index;
    int plan_index;
    int slot;
    int kind;
    bit parity;
    bit direction [$];
    longint start;

    plan.set_group_rates(100, 100, 0);
    descriptor_gap_percent = 0;
    operand_gap_percent = 0;
    plan.groups[stop].buffer_flits = 1;
    plan.groups[stop].consume_percent = 0;

    // an opening flit to every stop, which fills the group's one place
    for (int index = 0; index < STOPS; index++) begin
      first[index] = {4{32'h8000_0000}};
      second[index] = {4{32'h8000_0000}};
    end
    second[stop] = {4{32'h3F80_0000}};
    case_index = add_case_round(ALL_STOPS, 12'h000, 1, first, second, {4{32'h3F80_0000}});
    plan_index = plan.plan_round(case_index, 1'b0, 1'b0, 1'b0);
    plan.groups[stop].round_expected[plan_index] += 4;
    slot = plan.plan_slot[plan_index];
    parity = plan.plan_parity[plan_index];
    kind = plan.case_kind[case_index];
    only = 12'h1 << stop;
    wait_stop_received(stop, plan_index, 1, 400);

    // clockwise flit into the eject register, then a counterclockwise one behind it
    plan.add_descriptor(only, 12'h000, kind, slot, 1'b0, 1, parity);
    wait_eject_offered(stop, 400);
    plan.add_descriptor(12'h000, only, kind, slot, 1'b0, 1, parity);
    wait_cycles(ARRIVAL_CYCLES);

    // one place freed: the clockwise flit leaves and the counterclockwise one is granted alone
    plan.groups[stop].buffered = 0;
    wait_stop_received(stop, plan_index, 2, 400);

    // one flit in each direction waits behind it
    plan.add_descriptor(only, only, kind, slot, 1'b0, 1, parity);
    wait_cycles(ARRIVAL_CYCLES);
    plan.groups[stop].consume_percent = 100;
    start = cycle;
    while (direction.size() < 3 && cycle - start < 400) begin
      @(posedge clk);
      if (grp_eject_valid[stop] === 1'b1 && grp_eject_ready[stop] === 1'b1)
        direction.push_back(grp_eject_tag[8*stop + 5]);
    end
    if (direction.size() != 3 || direction[0] != 1'b1 || direction[1] != 1'b0 || direction[2] != 1'b1)
      fail($sformatf("stop %0d ejected directions %p after a counterclockwise grant alone, expected ccw, cw, ccw",
                     stop, direction));
    wait_traffic("the round-robin check");
  endtask

  // groups that free buffer space only for both halves of a flit, with both masks naming every stop
  task automatic run_pairing();
    int rounds;
    load_case("ring_mixed.txt");
    rounds = round_limit > 0 ? case_rounds() : 150;
    plan.set_groups(40, 40, 20, 60, 20, 1'b1, 1'b1);
    descriptor_gap_percent = 20;
    operand_gap_percent = 20;
    drain_ready_percent = 70;
    traffic_on = 1'b1;
    plan.plan_rounds(0, rounds, 1'b1, 1'b1, 1'b1);
    wait_traffic("paired traffic");
    check_registers("after paired traffic");
    check_pairing_order();
    check_program_order();
  endtask

  // A group that pairs halves in program order, with the 40 flits of contract rule 4. Stop 1
  // waits for both halves of one flit while its counterclockwise half is held up behind a
  // slow group at stop 5, and the flits after it name stop 1 on the clockwise ring alone.
  // Their counterclockwise half is empty, or names stop 11 alone and so leaves that ring
  // before the held half. Those flits must not fill the buffer ahead of the awaited half, or
  // it can never pass the shared eject register.
  task automatic check_pairing_order();
    localparam int PAIRED = 1;
    localparam int SLOW = 5;
    localparam int FIRST_CCW = 11;
    logic [127:0] first [STOPS];
    logic [127:0] second [STOPS];
    logic [11:0] other_half;
    int case_index;
    int plan_index;
    int slot;
    int kind;
    bit parity;
    bit arrived;
    longint start;

    for (int form = 0; form < 2; form++) begin
      plan.set_groups(0, 0, 100, 100, 0, 1'b0);
      descriptor_gap_percent = 0;
      operand_gap_percent = 0;
      drain_ready_percent = 100;
      plan.groups[SLOW].buffer_flits = 1;
      plan.groups[SLOW].consume_percent = 0;
      plan.groups[PAIRED].buffer_flits = 40;
      other_half = form == 0 ? 12'h000 : 12'h1 << FIRST_CCW;

      // an opening flit to every stop, then 10 for the slow group alone on the counterclockwise
      // ring, one flit to stop 1 on both rings and 60 to stop 1 on the clockwise ring alone
      for (int index = 0; index < STOPS; index++) begin
        first[index] = {4{32'h8000_0000}};
        second[index] = {4{32'h8000_0000}};
      end
      second[PAIRED] = {4{32'h3F80_0000}};
      case_index = add_case_round(ALL_STOPS, 12'h000, 1, first, second, {4{32'h3F80_0000}});
      plan_index = plan.plan_round(case_index, 1'b0, 1'b0, 1'b0);
      slot = plan.plan_slot[plan_index];
      parity = plan.plan_parity[plan_index];
      kind = plan.case_kind[case_index];
      plan.add_descriptor(12'h000, 12'h1 << SLOW, kind, slot, 1'b0, 10, parity);
      plan.add_descriptor(12'h1 << PAIRED, 12'h1 << PAIRED, kind, slot, 1'b0, 1, parity);
      plan.add_descriptor(12'h1 << PAIRED, other_half, kind, slot, 1'b0, 60, parity);
      plan.groups[SLOW].round_expected[plan_index] += 10;
      plan.groups[PAIRED].round_expected[plan_index] += 62;
      if (form == 1)
        plan.groups[FIRST_CCW].round_expected[plan_index] += 60;
      traffic_on = 1'b1;

      // the opening flit is freed at once; from the pair on, nothing is freed until it is whole
      wait_stop_received(PAIRED, plan_index, 1, 400);
      while (plan.groups[PAIRED].buffered != 0)
        @(posedge clk);
      plan.groups[PAIRED].consume_percent = 0;
      wait_cycles(600);

      // the slow group recovers, and the awaited half must reach stop 1
      plan.groups[SLOW].buffer_flits = 0;
      plan.groups[SLOW].consume_percent = 100;
      arrived = 1'b0;
      start = cycle;
      while (!arrived && cycle - start < 2000) begin
        @(posedge clk);
        arrived = grp_eject_valid[PAIRED] === 1'b1 && grp_eject_ready[PAIRED] === 1'b1
                  && grp_eject_tag[8*PAIRED + 5] === 1'b1;
      end
      if (!arrived) begin
        fail($sformatf("stop %0d never received the counterclockwise half of its pair (counterclockwise mask %h behind it): %0d flits held, %s",
                       PAIRED, other_half, plan.groups[PAIRED].buffered, plan.describe()));
        return;
      end
      plan.groups[PAIRED].consume_percent = 100;
      wait_traffic("the flits behind the pair");
      check_registers("after the flits behind the pair");
    end
  endtask

  // A group that frees its buffer in program order, with 40 flits. Stop 1 waits for a flit
  // whose only half for it is on the counterclockwise ring, held up behind a slow group at
  // stop 5. No flit names stop 1 on both rings. The flits after it name stop 1 on the
  // clockwise ring and stop 11 alone on the counterclockwise ring, which they leave before
  // the held half. They must not fill the buffer ahead of the awaited half, or it can never
  // pass the shared eject register.
  task automatic check_program_order();
    localparam int WAITING = 1;
    localparam int SLOW = 5;
    localparam int FIRST_CCW = 11;
    logic [127:0] first [STOPS];
    logic [127:0] second [STOPS];
    int case_index;
    int plan_index;
    int slot;
    int kind;
    bit parity;
    bit arrived;
    longint start;

    plan.set_groups(0, 0, 100, 100, 0, 1'b0);
    descriptor_gap_percent = 0;
    operand_gap_percent = 0;
    drain_ready_percent = 100;
    plan.groups[SLOW].buffer_flits = 1;
    plan.groups[SLOW].consume_percent = 0;
    plan.groups[WAITING].buffer_flits = 40;

    // an opening flit to every stop, then 10 for the slow group alone on the counterclockwise
    // ring, one flit to stop 1 alone on the counterclockwise ring, and 60 to stop 1 on the
    // clockwise ring and stop 11 on the counterclockwise ring
    for (int index = 0; index < STOPS; index++) begin
      first[index] = {4{32'h8000_0000}};
      second[index] = {4{32'h8000_0000}};
    end
    second[WAITING] = {4{32'h3F80_0000}};
    case_index = add_case_round(ALL_STOPS, 12'h000, 1, first, second, {4{32'h3F80_0000}});
    plan_index = plan.plan_round(case_index, 1'b0, 1'b0, 1'b0);
    slot = plan.plan_slot[plan_index];
    parity = plan.plan_parity[plan_index];
    kind = plan.case_kind[case_index];
    plan.add_descriptor(12'h000, 12'h1 << SLOW, kind, slot, 1'b0, 10, parity);
    plan.add_descriptor(12'h000, 12'h1 << WAITING, kind, slot, 1'b0, 1, parity);
    plan.add_descriptor(12'h1 << WAITING, 12'h1 << FIRST_CCW, kind, slot, 1'b0, 60, parity);
    plan.groups[SLOW].round_expected[plan_index] += 10;
    plan.groups[WAITING].round_expected[plan_index] += 61;
    plan.groups[FIRST_CCW].round_expected[plan_index] += 60;
    traffic_on = 1'b1;

    // the opening flit is freed at once; from the counterclockwise half on, nothing is freed
    // until that half is in, since it comes next in the program
    wait_stop_received(WAITING, plan_index, 1, 400);
    while (plan.groups[WAITING].buffered != 0)
      @(posedge clk);
    plan.groups[WAITING].consume_percent = 0;
    wait_cycles(600);

    // the slow group recovers, and the awaited half must reach stop 1
    plan.groups[SLOW].buffer_flits = 0;
    plan.groups[SLOW].consume_percent = 100;
    arrived = 1'b0;
    start = cycle;
    while (!arrived && cycle - start < 2000) begin
      @(posedge clk);
      arrived = grp_eject_valid[WAITING] === 1'b1 && grp_eject_ready[WAITING] === 1'b1
                && grp_eject_tag[8*WAITING + 5] === 1'b1;
    end
    if (!arrived) begin
      fail($sformatf("stop %0d never received the counterclockwise half that comes next in its program: %0d flits held, %s",
                     WAITING, plan.groups[WAITING].buffered, plan.describe()));
      return;
    end
    plan.groups[WAITING].consume_percent = 100;
    wait_traffic("the flits behind the awaited half");
    check_registers("after the flits behind the awaited half");
  endtask

  // fp_add.txt through the return adders and the accumulators of every stop and lane
  task automatic run_adders();
    logic [31:0] a [$];
    logic [31:0] b [$];
    logic [31:0] sum [$];
    int file_rounds;
    int first;

    plan.load_adder_rounds({case_dir, "/fp_add.txt"});
    file_rounds = case_rounds();
    $display("fp_add.txt: %0d rounds of four vectors", plan.case_sum.size());

    // Vectors that reach single bits the file's categories can miss, each with its mirror:
    // operands of one exponent whose fractions differ only below bit 3, a sticky bit from
    // fraction bit 19 at an exponent distance of 23 that breaks a tie, and a cancellation that
    // leaves bit 13 of the raw sum on top. The sums are the reference model's (model/fp32.py).
    a = '{32'h3F80_0000, 32'hBF80_0004, 32'h3F80_0001, 32'h3448_0000, 32'h3F80_0000, 32'hBF80_0400};
    b = '{32'hBF80_0004, 32'h3F80_0000, 32'h3448_0000, 32'h3F80_0001, 32'hBF80_0400, 32'h3F80_0000};
    sum = '{32'hB500_0000, 32'hB500_0000, 32'h3F80_0003, 32'h3F80_0003, 32'hB900_0000, 32'hB900_0000};
    first = add_adder_vectors(a, b, sum);
    $display("%0d rounds of directed vectors", plan.case_sum.size() - first);

    plan.set_groups(2, 6, 60, 100, 10, 1'b1);
    descriptor_gap_percent = 10;
    operand_gap_percent = 10;
    drain_ready_percent = 80;
    traffic_on = 1'b1;
    plan.plan_rounds(0, file_rounds);
    plan.plan_rounds(first, plan.case_sum.size() - first);
    wait_traffic("the adder vectors");
    check_registers("after the adder vectors");
  endtask

  task automatic run_special();
    load_case("ring_special.txt");
    plan.set_groups(2, 6, 50, 100, 10, 1'b1);
    descriptor_gap_percent = 10;
    operand_gap_percent = 10;
    drain_ready_percent = 80;
    traffic_on = 1'b1;
    plan.plan_rounds(0, case_rounds(), 1'b1);
    wait_traffic("the special values");
    check_registers("after the special values");
  endtask

  // every controller error, its W1C behaviour, and rounds that still complete
  task automatic run_errors();
    int round = 0;
    int plan_index;
    logic [63:0] bad [$];
    int bad_bit [$];
    logic [31:0] value;
    load_case("ring_mixed.txt");
    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
    traffic_on = 1'b1;
    plan.plan_rounds(0, 3);
    wait_traffic("rounds before the errors");
    check_registers("before the errors");

    // Each bad descriptor is followed by a good round, whose flits must be the next on gb_op.
    bad.push_back(plan.encode_descriptor(ALL_STOPS, 12'h000, 2'd1, 3, 1'b1, 0));
    bad_bit.push_back(DESC_COUNT);
    bad.push_back(plan.encode_descriptor(12'h00F, 12'h000, 2'd2, 14, 1'b0, 0));
    bad_bit.push_back(DESC_COUNT);
    bad.push_back(plan.encode_descriptor(ALL_STOPS, 12'h000, 2'd0, ACC_DEPTH, 1'b1, 3));
    bad_bit.push_back(DESC_SLOT);
    bad.push_back(plan.encode_descriptor(12'h0F0, 12'h00F, 2'd3, (ACC_DEPTH + 15) / 2, 1'b0, 2));
    bad_bit.push_back(DESC_SLOT);
    bad.push_back(plan.encode_descriptor(12'h001, 12'h000, 2'd1, 15, 1'b1, 1));
    bad_bit.push_back(DESC_SLOT);
    bad.push_back(plan.encode_descriptor(12'h07F, 12'hF00, 2'd1, 4, 1'b1, 2));
    bad_bit.push_back(DESC_MASK);
    bad.push_back(plan.encode_descriptor(12'hFFE, 12'h000, 2'd0, 6, 1'b1, 1));
    bad_bit.push_back(DESC_MASK);
    bad.push_back(plan.encode_descriptor(12'h0FF, 12'hF00, 2'd2, 5, 1'b0, 2));
    bad_bit.push_back(DESC_CLOSED);

    foreach (bad[index]) begin
      plan.add_dropped_descriptor(bad[index], bad_bit[index]);
      round++;
      void'(plan.plan_round(round, index % 2 == 1, 1'b0, 1'b0));
      wait_traffic($sformatf("the round after bad descriptor %0d", index));
      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), $sformatf("bad descriptor %0d", index));

      // a write of zero clears nothing, a one clears only its own bit
      cfg_write_register(ERROR, 32'h0);
      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "after a write of zero");
      cfg_write_register(ERROR, 32'h1 << bad_bit[index]);
      plan.errors_expected[bad_bit[index]] = 1'b0;
      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "after a write of one");
    end

    // several at once, cleared together
    plan.add_dropped_descriptor(plan.encode_descriptor(ALL_STOPS, 12'h000, 2'd0, 2, 1'b1, 0), DESC_COUNT);
    plan.add_dropped_descriptor(plan.encode_descriptor(12'h00F, 12'h000, 2'd0, 2, 1'b1, 4), DESC_MASK);
    plan.add_dropped_descriptor(plan.encode_descriptor(12'hFFF, 12'hFFF, 2'd0, ACC_DEPTH, 1'b0, 2), DESC_SLOT);
    plan.add_dropped_descriptor(plan.encode_descriptor(12'hFFF, 12'h000, 2'd0, 9, 1'b0, 3), DESC_CLOSED);
    round++;
    void'(plan.plan_round(round, 1'b0, 1'b0, 1'b0));
    wait_traffic("a round after four bad descriptors");
    expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "four bad descriptors");
    cfg_write_register(ERROR, 32'hFFFF_FFFF);
    plan.errors_expected = '0;
    expect_register(ERROR, 32'h7F, 32'h0, "after clearing every bit");

    // out-of-contract partials from the groups: tag bits 5 and 6, a slot beyond ACC_DEPTH,
    // the wrong parity, and a late duplicate after the round drained
    for (int kind = 0; kind < 5; kind++) begin
      int stop = $urandom_range(STOPS - 1);
      logic [7:0] tag;
      round++;
      plan_index = plan.plan_round(round, 1'b0, 1'b0, 1'b0);
      plan.hold_last(plan_index);
      wait_groups_received(plan_index, plan_index, 4000);
      tag = {1'b0, 2'b00, plan.plan_parity[plan_index], 4'(plan.plan_slot[plan_index])};
      case (kind)
        0: tag[5] = 1'b1;
        1: tag[6] = 1'b1;
        2: tag[3:0] = 4'(ACC_DEPTH + $urandom_range(15 - ACC_DEPTH));
        3: tag[4] = !tag[4];
        default: ;
      endcase
      if (kind < 4)
        plan.groups[stop].add_extra(tag, random_data());
      plan.release_last(plan_index);
      wait_traffic($sformatf("a round with a bad partial of kind %0d", kind));
      if (kind == 4) begin
        plan.groups[stop].add_extra({1'b1, 2'b00, plan.plan_parity[plan_index], 4'(plan.plan_slot[plan_index])},
                                    random_data());
        wait_cycles(40);
      end
      plan.errors_expected[TILE] = 1'b1;
      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), $sformatf("bad partial of kind %0d", kind));
      cfg_write_register(ERROR, 32'h1 << TILE);
      plan.errors_expected[TILE] = 1'b0;
      expect_register(ERROR, 32'h7F, 32'h0, "after clearing TILE");
    end

    // later rounds still complete, the late duplicate's slot included
    plan.plan_rounds(round + 1, 24, 1'b1);
    wait_traffic("rounds after the errors");
    check_registers("after the errors");
  endtask

  // every register, back-to-back accesses at random clock phases, counters
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] written;
    int plans [$];
    int slots [$];
    int first;
    int held_count;
    longint transfers;
    longint drains_read = 0;

    load_case("ring_mixed.txt");
    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
    check_registers("after reset");
    expect_register(8'h1F, 32'h00FF_FFFF, PARAMS_VALUE, "address bits 1:0 are ignored");

    // unlisted addresses read zero and ignore writes
    for (int address = 'h20; address < 'h100; address += 4 * $urandom_range(7, 1)) begin
      cfg_write_register(8'(address), $urandom);
      expect_register(8'(address), 32'hFFFF_FFFF, 32'h0, "unlisted address");
    end
    cfg_write_register(STATUS, 32'hFFFF_FFFF);
    cfg_write_register(PARAMS, 32'h0);
    cfg_write_register(SLOT_OPEN, ALL_SLOTS);
    check_registers("after writes to read-only and unlisted addresses");

    // RUN clear: descriptors fill the queue and its skid buffer, and none leaves the head
    cfg_write_register(CTRL | 8'h2, 32'hFFFF_FFFE);
    run_expected = 1'b0;
    expect_register(CTRL, 32'h1, 32'h0, "RUN cleared");
    traffic_on = 1'b1;
    plan.plan_rounds(0, DESC_DEPTH + 4);
    wait_cycles(200);
    if (descriptor_transfers != DESC_DEPTH + 2 || gb_desc_ready !== 1'b0)
      fail($sformatf("%0d descriptors taken by a stopped queue of %0d", descriptor_transfers, DESC_DEPTH));
    if (ejects_seen != 0)
      fail("operands left with RUN clear");
    expect_register(STATUS, 32'h1F, DESC_DEPTH, "full queue");
    expect_register(SLOT_OPEN, ALL_SLOTS, 32'h0, "no slot opens with RUN clear");

    // RUN set, then cleared while flits flow: a descriptor that started sends all its flits
    cfg_write_register(CTRL, 32'h1);
    run_expected = 1'b1;
    wait (operand_transfers > 40);
    cfg_write_register(CTRL, 32'h0);
    run_expected = 1'b0;
    wait_cycles(400);
    transfers = ejects_seen;
    wait_cycles(100);
    if (ejects_seen != transfers)
      fail("operands still flow 400 cycles after RUN was cleared");
    if (!plan.descriptors_whole())
      fail("a descriptor stopped part way when RUN was cleared");
    cfg_write_register(CTRL, 32'h1);
    run_expected = 1'b1;
    wait_traffic("traffic after RUN was set again");
    check_registers("after RUN traffic");

    // slots open while their last partials are held, then reserved while the drain port stalls
    first = plan.plan_case.size();
    for (int index = 0; index < ACC_DEPTH; index++) begin
      for (int case_index = DESC_DEPTH + 4; case_index < case_rounds(); case_index++) begin
        if (plan.case_slot[case_index] == index) begin
          plans.push_back(plan.plan_round(case_index, 1'b0, 1'b0, 1'b0));
          slots.push_back(index);
          break;
        end
      end
      if (slots.size() == 5)
        break;
    end
    foreach (plans[index])
      plan.hold_last(plans[index]);
    wait_groups_received(plans[0], plans[plans.size() - 1], 4000);
    expect_register(SLOT_OPEN, ALL_SLOTS, slot_mask(slots), "slots held open");
    expect_register(SLOT_RESERVED, ALL_SLOTS, 32'h0, "slots held open");
    drain_ready_percent = 0;
    foreach (plans[index])
      plan.release_last(plans[index]);
    wait_cycles(300);
    expect_register(SLOT_OPEN, ALL_SLOTS, 32'h0, "slots reserved");
    expect_register(SLOT_RESERVED, ALL_SLOTS, slot_mask(slots), "slots reserved");
    drain_ready_percent = 100;
    wait_traffic("held slots");

    // counters clear on a write, then count again
    check_registers("before clearing the counters");
    cfg_write_register(OP_COUNT, $urandom);
    halves_at_clear = plan.halves_planned;
    cfg_write_register(DRAIN_COUNT, $urandom);
    drains_at_clear = plan.rounds_drained;
    check_registers("after clearing the counters");
    plan.plan_rounds(40, 20, 1'b1);

    // back-to-back accesses while traffic flows, the next request raised as soon as cfg_ack falls
    begin
      logic [7:0] address [$];
      int choice [$];
      cfg_results.delete();
      for (int access = 0; access < 80; access++) begin
        choice.push_back($urandom_range(9));
        case (choice[access])
          0, 1: address.push_back(CTRL);
          2: address.push_back(CTRL | 8'($urandom_range(3)));
          3, 4: address.push_back(PARAMS | 8'($urandom_range(3)));
          5, 6: address.push_back(8'h20 + 8'($urandom_range(8'hDF)));
          7: address.push_back(ERROR);
          8: address.push_back(STATUS);
          default: address.push_back(DRAIN_COUNT);
        endcase
        cfg_submit(choice[access] <= 1 || choice[access] == 5, address[access],
                   choice[access] <= 1 ? ($urandom | 32'h1) : $urandom, $urandom_range(3) == 0 ? $urandom_range(3, 1) : 0);
      end
      wait (cfg_done == cfg_issued);
      foreach (choice[access]) begin
        value = cfg_results.pop_front();
        case (choice[access])
          2: if (value[0] !== 1'b1)
            fail($sformatf("CTRL reads %h in back-to-back accesses", value));
          3, 4: if ((value & 32'h00FF_FFFF) !== PARAMS_VALUE)
            fail($sformatf("PARAMS reads %h in back-to-back accesses", value));
          6: if (value !== 32'h0)
            fail($sformatf("unlisted address %h reads %h in back-to-back accesses", address[access], value));
          7: if ((value & 32'h7F) !== 32'h0)
            fail($sformatf("ERROR reads %h in back-to-back accesses", value));
          8: if (value[4:0] > DESC_DEPTH)
            fail($sformatf("STATUS reads %h in back-to-back accesses", value));
          9: begin
            if (value < drains_read || value > plan.rounds_drained - drains_at_clear)
              fail($sformatf("DRAIN_COUNT reads %0d after %0d, with %0d drained", value, drains_read,
                             plan.rounds_drained - drains_at_clear));
            drains_read = value;
          end
          default: ;
        endcase
      end
    end
    wait_traffic("traffic under register accesses");
    check_registers("after back-to-back accesses");
  endtask

  // core reset alone, mid-traffic and mid-access; the groups reset with it
  task automatic run_reset_core();
    logic [31:0] value;
    load_case("ring_mixed.txt");
    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
    traffic_on = 1'b1;

    // A write raised while the core is in reset is performed after it, against reset values.
    // Traffic offered in the first cycle after the reset is taken.
    plan.plan_rounds(0, 30, 1'b1);
    wait_cycles(500);
    core_reset_begin(64);
    wait_cycles(10);
    cfg_results.delete();
    cfg_ack_times.delete();
    cfg_submit(1'b1, CTRL, 32'h0, 0, START_AT_ONCE, 1'b0, 300);
    plan.plan_rounds(0, 30, 1'b1);
    core_reset_end();
    cfg_wait();
    if (cfg_ack_times.size() != 1 || cfg_ack_times[0] < core_rise_time)
      fail("the write raised during the core reset was acknowledged before the core left reset");
    run_expected = 1'b0;
    check_first_offer();
    expect_register(CTRL, 32'h1, 32'h0, "the write pending across the reset");
    cfg_write_register(CTRL, 32'h1);
    run_expected = 1'b1;
    wait_traffic("traffic after a reset with a pending write");
    check_registers("after a reset with a pending write");

    // A write raised just before the reset lands either before it, and is then undone, or
    // after it, and cfg_ack tells which.
    plan.plan_rounds(30, 30, 1'b1);
    wait_cycles(300);
    cfg_results.delete();
    cfg_ack_times.delete();
    cfg_submit(1'b1, CTRL, 32'h0, 0, START_AT_ONCE, 1'b0, 300);
    wait (cfg_state == CFG_WAIT_ACK);
    @(posedge clk);
    core_reset_begin(64);
    plan.plan_rounds(30, 30, 1'b1);
    core_reset_end();
    cfg_wait();
    run_expected = cfg_ack_times.size() == 1 && cfg_ack_times[0] < core_rise_time;
    if (run_expected)
      $display("a write raised at the core reset was acknowledged during the reset");
    else
      $display("a write raised at the core reset was acknowledged after the reset");
    check_first_offer();
    expect_register(CTRL, 32'h1, 32'(run_expected), "a write raised at the core reset");
    if (!run_expected)
      cfg_write_register(CTRL, 32'h1);
    run_expected = 1'b1;
    wait_traffic("traffic after a reset that met a write");
    check_registers("after a reset that met a write");

    // A reset after cfg_ack rose takes cfg_ack down while cfg_req is still high. A read is
    // raised in the first reg_clk cycle after the reset ends.
    plan.plan_rounds(60, 30, 1'b1);
    wait_cycles(300);
    cfg_results.delete();
    cfg_submit(1'b0, OP_COUNT, $urandom, 0, START_AT_ONCE, 1'b1, 300);
    wait (cfg_state == CFG_WAIT_LOW);
    @(posedge clk);
    core_reset_begin(64);
    cfg_wait();
    cfg_results.delete();
    cfg_submit(1'b0, CTRL, $urandom, 0, START_CORE_UP, 1'b0, 300);
    plan.plan_rounds(90, 30, 1'b1);
    core_reset_end();
    cfg_wait();
    value = cfg_results.pop_front();
    if (value[0] !== 1'b1)
      fail($sformatf("CTRL reads %h after the core reset", value));
    check_first_offer();
    wait_traffic("traffic after a reset that cut an acknowledged access");
    check_registers("after a reset that cut an acknowledged access");

    // the shortest reset, with no access: nothing is seen on the register port
    plan.plan_rounds(120, 20, 1'b1);
    wait_cycles(250);
    core_reset_begin(CORE_RESET_CYCLES);
    plan.plan_rounds(140, 20, 1'b1);
    core_reset_end();
    check_first_offer();
    wait_traffic("traffic after the shortest reset");
    check_registers("after the shortest reset");

    // Each slot in turn drains first after one reset and last before the next, whose check
    // on gb_drain_data then shows whether that slot's sum was cleared.
    for (int slot = 0; slot < ACC_DEPTH; slot++) begin
      int chosen = -1;
      for (int index = 0; index < plan.case_sum.size() && chosen < 0; index++)
        if (plan.case_slot[index] == slot && plan.case_sum[index] != '0)
          chosen = index;
      if (chosen < 0) begin
        fail($sformatf("ring_mixed.txt has no round of slot %0d with a sum other than 0", slot));
        continue;
      end
      void'(plan.plan_round(chosen, 1'b0, 1'b0, 1'b0));
      wait_traffic($sformatf("the round of slot %0d before a reset", slot));
      core_reset_begin(CORE_RESET_CYCLES);
      core_reset_end();
    end
    wait_cycles(20);
    check_registers("after a reset behind each slot");
  endtask

  task automatic check_first_offer();
    wait_cycles(CORE_RESET_EXIT_CYCLES + 4);
    if (first_descriptor_after_release == 0
        || first_descriptor_after_release > core_release_cycle + CORE_RESET_EXIT_CYCLES + 2)
      fail($sformatf("the descriptor offered in the first cycle after reset was taken %0d cycles after it",
                     first_descriptor_after_release - core_release_cycle));
  endtask

  // register-port reset alone, mid-access and mid-traffic
  task automatic run_reset_reg();
    logic [31:0] value;
    load_case("ring_mixed.txt");
    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
    traffic_on = 1'b1;
    plan.plan_rounds(0, 60, 1'b1);
    wait_cycles(300);

    // An access cut short is a write of CTRL that changes nothing whether or not it lands,
    // so a torn field would show in the counters or stop the traffic. Then an access in the
    // first cycle after the reset ends.
    for (int attempt = 0; attempt < 4; attempt++) begin
      cfg_results.delete();
      cfg_submit(attempt != 1, CTRL, 32'h1, 0, START_AT_ONCE, attempt == 3);
      wait (cfg_state == CFG_WAIT_ACK);
      repeat (attempt == 3 ? 6 : attempt) @(posedge reg_clk);
      reg_reset_hold = 5 + attempt;
      wait (reg_rst_n === 1'b0);
      cfg_submit(1'b0, PARAMS, $urandom, 0, START_REG_UP, 1'b0, 200);
      cfg_wait();
      value = cfg_results.pop_back();
      if ((value & 32'h00FF_FFFF) !== PARAMS_VALUE)
        fail($sformatf("PARAMS reads %h in the first access after a register-port reset", value));
      expect_register(CTRL, 32'h1, 32'h1, "CTRL keeps its value over a register-port reset");
      wait_cycles(100 + $urandom_range(200));
    end

    // a register-port reset with no access pending
    reg_reset_hold = 4;
    wait (reg_rst_n === 1'b0);
    wait (reg_rst_n === 1'b1);
    wait_traffic("traffic across register-port resets");
    check_registers("after register-port resets");
  endtask

  // Sequence
  initial begin
    bit known;
    known = 1'b1;
    gb_op_valid = 1'b0;
    gb_op_data = '0;
    gb_desc_valid = 1'b0;
    gb_desc_data = '0;
    gb_drain_ready = 1'b0;
    grp_eject_ready = '0;
    grp_inject_valid = '0;
    grp_inject_data = '0;
    grp_inject_tag = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    plan = new();
    for (int stop = 0; stop < STOPS; stop++)
      first_accept[stop] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("rounds=%d", round_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    $display("run %s, seed %0d, clock period %0.3f ns, register clock period %0.3f ns, ACC_DEPTH %0d",
             test_name, seed, period_ns, reg_period_ns, ACC_DEPTH);
    if (ACC_DEPTH < 8 || ACC_DEPTH > 14)
      fail($sformatf("ACC_DEPTH %0d is outside 8 to 14", ACC_DEPTH));

    // both resets from the start
    core_reset_hold = CORE_RESET_CYCLES + 8;
    reg_reset_hold = 6;
    wait (core_reset_hold == 0 && reg_reset_hold == 0);
    wait_cycles(CORE_RESET_EXIT_CYCLES + 4);

    case (test_name)
      "workload": run_workload();
      "drain": run_drain();
      "stalls": run_stalls();
      "pairing": run_pairing();
      "errors": run_errors();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "special": run_special();
      "adders": run_adders();
      default: begin
        known = 1'b0;
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase

    $display("%0d descriptors, %0d operand flits, %0d ejects, %0d partials, %0d drains in %0d cycles",
             descriptor_transfers, operand_transfers, ejects_seen, injects_seen, plan.rounds_drained, cycle);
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
