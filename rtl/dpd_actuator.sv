// Memory-polynomial actuator with its active coefficient bank.
// The basis b1, b3, b5 of each sample is formed once and delayed along the
// tap lines, then all 3*TAPS complex products of an output sample are taken
// in one cycle from one coefficient set, summed, rounded and saturated.
// Every multiply takes two stages, one for partial products over a few
// digits of one operand and one for their sum. The operands m2, m4 and the
// active coefficients are registered as radix-4 digits, so no stage recodes
// in front of its rows.
module dpd_actuator #(
  parameter int TAPS = 4
) (
  input  logic               clk_fs,
  input  logic               rst_fs,
  input  logic               rst_fs_q,
  input  logic               rst_q,
  input  logic               rst_async_n,

  input  logic [31:0]        act_data,
  input  logic               act_valid,
  input  logic               act_marker,

  input  logic [TAPS*72-1:0] coef_shadow,
  input  logic               commit_req_tgl,
  output logic               commit_ack_tgl,

  output logic [31:0]        dac_data,
  output logic               dac_valid,
  output logic               out_marker,
  output logic [31:0]        sat_count
);

  import dpd_pkg::*;

  localparam int N = 3 * TAPS;
  localparam int PAIRS = (N + 1) / 2;
  // a pair of products stays below 2^30, all of them below 2^33 for TAPS up to 5
  localparam int PAIR_BITS = 31;
  localparam int ACC_BITS = 34;

  // pipeline stage numbers, act_data is stage 0 and dac_data stage 13
  localparam int COEF_STAGE = 7;
  localparam int LAST = 12;

  // Radix-4 digits of -2 to 2: digit d comes from bits 2d+1, 2d and 2d-1
  // of the word. Registers hold multipliers in this form, so no stage has
  // the recoding in front of its rows.
  typedef struct packed {
    logic [9:0] negative;
    logic [9:0] one;
    logic [9:0] two;
  } digits_t;

  function automatic digits_t recode(input logic [19:0] word);
    logic [20:0] window;
    window = {word, 1'b0};
    for (int d = 0; d < 10; d++) begin
      recode.negative[d] = window[2*d+2];
      recode.one[d] = window[2*d+1] ^ window[2*d];
      recode.two[d] = (window[2*d+2] != window[2*d+1]) && (window[2*d+1] == window[2*d]);
    end
  endfunction

  // value times up to four digits, that is times (d0 + 4 d1 + 16 d2 + 64 d3);
  // a digit of all ones is a negative zero, whose row of ones the +1 cancels
  function automatic logic signed [25:0] times(input logic signed [17:0] value, input logic [3:0] negative,
                                               input logic [3:0] one, input logic [3:0] two);
    logic signed [18:0] magnitude;
    logic signed [18:0] row;
    times = '0;
    for (int d = 0; d < 4; d++) begin
      magnitude = ({19{one[d]}} & 19'(value)) | ({19{two[d]}} & (19'(value) <<< 1));
      row = negative[d] ? ~magnitude : magnitude;
      times = times + (26'(row) <<< (2 * d)) + (26'(negative[d]) << (2 * d));
    end
  endfunction

  logic [LAST:1] valid_pipe;
  logic [LAST:1] marker_pipe;

  // stage 1: input register
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_i <= act_data[31:16];
      in_q <= act_data[15:0];
    end
  end

  // valid and marker flags beside the data
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      valid_pipe <= '0;
      marker_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST-1:1], act_valid};
      marker_pipe <= {marker_pipe[LAST-1:1], act_marker};
    end
  end

  // stage 2: digit products of the squares
  logic signed [19:0] square_i_high;
  logic signed [21:0] square_i_mid;
  logic signed [21:0] square_i_low;
  logic signed [19:0] square_q_high;
  logic signed [21:0] square_q_mid;
  logic signed [21:0] square_q_low;
  logic signed [15:0] i2;
  logic signed [15:0] q2;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      square_i_high <= '0;
      square_i_mid <= '0;
      square_i_low <= '0;
      square_q_high <= '0;
      square_q_mid <= '0;
      square_q_low <= '0;
      i2 <= '0;
      q2 <= '0;
    end else begin
      square_i_high <= 20'(in_i * $signed(in_i[15:12]));
      square_i_mid <= 22'(in_i * $signed({1'b0, in_i[11:6]}));
      square_i_low <= 22'(in_i * $signed({1'b0, in_i[5:0]}));
      square_q_high <= 20'(in_q * $signed(in_q[15:12]));
      square_q_mid <= 22'(in_q * $signed({1'b0, in_q[11:6]}));
      square_q_low <= 22'(in_q * $signed({1'b0, in_q[5:0]}));
      i2 <= in_i;
      q2 <= in_q;
    end
  end

  // stage 3: m2, also as digits
  logic signed [32:0] power;
  logic [16:0]        m2;
  digits_t            m2_digits;
  logic signed [15:0] i3;
  logic signed [15:0] q3;

  assign power = ((33'(square_i_high) + 33'(square_q_high)) <<< 12)
               + ((33'(square_i_mid) + 33'(square_q_mid)) <<< 6)
               + 33'(square_i_low) + 33'(square_q_low);

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      m2 <= '0;
      m2_digits <= '0;
      i3 <= '0;
      q3 <= '0;
    end else begin
      m2 <= power[31:15];
      m2_digits <= recode(20'(power[31:15]));
      i3 <= i2;
      q3 <= q2;
    end
  end

  // stage 4: products of m4 and b3 with three digits of m2 each
  logic signed [22:0] m4_high;
  logic signed [22:0] m4_mid;
  logic signed [22:0] m4_low;
  logic signed [21:0] cube_i_high;
  logic signed [21:0] cube_i_mid;
  logic signed [21:0] cube_i_low;
  logic signed [21:0] cube_q_high;
  logic signed [21:0] cube_q_mid;
  logic signed [21:0] cube_q_low;
  logic signed [15:0] i4;
  logic signed [15:0] q4;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      m4_high <= '0;
      m4_mid <= '0;
      m4_low <= '0;
      cube_i_high <= '0;
      cube_i_mid <= '0;
      cube_i_low <= '0;
      cube_q_high <= '0;
      cube_q_mid <= '0;
      cube_q_low <= '0;
      i4 <= '0;
      q4 <= '0;
    end else begin
      m4_high <= 23'(times({1'b0, m2}, {1'b0, m2_digits.negative[8:6]}, {1'b0, m2_digits.one[8:6]}, {1'b0, m2_digits.two[8:6]}));
      m4_mid <= 23'(times({1'b0, m2}, {1'b0, m2_digits.negative[5:3]}, {1'b0, m2_digits.one[5:3]}, {1'b0, m2_digits.two[5:3]}));
      m4_low <= 23'(times({1'b0, m2}, {1'b0, m2_digits.negative[2:0]}, {1'b0, m2_digits.one[2:0]}, {1'b0, m2_digits.two[2:0]}));
      cube_i_high <= 22'(times(18'(i3), {1'b0, m2_digits.negative[8:6]}, {1'b0, m2_digits.one[8:6]}, {1'b0, m2_digits.two[8:6]}));
      cube_i_mid <= 22'(times(18'(i3), {1'b0, m2_digits.negative[5:3]}, {1'b0, m2_digits.one[5:3]}, {1'b0, m2_digits.two[5:3]}));
      cube_i_low <= 22'(times(18'(i3), {1'b0, m2_digits.negative[2:0]}, {1'b0, m2_digits.one[2:0]}, {1'b0, m2_digits.two[2:0]}));
      cube_q_high <= 22'(times(18'(q3), {1'b0, m2_digits.negative[8:6]}, {1'b0, m2_digits.one[8:6]}, {1'b0, m2_digits.two[8:6]}));
      cube_q_mid <= 22'(times(18'(q3), {1'b0, m2_digits.negative[5:3]}, {1'b0, m2_digits.one[5:3]}, {1'b0, m2_digits.two[5:3]}));
      cube_q_low <= 22'(times(18'(q3), {1'b0, m2_digits.negative[2:0]}, {1'b0, m2_digits.one[2:0]}, {1'b0, m2_digits.two[2:0]}));
      i4 <= i3;
      q4 <= q3;
    end
  end

  // stage 5: m4 as digits, and b3
  logic signed [33:0] m4_sum;
  logic signed [32:0] cube_i_sum;
  logic signed [32:0] cube_q_sum;
  digits_t            m4_digits;
  logic signed [15:0] b3_i5;
  logic signed [15:0] b3_q5;
  logic signed [15:0] i5;
  logic signed [15:0] q5;

  assign m4_sum = (34'(m4_high) <<< 12) + (34'(m4_mid) <<< 6) + 34'(m4_low);
  assign cube_i_sum = (33'(cube_i_high) <<< 12) + (33'(cube_i_mid) <<< 6) + 33'(cube_i_low);
  assign cube_q_sum = (33'(cube_q_high) <<< 12) + (33'(cube_q_mid) <<< 6) + 33'(cube_q_low);

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      m4_digits <= '0;
      b3_i5 <= '0;
      b3_q5 <= '0;
      i5 <= '0;
      q5 <= '0;
    end else begin
      m4_digits <= recode(20'(m4_sum[32:15]));
      b3_i5 <= cube_i_sum[32:17];
      b3_q5 <= cube_q_sum[32:17];
      i5 <= i4;
      q5 <= q4;
    end
  end

  // stage 6: products of b5 with digits 0 to 2, 3 to 5 and 6 to 9 of m4
  logic signed [22:0] fifth_i_high;
  logic signed [22:0] fifth_i_mid;
  logic signed [22:0] fifth_i_low;
  logic signed [22:0] fifth_q_high;
  logic signed [22:0] fifth_q_mid;
  logic signed [22:0] fifth_q_low;
  logic signed [15:0] b3_i6;
  logic signed [15:0] b3_q6;
  logic signed [15:0] i6;
  logic signed [15:0] q6;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      fifth_i_high <= '0;
      fifth_i_mid <= '0;
      fifth_i_low <= '0;
      fifth_q_high <= '0;
      fifth_q_mid <= '0;
      fifth_q_low <= '0;
      b3_i6 <= '0;
      b3_q6 <= '0;
      i6 <= '0;
      q6 <= '0;
    end else begin
      fifth_i_high <= 23'(times(18'(i5), m4_digits.negative[9:6], m4_digits.one[9:6], m4_digits.two[9:6]));
      fifth_i_mid <= 23'(times(18'(i5), {1'b0, m4_digits.negative[5:3]}, {1'b0, m4_digits.one[5:3]}, {1'b0, m4_digits.two[5:3]}));
      fifth_i_low <= 23'(times(18'(i5), {1'b0, m4_digits.negative[2:0]}, {1'b0, m4_digits.one[2:0]}, {1'b0, m4_digits.two[2:0]}));
      fifth_q_high <= 23'(times(18'(q5), m4_digits.negative[9:6], m4_digits.one[9:6], m4_digits.two[9:6]));
      fifth_q_mid <= 23'(times(18'(q5), {1'b0, m4_digits.negative[5:3]}, {1'b0, m4_digits.one[5:3]}, {1'b0, m4_digits.two[5:3]}));
      fifth_q_low <= 23'(times(18'(q5), {1'b0, m4_digits.negative[2:0]}, {1'b0, m4_digits.one[2:0]}, {1'b0, m4_digits.two[2:0]}));
      b3_i6 <= b3_i5;
      b3_q6 <= b3_q5;
      i6 <= i5;
      q6 <= q5;
    end
  end

  // stage 7: b5, and the tap delay lines of the whole basis
  logic signed [33:0] fifth_i_sum;
  logic signed [33:0] fifth_q_sum;
  logic signed [15:0] tap_re [TAPS][3];
  logic signed [15:0] tap_im [TAPS][3];

  assign fifth_i_sum = (34'(fifth_i_high) <<< 12) + (34'(fifth_i_mid) <<< 6) + 34'(fifth_i_low);
  assign fifth_q_sum = (34'(fifth_q_high) <<< 12) + (34'(fifth_q_mid) <<< 6) + 34'(fifth_q_low);

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int o = 0; o < 3; o++) begin
          tap_re[k][o] <= '0;
          tap_im[k][o] <= '0;
        end
      end
    end else begin
      tap_re[0][0] <= i6;
      tap_im[0][0] <= q6;
      tap_re[0][1] <= b3_i6;
      tap_im[0][1] <= b3_q6;
      tap_re[0][2] <= fifth_i_sum[33:18];
      tap_im[0][2] <= fifth_q_sum[33:18];
      for (int k = 1; k < TAPS; k++) begin
        for (int o = 0; o < 3; o++) begin
          tap_re[k][o] <= tap_re[k-1][o];
          tap_im[k][o] <= tap_im[k-1][o];
        end
      end
    end
  end

  // Commit request and shadow bank, sampled from clk_q. These two have no
  // reset, so that nothing stands in front of the crossing, and they follow
  // their sources one cycle after any reset.
  logic [N*24-1:0] shadow_fs;
  logic            req_fs;

  always_ff @(posedge clk_fs) begin
    shadow_fs <= coef_shadow;
    req_fs <= commit_req_tgl;
  end

  // active bank
  typedef struct packed {
    logic [5:0] negative;
    logic [5:0] one;
    logic [5:0] two;
  } part_digits_t;

  function automatic part_digits_t recode_part(input logic signed [11:0] part);
    digits_t digits;
    digits = recode(20'(part));
    recode_part.negative = digits.negative[5:0];
    recode_part.one = digits.one[5:0];
    recode_part.two = digits.two[5:0];
  endfunction

  part_digits_t coef_re [N];
  part_digits_t coef_im [N];
  logic         swap;

  // The marker swaps while a commit is pending. A clk_q reset cancels the
  // commit some cycles before the request toggle clears, so it blocks the swap.
  assign swap = marker_pipe[COEF_STAGE] && (req_fs != commit_ack_tgl) && !rst_fs_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      for (int j = 0; j < N; j++) begin
        coef_re[j] <= (j == 0) ? recode_part(COEF_ONE[23:12]) : '0;
        coef_im[j] <= '0;
      end
    end else if (swap) begin
      for (int j = 0; j < N; j++) begin
        coef_re[j] <= recode_part(shadow_fs[24*j+12 +: 12]);
        coef_im[j] <= recode_part(shadow_fs[24*j +: 12]);
      end
    end
  end

  always_ff @(posedge clk_fs) begin
    if (rst_fs_q) begin
      commit_ack_tgl <= 1'b0;
    end else if (swap) begin
      commit_ack_tgl <= !commit_ack_tgl;
    end
  end

  // stage 8: the basis times the low and the high three digits of each
  // coefficient part, real parts from rr and ii, imaginary from ri and ir
  logic signed [21:0] rr_high [N];
  logic signed [21:0] rr_low [N];
  logic signed [21:0] ii_high [N];
  logic signed [21:0] ii_low [N];
  logic signed [21:0] ri_high [N];
  logic signed [21:0] ri_low [N];
  logic signed [21:0] ir_high [N];
  logic signed [21:0] ir_low [N];

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      for (int j = 0; j < N; j++) begin
        rr_high[j] <= '0;
        rr_low[j] <= '0;
        ii_high[j] <= '0;
        ii_low[j] <= '0;
        ri_high[j] <= '0;
        ri_low[j] <= '0;
        ir_high[j] <= '0;
        ir_low[j] <= '0;
      end
    end else begin
      for (int j = 0; j < N; j++) begin
        rr_high[j] <= 22'(times(18'(tap_re[j/3][j%3]), {1'b0, coef_re[j].negative[5:3]}, {1'b0, coef_re[j].one[5:3]}, {1'b0, coef_re[j].two[5:3]}));
        rr_low[j] <= 22'(times(18'(tap_re[j/3][j%3]), {1'b0, coef_re[j].negative[2:0]}, {1'b0, coef_re[j].one[2:0]}, {1'b0, coef_re[j].two[2:0]}));
        ii_high[j] <= 22'(times(18'(tap_im[j/3][j%3]), {1'b0, coef_im[j].negative[5:3]}, {1'b0, coef_im[j].one[5:3]}, {1'b0, coef_im[j].two[5:3]}));
        ii_low[j] <= 22'(times(18'(tap_im[j/3][j%3]), {1'b0, coef_im[j].negative[2:0]}, {1'b0, coef_im[j].one[2:0]}, {1'b0, coef_im[j].two[2:0]}));
        ri_high[j] <= 22'(times(18'(tap_re[j/3][j%3]), {1'b0, coef_im[j].negative[5:3]}, {1'b0, coef_im[j].one[5:3]}, {1'b0, coef_im[j].two[5:3]}));
        ri_low[j] <= 22'(times(18'(tap_re[j/3][j%3]), {1'b0, coef_im[j].negative[2:0]}, {1'b0, coef_im[j].one[2:0]}, {1'b0, coef_im[j].two[2:0]}));
        ir_high[j] <= 22'(times(18'(tap_im[j/3][j%3]), {1'b0, coef_re[j].negative[5:3]}, {1'b0, coef_re[j].one[5:3]}, {1'b0, coef_re[j].two[5:3]}));
        ir_low[j] <= 22'(times(18'(tap_im[j/3][j%3]), {1'b0, coef_re[j].negative[2:0]}, {1'b0, coef_re[j].one[2:0]}, {1'b0, coef_re[j].two[2:0]}));
      end
    end
  end

  // stage 9: complex products summed in pairs, at the scale 2^-25
  logic signed [PAIR_BITS-1:0] pair_re_sum [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_im_sum [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_re [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_im [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_re_sum[p] = '0;
      pair_im_sum[p] = '0;
    end
    for (int j = 0; j < N; j++) begin
      pair_re_sum[j/2] = pair_re_sum[j/2]
        + ((((PAIR_BITS'(rr_high[j]) - PAIR_BITS'(ii_high[j])) <<< 6) + PAIR_BITS'(rr_low[j]) - PAIR_BITS'(ii_low[j]))
           <<< ((j % 3 == 0) ? 0 : (j % 3) + 1));
      pair_im_sum[j/2] = pair_im_sum[j/2]
        + ((((PAIR_BITS'(ri_high[j]) + PAIR_BITS'(ir_high[j])) <<< 6) + PAIR_BITS'(ri_low[j]) + PAIR_BITS'(ir_low[j]))
           <<< ((j % 3 == 0) ? 0 : (j % 3) + 1));
    end
  end

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_re[p] <= '0;
        pair_im[p] <= '0;
      end
    end else begin
      pair_re <= pair_re_sum;
      pair_im <= pair_im_sum;
    end
  end

  // stage 10: accumulator with the rounding constant, kept from bit 10 on
  logic signed [ACC_BITS-1:0]  acc_re;
  logic signed [ACC_BITS-1:0]  acc_im;
  logic signed [ACC_BITS-11:0] round_re;
  logic signed [ACC_BITS-11:0] round_im;

  always_comb begin
    acc_re = ACC_BITS'(512);
    acc_im = ACC_BITS'(512);
    for (int p = 0; p < PAIRS; p++) begin
      acc_re = acc_re + ACC_BITS'(pair_re[p]);
      acc_im = acc_im + ACC_BITS'(pair_im[p]);
    end
  end

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      round_re <= '0;
      round_im <= '0;
    end else begin
      round_re <= acc_re[ACC_BITS-1:10];
      round_im <= acc_im[ACC_BITS-1:10];
    end
  end

  // stage 11: saturation, and zero in a bubble
  logic               high_re;
  logic               low_re;
  logic               high_im;
  logic               low_im;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic               out_saturated;

  assign high_re = round_re > 32767;
  assign low_re = round_re < -32767;
  assign high_im = round_im > 32767;
  assign low_im = round_im < -32767;

  always_ff @(posedge clk_fs) begin
    if (rst_fs || !valid_pipe[10]) begin
      out_re <= '0;
      out_im <= '0;
      out_saturated <= 1'b0;
    end else begin
      out_re <= high_re ? 16'sd32767 : low_re ? -16'sd32767 : round_re[15:0];
      out_im <= high_im ? 16'sd32767 : low_im ? -16'sd32767 : round_im[15:0];
      out_saturated <= high_re || low_re || high_im || low_im;
    end
  end

  // stage 12 carries the result towards the pins
  logic [31:0] out_data;
  logic        out_counted;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      out_data <= '0;
      out_counted <= 1'b0;
    end else begin
      out_data <= {out_re, out_im};
      out_counted <= out_saturated;
    end
  end

  // stage 13: output register at the pins
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      dac_data <= '0;
      out_marker <= 1'b0;
    end else begin
      dac_data <= out_data;
      out_marker <= marker_pipe[LAST];
    end
  end

  always_ff @(posedge clk_fs or negedge rst_async_n) begin
    if (!rst_async_n) begin
      dac_valid <= 1'b0;
    end else if (rst_fs) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= valid_pipe[LAST];
    end
  end

  // Saturated samples that leave as valid, holding at all ones. The count is
  // the SAT_COUNT register of clk_q, so it follows the clk_q reset, and a
  // clk_fs reset only stops the samples that it turns into bubbles.
  always_ff @(posedge clk_fs) begin
    if (rst_q) begin
      sat_count <= '0;
    end else if (out_counted && !rst_fs && sat_count != '1) begin
      sat_count <= sat_count + 32'd1;
    end
  end

endmodule
