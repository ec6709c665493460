`timescale 1ns / 1ps

// Four-state reset check of one ring stop, on its RTL or a netlist
module tile_reset_tb;
  localparam int ACC_DEPTH = tdr_pkg::ACC_DEPTH;
  localparam int CHAINS = tdr_pkg::TILE_SCAN_CHAINS;

  // The specified minimum reset
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic cw_in_valid;
  logic cw_in_ready;
  logic [127:0] cw_in_data;
  logic [11:0] cw_in_mask;
  logic [7:0] cw_in_tag;
  logic cw_out_valid;
  logic cw_out_ready;
  logic [127:0] cw_out_data;
  logic [11:0] cw_out_mask;
  logic [7:0] cw_out_tag;

  logic ccw_in_valid;
  logic ccw_in_ready;
  logic [127:0] ccw_in_data;
  logic [11:0] ccw_in_mask;
  logic [7:0] ccw_in_tag;
  logic ccw_out_valid;
  logic ccw_out_ready;
  logic [127:0] ccw_out_data;
  logic [11:0] ccw_out_mask;
  logic [7:0] ccw_out_tag;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  tdr_tile dut (.*);

  always #0.5 clk = ~clk;

  // Nothing offered, every sink ready, data unknown
  // The status chain's input is all ones, as the controller feeds stop 0, so that the
  // stop's own held bits alone must pull sts_out_held low.
  initial begin
    cw_in_valid = 1'b0;
    cw_in_data = 'x;
    cw_in_mask = 'x;
    cw_in_tag = 'x;
    cw_out_ready = 1'b1;
    ccw_in_valid = 1'b0;
    ccw_in_data = 'x;
    ccw_in_mask = 'x;
    ccw_in_tag = 'x;
    ccw_out_ready = 1'b1;
    ret_in_valid = 1'b0;
    ret_in_slot = 'x;
    ret_in_data = 'x;
    sts_in_held = '1;
    sts_in_err = 1'b0;
    grp_eject_ready = 1'b1;
    grp_inject_valid = 1'b0;
    grp_inject_data = 'x;
    grp_inject_tag = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Control outputs
  // Data outputs may stay unknown while their valids are low, so only these are watched.
  typedef enum {READY, VALID, STATUS} role_t;

  typedef struct {
    string name;
    role_t role;
    logic [63:0] value;
    int width;
  } control_t;

  function automatic void control_outputs(ref control_t outputs[$]);
    outputs = {};
    outputs.push_back('{"cw_in_ready", READY, 64'(cw_in_ready), 1});
    outputs.push_back('{"ccw_in_ready", READY, 64'(ccw_in_ready), 1});
    outputs.push_back('{"grp_inject_ready", READY, 64'(grp_inject_ready), 1});
    outputs.push_back('{"cw_out_valid", VALID, 64'(cw_out_valid), 1});
    outputs.push_back('{"ccw_out_valid", VALID, 64'(ccw_out_valid), 1});
    outputs.push_back('{"ret_out_valid", VALID, 64'(ret_out_valid), 1});
    outputs.push_back('{"grp_eject_valid", VALID, 64'(grp_eject_valid), 1});
    outputs.push_back('{"sts_out_held", VALID, 64'(sts_out_held), ACC_DEPTH});
    outputs.push_back('{"sts_out_err", STATUS, 64'(sts_out_err), 1});
  endfunction

  int unknown_at_start = 0;
  int known_start = 0;
  int unknown_in_reset = 0;
  int high_in_reset = 0;
  int unknown_after = 0;
  int valid_after = 0;
  int ready_missing = 0;
  int control_bits = 0;
  string first_failure = "";

  function automatic void fail(ref int count, input string text);
    count++;
    if (first_failure == "") begin
      first_failure = text;
    end
    if (count <= 5) begin
      $display("RESET CHECK: %s", text);
    end
  endfunction

  function automatic logic [63:0] all_ones(control_t output_bits);
    return (64'd1 << output_bits.width) - 1;
  endfunction

  function automatic logic [63:0] used(control_t output_bits);
    return output_bits.value & all_ones(output_bits);
  endfunction

  function automatic string shown(control_t output_bits);
    string text = "";
    for (int b = output_bits.width - 1; b >= 0; b--) begin
      text = {text, $sformatf("%b", output_bits.value[b])};
    end
    return text;
  endfunction

  // Reset, release and watch
  initial begin
    control_t outputs[$];
    string source;
    string result_file;
    int file;

    if (!$value$plusargs("source=%s", source)) begin
      source = "unnamed";
    end
    if (!$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "RESET CHECK FAIL: no +result file");
    end

    // A start without unknowns means the simulator did not run in four states
    @(negedge clk);
    control_outputs(outputs);
    foreach (outputs[i]) begin
      for (int b = 0; b < outputs[i].width; b++) begin
        unknown_at_start += $isunknown(outputs[i].value[b]);
      end
    end
    if (unknown_at_start == 0) begin
      fail(known_start, "no control output is unknown in the first cycle, so the start was not unknown");
    end

    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    control_outputs(outputs);
    foreach (outputs[i]) begin
      control_bits += outputs[i].width;
      if ($isunknown(used(outputs[i]))) begin
        fail(unknown_in_reset, $sformatf("%s is %s at the end of the reset", outputs[i].name, shown(outputs[i])));
      end else if (outputs[i].role != STATUS && used(outputs[i]) != 0) begin
        fail(high_in_reset, $sformatf("%s is %s at the end of the reset", outputs[i].name, shown(outputs[i])));
      end
    end
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      control_outputs(outputs);
      foreach (outputs[i]) begin
        if ($isunknown(used(outputs[i]))) begin
          fail(unknown_after, $sformatf("%s is %s %0d cycles after the reset", outputs[i].name, shown(outputs[i]), cycle));
        end else if (outputs[i].role == VALID && used(outputs[i]) != 0) begin
          fail(valid_after, $sformatf("%s is %s %0d cycles after the reset with nothing offered", outputs[i].name,
            shown(outputs[i]), cycle));
        end else if (cycle == CHECK_CYCLES && outputs[i].role == READY && used(outputs[i]) != all_ones(outputs[i])) begin
          fail(ready_missing, $sformatf("%s is still low %0d cycles after the reset", outputs[i].name, cycle));
        end
      end
    end

    file = $fopen(result_file, "w");
    if (file == 0) begin
      $fatal(1, "RESET CHECK FAIL: can't write %s", result_file);
    end
    $fdisplay(file, "{");
    $fdisplay(file, "  \"check\": \"reset\",");
    $fdisplay(file, "  \"design\": \"tdr_tile\",");
    $fdisplay(file, "  \"source\": \"%s\",", source);
    $fdisplay(file, "  \"reset_cycles\": %0d,", RESET_CYCLES);
    $fdisplay(file, "  \"checked_cycles\": %0d,", CHECK_CYCLES);
    $fdisplay(file, "  \"control_outputs\": %0d,", outputs.size());
    $fdisplay(file, "  \"control_bits\": %0d,", control_bits);
    $fdisplay(file, "  \"unknown_bits_at_start\": %0d,", unknown_at_start);
    $fdisplay(file, "  \"unknown_in_reset\": %0d,", unknown_in_reset);
    $fdisplay(file, "  \"high_in_reset\": %0d,", high_in_reset);
    $fdisplay(file, "  \"unknown_after_reset\": %0d,", unknown_after);
    $fdisplay(file, "  \"valid_after_reset\": %0d,", valid_after);
    $fdisplay(file, "  \"ready_missing\": %0d,", ready_missing);
    $fdisplay(file, "  \"first_failure\": \"%s\",", first_failure);
    $fdisplay(file, "  \"result\": \"%s\"", first_failure == "" ? "pass" : "fail");
    $fdisplay(file, "}");
    $fclose(file);

    if (first_failure != "") begin
      $error("RESET CHECK FAIL: tdr_tile %s, %0d unknown and %0d high in reset, %0d unknown, %0d valid and %0d readies low after it; first: %s",
        source, unknown_in_reset, high_in_reset, unknown_after, valid_after, ready_missing, first_failure);
    end else begin
      $display("reset check tdr_tile %s: %0d control outputs (%0d bits) low in reset and known for %0d cycles after it",
        source, outputs.size(), control_bits, CHECK_CYCLES);
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
