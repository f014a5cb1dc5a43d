// ----------------------------------------------------------------------------
// vpu_lane_tb_fma.sv  Exact FP32 and BF16 FMA reference
// ----------------------------------------------------------------------------

package vpu_lane_tb_fma;

  // ==========================================================================
  // Exact sums
  // ==========================================================================

  // Product and addend are placed on one fixed-point grid. The lowest FP32
  // product bit is 2^-298 and the highest sum bit about 2^256, so 640 bits
  // hold every exact sum with room for the sign.
  localparam int SUM_W = 640;

  typedef logic signed [SUM_W-1:0] sum_t;

  localparam int EXP_MAX = 255;
  localparam int BIAS    = 127;

  typedef enum {
    KIND_ZERO,
    KIND_NORMAL,
    KIND_INF,
    KIND_NAN
  } kind_t;

  typedef struct {
    kind_t  kind;
    logic   sign;
    longint significand;
    int     lsb;
  } operand_t;

  // ==========================================================================
  // Operands and packing
  // ==========================================================================

  // Subnormal inputs read as zeros of their own sign.
  function automatic operand_t classify(input logic [31:0] word, input int fraction);
    operand_t operand;
    int       exponent;
    longint   field;
    operand.sign        = word[fraction + 8];
    exponent            = int'((word >> fraction) & 32'hFF);
    field               = longint'(word) & ((longint'(1) << fraction) - 1);
    operand.significand = 0;
    operand.lsb         = 0;
    if (exponent == EXP_MAX) begin
      operand.kind = (field != 0) ? KIND_NAN : KIND_INF;
    end else if (exponent == 0) begin
      operand.kind = KIND_ZERO;
    end else begin
      operand.kind        = KIND_NORMAL;
      operand.significand = field | (longint'(1) << fraction);
      operand.lsb         = exponent - BIAS - fraction;
    end
    return operand;
  endfunction

  function automatic logic [31:0] pack(input logic sign, input int exponent, input longint fraction_bits,
                                       input int fraction);
    return (32'(sign) << (fraction + 8)) | (32'(exponent) << fraction) | 32'(fraction_bits);
  endfunction

  function automatic logic [31:0] quiet_nan(input int fraction);
    return pack(1'b0, EXP_MAX, longint'(1) << (fraction - 1), fraction);
  endfunction

  function automatic logic [31:0] infinity(input logic sign, input int fraction);
    return pack(sign, EXP_MAX, 0, fraction);
  endfunction

  function automatic logic [31:0] largest(input logic sign, input int fraction);
    return pack(sign, EXP_MAX - 1, (longint'(1) << fraction) - 1, fraction);
  endfunction

  // ==========================================================================
  // One FMA of one format
  // ==========================================================================

  // The exact value is rounded once with an unbounded exponent, then flushed
  // to zero below 2^-126 or taken to infinity or the largest value above.
  function automatic logic [31:0] fma_format(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                             input int fraction, input bit round_zero, input bit neg_prod,
                                             input bit neg_add);
    operand_t op_a;
    operand_t op_b;
    operand_t op_c;
    logic     product_sign;
    logic     addend_sign;
    bit       product_zero;
    bit       product_inf;
    int       low;
    sum_t     total;
    sum_t     magnitude;
    sum_t     remainder;
    sum_t     half;
    logic     sign;
    int       length;
    int       precision;
    int       drop;
    int       lsb;
    int       exponent;
    sum_t     significand;

    op_a         = classify(a, fraction);
    op_b         = classify(b, fraction);
    op_c         = classify(c, fraction);
    product_sign = op_a.sign ^ op_b.sign ^ neg_prod;
    addend_sign  = op_c.sign ^ neg_add;

    // specials
    if (op_a.kind == KIND_NAN || op_b.kind == KIND_NAN || op_c.kind == KIND_NAN) begin
      return quiet_nan(fraction);
    end
    product_zero = (op_a.kind == KIND_ZERO || op_b.kind == KIND_ZERO);
    product_inf  = (op_a.kind == KIND_INF || op_b.kind == KIND_INF);
    if (product_inf && product_zero) begin
      return quiet_nan(fraction);
    end
    if (product_inf && op_c.kind == KIND_INF && product_sign != addend_sign) begin
      return quiet_nan(fraction);
    end
    if (product_inf) begin
      return infinity(product_sign, fraction);
    end
    if (op_c.kind == KIND_INF) begin
      return infinity(addend_sign, fraction);
    end
    if (product_zero && op_c.kind == KIND_ZERO) begin
      return 32'(product_sign & addend_sign) << (fraction + 8);
    end

    // exact sum on the grid of the lower term
    low = 0;
    if (!product_zero) begin
      low = op_a.lsb + op_b.lsb;
    end
    if (op_c.kind == KIND_NORMAL && (product_zero || op_c.lsb < low)) begin
      low = op_c.lsb;
    end
    total = '0;
    if (!product_zero) begin
      sum_t term;
      term  = sum_t'(op_a.significand * op_b.significand) <<< (op_a.lsb + op_b.lsb - low);
      total = product_sign ? total - term : total + term;
    end
    if (op_c.kind == KIND_NORMAL) begin
      sum_t term;
      term  = sum_t'(op_c.significand) <<< (op_c.lsb - low);
      total = addend_sign ? total - term : total + term;
    end
    if (total == '0) begin
      return '0;
    end

    // round the magnitude to the format's precision
    sign      = total[SUM_W-1];
    magnitude = sign ? -total : total;
    length    = 0;
    for (int bit_index = SUM_W - 2; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        length = bit_index + 1;
        break;
      end
    end
    precision = fraction + 1;
    if (length <= precision) begin
      significand = magnitude <<< (precision - length);
      lsb         = low - (precision - length);
    end else begin
      drop        = length - precision;
      significand = magnitude >>> drop;
      remainder   = magnitude & ((sum_t'(1) <<< drop) - sum_t'(1));
      half        = sum_t'(1) <<< (drop - 1);
      lsb         = low + drop;
      if (!round_zero && (remainder > half || (remainder == half && significand[0]))) begin
        significand = significand + sum_t'(1);
      end
      if (significand[precision]) begin
        significand = significand >>> 1;
        lsb++;
      end
    end
    exponent = lsb + precision - 1;
    if (exponent < 1 - BIAS) begin
      return 32'(sign) << (fraction + 8);
    end
    if (exponent > BIAS) begin
      return round_zero ? largest(sign, fraction) : infinity(sign, fraction);
    end
    return pack(sign, exponent + BIAS, longint'(significand[62:0]) & ((longint'(1) << fraction) - 1), fraction);
  endfunction

  // ==========================================================================
  // Pipe result, FP32 or packed BF16
  // ==========================================================================

  function automatic logic [31:0] fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                      input bit bf16, input bit round_zero, input bit neg_prod, input bit neg_add);
    logic [15:0] upper;
    logic [15:0] lower;
    if (!bf16) begin
      return fma_format(a, b, c, 23, round_zero, neg_prod, neg_add);
    end
    upper = 16'(fma_format({16'd0, a[31:16]}, {16'd0, b[31:16]}, {16'd0, c[31:16]}, 7, round_zero, neg_prod,
                           neg_add));
    lower = 16'(fma_format({16'd0, a[15:0]}, {16'd0, b[15:0]}, {16'd0, c[15:0]}, 7, round_zero, neg_prod, neg_add));
    return {upper, lower};
  endfunction

endpackage
