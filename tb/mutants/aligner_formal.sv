// The aligner and a mutant of it side by side, under the start of the control unit
`define SAME(name) (u_original.name == u_mutant.name)

module aligner_formal #(
  parameter int TAPS = 3
) (
  input  logic        clk_h,
  input  logic        rst_h_q,
  input  logic        start,
  input  logic [13:0] capture_length,
  input  logic [5:0]  delay_max,
  input  logic [31:0] energy_min,
  input  logic [15:0] peak_min,
  input  logic [3:0]  align_iterations,
  input  logic [63:0] x_rdata,
  input  logic [63:0] y_rdata,
  input  logic [7:0][32:0] product_original,
  input  logic [7:0][32:0] product_mutant
);

  typedef struct packed {
    logic        done;
    logic [3:0]  error;
    logic [5:0]  delay;
    logic [15:0] mu;
    logic [15:0] gain_re;
    logic [15:0] gain_im;
    logic [12:0] corr_first;
    logic [12:0] corr_last;
    logic        x_rd;
    logic [11:0] x_addr;
    logic        y_rd;
    logic        y_wr;
    logic [11:0] y_addr;
    logic [63:0] y_wdata;
  } ports_t;

  // encodings of the aligner's state, job and operation
  localparam logic [3:0] ST_IDLE = 4'd0;
  localparam logic [3:0] ST_LAUNCH = 4'd1;
  localparam logic [2:0] JOB_SEARCH = 3'd0;
  localparam logic [3:0] OP_NONE = 4'd0;

  ports_t original;
  ports_t mutant;

  // phase after a reset
  logic in_reset;
  logic released;

  always_ff @(posedge clk_h) begin
    in_reset <= rst_h_q;
    released <= in_reset && !rst_h_q;
  end

  // The control unit clears align_start through RESET_ABORT, so the aligner
  // never sees a start in the first clk_h cycle after a reset.
  logic start_gated;

  assign start_gated = start && !in_reset;

  // Free products stand in for the multipliers. Where both copies have the
  // same operands they get the same product, so every run of the real pair
  // is also a run of this pair, with the real products chosen. The products
  // are inputs of the harness because the front end did not keep an anyseq
  // attribute on an internal net, which then read as 0.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (`SAME(op_a[m]) && `SAME(op_b[m])) begin
        assume (product_original[m] == product_mutant[m]);
      end
    end
  end

  dpd_aligner #(.TAPS(TAPS)) u_original (
    .clk_h            (clk_h),
    .rst_h_q          (rst_h_q),
    .start            (start_gated),
    .capture_length   (capture_length),
    .delay_max        (delay_max),
    .energy_min       (energy_min),
    .peak_min         (peak_min),
    .align_iterations (align_iterations),
    .done             (original.done),
    .error            (original.error),
    .delay            (original.delay),
    .mu               (original.mu),
    .gain_re          (original.gain_re),
    .gain_im          (original.gain_im),
    .corr_first       (original.corr_first),
    .corr_last        (original.corr_last),
    .x_rd             (original.x_rd),
    .x_addr           (original.x_addr),
    .x_rdata          (x_rdata),
    .y_rd             (original.y_rd),
    .y_wr             (original.y_wr),
    .y_addr           (original.y_addr),
    .y_wdata          (original.y_wdata),
    .y_rdata          (y_rdata),
    .product          (product_original)
  );

  dpd_aligner_mutant #(.TAPS(TAPS)) u_mutant (
    .clk_h            (clk_h),
    .rst_h_q          (rst_h_q),
    .start            (start_gated),
    .capture_length   (capture_length),
    .delay_max        (delay_max),
    .energy_min       (energy_min),
    .peak_min         (peak_min),
    .align_iterations (align_iterations),
    .done             (mutant.done),
    .error            (mutant.error),
    .delay            (mutant.delay),
    .mu               (mutant.mu),
    .gain_re          (mutant.gain_re),
    .gain_im          (mutant.gain_im),
    .corr_first       (mutant.corr_first),
    .corr_last        (mutant.corr_last),
    .x_rd             (mutant.x_rd),
    .x_addr           (mutant.x_addr),
    .x_rdata          (x_rdata),
    .y_rd             (mutant.y_rd),
    .y_wr             (mutant.y_wr),
    .y_addr           (mutant.y_addr),
    .y_wdata          (mutant.y_wdata),
    .y_rdata          (y_rdata),
    .product          (product_mutant)
  );

  // the property
  always_comb begin
    assert (original == mutant);
  end

  // Invariants for the induction. The copies differ in start_q in the cycle
  // after a reset, in the state in the cycle after that, then in d_pass
  // until the next run starts, and in the products one cycle longer.
  logic products_same;
  logic operands_same;

  always_comb begin
    products_same = 1'b1;
    operands_same = 1'b1;
    for (int m = 0; m < 8; m++) begin
      products_same &= `SAME(prod[m]);
      operands_same &= `SAME(op_a[m]) && `SAME(op_b[m]);
    end
  end

  always_comb begin
    // configuration
    assert (`SAME(length_q) && `SAME(dmax_q) && `SAME(emin_q) && `SAME(pmin_q) && `SAME(iter_q));
    if (in_reset) begin
      assert (!u_original.start_q && u_mutant.start_q);
    end else begin
      assert (`SAME(start_q));
    end

    // multiplier stage
    assert (`SAME(op) && `SAME(op_sample) && `SAME(op_lane1) && `SAME(mu_try));
    assert (`SAME(pop) && `SAME(pop_sample) && `SAME(pop_valid));
    if (!products_same) begin
      assert (u_original.op == OP_NONE && u_original.pop == OP_NONE);
    end

    // The products are equal only through the assumption on the operands,
    // so the operands are compared too.
    if (`SAME(d_pass)) begin
      assert (operands_same);
    end

    // datapath
    assert (`SAME(x_rd_d1) && `SAME(x_rd_d2) && `SAME(y_rd_d1) && `SAME(y_rd_d2));
    assert (`SAME(xword) && `SAME(ywin0) && `SAME(ywin1) && `SAME(ywin2));
    assert (`SAME(tag0) && `SAME(tag1) && `SAME(tag2));
    assert (`SAME(z_re) && `SAME(z_im) && `SAME(h0) && `SAME(h1) && `SAME(h2) && `SAME(h3));
    assert (`SAME(acc_re) && `SAME(acc_im) && `SAME(acc_den));
    assert (`SAME(y_wdata) && `SAME(wr_pending) && `SAME(mask_lo) && `SAME(mask_hi) && `SAME(m_new));

    // sequencer
    assert (`SAME(job) && `SAME(cand) && `SAME(move) && `SAME(iter_left) && `SAME(centre) && `SAME(step));
    assert (`SAME(k) && `SAME(w) && `SAME(phase) && `SAME(count));
    assert (`SAME(low_energy) && `SAME(m_best) && `SAME(energy_x) && `SAME(div_go) && `SAME(div_part));
    assert (`SAME(done) && `SAME(error) && `SAME(delay) && `SAME(gain_re) && `SAME(gain_im) && `SAME(corr_last));
    assert (`SAME(x_rd) && `SAME(x_addr) && `SAME(y_rd) && `SAME(y_wr) && `SAME(y_addr));
    assert (!(in_reset && released));
    if (released) begin
      assert (u_original.state == ST_IDLE && u_mutant.state == ST_LAUNCH);
    end else begin
      assert (`SAME(state));
    end
    if (!`SAME(d_pass)) begin
      assert (u_original.state == ST_IDLE && u_original.op == OP_NONE);
    end

    // divider
    assert (`SAME(u_divider.busy) && `SAME(u_divider.count) && `SAME(u_divider.negative));
    assert (`SAME(u_divider.overflow) && `SAME(u_divider.remainder) && `SAME(u_divider.bits));
    assert (`SAME(u_divider.done));

    // reset state, as far as the next two cycles read it
    if (in_reset) begin
      assert (u_original.state == ST_IDLE && u_original.job == JOB_SEARCH);
      assert (u_original.delay == '0 && u_original.centre == '0);
      assert (u_original.gain_re == '0 && u_original.gain_im == '0);
      assert (!u_original.done && u_original.error == '0);
      assert (u_original.op == OP_NONE && u_original.pop == OP_NONE);
      assert (u_original.acc_re == '0 && u_original.acc_im == '0 && u_original.acc_den == '0);
      assert (!u_original.wr_pending && u_original.tag0 == '0 && u_original.tag1 == '0);
    end
    if (released) begin
      assert (!u_original.start_q && u_original.op == OP_NONE && u_original.pop == OP_NONE);
      assert (u_original.acc_re == '0 && u_original.acc_im == '0 && u_original.acc_den == '0);
      assert (!u_original.wr_pending && u_original.tag0 == '0 && u_original.tag1 == '0);
    end
  end

endmodule
