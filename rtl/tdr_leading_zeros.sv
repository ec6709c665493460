// Leading-zero count of a 32-bit word as a five-level tree
module tdr_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  logic [15:0]      any_1;
  logic [15:0]      count_1;
  logic [7:0]       any_2;
  logic [7:0][1:0]  count_2;
  logic [3:0]       any_3;
  logic [3:0][2:0]  count_3;
  logic [1:0]       any_4;
  logic [1:0][3:0]  count_4;

  // Pairs of bits
  for (genvar i = 0; i < 16; i++) begin : g_level_1
    assign any_1[i] = value[2*i+1] | value[2*i];
    assign count_1[i] = ~value[2*i+1];
  end

  // Groups of four
  for (genvar i = 0; i < 8; i++) begin : g_level_2
    assign any_2[i] = any_1[2*i+1] | any_1[2*i];
    assign count_2[i] = any_1[2*i+1] ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
  end

  // Groups of eight
  for (genvar i = 0; i < 4; i++) begin : g_level_3
    assign any_3[i] = any_2[2*i+1] | any_2[2*i];
    assign count_3[i] = any_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
  end

  // Halves
  for (genvar i = 0; i < 2; i++) begin : g_level_4
    assign any_4[i] = any_3[2*i+1] | any_3[2*i];
    assign count_4[i] = any_3[2*i+1] ? {1'b0, count_3[2*i+1]} : {1'b1, count_3[2*i]};
  end

  // Whole word
  assign count = any_4[1] ? {1'b0, count_4[1]} : {1'b1, count_4[0]};
  assign zero = ~(any_4[1] | any_4[0]);

endmodule
