// Rounds of a case file turned into descriptors, operand flits and the ring's expected results
package tdr_ring_plan_pkg;
  import tdr_group_pkg::*;

  localparam int STOPS = 12;
  localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;
  localparam logic [31:0] ALL_SLOTS = (32'h1 << ACC_DEPTH) - 1;
  localparam logic [11:0] ALL_STOPS = 12'hFFF;

  // Arrays of queues and of handles are sized to a power of two. Verilator 5.046 loses
  // pushes into an element picked at run time when the array needs a bounds check.
  localparam int ARRAY_SIZE = 16;

  typedef struct packed {
    logic [31:0] descriptor;
    logic [7:0] tag;
    logic [127:0] data;
  } eject_entry_t;

  class tdr_ring_plan;

    bit junk_reserved = 1'b0;
    string problems [$];

    // Rounds read from a case file
    int case_slot [$];
    int case_kind [$];
    int case_flits [$];
    logic [11:0] case_cw [$];
    logic [11:0] case_ccw [$];
    logic [127:0] case_sum [$];
    int case_part_start [$];
    int case_part_count [$];
    logic [127:0] case_part_data [$];
    bit case_part_last [$];

    // What has been planned since the last core reset
    int plan_case [$];
    int plan_slot [$];
    bit plan_parity [$];
    bit plan_drained [$];
    int slot_rounds [ARRAY_SIZE][$];
    bit next_parity [ACC_DEPTH];
    int descriptor_halves [$];
    int descriptor_seen [$];
    logic [63:0] descriptor_queue [$];
    logic [255:0] operand_queue [$];
    int operand_halves [$];
    eject_entry_t eject_expect [ARRAY_SIZE][2][$];
    longint halves_planned = 0;
    longint rounds_drained = 0;
    logic [6:0] errors_expected = '0;
    int round_flits [STOPS];

    tdr_group_model groups [ARRAY_SIZE];

    function new();
      for (int stop = 0; stop < STOPS; stop++)
        groups[stop] = new(stop);
    endfunction

    function void problem(string message);
      problems.push_back(message);
    endfunction

    // Everything in flight is lost in a core reset, and the groups discard theirs
    function void clear();
      plan_case.delete();
      plan_slot.delete();
      plan_parity.delete();
      plan_drained.delete();
      for (int slot = 0; slot < ACC_DEPTH; slot++) begin
        slot_rounds[slot].delete();
        next_parity[slot] = 1'b0;
      end
      descriptor_halves.delete();
      descriptor_seen.delete();
      descriptor_queue.delete();
      operand_queue.delete();
      operand_halves.delete();
      for (int stop = 0; stop < STOPS; stop++) begin
        eject_expect[stop][0].delete();
        eject_expect[stop][1].delete();
        groups[stop].reset();
      end
      halves_planned = 0;
      rounds_drained = 0;
      errors_expected = '0;
    endfunction

    function void load(string path);
      string line;
      int handle;
      int slot;
      int kind;
      int flits;
      int stop;
      int last;
      int next_stop;
      int lasts;
      int entry;
      logic [11:0] cw_mask;
      logic [11:0] ccw_mask;
      logic [31:0] word [4];
      bit in_round = 1'b0;

      case_slot.delete();
      case_kind.delete();
      case_flits.delete();
      case_cw.delete();
      case_ccw.delete();
      case_sum.delete();
      case_part_start.delete();
      case_part_count.delete();
      case_part_data.delete();
      case_part_last.delete();
      handle = $fopen(path, "r");
      if (handle == 0) begin
        problem($sformatf("cannot open case file %s", path));
        return;
      end
      if ($fgets(line, handle) == 0 || line.substr(0, 0) != "#")
        problem($sformatf("%s does not start with a comment line", path));
      while ($fgets(line, handle) != 0) begin
        if (line.len() < 2)
          continue;
        if (line.substr(0, 5) == "ROUND ") begin
          if (in_round)
            problem($sformatf("%s: a round without SUM", path));
          if ($sscanf(line, "ROUND %d %d %d %h %h", slot, kind, flits, cw_mask, ccw_mask) != 5)
            problem($sformatf("%s: unreadable line %s", path, line));
          if ((cw_mask | ccw_mask) != ALL_STOPS || slot >= ACC_DEPTH || flits < 1 || kind > 3)
            problem($sformatf("%s: the round breaks the opening rules: %s", path, line));
          case_slot.push_back(slot);
          case_kind.push_back(kind);
          case_flits.push_back(flits);
          case_cw.push_back(cw_mask);
          case_ccw.push_back(ccw_mask);
          for (int index = 0; index < STOPS; index++) begin
            case_part_start.push_back(case_part_data.size());
            case_part_count.push_back(0);
          end
          in_round = 1'b1;
          next_stop = 0;
          lasts = 0;
        end else if (line.substr(0, 4) == "PART ") begin
          if ($sscanf(line, "PART %d %d %h %h %h %h", stop, last, word[0], word[1], word[2], word[3]) != 6
              || !in_round || stop != next_stop) begin
            problem($sformatf("%s: unreadable or misplaced line %s", path, line));
            continue;
          end
          entry = case_part_count.size() - STOPS + stop;
          if (case_part_count[entry] == 0)
            case_part_start[entry] = case_part_data.size();
          case_part_count[entry]++;
          case_part_data.push_back({word[3], word[2], word[1], word[0]});
          case_part_last.push_back(last != 0);
          if (last != 0) begin
            lasts++;
            next_stop = stop + 1;
          end
        end else if (line.substr(0, 3) == "SUM ") begin
          if ($sscanf(line, "SUM %h %h %h %h", word[0], word[1], word[2], word[3]) != 4 || !in_round)
            problem($sformatf("%s: unreadable line %s", path, line));
          if (lasts != STOPS)
            problem($sformatf("%s: round %0d has %0d last partials", path, case_slot.size() - 1, lasts));
          case_sum.push_back({word[3], word[2], word[1], word[0]});
          in_round = 1'b0;
        end else begin
          problem($sformatf("%s: unreadable line %s", path, line));
        end
      end
      $fclose(handle);
      if (in_round || case_sum.size() == 0)
        problem($sformatf("%s: no complete rounds", path));
    endfunction

    // Adder vectors sorted by their fields alone: NaN, infinities, zero or subnormal inputs,
    // overflow, flush, exact cancellation, the smallest normal result, cancellation depth,
    // carry and exponent gap
    function int adder_category(logic [31:0] a, logic [31:0] b, logic [31:0] sum);
      int gap;
      int drop;
      if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0))
        return 0;
      if (a[30:23] == 8'hFF && b[30:23] == 8'hFF)
        return a[31] == b[31] ? 1 : 2;
      if (a[30:23] == 8'hFF || b[30:23] == 8'hFF)
        return 3;
      if (a[30:23] == 8'h00 || b[30:23] == 8'h00)
        return 4;
      if (sum[30:23] == 8'hFF)
        return 5;
      if (sum[30:23] == 8'h00)
        return a[30:0] == b[30:0] && a[31] != b[31] ? 6 : 7;
      if (sum[30:23] == 8'h01)
        return 8;
      gap = a[30:23] > b[30:23] ? int'(a[30:23] - b[30:23]) : int'(b[30:23] - a[30:23]);
      if (a[31] != b[31] && gap <= 1) begin
        drop = int'(a[30:23] > b[30:23] ? a[30:23] : b[30:23]) - int'(sum[30:23]);
        return drop < 4 ? 9 : (drop < 8 ? 10 : (drop < 16 ? 11 : 12));
      end
      if (gap == 0)
        return 13;
      if (gap < 24)
        return 14;
      return gap < 27 ? 15 : 16;
    endfunction

    // Rounds built from adder vectors. In a lane, either one stop's entry is a and the next
    // stop's is b, so that stop's return adder adds them, or one stop sends a and then b, so
    // its accumulator adds them. Every other entry of the lane stays -0.0, so the drained lane
    // is the file's a + b. Every adder of every stop and lane first gets one vector of each
    // category, then the whole file follows, spread evenly.
    function void load_adder_rounds(string path);
      string line;
      int handle;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] sum;
      logic [31:0] vector_a [$];
      logic [31:0] vector_b [$];
      logic [31:0] vector_sum [$];
      int members [32][$];
      int taken [32];
      int tests [4][$];
      int rounds;
      int test;
      int vector;
      int stop;
      logic [31:0] first [STOPS][4];
      logic [31:0] second [STOPS][4];
      logic [31:0] lane_sum [4];
      logic [11:0] cw_mask;

      handle = $fopen(path, "r");
      if (handle == 0) begin
        problem($sformatf("cannot open case file %s", path));
        return;
      end
      if ($fgets(line, handle) == 0 || line.substr(0, 0) != "#")
        problem($sformatf("%s does not start with a comment line", path));
      while ($fgets(line, handle) != 0) begin
        if (line.len() < 2)
          continue;
        if ($sscanf(line, "%h %h %h", a, b, sum) != 3) begin
          problem($sformatf("%s: unreadable line %s", path, line));
          continue;
        end
        members[adder_category(a, b, sum)].push_back(vector_a.size());
        vector_a.push_back(a);
        vector_b.push_back(b);
        vector_sum.push_back(sum);
      end
      $fclose(handle);
      if (vector_a.size() == 0) begin
        problem($sformatf("%s: no vectors", path));
        return;
      end

      // A test is vector * 32 + stop * 2 + way, with way 0 for the return adder of the stop
      // and 1 for its accumulator. Stop 0's return adder always meets -0.0 and is left out.
      for (int lane = 0; lane < 4; lane++)
        for (int category = 0; category < 32; category++)
          for (int adder = 1; adder < 2 * STOPS; adder++)
            if (members[category].size() != 0) begin
              vector = members[category][taken[category] % members[category].size()];
              taken[category]++;
              tests[lane].push_back(vector * 32 + adder);
            end
      foreach (vector_a[index])
        tests[index % 4].push_back(index * 32 + 1 + (index / 4) % (2 * STOPS - 1));

      rounds = 0;
      for (int lane = 0; lane < 4; lane++)
        if (tests[lane].size() > rounds)
          rounds = tests[lane].size();
      for (int round = 0; round < rounds; round++) begin
        for (int index = 0; index < STOPS; index++)
          for (int lane = 0; lane < 4; lane++) begin
            first[index][lane] = 32'h8000_0000;
            second[index][lane] = 32'h8000_0000;
          end
        for (int lane = 0; lane < 4; lane++) begin
          lane_sum[lane] = 32'h8000_0000;
          if (round >= tests[lane].size())
            continue;
          test = tests[lane][round];
          vector = test / 32;
          stop = (test % 32) / 2;
          lane_sum[lane] = vector_sum[vector];
          if (test % 2 == 0) begin
            first[stop - 1][lane] = vector_a[vector];
            first[stop][lane] = vector_b[vector];
          end else begin
            first[stop][lane] = vector_a[vector];
            second[stop][lane] = vector_b[vector];
          end
        end
        cw_mask = 12'($urandom_range(ALL_STOPS - 1, 1));
        case_slot.push_back(round % ACC_DEPTH);
        case_kind.push_back($urandom_range(3));
        case_flits.push_back(1);
        case_cw.push_back(cw_mask);
        case_ccw.push_back(~cw_mask);
        for (int index = 0; index < STOPS; index++) begin
          case_part_start.push_back(case_part_data.size());
          case_part_count.push_back(2);
          case_part_data.push_back({first[index][3], first[index][2], first[index][1], first[index][0]});
          case_part_last.push_back(1'b0);
          case_part_data.push_back({second[index][3], second[index][2], second[index][1], second[index][0]});
          case_part_last.push_back(1'b1);
        end
        case_sum.push_back({lane_sum[3], lane_sum[2], lane_sum[1], lane_sum[0]});
      end
    endfunction

    function logic [63:0] encode_descriptor(logic [11:0] cw_mask, logic [11:0] ccw_mask, logic [1:0] kind,
                                            int slot, bit open, int count);
      logic [63:0] value;
      value = {16'b0, 16'(count), 1'b0, open, 4'(slot), kind, ccw_mask, cw_mask};
      if (junk_reserved) begin
        value[63:48] = 16'($urandom);
        value[31] = 1'($urandom);
      end
      return value;
    endfunction

    // Counts each stop's flits of the round being planned in round_flits
    function void add_descriptor(logic [11:0] cw_mask, logic [11:0] ccw_mask, int kind, int slot, bit open,
                                 int count, bit parity);
      int descriptor = descriptor_halves.size();
      int halves = int'(cw_mask != 0) + int'(ccw_mask != 0);
      eject_entry_t entry;
      logic [255:0] flit;
      descriptor_halves.push_back(0);
      descriptor_seen.push_back(0);
      descriptor_queue.push_back(encode_descriptor(cw_mask, ccw_mask, 2'(kind), slot, open, count));
      entry.descriptor = 32'(descriptor);
      for (int index = 0; index < count; index++) begin
        flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        operand_queue.push_back(flit);
        operand_halves.push_back(halves);
        halves_planned += halves;
        for (int stop = 0; stop < STOPS; stop++) begin
          for (int direction = 0; direction < 2; direction++) begin
            if (direction == 0 ? cw_mask[stop] : ccw_mask[stop]) begin
              entry.tag = {2'(kind), 1'(direction), parity, 4'(slot)};
              entry.data = direction == 0 ? flit[127:0] : flit[255:128];
              eject_expect[stop][direction].push_back(entry);
              round_flits[stop]++;
              descriptor_halves[descriptor]++;
            end
          end
        end
      end
    endfunction

    // A descriptor the controller must drop, with its flits
    function void add_dropped_descriptor(logic [63:0] value, int error_bit);
      int count = int'(value[47:32]);
      descriptor_halves.push_back(0);
      descriptor_seen.push_back(0);
      descriptor_queue.push_back(value);
      for (int index = 0; index < count; index++) begin
        operand_queue.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        operand_halves.push_back(0);
      end
      errors_expected[error_bit] = 1'b1;
    endfunction

    // One round of a case file: an opening descriptor, sometimes followed by the rest of the
    // round without the open bit, and the round's partials given to every group
    function int plan_round(int case_index, bit split, bit same_masks, bit full_masks);
      int plan = plan_case.size();
      int slot = case_slot[case_index];
      int kind = case_kind[case_index];
      int flits = case_flits[case_index];
      int first_count = flits;
      bit parity = next_parity[slot];
      logic [11:0] cw_mask = full_masks ? ALL_STOPS : case_cw[case_index];
      logic [11:0] ccw_mask = full_masks ? ALL_STOPS : case_ccw[case_index];
      logic [11:0] more_cw;
      logic [11:0] more_ccw;
      int part;

      next_parity[slot] = !parity;
      plan_case.push_back(case_index);
      plan_slot.push_back(slot);
      plan_parity.push_back(parity);
      plan_drained.push_back(1'b0);
      slot_rounds[slot].push_back(plan);
      for (int stop = 0; stop < STOPS; stop++)
        round_flits[stop] = 0;

      if (split && flits > 1)
        first_count = $urandom_range(flits - 1, 1);
      add_descriptor(cw_mask, ccw_mask, kind, slot, 1'b1, first_count, parity);
      if (first_count < flits) begin
        more_cw = 12'($urandom);
        more_ccw = same_masks ? more_cw : 12'($urandom);
        if ($urandom_range(7) == 0) begin
          more_cw = '0;
          more_ccw = '0;
        end
        add_descriptor(more_cw, more_ccw, kind, slot, 1'b0, flits - first_count, parity);
      end

      for (int stop = 0; stop < STOPS; stop++) begin
        groups[stop].add_round(slot, parity, round_flits[stop]);
        part = case_part_start[case_index * STOPS + stop];
        for (int index = 0; index < case_part_count[case_index * STOPS + stop]; index++)
          groups[stop].add_part(case_part_data[part + index], case_part_last[part + index]);
      end
      return plan;
    endfunction

    function void plan_rounds(int first, int count, bit split = 1'b0, bit same_masks = 1'b0,
                              bit full_masks = 1'b0);
      for (int index = first; index < first + count; index++)
        void'(plan_round(index % case_sum.size(), split, same_masks, full_masks));
    endfunction

    function int rounds_open();
      int open = 0;
      foreach (plan_drained[plan])
        open += int'(!plan_drained[plan]);
      return open;
    endfunction

    function bit settled();
      if (descriptor_queue.size() != 0 || operand_queue.size() != 0 || rounds_open() != 0)
        return 1'b0;
      for (int stop = 0; stop < STOPS; stop++) begin
        if (eject_expect[stop][0].size() != 0 || eject_expect[stop][1].size() != 0 || !groups[stop].finished())
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d rounds open, %0d descriptors and %0d flits not sent, %0d drained", rounds_open(),
                       descriptor_queue.size(), operand_queue.size(), rounds_drained);
      for (int stop = 0; stop < STOPS; stop++)
        if (eject_expect[stop][0].size() + eject_expect[stop][1].size() != 0 || !groups[stop].finished())
          text = {text, $sformatf("\n  stop %0d: %0d cw and %0d ccw flits outstanding, %0d received, %0d partials sent",
                                  stop, eject_expect[stop][0].size(), eject_expect[stop][1].size(),
                                  groups[stop].flits_received, groups[stop].partials_sent)};
      return text;
    endfunction

    // A drained flit against SUM, in the order the slots drain
    function void check_drain(logic [127:0] data, logic [7:0] tag);
      int slot = int'(tag[3:0]);
      int plan;
      int case_index;
      if (tag[7:5] != 3'b000)
        problem($sformatf("drain tag %h has bits above the parity set", tag));
      if (slot >= ACC_DEPTH || slot_rounds[slot].size() == 0) begin
        problem($sformatf("drained slot %0d (tag %h), which has no round", slot, tag));
        return;
      end
      plan = slot_rounds[slot].pop_front();
      case_index = plan_case[plan];
      if (tag[4] !== plan_parity[plan])
        problem($sformatf("slot %0d drained with parity %0d, expected %0d", slot, tag[4], plan_parity[plan]));
      if (data !== case_sum[case_index])
        problem($sformatf("slot %0d, case round %0d: drained %h, expected %h", slot, case_index, data,
                          case_sum[case_index]));
      for (int stop = 0; stop < STOPS; stop++)
        if (!groups[stop].round_finished(plan))
          problem($sformatf("slot %0d drained before stop %0d sent its last partial", slot, stop));
      plan_drained[plan] = 1'b1;
      rounds_drained++;
    endfunction

    // An ejected flit against the flits sent to this stop in this direction, in order
    function void check_eject(int stop, logic [7:0] tag, logic [127:0] data);
      int direction = int'(tag[5]);
      eject_entry_t entry;
      string message;
      if (eject_expect[stop][direction].size() == 0) begin
        problem($sformatf("stop %0d ejected tag %h, which no flit carried there", stop, tag));
        return;
      end
      entry = eject_expect[stop][direction].pop_front();
      if (tag !== entry.tag || data !== entry.data)
        problem($sformatf("stop %0d ejected tag %h data %h, expected tag %h data %h", stop, tag, data, entry.tag,
                          entry.data));
      descriptor_seen[entry.descriptor]++;
      message = groups[stop].receive(tag);
      if (message != "")
        problem(message);
    endfunction

    // Every descriptor has sent all of its flits or none
    function bit descriptors_whole();
      foreach (descriptor_seen[index])
        if (descriptor_seen[index] != 0 && descriptor_seen[index] != descriptor_halves[index])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit rounds_waiting_last(int first, int last);
      for (int stop = 0; stop < STOPS; stop++)
        for (int plan = first; plan <= last; plan++)
          if (!groups[stop].round_waiting_last(plan))
            return 1'b0;
      return 1'b1;
    endfunction

    function void set_groups(int buffer_low, int buffer_high, int consume_low, int consume_high, int inject_gap,
                             bit any_order, bit pairing = 1'b0);
      for (int stop = 0; stop < STOPS; stop++) begin
        groups[stop].buffer_flits = buffer_high == 0 ? 0 : $urandom_range(buffer_high, buffer_low);
        groups[stop].consume_percent = $urandom_range(consume_high, consume_low);
        groups[stop].inject_gap_percent = inject_gap;
        groups[stop].any_order = any_order;
        groups[stop].pairing = pairing;
      end
    endfunction

    // Rates may change while traffic flows; buffer sizes may not
    function void set_group_rates(int consume_low, int consume_high, int inject_gap);
      for (int stop = 0; stop < STOPS; stop++) begin
        groups[stop].consume_percent = $urandom_range(consume_high, consume_low);
        groups[stop].inject_gap_percent = inject_gap;
      end
    endfunction

    function void hold_last(int plan);
      for (int stop = 0; stop < STOPS; stop++)
        groups[stop].hold_round_last(plan);
    endfunction

    function void release_last(int plan);
      for (int stop = 0; stop < STOPS; stop++)
        groups[stop].release_round(plan);
    endfunction

  endclass

endpackage
