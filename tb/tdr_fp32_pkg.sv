// Binary32 addition as a ring stop performs it, for the testbenches
package tdr_fp32_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;

  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic is_infinity(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // Round to nearest even, subnormal inputs read as zero, subnormal results flushed
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] major;
    logic [31:0] minor;
    int distance;
    logic [63:0] major_bits;
    logic [63:0] minor_bits;
    logic [63:0] total;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int top;
    int shift;
    int exponent;

    // specials
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_infinity(a) && is_infinity(b))
      return (a == b) ? a : QUIET_NAN;
    if (is_infinity(a))
      return a;
    if (is_infinity(b))
      return b;

    // zeros and subnormals
    if (a[30:23] == 0 && b[30:23] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:23] == 0)
      return b;
    if (b[30:23] == 0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      major = a;
      minor = b;
    end else begin
      major = b;
      minor = a;
    end
    distance = int'(major[30:23]) - int'(minor[30:23]);

    // The larger significand sits at bit 50 with 27 bits below it. A smaller
    // operand shifted past that window only matters as a sticky bit.
    major_bits = {13'b0, 1'b1, major[22:0], 27'b0};
    minor_bits = {13'b0, 1'b1, minor[22:0], 27'b0};
    if (distance > 50)
      minor_bits = 64'd1;
    else if (distance > 0)
      minor_bits = (minor_bits >> distance) | 64'((minor_bits & ((64'd1 << distance) - 1)) != 0);

    if (major[31] == minor[31])
      total = major_bits + minor_bits;
    else
      total = major_bits - minor_bits;
    if (total == 0)
      return POSITIVE_ZERO;

    // normalize and round
    top = 0;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (total[bit_index]) begin
        top = bit_index;
        break;
      end
    end
    shift = top - 23;
    exponent = int'(major[30:23]) + top - 50;
    if (shift > 0) begin
      kept = total >> shift;
      rest = total & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = total << (-shift);
    end

    if (exponent >= 255)
      return {major[31], 8'hFF, 23'b0};
    if (exponent <= 0)
      return {major[31], 31'b0};
    return {major[31], exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [127:0] fp32_add_lanes(logic [127:0] a, logic [127:0] b);
    logic [127:0] sum;
    for (int lane = 0; lane < 4; lane++)
      sum[32*lane +: 32] = fp32_add(a[32*lane +: 32], b[32*lane +: 32]);
    return sum;
  endfunction

endpackage
