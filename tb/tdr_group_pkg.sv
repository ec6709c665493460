// Processing-element group that keeps the groups' contract, for the top testbench
package tdr_group_pkg;

  class tdr_group_model;

    // Settings
    int stop;
    int buffer_flits = 0;
    int consume_percent = 100;
    bit pairing = 1'b0;
    int inject_gap_percent = 0;
    bit any_order = 1'b0;

    // Rounds in the order the global buffer sends them
    int round_slot [$];
    bit round_parity [$];
    int round_expected [$];
    int round_received [$];
    logic [7:0] round_tag [$];
    int round_next_part [$];
    int round_end_part [$];
    bit round_done [$];
    bit round_held_back [$];
    int first_open = 0;

    logic [127:0] part_data [$];
    bit part_last [$];

    // Eject buffer
    int buffered = 0;
    int unpaired [2] = '{0, 0};
    int pairs = 0;

    // Inject port
    bit offering = 1'b0;
    int offered_round = -1;
    logic [7:0] offered_tag = '0;
    logic [127:0] offered_data = '0;
    logic [7:0] extra_tag [$];
    logic [127:0] extra_data [$];

    longint flits_received = 0;
    longint partials_sent = 0;

    function new(int stop_number);
      stop = stop_number;
    endfunction

    // In a core reset everything received and not yet injected is discarded
    function void reset();
      round_slot.delete();
      round_parity.delete();
      round_expected.delete();
      round_received.delete();
      round_tag.delete();
      round_next_part.delete();
      round_end_part.delete();
      round_done.delete();
      round_held_back.delete();
      part_data.delete();
      part_last.delete();
      extra_tag.delete();
      extra_data.delete();
      first_open = 0;
      buffered = 0;
      unpaired = '{0, 0};
      pairs = 0;
      offering = 1'b0;
      offered_round = -1;
    endfunction

    function void add_round(int slot, bit parity, int expected_flits);
      round_slot.push_back(slot);
      round_parity.push_back(parity);
      round_expected.push_back(expected_flits);
      round_received.push_back(0);
      round_tag.push_back('0);
      round_next_part.push_back(part_data.size());
      round_end_part.push_back(part_data.size());
      round_done.push_back(1'b0);
      round_held_back.push_back(1'b0);
    endfunction

    function void add_part(logic [127:0] data, bit last);
      part_data.push_back(data);
      part_last.push_back(last);
      round_end_part[round_end_part.size() - 1] = part_data.size();
    endfunction

    // The group's last partial of this round waits for release_round
    function void hold_round_last(int index);
      round_held_back[index] = 1'b1;
    endfunction

    function void release_round(int index);
      round_held_back[index] = 1'b0;
    endfunction

    // An operand flit for the group; returns a message when it breaks the rules
    function string receive(logic [7:0] tag);
      int slot = int'(tag[3:0]);
      int direction = int'(tag[5]);
      flits_received++;
      if (pairing) begin
        if (unpaired[1 - direction] > 0) begin
          unpaired[1 - direction]--;
          pairs++;
        end else begin
          unpaired[direction]++;
        end
      end else begin
        buffered++;
      end
      if (buffer_flits > 0 && occupancy() > buffer_flits)
        return $sformatf("stop %0d: a flit arrived with the group's buffer full", stop);
      for (int index = first_open; index < round_slot.size(); index++) begin
        if (round_done[index] || round_slot[index] != slot)
          continue;
        if (round_parity[index] != tag[4])
          return $sformatf("stop %0d: tag %h has parity %0d, the round of slot %0d has %0d", stop, tag,
                           tag[4], slot, round_parity[index]);
        if (round_received[index] == 0)
          round_tag[index] = tag;
        round_received[index]++;
        if (round_received[index] > round_expected[index])
          return $sformatf("stop %0d: %0d flits for a round of slot %0d that has %0d", stop,
                           round_received[index], slot, round_expected[index]);
        return "";
      end
      return $sformatf("stop %0d: tag %h names slot %0d, which has no round open here", stop, tag, slot);
    endfunction

    function int occupancy();
      if (pairing)
        return unpaired[0] + unpaired[1] + 2 * pairs;
      return buffered;
    endfunction

    // Ready depends only on buffer space
    function bit eject_ready();
      return buffer_flits == 0 || occupancy() < buffer_flits;
    endfunction

    // A waiting pair is freed only as a whole
    function void consume();
      if ($urandom_range(99) >= consume_percent)
        return;
      if (pairing) begin
        if (pairs > 0)
          pairs--;
      end else if (buffered > 0) begin
        buffered--;
      end
    endfunction

    function bit eligible(int index);
      int part;
      if (round_done[index] || round_received[index] == 0)
        return 1'b0;
      part = round_next_part[index];
      if (part >= round_end_part[index])
        return 1'b0;
      if (!part_last[part])
        return 1'b1;
      return round_received[index] == round_expected[index] && !round_held_back[index];
    endfunction

    // Partials of a round only after one of its flits, the last one after all of them, and
    // the inject tag built from the eject tag alone
    function bit offer();
      int chosen = -1;
      int candidates = 0;
      if (offering)
        return 1'b1;
      if (inject_gap_percent > 0 && $urandom_range(99) < inject_gap_percent)
        return 1'b0;
      if (extra_tag.size() != 0) begin
        offering = 1'b1;
        offered_round = -1;
        offered_tag = extra_tag.pop_front();
        offered_data = extra_data.pop_front();
        return 1'b1;
      end
      for (int index = first_open; index < round_slot.size() && index < first_open + 64; index++) begin
        if (!eligible(index))
          continue;
        candidates++;
        if (chosen < 0 || (any_order && $urandom_range(candidates - 1) == 0))
          chosen = index;
        if (!any_order)
          break;
      end
      if (chosen < 0)
        return 1'b0;
      offering = 1'b1;
      offered_round = chosen;
      offered_data = part_data[round_next_part[chosen]];
      offered_tag = {part_last[round_next_part[chosen]], 2'b00, round_tag[chosen][4], round_tag[chosen][3:0]};
      return 1'b1;
    endfunction

    function void injected();
      int index = offered_round;
      offering = 1'b0;
      partials_sent++;
      if (index < 0)
        return;
      if (part_last[round_next_part[index]])
        round_done[index] = 1'b1;
      round_next_part[index]++;
      while (first_open < round_slot.size() && round_done[first_open])
        first_open++;
    endfunction

    function void add_extra(logic [7:0] tag, logic [127:0] data);
      extra_tag.push_back(tag);
      extra_data.push_back(data);
    endfunction

    function bit finished();
      return first_open >= round_slot.size() && !offering && extra_tag.size() == 0;
    endfunction

    function bit round_finished(int index);
      return round_done[index];
    endfunction

    function bit round_waiting_last(int index);
      return !round_done[index] && round_received[index] == round_expected[index]
             && round_next_part[index] == round_end_part[index] - 1;
    endfunction

  endclass

endpackage
