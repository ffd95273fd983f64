// Aligner: finds the delay of the captured feedback against the actuator
// output by cross-correlation, refines it with a cubic Farrow interpolator,
// estimates the complex gain and writes the aligned feedback back over its
// banks. Eight 17x17 multipliers serve every phase: two correlation lanes
// that take a word pair a cycle in the search and energy passes, a period of
// four cycles a word in the interpolating passes, and single cycles for the
// squares, the peak floor and the Farrow coefficients.
module dpd_aligner #(
  parameter int TAPS = 4
) (
  input  logic        clk_h,
  input  logic        rst_h_q,
  input  logic        start,
  input  logic [13:0] capture_length,
  input  logic [5:0]  delay_max,
  input  logic [31:0] energy_min,
  input  logic [15:0] peak_min,
  input  logic [3:0]  align_iterations,
  output logic        done,
  output logic [3:0]  error,
  output logic [5:0]  delay,
  output logic [15:0] mu,
  output logic [15:0] gain_re,
  output logic [15:0] gain_im,
  output logic [12:0] corr_first,
  output logic [12:0] corr_last,
  output logic        x_rd,
  output logic [11:0] x_addr,
  input  logic [63:0] x_rdata,
  output logic        y_rd,
  output logic        y_wr,
  output logic [11:0] y_addr,
  output logic [63:0] y_wdata,
  input  logic [63:0] y_rdata
);

  localparam logic [12:0] FIRST = 13'(TAPS - 1);
  localparam logic signed [16:0] SIXTH = 17'sd10923;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LAUNCH,
    ST_READ,
    ST_DRAIN,
    ST_SQUARE,
    ST_MEASURE,
    ST_PICK,
    ST_PEAK_PRODUCT,
    ST_PEAK_SCALE,
    ST_PEAK_FLOOR,
    ST_PEAK_SUM,
    ST_CHECK,
    ST_COEF,
    ST_DIVIDE,
    ST_DONE
  } state_t;

  typedef enum logic [2:0] {
    JOB_SEARCH,
    JOB_ENERGY_X,
    JOB_ENERGY_Y,
    JOB_SIDE_AFTER,
    JOB_SIDE_BEFORE,
    JOB_FRACTION,
    JOB_GAIN,
    JOB_WRITE
  } job_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_SEARCH,
    OP_FILTER,
    OP_PRODUCT,
    OP_SQUARE,
    OP_PEAK_SCALE,
    OP_PEAK_FLOOR,
    OP_COEF_SQUARE,
    OP_COEF_CUBE,
    OP_COEF_SIXTH
  } op_t;

  typedef enum logic [1:0] {
    CAND_CENTRE,
    CAND_LOW,
    CAND_HIGH
  } cand_t;

  // configuration, held from the clk_q registers
  logic        start_q;
  logic [13:0] length_q;
  logic [5:0]  dmax_q;
  logic [31:0] emin_q;
  logic [15:0] pmin_q;
  logic [3:0]  iter_q;

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      start_q <= 1'b0;
      length_q <= '0;
      dmax_q <= '0;
      emin_q <= '0;
      pmin_q <= '0;
      iter_q <= '0;
    end else begin
      start_q <= start;
      length_q <= capture_length;
      dmax_q <= delay_max;
      emin_q <= energy_min;
      pmin_q <= peak_min;
      iter_q <= align_iterations;
    end
  end

  state_t      state;
  job_t        job;
  cand_t       cand;
  cand_t       move;
  logic [5:0]  d_pass;
  logic [3:0]  iter_left;
  logic [15:0] centre;
  logic [15:0] step;
  logic [9:0]  k;
  logic signed [13:0] w;
  logic [1:0]  phase;
  logic [2:0]  count;
  logic        low_energy;
  logic [63:0] m_best;
  logic [63:0] m_new;
  logic [31:0] energy_x;
  logic        div_go;
  logic        div_part;
  logic        div_done;
  logic signed [15:0] div_quotient;

  // window and pass ranges
  logic [13:0] span;
  logic [10:0] window;
  logic [9:0]  words;
  logic [9:0]  half;
  logic        fmode;
  logic [12:0] n_first;
  logic [12:0] n_last;
  logic [12:0] tail;
  logic signed [13:0] w_first;
  logic signed [13:0] w_last;
  logic        w_inside;
  logic        lo_ok;
  logic        hi_ok;
  logic        pass_end;
  logic [4:0]  fold;
  logic        odd_start;
  logic [15:0] mu_try;

  assign span = length_q - 14'(dmax_q) - 14'd3;
  assign window = (span > 14'd1024) ? 11'd1024 : span[10:0];
  assign words = 10'((window + 11'd1) >> 1);
  assign half = window[10:1];
  assign tail = 13'(length_q - 14'(delay) - 14'd3);
  assign fmode = (job == JOB_FRACTION) || (job == JOB_GAIN) || (job == JOB_WRITE);
  assign n_first = (job == JOB_GAIN) ? FIRST : 13'd0;
  assign n_last = (job == JOB_FRACTION) ? 13'(window - 11'd1) : tail;
  assign w_first = 14'(n_first >> 1);
  assign w_last = 14'(n_last >> 1);
  assign w_inside = (w >= w_first) && (w <= w_last);
  assign lo_ok = w_inside && !((w == w_first) && n_first[0]);
  assign hi_ok = w_inside && !((w == w_last) && !n_last[0]);
  assign fold = 5'((delay - 6'd1) >> 1);
  assign odd_start = !delay[0];
  assign pass_end = fmode ? ((state == ST_READ) && (phase == 2'd3) && (w == w_last + 14'sd1))
                          : ((state == ST_DRAIN) && (count == 3'd4));

  // read data, two cycles after the request
  logic        x_rd_d1;
  logic        x_rd_d2;
  logic        y_rd_d1;
  logic        y_rd_d2;
  logic [63:0] xword;
  logic [63:0] ywin0;
  logic [63:0] ywin1;
  logic [63:0] ywin2;

  // search tags: product valid and second lane valid
  logic [1:0]  tag0;
  logic [1:0]  tag1;
  logic [1:0]  tag2;

  // period masks and write-back state
  logic        mask_lo;
  logic        mask_hi;
  logic        wr_pending;

  // interpolated sample and coefficients
  logic signed [16:0] z_re;
  logic signed [16:0] z_im;
  logic signed [16:0] h0;
  logic signed [16:0] h1;
  logic signed [16:0] h2;
  logic signed [16:0] h3;

  // accumulators
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;
  logic signed [45:0] acc_den;

  // multiplier operands and products
  op_t                op_next;
  logic               sample_next;
  op_t                op;
  logic               op_sample;
  logic               op_lane1;
  op_t                pop;
  logic               pop_sample;
  logic               pop_valid;
  logic signed [16:0] op_a [8];
  logic signed [16:0] op_b [8];
  logic signed [32:0] prod [8];

  function automatic logic [33:0] widen(input logic [31:0] sample);
    return {sample[31], sample[31:16], sample[15], sample[15:0]};
  endfunction

  // multiplier stage
  logic [33:0] x_lane0;
  logic [33:0] x_lane1;
  logic [33:0] y_lane0;
  logic [33:0] y_lane1;
  logic [33:0] x_sample;
  logic [33:0] z_pair;
  logic [33:0] g_pair;
  logic [33:0] lane_a [2];
  logic [33:0] lane_b [2];
  logic [31:0] tap [4];
  logic [31:0] samples [6];
  logic [1:0]  base;
  logic signed [16:0] r_hi;
  logic signed [16:0] r_lo;
  logic signed [16:0] i_hi;
  logic signed [16:0] i_lo;
  logic signed [16:0] t_hi;
  logic signed [16:0] t_lo;

  assign x_lane0 = widen(xword[31:0]);
  assign x_lane1 = widen(xword[63:32]);
  assign y_lane0 = d_pass[0] ? widen(ywin1[63:32]) : widen(ywin1[31:0]);
  assign y_lane1 = d_pass[0] ? widen(ywin2[31:0]) : widen(ywin1[63:32]);
  assign x_sample = op_sample ? x_lane1 : x_lane0;
  assign z_pair = {z_re, z_im};
  assign g_pair = widen({gain_re, gain_im});
  assign samples[0] = ywin0[31:0];
  assign samples[1] = ywin0[63:32];
  assign samples[2] = ywin1[31:0];
  assign samples[3] = ywin1[63:32];
  assign samples[4] = ywin2[31:0];
  assign samples[5] = ywin2[63:32];
  assign base = {1'b0, odd_start} + {1'b0, op_sample};
  assign r_hi = acc_re[42:26];
  assign r_lo = {1'b0, acc_re[25:10]};
  assign i_hi = acc_im[42:26];
  assign i_lo = {1'b0, acc_im[25:10]};
  assign t_hi = {1'b0, energy_x[31:16]};
  assign t_lo = {1'b0, energy_x[15:0]};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (base == 2'd2) begin
        tap[t] = samples[t + 2];
      end else if (base == 2'd1) begin
        tap[t] = samples[t + 1];
      end else begin
        tap[t] = samples[t];
      end
    end
  end

  // operation of the multipliers in the next cycle, registered so that
  // the operand selects come straight from flip-flops
  always_comb begin
    op_next = OP_NONE;
    sample_next = 1'b0;
    if (!start_q || (state == ST_IDLE)) begin
      op_next = OP_NONE;
    end else if (tag2[0]) begin
      op_next = OP_SEARCH;
    end else if (fmode && ((state == ST_LAUNCH) || ((state == ST_READ) && !pass_end))) begin
      op_next = ((state == ST_READ) && (phase[0] ^ phase[1])) ? OP_PRODUCT : OP_FILTER;
      sample_next = (state == ST_READ) && !phase[0];
    end else if (pass_end && (job == JOB_ENERGY_Y)) begin
      op_next = OP_PEAK_SCALE;
    end else if (pass_end && (job != JOB_ENERGY_X) && (job != JOB_GAIN) && (job != JOB_WRITE)) begin
      op_next = OP_SQUARE;
    end else if (state == ST_PEAK_SCALE) begin
      op_next = OP_PEAK_FLOOR;
    end else if ((state == ST_COEF) && (count == 3'd0)) begin
      op_next = OP_COEF_SQUARE;
    end else if ((state == ST_COEF) && (count == 3'd1)) begin
      op_next = OP_COEF_CUBE;
    end else if ((state == ST_COEF) && (count == 3'd3)) begin
      op_next = OP_COEF_SIXTH;
    end
  end

  always_comb begin
    // two complex lanes a * conj(b)
    lane_a[0] = (job == JOB_ENERGY_Y) ? y_lane0 : x_lane0;
    lane_b[0] = (job == JOB_ENERGY_X) ? x_lane0 : y_lane0;
    lane_a[1] = (job == JOB_ENERGY_Y) ? y_lane1 : x_lane1;
    lane_b[1] = (job == JOB_ENERGY_X) ? x_lane1 : y_lane1;
    if (op == OP_PRODUCT) begin
      lane_a[0] = (job == JOB_WRITE) ? g_pair : x_sample;
      lane_b[0] = z_pair;
      lane_a[1] = z_pair;
      lane_b[1] = z_pair;
    end
    for (int s = 0; s < 2; s++) begin
      op_a[4 * s] = lane_a[s][33:17];
      op_b[4 * s] = lane_b[s][33:17];
      op_a[4 * s + 1] = lane_a[s][16:0];
      op_b[4 * s + 1] = lane_b[s][16:0];
      op_a[4 * s + 2] = lane_a[s][16:0];
      op_b[4 * s + 2] = lane_b[s][33:17];
      op_a[4 * s + 3] = lane_a[s][33:17];
      op_b[4 * s + 3] = lane_b[s][16:0];
    end

    case (op)
      OP_FILTER: begin
        op_a[0] = h0;
        op_a[1] = h1;
        op_a[2] = h2;
        op_a[3] = h3;
        op_a[4] = h0;
        op_a[5] = h1;
        op_a[6] = h2;
        op_a[7] = h3;
        for (int t = 0; t < 4; t++) begin
          op_b[t] = 17'(signed'(tap[t][31:16]));
          op_b[t + 4] = 17'(signed'(tap[t][15:0]));
        end
      end
      OP_SQUARE: begin
        op_a[0] = r_hi;
        op_b[0] = r_hi;
        op_a[1] = r_hi;
        op_b[1] = r_lo;
        op_a[2] = r_lo;
        op_b[2] = r_lo;
        op_a[3] = i_hi;
        op_b[3] = i_hi;
        op_a[4] = i_hi;
        op_b[4] = i_lo;
        op_a[5] = i_lo;
        op_b[5] = i_lo;
      end
      OP_PEAK_SCALE: begin
        op_a[4] = t_hi;
        op_b[4] = {1'b0, pmin_q};
        op_a[5] = t_lo;
        op_b[5] = {1'b0, pmin_q};
      end
      OP_PEAK_FLOOR: begin
        op_a[0] = t_hi;
        op_b[0] = r_hi;
        op_a[1] = t_hi;
        op_b[1] = r_lo;
        op_a[2] = t_lo;
        op_b[2] = r_lo;
        op_a[3] = '0;
        op_b[3] = '0;
        op_a[4] = t_lo;
        op_b[4] = r_hi;
        op_a[5] = '0;
        op_b[5] = '0;
      end
      OP_COEF_SQUARE: begin
        op_a[4] = {1'b0, mu_try};
        op_b[4] = {1'b0, mu_try};
      end
      OP_COEF_CUBE: begin
        op_a[4] = {1'b0, prod[4][31:16]};
        op_b[4] = {1'b0, mu_try};
      end
      OP_COEF_SIXTH: begin
        op_a[4] = h0;
        op_b[4] = SIXTH;
        op_a[5] = h3;
        op_b[5] = SIXTH;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      op <= OP_NONE;
      op_sample <= 1'b0;
      op_lane1 <= 1'b0;
      mu_try <= '0;
      pop <= OP_NONE;
      pop_sample <= 1'b0;
      pop_valid <= 1'b0;
      for (int m = 0; m < 8; m++) begin
        prod[m] <= '0;
      end
    end else begin
      op <= op_next;
      op_sample <= sample_next;
      op_lane1 <= tag2[1];
      mu_try <= centre;
      if (cand == CAND_LOW) begin
        mu_try <= centre - step;
      end else if (cand == CAND_HIGH) begin
        mu_try <= centre + step;
      end
      pop <= op;
      pop_sample <= op_sample;
      pop_valid <= (op == OP_SEARCH) ? op_lane1 : (op_sample ? mask_hi : mask_lo);
      for (int m = 0; m < 8; m++) begin
        prod[m] <= 33'(op_a[m] * op_b[m]);
      end
    end
  end

  // sums of the products
  logic signed [34:0] lane0_re;
  logic signed [34:0] lane0_im;
  logic signed [34:0] lane1_re;
  logic signed [34:0] lane1_im;
  logic signed [16:0] filter_re;
  logic signed [16:0] filter_im;
  logic signed [34:0] gained_re;
  logic signed [34:0] gained_im;
  logic signed [22:0] rounded_re;
  logic signed [22:0] rounded_im;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic [63:0] measure;
  logic signed [45:0] add_re;
  logic signed [45:0] add_im;
  logic signed [45:0] add_den;
  logic [15:0] cube;
  logic [15:0] square;
  logic signed [19:0] coef_b;
  logic signed [16:0] coef_m1;
  logic signed [16:0] coef_2;

  assign lane0_re = 35'(prod[0]) + 35'(prod[1]);
  assign lane0_im = 35'(prod[2]) - 35'(prod[3]);
  assign lane1_re = 35'(prod[4]) + 35'(prod[5]);
  assign lane1_im = 35'(prod[6]) - 35'(prod[7]);
  assign filter_re = 17'((36'(prod[0]) + 36'(prod[1]) + 36'(prod[2]) + 36'(prod[3]) + 36'sd16384) >>> 15);
  assign filter_im = 17'((36'(prod[4]) + 36'(prod[5]) + 36'(prod[6]) + 36'(prod[7]) + 36'sd16384) >>> 15);
  assign gained_re = 35'(prod[0]) - 35'(prod[1]);
  assign gained_im = 35'(prod[2]) + 35'(prod[3]);
  assign rounded_re = 23'((gained_re + 35'sd2048) >>> 12);
  assign rounded_im = 23'((gained_im + 35'sd2048) >>> 12);
  assign out_re = (rounded_re > 23'sd32767) ? 16'sd32767 : (rounded_re < -23'sd32767) ? -16'sd32767 : rounded_re[15:0];
  assign out_im = (rounded_im > 23'sd32767) ? 16'sd32767 : (rounded_im < -23'sd32767) ? -16'sd32767 : rounded_im[15:0];
  assign measure = 64'(((66'(prod[0]) + 66'(prod[3])) <<< 32)
                 + ((66'(prod[1]) + 66'(prod[4])) <<< ((pop == OP_SQUARE) ? 17 : 16))
                 + 66'(prod[2]) + 66'(prod[5]));
  assign square = h2[15:0];
  assign cube = prod[4][31:16];
  assign coef_b = 20'(cube) - 20'(2 * square) - 20'(mu_try) + 20'sd131074;
  assign coef_m1 = 17'((34'(prod[4]) + 34'sd65536) >>> 17);
  assign coef_2 = 17'((34'(prod[5]) + 34'sd65536) >>> 17);

  always_comb begin
    add_re = '0;
    add_im = '0;
    add_den = '0;
    if (pop == OP_SEARCH) begin
      add_re = 46'(lane0_re) + (pop_valid ? 46'(lane1_re) : 46'sd0);
      add_im = 46'(lane0_im) + (pop_valid ? 46'(lane1_im) : 46'sd0);
    end else if ((pop == OP_PRODUCT) && pop_valid && (job != JOB_WRITE)) begin
      add_re = 46'(lane0_re);
      add_im = 46'(lane0_im);
      add_den = 46'(lane1_re);
    end
  end

  // datapath registers
  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      x_rd_d1 <= 1'b0;
      x_rd_d2 <= 1'b0;
      y_rd_d1 <= 1'b0;
      y_rd_d2 <= 1'b0;
      xword <= '0;
      ywin0 <= '0;
      ywin1 <= '0;
      ywin2 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      z_re <= '0;
      z_im <= '0;
      h0 <= '0;
      h1 <= '0;
      h2 <= '0;
      h3 <= '0;
      acc_re <= '0;
      acc_im <= '0;
      acc_den <= '0;
      y_wdata <= '0;
      wr_pending <= 1'b0;
      mask_lo <= 1'b0;
      mask_hi <= 1'b0;
      m_new <= '0;
    end else begin
      x_rd_d1 <= x_rd;
      x_rd_d2 <= x_rd_d1;
      y_rd_d1 <= y_rd;
      y_rd_d2 <= y_rd_d1;
      tag1 <= (state == ST_IDLE) ? 2'b00 : tag0;
      tag2 <= (state == ST_IDLE) ? 2'b00 : tag1;
      if (x_rd_d2) begin
        xword <= x_rdata;
      end
      if (y_rd_d2) begin
        ywin0 <= ywin1;
        ywin1 <= ywin2;
        ywin2 <= y_rdata;
      end
      if ((state == ST_READ) && (phase == 2'd1)) begin
        mask_lo <= lo_ok;
        mask_hi <= hi_ok;
      end

      // accumulators
      if (state == ST_LAUNCH) begin
        acc_re <= '0;
        acc_im <= '0;
        acc_den <= '0;
        wr_pending <= 1'b0;
      end else begin
        acc_re <= acc_re + add_re;
        acc_im <= acc_im + add_im;
        acc_den <= acc_den + add_den;
      end

      // the weights add up to exactly one
      if ((state == ST_COEF) && (count == 3'd6)) begin
        h2 <= 17'sd32768 - h0 - h1 - h3;
      end

      // results of single operations
      case (pop)
        OP_FILTER: begin
          z_re <= filter_re;
          z_im <= filter_im;
        end
        OP_PRODUCT: begin
          if (job == JOB_WRITE) begin
            if (!pop_sample && pop_valid) begin
              y_wdata[31:0] <= {out_re, out_im};
            end
            if (pop_sample && mask_lo) begin
              y_wdata[63:32] <= pop_valid ? {out_re, out_im} : ywin2[63:32];
            end
            if (pop_sample) begin
              wr_pending <= mask_lo;
            end
          end
        end
        OP_COEF_SQUARE: begin
          h2 <= {1'b0, prod[4][31:16]};
        end
        OP_COEF_CUBE: begin
          h0 <= 17'(3 * 17'(square)) - 17'(cube) - 17'(2 * 17'(mu_try));
          h3 <= 17'(cube) - 17'(mu_try);
          h1 <= 17'(coef_b >>> 2);
        end
        OP_COEF_SIXTH: begin
          h0 <= coef_m1;
          h3 <= coef_2;
        end
        OP_SQUARE, OP_PEAK_FLOOR: begin
          m_new <= measure;
        end
        default: begin
        end
      endcase
    end
  end

  // sequencer, ports and results
  logic [13:0] w_next;

  assign w_next = w + 14'sd1;

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      state <= ST_IDLE;
      job <= JOB_SEARCH;
      cand <= CAND_CENTRE;
      move <= CAND_CENTRE;
      d_pass <= '0;
      iter_left <= '0;
      centre <= '0;
      step <= '0;
      k <= '0;
      w <= '0;
      phase <= '0;
      count <= '0;
      low_energy <= 1'b0;
      m_best <= '0;
      energy_x <= '0;
      div_go <= 1'b0;
      div_part <= 1'b0;
      done <= 1'b0;
      error <= dpd_pkg::ERR_NONE;
      delay <= '0;
      gain_re <= '0;
      gain_im <= '0;
      corr_last <= '0;
      x_rd <= 1'b0;
      x_addr <= '0;
      y_rd <= 1'b0;
      y_wr <= 1'b0;
      y_addr <= '0;
      tag0 <= '0;
    end else begin
      x_rd <= 1'b0;
      y_rd <= 1'b0;
      y_wr <= 1'b0;
      tag0 <= '0;
      div_go <= 1'b0;
      corr_last <= tail;
      if (pop == OP_PEAK_SCALE) begin
        energy_x <= prod[4][31:0] + {16'd0, prod[5][31:16]};
      end

      if (!start_q) begin
        state <= ST_IDLE;
        done <= 1'b0;
        error <= dpd_pkg::ERR_NONE;
      end else begin
        unique case (state)
          ST_IDLE: begin
            state <= ST_LAUNCH;
            job <= JOB_SEARCH;
            d_pass <= 6'd1;
            delay <= '0;
            centre <= '0;
            gain_re <= '0;
            gain_im <= '0;
          end

          ST_LAUNCH: begin
            // the last product of the E_x pass is in acc_re one cycle after pass_end
            if (job == JOB_ENERGY_Y) begin
              energy_x <= acc_re[41:10];
            end
            state <= ST_READ;
            k <= '0;
            w <= w_first - 14'sd3;
            phase <= '0;
          end

          ST_READ: begin
            if (fmode) begin
              // read in phase 1, write in phase 3; the last period reads its
              // own word again for the upper sample that a partial word keeps
              phase <= phase + 2'd1;
              if (phase == 2'd0) begin
                y_rd <= 1'b1;
                y_addr <= (w == w_last) ? w[11:0] : 12'(w + 14'sd3 + 14'(fold));
                x_rd <= (job != JOB_WRITE);
                x_addr <= w_next[11:0];
              end
              if (phase == 2'd2) begin
                y_wr <= (job == JOB_WRITE) && wr_pending;
                y_addr <= 12'(w - 14'sd1);
              end
              if (phase == 2'd3) begin
                w <= w_next;
              end
            end else begin
              k <= k + 10'd1;
              y_rd <= 1'b1;
              y_addr <= 12'(d_pass >> 1) + 12'(k);
              x_rd <= (k != 10'd0);
              x_addr <= 12'(k) - 12'd1;
              tag0 <= {(k - 10'd1) < half, k != 10'd0};
              if (k == words) begin
                state <= ST_DRAIN;
                count <= '0;
              end
            end
          end

          ST_DRAIN: begin
            count <= count + 3'd1;
          end

          ST_SQUARE: begin
            state <= ST_MEASURE;
          end

          ST_MEASURE: begin
            state <= ST_PICK;
          end

          ST_PICK: begin
            if (job == JOB_SEARCH) begin
              state <= ST_LAUNCH;
              if ((d_pass == 6'd1) || (m_new > m_best)) begin
                m_best <= m_new;
                delay <= d_pass;
              end
              if (d_pass == dmax_q) begin
                job <= JOB_ENERGY_X;
              end else begin
                d_pass <= d_pass + 6'd1;
              end
            end else if (job == JOB_SIDE_AFTER) begin
              // The fractional search never leaves the interval it starts
              // in, so the larger neighbour of the peak picks that interval.
              state <= ST_LAUNCH;
              m_best <= m_new;
              job <= JOB_SIDE_BEFORE;
              d_pass <= delay - 6'd1;
            end else if (job == JOB_SIDE_BEFORE) begin
              state <= ST_COEF;
              count <= '0;
              if (m_new > m_best) begin
                delay <= delay - 6'd1;
              end
              centre <= 16'h8000;
              step <= 16'h4000;
              cand <= CAND_CENTRE;
              iter_left <= iter_q;
              job <= JOB_FRACTION;
            end else begin
              state <= ST_COEF;
              count <= '0;
              if (cand == CAND_CENTRE) begin
                m_best <= m_new;
                move <= CAND_CENTRE;
                if (iter_left == 4'd0) begin
                  job <= JOB_GAIN;
                end else begin
                  cand <= CAND_LOW;
                end
              end else if (cand == CAND_LOW) begin
                if (m_new > m_best) begin
                  m_best <= m_new;
                  move <= CAND_LOW;
                end
                cand <= CAND_HIGH;
              end else begin
                // The steps add up to less than 1/2, so mu stays inside
                // (0, 1) and the delay never steps here.
                if (m_new > m_best) begin
                  m_best <= m_new;
                  centre <= centre + step;
                end else if (move == CAND_LOW) begin
                  centre <= centre - step;
                end
                move <= CAND_CENTRE;
                step <= step >> 1;
                iter_left <= iter_left - 4'd1;
                if (iter_left == 4'd1) begin
                  job <= JOB_GAIN;
                  cand <= CAND_CENTRE;
                end else begin
                  cand <= CAND_LOW;
                end
              end
            end
          end

          ST_PEAK_PRODUCT: begin
            state <= ST_PEAK_SCALE;
            low_energy <= (energy_x < emin_q) || (acc_re[41:10] < emin_q);
          end

          ST_PEAK_SCALE: begin
            state <= ST_PEAK_FLOOR;
          end

          ST_PEAK_FLOOR: begin
            state <= ST_PEAK_SUM;
          end

          ST_PEAK_SUM: begin
            state <= ST_CHECK;
          end

          ST_CHECK: begin
            if (low_energy) begin
              state <= ST_DONE;
              error <= dpd_pkg::ERR_LOW_ENERGY;
            end else if (m_best < m_new) begin
              state <= ST_DONE;
              error <= dpd_pkg::ERR_LOW_PEAK;
            end else if ((delay == 6'd1) || (delay == dmax_q)) begin
              state <= ST_DONE;
              error <= dpd_pkg::ERR_DELAY_AT_LIMIT;
            end else begin
              state <= ST_LAUNCH;
              job <= JOB_SIDE_AFTER;
              d_pass <= delay + 6'd1;
            end
          end

          ST_COEF: begin
            count <= count + 3'd1;
            if (count == 3'd6) begin
              state <= ST_LAUNCH;
            end
          end

          ST_DIVIDE: begin
            if (div_done) begin
              div_part <= 1'b1;
              if (div_part) begin
                gain_im <= div_quotient;
                state <= ST_LAUNCH;
                job <= JOB_WRITE;
              end else begin
                gain_re <= div_quotient;
                div_go <= 1'b1;
              end
            end
          end

          ST_DONE: begin
            done <= 1'b1;
          end
        endcase

        // end of a pass
        if (pass_end) begin
          unique case (job)
            JOB_SEARCH, JOB_SIDE_AFTER, JOB_SIDE_BEFORE, JOB_FRACTION: begin
              state <= ST_SQUARE;
            end
            JOB_ENERGY_X: begin
              state <= ST_LAUNCH;
              job <= JOB_ENERGY_Y;
              d_pass <= delay;
            end
            JOB_ENERGY_Y: begin
              state <= ST_PEAK_PRODUCT;
            end
            JOB_GAIN: begin
              if (acc_den == 46'sd0) begin
                state <= ST_DONE;
                error <= dpd_pkg::ERR_ZERO_GAIN;
              end else begin
                state <= ST_DIVIDE;
                div_go <= 1'b1;
                div_part <= 1'b0;
              end
            end
            JOB_WRITE: begin
              state <= ST_DONE;
            end
          endcase
        end
      end
    end
  end

  assign mu = centre;
  assign corr_first = FIRST;

  dpd_aligner_divider u_divider (
    .clk_h       (clk_h),
    .rst_h_q     (rst_h_q),
    .start       (div_go),
    .numerator   (div_part ? acc_im : acc_re),
    .denominator (acc_den[44:0]),
    .done        (div_done),
    .quotient    (div_quotient)
  );

endmodule
