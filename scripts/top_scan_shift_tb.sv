`timescale 1ns / 1ps

// Shift test of all 52 chains of the top on its gate-level netlist, tiles included. With
// scan_en at 1 a pseudo-random pattern goes into every chain, and each bit must come out
// exactly the chain's length later, inverted when the chain has an odd number of flops.
// Lengths and inversions come from the stitching record as plusargs (+length48=1367
// +inverted48=1), and both clocks shift in step, since no chain crosses between them.
module top_scan_shift_tb;
  localparam int CHAINS = 52;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 256;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tdr_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int missed [CHAINS];
  int longest;
  int cycles;
  int errors;

  // Chain settings
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", c);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), value)) begin
        $fatal(1, "SCAN FAIL: no inversion for chain %0d", c);
      end
      inverted[c] = value[0];
      longest = (length[c] > longest) ? length[c] : longest;
    end
  end

  // Shift
  // Inputs change and outputs are read at the falling edge, half a period away from the
  // rising edge at which the flops load.
  initial begin
    logic [31:0] state [CHAINS];
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      matched[c] = 0;
      missed[c] = 0;
    end
    #1;
    cycles = 2 * longest + EXTRA_BITS;

    for (int t = 0; t <= cycles; t++) begin
      @(negedge clk);

      // Each output now shows the bit shifted in t - length cycles ago
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        logic expected;
        k = t - length[c];
        if (k >= 0) begin
          expected = pattern[c][k] ^ inverted[c];
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            missed[c]++;
            if (missed[c] <= 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
          end
        end
      end

      // Next bit of each chain's pattern, from a 32-bit Galois LFSR
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = {1'b0, state[c][31:1]} ^ (state[c][0] ? 32'hA300_0000 : 32'h0);
        pattern[c].push_back(state[c][0]);
        scan_in[c] = state[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits out as shifted in, %0d wrong",
               c, length[c], inverted[c], matched[c], missed[c]);
      if (missed[c] != 0 || matched[c] != cycles - length[c] + 1) begin
        errors++;
      end
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 1.0e6);
    $fatal(1, "SCAN FAIL: watchdog");
  end
endmodule
