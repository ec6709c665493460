--- a/tb/tdr_ring_plan_pkg.sv
+++ b/tb/tdr_ring_plan_pkg.sv
@@ -6,6 +6,7 @@
   localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;
   localparam logic [31:0] ALL_SLOTS = (32'h1 << ACC_DEPTH) - 1;
   localparam logic [11:0] ALL_STOPS = 12'hFFF;
+  localparam int SUM_NONFINITE = 7;
 
   // Arrays of queues and of handles are sized to a power of two. Verilator 5.046 loses
   // pushes into an element picked at run time when the array needs a bounds check.
@@ -29,6 +30,7 @@
     logic [11:0] case_cw [$];
     logic [11:0] case_ccw [$];
     logic [127:0] case_sum [$];
+    logic [7:0] case_error [$];
     int case_part_start [$];
     int case_part_count [$];
     logic [127:0] case_part_data [$];
@@ -39,6 +41,9 @@
     int plan_slot [$];
     bit plan_parity [$];
     bit plan_drained [$];
+    realtime plan_complete_time [$];
+    realtime plan_drain_time [$];
+    int plan_lasts [$];
     int slot_rounds [ARRAY_SIZE][$];
     bit next_parity [ACC_DEPTH];
     int descriptor_halves [$];
@@ -49,7 +54,7 @@
     eject_entry_t eject_expect [ARRAY_SIZE][2][$];
     longint halves_planned = 0;
     longint rounds_drained = 0;
-    logic [6:0] errors_expected = '0;
+    logic [7:0] errors_expected = '0;
     int round_flits [STOPS];
 
     tdr_group_model groups [ARRAY_SIZE];
@@ -69,6 +74,9 @@
       plan_slot.delete();
       plan_parity.delete();
       plan_drained.delete();
+      plan_complete_time.delete();
+      plan_drain_time.delete();
+      plan_lasts.delete();
       for (int slot = 0; slot < ACC_DEPTH; slot++) begin
         slot_rounds[slot].delete();
         next_parity[slot] = 1'b0;
@@ -102,7 +110,9 @@
       logic [11:0] cw_mask;
       logic [11:0] ccw_mask;
       logic [31:0] word [4];
+      logic [7:0] error_bits;
       bit in_round = 1'b0;
+      bit error_seen = 1'b0;
 
       case_slot.delete();
       case_kind.delete();
@@ -110,6 +120,7 @@
       case_cw.delete();
       case_ccw.delete();
       case_sum.delete();
+      case_error.delete();
       case_part_start.delete();
       case_part_count.delete();
       case_part_data.delete();
@@ -125,6 +136,7 @@
         if (line.len() < 2)
           continue;
         if (line.substr(0, 5) == "ROUND ") begin
+          error_seen = 1'b0;
           if (in_round)
             problem($sformatf("%s: a round without SUM", path));
           if ($sscanf(line, "ROUND %d %d %d %h %h", slot, kind, flits, cw_mask, ccw_mask) != 5)
@@ -159,11 +171,18 @@
             lasts++;
             next_stop = stop + 1;
           end
+        end else if (line.substr(0, 5) == "ERROR ") begin
+          if ($sscanf(line, "ERROR %h", error_bits) != 1 || !in_round || error_seen)
+            problem($sformatf("%s: unreadable or misplaced line %s", path, line));
+          error_seen = 1'b1;
         end else if (line.substr(0, 3) == "SUM ") begin
           if ($sscanf(line, "SUM %h %h %h %h", word[0], word[1], word[2], word[3]) != 4 || !in_round)
             problem($sformatf("%s: unreadable line %s", path, line));
           if (lasts != STOPS)
             problem($sformatf("%s: round %0d has %0d last partials", path, case_slot.size() - 1, lasts));
+          if (!error_seen)
+            problem($sformatf("%s: round %0d has no ERROR line", path, case_slot.size() - 1));
+          case_error.push_back(error_seen ? error_bits : 8'h00);
           case_sum.push_back({word[3], word[2], word[1], word[0]});
           in_round = 1'b0;
         end else begin
@@ -312,9 +331,20 @@
           case_part_last.push_back(1'b1);
         end
         case_sum.push_back({lane_sum[3], lane_sum[2], lane_sum[1], lane_sum[0]});
+        case_error.push_back(sum_events(case_sum[case_sum.size() - 1]));
       end
     endfunction
 
+    // Rounds that the bench builds from adder vectors carry no ERROR line. Their drained
+    // lanes are the model's sums, so the bits they set follow from those.
+    function logic [7:0] sum_events(logic [127:0] sum);
+      logic [7:0] events = '0;
+      for (int lane = 0; lane < 4; lane++)
+        if (sum[32*lane + 23 +: 8] == 8'hFF)
+          events[SUM_NONFINITE] = 1'b1;
+      return events;
+    endfunction
+
     function logic [63:0] encode_descriptor(logic [11:0] cw_mask, logic [11:0] ccw_mask, logic [1:0] kind,
                                             int slot, bit open, int count);
       logic [63:0] value;
@@ -389,6 +419,9 @@
       plan_slot.push_back(slot);
       plan_parity.push_back(parity);
       plan_drained.push_back(1'b0);
+      plan_complete_time.push_back(-1.0);
+      plan_drain_time.push_back(-1.0);
+      plan_lasts.push_back(0);
       slot_rounds[slot].push_back(plan);
       for (int stop = 0; stop < STOPS; stop++)
         round_flits[stop] = 0;
@@ -450,8 +483,9 @@
       return text;
     endfunction
 
-    // A drained flit against SUM, in the order the slots drain
-    function void check_drain(logic [127:0] data, logic [7:0] tag);
+    // A drained flit against SUM, in the order the slots drain. The round's ERROR bits are
+    // expected from then on.
+    function void check_drain(logic [127:0] data, logic [7:0] tag, realtime at);
       int slot = int'(tag[3:0]);
       int plan;
       int case_index;
@@ -472,9 +506,25 @@
         if (!groups[stop].round_finished(plan))
           problem($sformatf("slot %0d drained before stop %0d sent its last partial", slot, stop));
       plan_drained[plan] = 1'b1;
+      plan_drain_time[plan] = at;
+      errors_expected |= case_error[case_index];
       rounds_drained++;
     endfunction
 
+    // Marks a round complete when the last of its stops has sent its last partial
+    function void note_inject(int stop, realtime at);
+      int plan = groups[stop].offered_round;
+      if (plan < 0 || !groups[stop].offered_tag[7])
+        return;
+      plan_lasts[plan]++;
+      if (plan_lasts[plan] == STOPS)
+        plan_complete_time[plan] = at;
+    endfunction
+
+    function bit plan_nonfinite(int plan);
+      return case_error[plan_case[plan]][SUM_NONFINITE];
+    endfunction
+
     // An ejected flit against the flits sent to this stop in this direction, in order
     function void check_eject(int stop, logic [7:0] tag, logic [127:0] data);
       int direction = int'(tag[5]);
--- a/tb/tdr_top_tb.sv
+++ b/tb/tdr_top_tb.sv
@@ -132,6 +132,10 @@
 
   // Bench state
   longint cycle = 0;
+  realtime cycle_time = 0.0;
+  realtime clk_step = 0.0;
+  realtime reg_step = 0.0;
+  realtime reg_edge = 0.0;
   int error_count = 0;
 
   function automatic void fail(string message);
@@ -231,6 +235,7 @@
     bit releasing;
 
     cycle++;
+    cycle_time = $realtime;
 
     if (rst_n === 1'b0) begin
       if (!core_low) begin
@@ -275,7 +280,7 @@
       if (gb_drain_valid === 1'b1 && gb_drain_ready === 1'b1) begin
         drain_cycle.push_back(cycle);
         drain_slot.push_back(int'(gb_drain_tag[3:0]));
-        plan.check_drain(gb_drain_data, gb_drain_tag);
+        plan.check_drain(gb_drain_data, gb_drain_tag, $realtime);
         last_progress = cycle;
       end else if (gb_drain_valid !== 1'b0 && gb_drain_valid !== 1'b1 && core_armed) begin
         fail("drain valid is unknown");
@@ -304,6 +309,7 @@
           fail($sformatf("stop %0d eject valid is unknown", stop));
         end
         if (grp_inject_valid[stop] === 1'b1 && grp_inject_ready[stop] === 1'b1) begin
+          plan.note_inject(stop, $realtime);
           plan.groups[stop].injected();
           if (accept_marker > 0 && cycle >= accept_marker && first_accept[stop] == 0)
             first_accept[stop] = cycle;
@@ -430,9 +436,20 @@
     CFG_WAIT_LOW
   } cfg_state_t;
 
+  typedef struct {
+    logic write;
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    realtime raised;
+    realtime acknowledged;
+  } cfg_access_t;
+
   cfg_request_t cfg_requests [$];
   logic [31:0] cfg_results [$];
   realtime cfg_ack_times [$];
+  cfg_access_t cfg_log [$];
+  cfg_access_t cfg_entry;
   longint cfg_issued = 0;
   longint cfg_done = 0;
   cfg_state_t cfg_state = CFG_IDLE;
@@ -477,6 +494,9 @@
         if (cfg_state != CFG_IDLE) begin
           cfg_req <= 1'b0;
           cfg_results.push_back('x);
+          cfg_entry.value = 'x;
+          cfg_entry.acknowledged = -1.0;
+          cfg_log.push_back(cfg_entry);
           cfg_done++;
           cfg_state = CFG_IDLE;
         end
@@ -494,6 +514,7 @@
         if (cfg_ack === 1'b1) begin
           cfg_value = cfg_rdata;
           cfg_ack_times.push_back($realtime);
+          cfg_entry.acknowledged = $realtime;
           if (!cfg_current.keep) begin
             cfg_req <= 1'b0;
             cfg_write <= 1'($urandom);
@@ -507,6 +528,7 @@
                          cfg_current.address));
           cfg_req <= 1'b0;
           cfg_value = 'x;
+          cfg_entry.acknowledged = -1.0;
           cfg_waited = 0;
           cfg_state = CFG_WAIT_LOW;
         end
@@ -518,6 +540,8 @@
             fail($sformatf("acknowledge of %h never fell", cfg_current.address));
           cfg_req <= 1'b0;
           cfg_results.push_back(cfg_value);
+          cfg_entry.value = cfg_value;
+          cfg_log.push_back(cfg_entry);
           cfg_done++;
           cfg_state = CFG_IDLE;
         end
@@ -537,6 +561,11 @@
         cfg_write <= cfg_current.write;
         cfg_addr <= cfg_current.address;
         cfg_wdata <= cfg_current.data;
+        cfg_entry.write = cfg_current.write;
+        cfg_entry.address = cfg_current.address;
+        cfg_entry.data = cfg_current.data;
+        cfg_entry.raised = $realtime;
+        cfg_entry.acknowledged = -1.0;
         cfg_waited = 0;
         cfg_state = CFG_WAIT_ACK;
         if (cfg_requests.size() != 0)
@@ -596,7 +625,7 @@
   // Every register against the bench's own count, with the ring idle
   task automatic check_registers(string what);
     logic [7:0] address [8] = '{CTRL, STATUS, SLOT_OPEN, SLOT_RESERVED, ERROR, OP_COUNT, DRAIN_COUNT, PARAMS};
-    logic [31:0] mask [8] = '{32'h1, 32'h1F, ALL_SLOTS, ALL_SLOTS, 32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF};
+    logic [31:0] mask [8] = '{32'h1, 32'h1F, ALL_SLOTS, ALL_SLOTS, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF};
     logic [31:0] expected [8];
     logic [31:0] value;
     expected = '{{31'b0, run_expected}, 32'h0, 32'h0, 32'h0, 32'(plan.errors_expected),
@@ -695,6 +724,7 @@
       plan.case_part_last.push_back(1'b1);
     end
     plan.case_sum.push_back(sum);
+    plan.case_error.push_back(plan.sum_events(sum));
     return plan.case_sum.size() - 1;
   endfunction
 
@@ -1138,14 +1168,14 @@
       round++;
       void'(plan.plan_round(round, index % 2 == 1, 1'b0, 1'b0));
       wait_traffic($sformatf("the round after bad descriptor %0d", index));
-      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), $sformatf("bad descriptor %0d", index));
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), $sformatf("bad descriptor %0d", index));
 
       // a write of zero clears nothing, a one clears only its own bit
       cfg_write_register(ERROR, 32'h0);
-      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "after a write of zero");
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), "after a write of zero");
       cfg_write_register(ERROR, 32'h1 << bad_bit[index]);
       plan.errors_expected[bad_bit[index]] = 1'b0;
-      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "after a write of one");
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), "after a write of one");
     end
 
     // several at once, cleared together
@@ -1156,10 +1186,10 @@
     round++;
     void'(plan.plan_round(round, 1'b0, 1'b0, 1'b0));
     wait_traffic("a round after four bad descriptors");
-    expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), "four bad descriptors");
+    expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), "four bad descriptors");
     cfg_write_register(ERROR, 32'hFFFF_FFFF);
     plan.errors_expected = '0;
-    expect_register(ERROR, 32'h7F, 32'h0, "after clearing every bit");
+    expect_register(ERROR, 32'hFF, 32'h0, "after clearing every bit");
 
     // out-of-contract partials from the groups: tag bits 5 and 6, a slot beyond ACC_DEPTH,
     // the wrong parity, and a late duplicate after the round drained
@@ -1188,10 +1218,10 @@
         wait_cycles(40);
       end
       plan.errors_expected[TILE] = 1'b1;
-      expect_register(ERROR, 32'h7F, 32'(plan.errors_expected), $sformatf("bad partial of kind %0d", kind));
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), $sformatf("bad partial of kind %0d", kind));
       cfg_write_register(ERROR, 32'h1 << TILE);
       plan.errors_expected[TILE] = 1'b0;
-      expect_register(ERROR, 32'h7F, 32'h0, "after clearing TILE");
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), "after clearing TILE");
     end
 
     // later rounds still complete, the late duplicate's slot included
@@ -1298,6 +1328,7 @@
     begin
       logic [7:0] address [$];
       int choice [$];
+      int first_access = cfg_log.size();
       cfg_results.delete();
       for (int access = 0; access < 80; access++) begin
         choice.push_back($urandom_range(9));
@@ -1323,8 +1354,7 @@
             fail($sformatf("PARAMS reads %h in back-to-back accesses", value));
           6: if (value !== 32'h0)
             fail($sformatf("unlisted address %h reads %h in back-to-back accesses", address[access], value));
-          7: if ((value & 32'h7F) !== 32'h0)
-            fail($sformatf("ERROR reads %h in back-to-back accesses", value));
+          7: check_nonfinite_read(cfg_log[first_access + access], 32'h0, "in back-to-back accesses");
           8: if (value[4:0] > DESC_DEPTH)
             fail($sformatf("STATUS reads %h in back-to-back accesses", value));
           9: begin
@@ -1492,6 +1522,461 @@
     check_registers("after register-port resets");
   endtask
 
+  // Bounds on SUM_NONFINITE for a read whose cycle in the core is known only to lie between
+  // its request and its acknowledge. A non-finite round that drained before the read was
+  // raised, and completed after the last clear before it was acknowledged, must show. A set
+  // bit needs a non-finite round that completed before the acknowledge and that no clear,
+  // raised after the round drained, can have removed. A clear cut short by a register-port
+  // reset may or may not have been performed.
+  function automatic void nonfinite_bounds(realtime raised, realtime acknowledged, output bit must_set,
+                                           output bit may_set);
+    realtime clear_raised = -1.0;
+    realtime clear_acknowledged = -1.0;
+    must_set = 1'b0;
+    may_set = 1'b0;
+    foreach (cfg_log[index]) begin
+      if (cfg_log[index].raised >= raised || !cfg_log[index].write || cfg_log[index].address[7:2] != ERROR[7:2]
+          || cfg_log[index].data[SUM_NONFINITE] !== 1'b1)
+        continue;
+      if (cfg_log[index].acknowledged < 0.0) begin
+        clear_acknowledged = raised;
+      end else begin
+        if (cfg_log[index].raised > clear_raised)
+          clear_raised = cfg_log[index].raised;
+        if (cfg_log[index].acknowledged > clear_acknowledged)
+          clear_acknowledged = cfg_log[index].acknowledged;
+      end
+    end
+    foreach (plan.plan_case[index]) begin
+      if (!plan.plan_nonfinite(index) || plan.plan_complete_time[index] < 0.0)
+        continue;
+      if (plan.plan_drained[index] && plan.plan_drain_time[index] < raised
+          && plan.plan_complete_time[index] > clear_acknowledged)
+        must_set = 1'b1;
+      if (plan.plan_complete_time[index] < acknowledged
+          && (!plan.plan_drained[index] || plan.plan_drain_time[index] >= clear_raised))
+        may_set = 1'b1;
+    end
+  endfunction
+
+  int nonfinite_reads_set = 0;
+  int nonfinite_reads_clear = 0;
+  int nonfinite_reads_free = 0;
+
+  // A read of ERROR taken while rounds and clears were in flight, with bits 6:0 against others
+  function automatic void check_nonfinite_read(cfg_access_t access, logic [31:0] others, string what);
+    bit must_set;
+    bit may_set;
+    if (access.acknowledged < 0.0 || $isunknown(access.value)) begin
+      fail($sformatf("ERROR read %s was not acknowledged or reads %h", what, access.value));
+      return;
+    end
+    if (access.value[6:0] !== others[6:0] || access.value[31:8] !== '0)
+      fail($sformatf("ERROR reads %h %s, expected %h in the bits other than 7", access.value, what, others[6:0]));
+    nonfinite_bounds(access.raised, access.acknowledged, must_set, may_set);
+    if (must_set && access.value[SUM_NONFINITE] !== 1'b1)
+      fail($sformatf("ERROR reads %h %s (raised at %0t): a non-finite round drained before it and after the last clear",
+                     access.value, what, access.raised));
+    if (!may_set && access.value[SUM_NONFINITE] !== 1'b0)
+      fail($sformatf("ERROR reads %h %s (raised at %0t): no non-finite round can have set bit 7 since the last clear",
+                     access.value, what, access.raised));
+    if (must_set)
+      nonfinite_reads_set++;
+    else if (!may_set)
+      nonfinite_reads_clear++;
+    else
+      nonfinite_reads_free++;
+  endfunction
+
+  function automatic int first_case(bit nonfinite);
+    for (int index = 0; index < plan.case_sum.size(); index++)
+      if (plan.case_error[index][SUM_NONFINITE] == nonfinite)
+        return index;
+    fail($sformatf("the case file has no %s round", nonfinite ? "non-finite" : "finite"));
+    return 0;
+  endfunction
+
+  // every round of ring_nonfinite.txt alone: ERROR as the model gives it, writes with bit 7
+  // at 0 leave it, a write of one clears it
+  task automatic nonfinite_rounds();
+    load_case("ring_nonfinite.txt");
+    plan.set_groups(2, 6, 50, 100, 10, 1'b1);
+    descriptor_gap_percent = 10;
+    operand_gap_percent = 10;
+    drain_ready_percent = 80;
+    traffic_on = 1'b1;
+    for (int index = 0; index < case_rounds(); index++) begin
+      void'(plan.plan_round(index, 1'b1, 1'b0, 1'b0));
+      wait_traffic($sformatf("ring_nonfinite.txt round %0d", index));
+      expect_register(ERROR, 32'hFF, 32'(plan.errors_expected), $sformatf("after ring_nonfinite.txt round %0d", index));
+      if (plan.errors_expected[SUM_NONFINITE]) begin
+        cfg_write_register(ERROR, index % 2 ? 32'h7F : $urandom & 32'hFFFF_FF7F);
+        expect_register(ERROR, 32'hFF, 32'h80, $sformatf("a write with bit 7 at 0 after round %0d", index));
+        cfg_write_register(ERROR, index % 3 ? 32'h80 : $urandom | 32'h80);
+        plan.errors_expected = '0;
+        expect_register(ERROR, 32'hFF, 32'h0, $sformatf("a write of one to bit 7 after round %0d", index));
+      end
+    end
+    check_registers("after the non-finite rounds");
+  endtask
+
+  longint reference_signature = -1;
+
+  task automatic measure_clocks();
+    realtime start;
+    @(posedge clk);
+    start = $realtime;
+    @(posedge clk);
+    clk_step = $realtime - start;
+    @(posedge reg_clk);
+    start = $realtime;
+    @(posedge reg_clk);
+    reg_step = $realtime - start;
+    reg_edge = $realtime;
+  endtask
+
+  // Number of the first clk edge after a time, from a settled cycle and cycle_time
+  function automatic longint cycle_after(realtime at);
+    return cycle + longint'($floor((at - cycle_time) / clk_step)) + 1;
+  endfunction
+
+  // The clk edges that follow each of the next eight reg_clk edges. Requests raised at two
+  // edges with one signature meet the core in the same cycles, counted from the first.
+  function automatic longint edge_signature(realtime at, output bit clean);
+    longint signature = 0;
+    real place;
+    clean = 1'b1;
+    for (int step = 0; step < 8; step++) begin
+      place = (at + step * reg_step - cycle_time) / clk_step;
+      if (place - $floor(place) < 0.02 || place - $floor(place) > 0.98)
+        clean = 1'b0;
+      signature = signature * 64 + (cycle_after(at + step * reg_step) - cycle_after(at));
+    end
+    return signature;
+  endfunction
+
+  // One non-finite round whose last partial, from stop 11, is released a chosen number of
+  // cycles before the first clk edge after the request's reg_clk edge. The request is a read
+  // of ERROR, or a clear followed by a read once the round drained. Returns bit 7 as read.
+  task automatic clear_trial(int case_index, int offset, bit clear, output bit seen);
+    int holder = STOPS - 1;
+    int plan_index;
+    int first;
+    realtime raise_at;
+    longint signature;
+    bit clean;
+    release_t entry;
+    logic [31:0] value;
+
+    seen = 1'b0;
+    plan_index = plan.plan_round(case_index, 1'b0, 1'b0, 1'b0);
+    plan.hold_last(plan_index);
+    wait_groups_received(plan_index, plan_index, 4000);
+    for (int stop = 0; stop < STOPS; stop++)
+      if (stop != holder)
+        plan.groups[stop].release_round(plan_index);
+    wait_cycles(40);
+    for (int stop = 0; stop < STOPS; stop++)
+      if (stop != holder && !plan.groups[stop].round_finished(plan_index))
+        fail($sformatf("stop %0d has not sent its last partial 40 cycles after its release", stop));
+
+    @(posedge clk);
+    #(clk_step / 4.0);
+    raise_at = reg_edge + reg_step * $ceil(($realtime + (offset + 40) * clk_step - reg_edge) / reg_step);
+    for (int tries = 0; tries <= 1000; tries++) begin
+      signature = edge_signature(raise_at, clean);
+      if (clean && (reference_signature < 0 || signature == reference_signature))
+        break;
+      raise_at += reg_step;
+    end
+    if (!clean || (reference_signature >= 0 && signature != reference_signature)) begin
+      fail("no reg_clk edge within 1000 has the reference phase");
+      return;
+    end
+    reference_signature = signature;
+    entry.at = 64'(cycle_after(raise_at) - offset);
+    entry.stop = 8'(holder);
+    entry.round = 32'(plan_index);
+    release_queue.push_back(entry);
+
+    // queued half a reg_clk period ahead, so that the requester raises it at that edge
+    #(raise_at - reg_step / 2.0 - $realtime);
+    if (cfg_state != CFG_IDLE || cfg_requests.size() != 0)
+      fail("the requester is busy before a timed request");
+    first = cfg_log.size();
+    cfg_results.delete();
+    cfg_submit(clear, ERROR, clear ? 32'h80 : $urandom);
+    cfg_wait();
+    if (cfg_log[first].raised < raise_at - 0.001 || cfg_log[first].raised > raise_at + 0.001)
+      fail($sformatf("a timed request was raised at %0t, not at %0t", cfg_log[first].raised, raise_at));
+    value = cfg_log[first].value;
+    wait_traffic($sformatf("the round of a %s at offset %0d", clear ? "clear" : "read", offset));
+    if (clear)
+      cfg_read(ERROR, value);
+    if (value[6:0] !== 7'h0 || $isunknown(value[SUM_NONFINITE]))
+      fail($sformatf("ERROR reads %h in a timed %s", value, clear ? "clear" : "read"));
+    seen = value[SUM_NONFINITE];
+    cfg_write_register(ERROR, 32'h80);
+    plan.errors_expected = '0;
+    expect_register(ERROR, 32'hFF, 32'h0, "between timed requests");
+  endtask
+
+  // each ERROR bit clears only itself, and writes with bit 7 at 0 leave it
+  task automatic nonfinite_other_bits();
+    int flagged;
+    int finite;
+    load_case("ring_nonfinite.txt");
+    flagged = first_case(1'b1);
+    finite = first_case(1'b0);
+    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
+    traffic_on = 1'b1;
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    plan.add_dropped_descriptor(plan.encode_descriptor(ALL_STOPS, 12'h000, 2'd0, 2, 1'b1, 0), DESC_COUNT);
+    void'(plan.plan_round(finite, 1'b0, 1'b0, 1'b0));
+    wait_traffic("a non-finite round and a descriptor error");
+    expect_register(ERROR, 32'hFF, 32'h81, "SUM_NONFINITE and DESC_COUNT");
+    cfg_write_register(ERROR, 32'h80);
+    expect_register(ERROR, 32'hFF, 32'h01, "after clearing SUM_NONFINITE alone");
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    plan.add_dropped_descriptor(plan.encode_descriptor(12'h0F0, 12'h00F, 2'd1, 5, 1'b1, 1), DESC_MASK);
+    void'(plan.plan_round(finite, 1'b0, 1'b0, 1'b0));
+    wait_traffic("a second non-finite round and a descriptor error");
+    expect_register(ERROR, 32'hFF, 32'h85, "SUM_NONFINITE, DESC_COUNT and DESC_MASK");
+    cfg_write_register(ERROR, 32'h01);
+    expect_register(ERROR, 32'hFF, 32'h84, "after clearing DESC_COUNT");
+    cfg_write_register(ERROR, 32'hFFFF_FF7F);
+    expect_register(ERROR, 32'hFF, 32'h80, "after a write of every bit but 7");
+    cfg_write_register(ERROR, 32'h0);
+    expect_register(ERROR, 32'hFF, 32'h80, "after a write of zero");
+    cfg_write_register(ERROR, 32'hFFFF_FFFF);
+    plan.errors_expected = '0;
+    expect_register(ERROR, 32'hFF, 32'h0, "after clearing every bit");
+  endtask
+
+  // A clear swept across the event. A read at the same place in the sweep tells where the
+  // event lies: reads see the bit from the cycle after it is set, and a clear in that cycle or
+  // later removes it, so at every offset exactly one of the read and the clear must see it set.
+  // At the last offset where the read misses the bit, the clear meets the event in its own
+  // cycle.
+  task automatic nonfinite_clear_sweep();
+    int flagged;
+    int first_seen = -1;
+    int same_cycle = -1;
+    bit read_seen;
+    bit clear_seen;
+    bit previous_read = 1'b0;
+    bit crossed = 1'b1;
+    load_case("ring_nonfinite.txt");
+    flagged = first_case(1'b1);
+    plan.set_groups(0, 0, 100, 100, 0, 1'b0);
+    descriptor_gap_percent = 0;
+    operand_gap_percent = 0;
+    drain_ready_percent = 100;
+    traffic_on = 1'b1;
+    expect_register(ERROR, 32'hFF, 32'h0, "before the clear sweep");
+
+    // coarse steps to the first offset at which a read sees the bit
+    measure_clocks();
+    for (int offset = 0; offset <= 600 && first_seen < 0; offset += 8) begin
+      clear_trial(flagged, offset, 1'b0, read_seen);
+      if (read_seen)
+        first_seen = offset;
+    end
+    if (first_seen < 0) begin
+      fail("no read saw SUM_NONFINITE with the last partial released up to 600 cycles ahead");
+      return;
+    end
+    if (first_seen == 0)
+      fail("a read saw SUM_NONFINITE with the last partial released in its own cycle");
+
+    // every offset around it, read and clear
+    for (int offset = first_seen > 10 ? first_seen - 10 : 0; offset <= first_seen + 2; offset++) begin
+      clear_trial(flagged, offset, 1'b0, read_seen);
+      clear_trial(flagged, offset, 1'b1, clear_seen);
+      $display("offset %0d: read sees %0d, clear leaves %0d", offset, read_seen, clear_seen);
+      if (read_seen == clear_seen) begin
+        fail($sformatf("at offset %0d the read sees %0d and the clear leaves %0d", offset, read_seen, clear_seen));
+        crossed = 1'b0;
+      end
+      if (previous_read && !read_seen) begin
+        fail($sformatf("a read at offset %0d misses the bit that one at an offset before saw", offset));
+        crossed = 1'b0;
+      end
+      if (!read_seen)
+        same_cycle = offset;
+      previous_read = read_seen;
+    end
+    if (same_cycle < 0 || !previous_read)
+      fail("the sweep did not cross the event");
+    else if (crossed)
+      $display("a clear at offset %0d met the event in its own cycle and left the bit set", same_cycle);
+    check_registers("after the clear sweep");
+  endtask
+
+  // the core reset clears SUM_NONFINITE, the register-port reset keeps it
+  task automatic nonfinite_resets();
+    int flagged;
+    int finite;
+    logic [31:0] value;
+    load_case("ring_nonfinite.txt");
+    flagged = first_case(1'b1);
+    finite = first_case(1'b0);
+    plan.set_groups(2, 8, 50, 100, 10, 1'b1);
+    traffic_on = 1'b1;
+
+    // Register-port resets with no access, with a read of ERROR and with a write of 0x7F cut
+    // short, then a read of ERROR in the first cycle after each
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    wait_traffic("a non-finite round");
+    expect_register(ERROR, 32'hFF, 32'h80, "before the register-port resets");
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      cfg_results.delete();
+      if (attempt > 0) begin
+        cfg_submit(attempt == 2, ERROR, attempt == 2 ? 32'h7F : $urandom);
+        wait (cfg_state == CFG_WAIT_ACK);
+        repeat (attempt) @(posedge reg_clk);
+      end
+      reg_reset_hold = 4 + attempt;
+      wait (reg_rst_n === 1'b0);
+      cfg_submit(1'b0, ERROR, $urandom, 0, START_REG_UP, 1'b0, 200);
+      cfg_wait();
+      value = cfg_results.pop_back();
+      if (value !== 32'h80)
+        fail($sformatf("ERROR reads %h in the first access after register-port reset %0d", value, attempt));
+      wait_cycles(50 + $urandom_range(100));
+    end
+
+    // a non-finite round that arrives during a long register-port reset still sets the bit
+    cfg_write_register(ERROR, 32'h80);
+    plan.errors_expected = '0;
+    expect_register(ERROR, 32'hFF, 32'h0, "cleared before a round under a register-port reset");
+    reg_reset_hold = 150;
+    wait (reg_rst_n === 1'b0);
+    void'(plan.plan_round(flagged, 1'b1, 1'b0, 1'b0));
+    void'(plan.plan_round(finite, 1'b1, 1'b0, 1'b0));
+    wait_traffic("non-finite rounds under a register-port reset");
+    if (reg_rst_n !== 1'b0)
+      fail("the register-port reset ended before the rounds drained");
+    cfg_submit(1'b0, ERROR, $urandom, 0, START_REG_UP, 1'b0, 200);
+    cfg_wait();
+    value = cfg_results.pop_back();
+    if (value !== 32'h80)
+      fail($sformatf("ERROR reads %h after a non-finite round drained during a register-port reset", value));
+    check_registers("after the register-port resets");
+
+    // a core reset with the bit set clears it, and a read raised as it ends sees 0
+    core_reset_begin(CORE_RESET_CYCLES);
+    cfg_results.delete();
+    cfg_submit(1'b0, ERROR, $urandom, 0, START_CORE_UP, 1'b0, 300);
+    core_reset_end();
+    cfg_wait();
+    value = cfg_results.pop_back();
+    if (value !== 32'h0)
+      fail($sformatf("ERROR reads %h in the first access after a core reset", value));
+
+    // a core reset in mid-traffic, once a non-finite round has drained
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    plan.plan_rounds(0, 20, 1'b1);
+    for (int waited = 0; !plan.errors_expected[SUM_NONFINITE] && waited < 2000; waited++)
+      wait_cycles(1);
+    expect_register(ERROR, 32'hFF, 32'h80, "in traffic before a core reset");
+    if (plan.settled())
+      fail("the traffic ended before the core reset");
+    core_reset_begin(CORE_RESET_CYCLES + $urandom_range(20));
+    core_reset_end();
+    wait_cycles(CORE_RESET_EXIT_CYCLES + 4);
+    expect_register(ERROR, 32'hFF, 32'h0, "after a core reset in mid-traffic");
+
+    // the bit works as before after the reset
+    void'(plan.plan_round(finite, 1'b0, 1'b0, 1'b0));
+    wait_traffic("a finite round after the core reset");
+    expect_register(ERROR, 32'hFF, 32'h0, "a finite round after the core reset");
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    wait_traffic("a non-finite round after the core reset");
+    expect_register(ERROR, 32'hFF, 32'h80, "a non-finite round after the core reset");
+
+    // a clear pending across a core reset is performed against the reset value
+    cfg_results.delete();
+    core_reset_begin(64);
+    wait_cycles(10);
+    cfg_submit(1'b1, ERROR, 32'h80, 0, START_AT_ONCE, 1'b0, 300);
+    void'(plan.plan_round(flagged, 1'b0, 1'b0, 1'b0));
+    core_reset_end();
+    cfg_wait();
+    wait_traffic("a non-finite round after a reset with a clear pending");
+    check_registers("after a core reset with a clear pending");
+  endtask
+
+  // Back-to-back reads of ERROR and writes of 0x80 while non-finite rounds drain, each
+  // request raised as soon as the last acknowledge falls, at every phase between the clocks.
+  // Rounds are planned one at a time while the accesses run, so that events keep arriving.
+  task automatic nonfinite_back_to_back();
+    int next_round = 0;
+    int clear_percent;
+    load_case("ring_nonfinite.txt");
+    plan.set_groups(2, 8, 40, 100, 10, 1'b1);
+    descriptor_gap_percent = 20;
+    operand_gap_percent = 20;
+    drain_ready_percent = 70;
+    traffic_on = 1'b1;
+    for (int pass = 0; pass < 3; pass++) begin
+      int first_access = cfg_log.size();
+      int choice [$];
+      for (int batch = 0; batch < 5; batch++) begin
+        plan.set_group_rates(30, 100, $urandom_range(40));
+        drain_ready_percent = $urandom_range(100, 30);
+        // batches with few clears leave more reads bound to see the bit
+        clear_percent = batch % 2 ? 5 : 30;
+        for (int access = 0; access < 40; access++) begin
+          int pick = $urandom_range(99);
+          if (pick < clear_percent) begin
+            choice.push_back(1);
+            cfg_submit(1'b1, ERROR, $urandom_range(3) == 0 ? ($urandom | 32'h80) : 32'h80, $urandom_range(7) == 0);
+          end else if (pick < clear_percent + 8) begin
+            choice.push_back(2);
+            cfg_submit(1'b1, ERROR | 8'($urandom_range(3)), $urandom & 32'hFFFF_FF7F);
+          end else if (pick < clear_percent + 16) begin
+            choice.push_back(3);
+            cfg_submit(1'b0, $urandom_range(1) ? STATUS : PARAMS, $urandom);
+          end else begin
+            choice.push_back(0);
+            cfg_submit(1'b0, ERROR | 8'($urandom_range(3)), $urandom, $urandom_range(7) == 0);
+          end
+        end
+        while (cfg_done != cfg_issued) begin
+          void'(plan.plan_round(next_round % case_rounds(), 1'b1, 1'b0, 1'b0));
+          next_round++;
+          wait_cycles($urandom_range(120, 30));
+        end
+      end
+      wait_traffic($sformatf("non-finite rounds under register accesses, pass %0d", pass));
+      foreach (choice[access])
+        if (choice[access] == 0)
+          check_nonfinite_read(cfg_log[first_access + access], 32'h0,
+                               $sformatf("in back-to-back access %0d of pass %0d", access, pass));
+      cfg_write_register(ERROR, 32'h80);
+      plan.errors_expected = '0;
+      check_registers($sformatf("after back-to-back pass %0d", pass));
+    end
+    $display("ERROR reads under traffic: %0d had to see bit 7, %0d had to miss it, %0d could do either",
+             nonfinite_reads_set, nonfinite_reads_clear, nonfinite_reads_free);
+    if (nonfinite_reads_set < 10 || nonfinite_reads_clear < 10)
+      fail("too few reads under traffic were bound to one value of bit 7");
+  endtask
+
+  // values, other bits and resets
+  task automatic run_nonfinite();
+    nonfinite_rounds();
+    nonfinite_other_bits();
+    nonfinite_resets();
+  endtask
+
+  // clears against events, cycle by cycle and back to back
+  task automatic run_nonfinite_regs();
+    nonfinite_clear_sweep();
+    nonfinite_back_to_back();
+  endtask
+
   // Sequence
   initial begin
     bit known;
@@ -1543,6 +2028,8 @@
       "reset_reg": run_reset_reg();
       "special": run_special();
       "adders": run_adders();
+      "nonfinite": run_nonfinite();
+      "nonfinite_regs": run_nonfinite_regs();
       default: begin
         known = 1'b0;
         fail($sformatf("unknown run '%s'", test_name));
