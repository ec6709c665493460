`timescale 1ns / 1ps

// Four-state reset check of the ring top, on its RTL or a netlist
module top_reset_tb;
  localparam int SCAN_TOP = tdr_pkg::SCAN_TOP;

  // Both resets at their specified minimum, asserted together
  localparam int RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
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

  logic [11:0] grp_eject_valid;
  logic [11:0] grp_eject_ready;
  logic [1535:0] grp_eject_data;
  logic [95:0] grp_eject_tag;
  logic [11:0] grp_inject_valid;
  logic [11:0] grp_inject_ready;
  logic [1535:0] grp_inject_data;
  logic [95:0] grp_inject_tag;

  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic scan_en;
  logic [SCAN_TOP-1:0] scan_in;
  logic [SCAN_TOP-1:0] scan_out;

  tdr_top dut (.*);

  always #0.5 clk = ~clk;

  // The register clock runs at a quarter of the core rate, its edges off the core clock's
  initial begin
    #0.3;
    forever #2 reg_clk = ~reg_clk;
  end

  // Nothing offered, every sink ready, data unknown
  initial begin
    gb_op_valid = 1'b0;
    gb_op_data = 'x;
    gb_desc_valid = 1'b0;
    gb_desc_data = 'x;
    gb_drain_ready = 1'b1;
    grp_eject_ready = '1;
    grp_inject_valid = '0;
    grp_inject_data = 'x;
    grp_inject_tag = 'x;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Register-port reset, released at a falling edge of its clock
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // Control outputs
  // Data outputs may stay unknown while their valids are low, so only these are watched.
  typedef enum {READY, VALID} role_t;

  typedef struct {
    string name;
    role_t role;
    logic [63:0] value;
    int width;
  } control_t;

  function automatic void control_outputs(ref control_t outputs[$]);
    outputs = {};
    outputs.push_back('{"gb_op_ready", READY, 64'(gb_op_ready), 1});
    outputs.push_back('{"gb_desc_ready", READY, 64'(gb_desc_ready), 1});
    outputs.push_back('{"grp_inject_ready", READY, 64'(grp_inject_ready), 12});
    outputs.push_back('{"gb_drain_valid", VALID, 64'(gb_drain_valid), 1});
    outputs.push_back('{"grp_eject_valid", VALID, 64'(grp_eject_valid), 12});
    outputs.push_back('{"cfg_ack", VALID, 64'(cfg_ack), 1});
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
        fail(unknown_in_reset, $sformatf("%s is %s at the end of the core reset", outputs[i].name, shown(outputs[i])));
      end else if (used(outputs[i]) != 0) begin
        fail(high_in_reset, $sformatf("%s is %s at the end of the core reset", outputs[i].name, shown(outputs[i])));
      end
    end
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      control_outputs(outputs);
      foreach (outputs[i]) begin
        if ($isunknown(used(outputs[i]))) begin
          fail(unknown_after, $sformatf("%s is %s %0d cycles after the core reset", outputs[i].name, shown(outputs[i]), cycle));
        end else if (outputs[i].role == VALID && used(outputs[i]) != 0) begin
          fail(valid_after, $sformatf("%s is %s %0d cycles after the core reset with nothing offered", outputs[i].name,
            shown(outputs[i]), cycle));
        end else if (cycle == CHECK_CYCLES && outputs[i].role == READY && used(outputs[i]) != all_ones(outputs[i])) begin
          fail(ready_missing, $sformatf("%s is still low %0d cycles after the core reset", outputs[i].name, cycle));
        end
      end
    end

    file = $fopen(result_file, "w");
    if (file == 0) begin
      $fatal(1, "RESET CHECK FAIL: can't write %s", result_file);
    end
    $fdisplay(file, "{");
    $fdisplay(file, "  \"check\": \"reset\",");
    $fdisplay(file, "  \"design\": \"tdr_top\",");
    $fdisplay(file, "  \"source\": \"%s\",", source);
    $fdisplay(file, "  \"reset_cycles\": %0d,", RESET_CYCLES);
    $fdisplay(file, "  \"reg_reset_cycles\": %0d,", REG_RESET_CYCLES);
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
      $error("RESET CHECK FAIL: tdr_top %s, %0d unknown and %0d high in reset, %0d unknown, %0d valid and %0d readies low after it; first: %s",
        source, unknown_in_reset, high_in_reset, unknown_after, valid_after, ready_missing, first_failure);
    end else begin
      $display("reset check tdr_top %s: %0d control outputs (%0d bits) low in reset and known for %0d cycles after it",
        source, outputs.size(), control_bits, CHECK_CYCLES);
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
