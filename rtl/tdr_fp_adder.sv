// One FP32 lane of the accumulate and return adders. The operands are compared
// and swapped as they are registered, so the larger magnitude is always the
// base and an effective subtraction never goes negative. The next two stages
// align, then add and count leading zeros. Normalize and round have no register
// of their own, since the caller's register (the entry or the return output)
// is the last stage.
module tdr_fp_adder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operand decode
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_exp_a;
  logic        max_exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;

  assign exp_a = operand_a[30:23];
  assign exp_b = operand_b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign max_exp_a = &exp_a;
  assign max_exp_b = &exp_b;

  // Subnormal operands read as zero, so their fraction is dropped before the compare
  assign frac_a = zero_a ? 23'd0 : operand_a[22:0];
  assign frac_b = zero_b ? 23'd0 : operand_b[22:0];

  assign nan_a = max_exp_a & (|frac_a);
  assign nan_b = max_exp_b & (|frac_b);
  assign inf_a = max_exp_a & ~(|frac_a);
  assign inf_b = max_exp_b & ~(|frac_b);

  // Magnitude compare and swap
  logic       swap;
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic [7:0] exp_diff;

  assign swap = {exp_b, frac_b} > {exp_a, frac_a};
  assign diff_ab = exp_a - exp_b;
  assign diff_ba = exp_b - exp_a;
  assign exp_diff = swap ? diff_ba : diff_ab;

  logic        base_sign;
  logic [7:0]  base_exp;
  logic [23:0] base_significand;
  logic [23:0] other_significand;
  logic [4:0]  shift;
  logic        any_nan;
  logic        any_inf;

  assign base_sign = swap ? operand_b[31] : operand_a[31];
  assign base_exp = swap ? exp_b : exp_a;
  assign base_significand = swap ? {~zero_b, frac_b} : {~zero_a, frac_a};
  assign other_significand = swap ? {~zero_a, frac_a} : {~zero_b, frac_b};

  // Any distance beyond the significand and its three extra bits lands in the sticky bit alone
  assign shift = (|exp_diff[7:5]) ? 5'd31 : exp_diff[4:0];

  assign any_nan = nan_a | nan_b | (inf_a & inf_b & (operand_a[31] ^ operand_b[31]));
  assign any_inf = inf_a | inf_b;

  // Operand register
  logic        op_sign;
  logic        op_subtract;
  logic [7:0]  op_exp;
  logic [23:0] op_base;
  logic [23:0] op_other;
  logic [4:0]  op_shift;
  logic        op_nan;
  logic        op_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_sign <= 1'b0;
      op_subtract <= 1'b0;
      op_exp <= 8'd0;
      op_base <= 24'd0;
      op_other <= 24'd0;
      op_shift <= 5'd0;
      op_nan <= 1'b0;
      op_inf <= 1'b0;
    end else begin
      op_sign <= base_sign;
      op_subtract <= operand_a[31] ^ operand_b[31];
      op_exp <= base_exp;
      op_base <= base_significand;
      op_other <= other_significand;
      op_shift <= shift;
      op_nan <= any_nan;
      op_inf <= any_inf;
    end
  end

  // Alignment with guard, round and sticky bits
  logic [26:0] other_wide;
  logic [26:0] other_shifted;
  logic [26:0] lost_mask;
  logic        sticky;

  assign other_wide = {op_other, 3'b000};
  assign other_shifted = other_wide >> op_shift;
  assign lost_mask = ~({27{1'b1}} << op_shift);
  assign sticky = |(other_wide & lost_mask);

  logic        aligned_sign;
  logic        aligned_subtract;
  logic [7:0]  aligned_exp;
  logic [23:0] aligned_base;
  logic [26:0] aligned_other;
  logic        aligned_nan;
  logic        aligned_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_sign <= 1'b0;
      aligned_subtract <= 1'b0;
      aligned_exp <= 8'd0;
      aligned_base <= 24'd0;
      aligned_other <= 27'd0;
      aligned_nan <= 1'b0;
      aligned_inf <= 1'b0;
    end else begin
      aligned_sign <= op_sign;
      aligned_subtract <= op_subtract;
      aligned_exp <= op_exp;
      aligned_base <= op_base;
      aligned_other <= {other_shifted[26:1], other_shifted[0] | sticky};
      aligned_nan <= op_nan;
      aligned_inf <= op_inf;
    end
  end

  // Significand add and leading-zero count
  logic [27:0] addend;
  logic [27:0] raw_sum;
  logic [4:0]  leading_zeros;
  logic        raw_zero;

  // The sticky bit is subtracted with the rest, which keeps the round bit exact
  // when the difference needs a one-place left shift
  assign addend = {1'b0, aligned_other} ^ {28{aligned_subtract}};
  assign raw_sum = {1'b0, aligned_base, 3'b000} + addend + {27'd0, aligned_subtract};

  tdr_leading_zeros u_leading_zeros (
    .value({raw_sum, 4'b0000}),
    .count(leading_zeros),
    .zero(raw_zero)
  );

  logic        sum_sign;
  logic        sum_zero_sign;
  logic [7:0]  sum_exp;
  logic [26:0] sum_raw;
  logic [4:0]  sum_shift;
  logic        sum_zero;
  logic        sum_nan;
  logic        sum_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_sign <= 1'b0;
      sum_zero_sign <= 1'b0;
      sum_exp <= 8'd0;
      sum_raw <= 27'd0;
      sum_shift <= 5'd0;
      sum_zero <= 1'b0;
      sum_nan <= 1'b0;
      sum_inf <= 1'b0;
    end else begin
      sum_sign <= aligned_sign;
      sum_zero_sign <= aligned_sign & ~aligned_subtract;
      sum_exp <= aligned_exp;
      sum_raw <= raw_sum[26:0];
      sum_shift <= leading_zeros;
      sum_zero <= raw_zero;
      sum_nan <= aligned_nan;
      sum_inf <= aligned_inf;
    end
  end

  // Normalize, leaving out the leading one
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;

  assign normalized = sum_raw << sum_shift;
  assign fraction = normalized[26:4];
  assign round_bit = normalized[3];
  assign sticky_bit = |normalized[2:0];
  assign round_up = round_bit & (sticky_bit | fraction[0]);

  // Round to nearest even
  logic [22:0] rounded;
  logic        round_carry;

  assign {round_carry, rounded} = {1'b0, fraction} + {23'd0, round_up};

  // Exponent for both outcomes of the round carry, chosen late
  logic [9:0] exp_plain;
  logic [9:0] exp_carried;
  logic       overflow_plain;
  logic       overflow_carried;
  logic       underflow_plain;
  logic       underflow_carried;
  logic       overflow;
  logic       underflow;
  logic [7:0] exp_final;

  assign exp_plain = {2'b00, sum_exp} + 10'd1 - {5'd0, sum_shift};
  assign exp_carried = {2'b00, sum_exp} + 10'd2 - {5'd0, sum_shift};
  assign overflow_plain = ~exp_plain[9] & (exp_plain[8:0] >= 9'd255);
  assign overflow_carried = ~exp_carried[9] & (exp_carried[8:0] >= 9'd255);
  assign underflow_plain = exp_plain[9] | (exp_plain == 10'd0);
  assign underflow_carried = exp_carried[9] | (exp_carried == 10'd0);
  assign overflow = round_carry ? overflow_carried : overflow_plain;
  assign underflow = round_carry ? underflow_carried : underflow_plain;
  assign exp_final = round_carry ? exp_carried[7:0] : exp_plain[7:0];

  // Result select
  always_comb begin
    if (sum_nan) begin
      sum = QUIET_NAN;
    end else if (sum_inf | overflow) begin
      sum = {sum_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      sum = {sum_zero_sign, 31'd0};
    end else if (underflow) begin
      sum = {sum_sign, 31'd0};
    end else begin
      sum = {sum_sign, exp_final, rounded};
    end
  end

endmodule
