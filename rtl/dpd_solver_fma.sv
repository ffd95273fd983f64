// Floating-point multiply-add of the solver. An operation issued in one cycle
// is multiplied into the product register, and in the next cycle it is
// aligned with its addend, added and normalized, and leaves with
// result_valid. The addend is read in that second cycle, so it may be the
// result of the operation issued just before.
module dpd_solver_fma (
  input  logic        clk_q,
  input  logic        flush,

  input  logic        issue,
  input  logic [43:0] a,
  input  logic [43:0] b,
  input  logic        negate,
  input  logic        convert,
  input  logic [63:0] convert_value,
  input  logic [11:0] convert_exp,
  input  logic        add_none,
  input  logic        add_regularization,
  input  logic        dest_im,

  input  logic [31:0] regularization,
  input  logic [43:0] addend_re,
  input  logic [43:0] addend_im,

  output logic        result_valid,
  output logic        result_im,
  output logic [43:0] result
);

  localparam logic [11:0] REG_EXP = 12'd15;

  // product stage
  // The negation goes into the multiplier's sum as a * ~b + a, to keep an
  // incrementer off the path into the multiplier.
  logic signed [31:0] a_m;
  logic signed [32:0] b_m;
  logic signed [64:0] correction;
  logic signed [64:0] product;

  assign a_m = $signed(a[31:0]);
  assign b_m = $signed({b[31], b[31:0]} ^ {33{negate}});
  assign correction = negate ? 65'(a_m) : 65'sd0;
  assign product = a_m * b_m + correction;

  logic signed [65:0] p;
  logic [11:0]        p_exp;
  logic               p_zero;
  logic               valid;
  logic               none;
  logic               with_reg;
  logic               reg_zero;
  logic               im;

  always_ff @(posedge clk_q) begin
    if (flush) begin
      valid <= 1'b0;
    end else begin
      valid <= issue;
    end
  end

  always_ff @(posedge clk_q) begin
    if (convert) begin
      p <= 66'($signed(convert_value));
      p_exp <= convert_exp;
      p_zero <= 1'b0;
    end else begin
      p <= 66'(product);
      p_exp <= a[43:32] + b[43:32] + 12'd2;
      p_zero <= (a[31:0] == 32'd0) || (b[31:0] == 32'd0);
    end
    none <= add_none;
    with_reg <= add_regularization;
    reg_zero <= (regularization == 32'd0);
    im <= dest_im;
  end

  // addend
  logic [43:0]        c;
  logic signed [65:0] c_m;
  logic [11:0]        c_exp;
  logic               c_zero;

  assign c = im ? addend_im : addend_re;

  always_comb begin
    if (with_reg) begin
      c_m = $signed({3'b000, regularization, 31'd0});
      c_exp = REG_EXP;
      c_zero = reg_zero;
    end else if (none) begin
      c_m = '0;
      c_exp = '0;
      c_zero = 1'b1;
    end else begin
      c_m = $signed({{2{c[31]}}, c[31:0], 32'd0});
      c_exp = c[43:32];
      c_zero = (c[31:0] == 32'd0);
    end
  end

  // alignment
  // A shift amount of 66 or more, or one that is negative as a signed
  // number, leaves only sign bits. The shift is by the full 12-bit amount
  // for that reason, and only a zero operand ever sees a negative one.
  logic [11:0]        diff;
  logic               use_c;
  logic signed [65:0] larger;
  logic signed [65:0] smaller;
  logic [11:0]        larger_exp;
  logic [11:0]        shift;
  logic signed [65:0] sum;

  assign diff = p_exp - c_exp;
  assign use_c = !c_zero && (p_zero || diff[11]);
  assign larger = use_c ? c_m : p;
  assign smaller = use_c ? p : c_m;
  assign larger_exp = use_c ? c_exp : p_exp;
  assign shift = use_c ? -diff : diff;
  assign sum = larger + (smaller >>> shift);

  // normalization
  logic [64:0] change;
  logic [6:0]  lead;
  logic [31:0] mantissa;
  logic        sum_zero;

  assign change = sum[65:1] ^ sum[64:0];

  always_comb begin
    lead = 7'd65;
    for (int bit_index = 0; bit_index < 65; bit_index++) begin
      if (change[bit_index]) begin
        lead = 7'(64 - bit_index);
      end
    end
  end

  assign sum_zero = (change == 65'd0) && !sum[65];
  assign mantissa = 32'((sum << lead) >> 34);

  assign result_valid = valid;
  assign result_im = im;
  assign result = sum_zero ? 44'd0 : {larger_exp + 12'd2 - 12'(lead), mantissa};

endmodule
