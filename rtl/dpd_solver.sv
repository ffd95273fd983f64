// Learning solver. While start is 1 it reads the correlation sums, converts
// them to floating point, factors R + lambda I = L L^H by Cholesky and solves
// L v = r and L^H c = v on one multiply-add unit, then rounds the solution to
// 12-bit coefficients and offers them to the shadow bank. The factor is held in
// two single-port macros, the right-hand side and solution in registers.
module dpd_solver #(
  parameter int TAPS = 4,
  localparam int N = 3 * TAPS,
  localparam int PRODUCTS = N * (N + 1) / 2 + N,
  localparam int INDEX_BITS = $clog2(PRODUCTS)
) (
  input  logic                  clk_q,
  input  logic                  rst_q,
  input  logic                  rst_h_q,
  input  logic                  scan_mode,
  input  logic                  start,
  input  logic [31:0]           regularization,
  output logic                  done,
  output logic [3:0]            error,

  output logic                  sum_req,
  output logic [INDEX_BITS-1:0] sum_index,
  input  logic                  sum_ack,
  input  logic [63:0]           sum_re,
  input  logic [63:0]           sum_im,

  output logic [N*24-1:0]       coefs,
  output logic                  load,
  input  logic                  load_ok
);

  localparam int CW = $clog2(N + 1);

  typedef enum logic [4:0] {
    IDLE,
    REQUEST,
    CONVERT_IM,
    SETTLE,
    WRITE_SUM,
    ELEMENT,
    ELEMENT_LOAD,
    READ_A,
    READ_B,
    LOAD_A,
    LOAD_B,
    MAC,
    INVERSE_READ,
    INVERSE_LOAD,
    SCALE_RE,
    SCALE_IM,
    SCALE_WAIT,
    WRITE,
    PIVOT,
    ROOT,
    WRITE_DIAG,
    ROUND,
    OFFER,
    FINISHED
  } state_t;

  typedef enum logic [1:0] {
    CHOLESKY,
    FORWARD,
    BACKWARD
  } phase_t;

  state_t         state;
  phase_t         phase;
  logic [CW-1:0]  i;
  logic [CW-1:0]  j;
  logic [CW-1:0]  k;
  logic [1:0]     step;
  logic           rhs;

  logic [43:0] acc_re;
  logic [43:0] acc_im;
  logic [43:0] a_re;
  logic [43:0] a_im;
  logic [43:0] b_re;
  logic [43:0] b_im;
  logic [N-1:0][43:0] vec_re;
  logic [N-1:0][43:0] vec_im;

  // order index of a basis function, j = 3k + o
  function automatic logic [1:0] order(input logic [CW-1:0] index);
    return 2'(index % 3);
  endfunction

  function automatic logic [4:0] frac_bits(input logic [1:0] o);
    return (o == 2'd0) ? 5'd15 : (o == 2'd1) ? 5'd13 : 5'd12;
  endfunction

  function automatic logic [6:0] tri_base(input logic [CW-1:0] x);
    return 7'((32'(x) * (32'(x) + 1)) / 2);
  endfunction

  logic diag;
  logic last_i;
  logic loop_end;

  assign diag = (i == j);
  assign last_i = (i == CW'(N - 1));

  assign loop_end = (phase == BACKWARD) ? (k == CW'(N - 1))
                    : (k + 1'b1 == ((phase == FORWARD) ? i : j));

  // vector read port
  logic [CW-1:0] vec_index;
  logic [43:0]   vec_rd_re;
  logic [43:0]   vec_rd_im;

  assign vec_index = (state == READ_A) ? k : i;

  always_comb begin
    vec_rd_re = '0;
    vec_rd_im = '0;
    for (int index = 0; index < N; index++) begin
      if (vec_index == CW'(index)) begin
        vec_rd_re = vec_re[index];
        vec_rd_im = vec_im[index];
      end
    end
  end

  // factor macros
  // Word (i, j) is loaded with R(j, i) as read, which is conj(A(i, j)), and
  // the factor is computed on conjugates, so no sum needs a negation.
  logic          ram_read;
  logic          ram_write_re;
  logic          ram_write_im;
  logic [CW-1:0] row;
  logic [CW-1:0] column;
  logic [6:0]    ram_addr;
  logic [63:0]   rdata_re;
  logic [63:0]   rdata_im;

  assign ram_read = (state == ELEMENT && phase == CHOLESKY)
                    || (state == READ_A) || (state == READ_B) || (state == INVERSE_READ);
  assign ram_write_re = (state == WRITE_SUM && !rhs) || (state == WRITE && phase == CHOLESKY)
                        || (state == WRITE_DIAG);
  assign ram_write_im = (state == WRITE_SUM && !rhs) || (state == WRITE && phase == CHOLESKY);

  always_comb begin
    row = i;
    column = j;
    if (state == READ_A) begin
      if (phase == BACKWARD) begin
        row = k;
        column = i;
      end else begin
        column = k;
      end
    end else if (state == READ_B) begin
      row = j;
      column = k;
    end else if (state == INVERSE_READ) begin
      row = j;
    end
  end

  assign ram_addr = tri_base(row) + 7'(column);

  dpd_sram_sp128x64 u_factor_re (
    .clk         (clk_q),
    .test_enable (scan_mode),
    .ce    (ram_read || ram_write_re),
    .we    (ram_write_re),
    .addr  (ram_addr),
    .wdata ({20'd0, acc_re}),
    .rdata (rdata_re)
  );

  dpd_sram_sp128x64 u_factor_im (
    .clk         (clk_q),
    .test_enable (scan_mode),
    .ce    (ram_read || ram_write_im),
    .we    (ram_write_im),
    .addr  (ram_addr),
    .wdata ({20'd0, acc_im}),
    .rdata (rdata_im)
  );

  // multiply-add issue
  logic        fma_issue;
  logic [43:0] fma_a;
  logic [43:0] fma_b;
  logic        fma_negate;
  logic        fma_convert;
  logic [63:0] fma_value;
  logic [11:0] fma_value_exp;
  logic        fma_none;
  logic        fma_regularize;
  logic        fma_dest_im;
  logic        fma_valid;
  logic        fma_im;
  logic [43:0] fma_result;

  logic [4:0] scale_bits;

  assign scale_bits = frac_bits(order(i)) + (rhs ? 5'd15 : frac_bits(order(j)));
  assign fma_value_exp = 12'd62 - 12'(scale_bits);

  // The imaginary sum is taken one cycle after sum_ack was seen. It is still
  // valid then, because the engine holds the sums until it sees sum_req fall.
  assign fma_value = (state == CONVERT_IM) ? sum_im : sum_re;

  logic scale;

  assign scale = (state == SCALE_RE) || (state == SCALE_IM);
  assign fma_convert = (state == REQUEST) || (state == CONVERT_IM);
  assign fma_issue = (state == REQUEST && sum_req && sum_ack) || (state == CONVERT_IM)
                     || (state == MAC) || scale;
  assign fma_regularize = (state == REQUEST) && !rhs && diag;
  assign fma_none = fma_convert || scale;
  assign fma_dest_im = (state == CONVERT_IM) || (state == SCALE_IM) || (state == MAC && step[0]);

  always_comb begin
    if (scale) begin
      fma_a = (state == SCALE_IM) ? acc_im : acc_re;
      fma_b = b_re;
      fma_negate = (state == SCALE_IM) && (phase == CHOLESKY);
    end else begin
      fma_a = step[1] ? a_im : a_re;
      fma_b = (step == 2'd1 || step == 2'd2) ? b_im : b_re;
      fma_negate = (phase == FORWARD) ? (step != 2'd2) : (step != 2'd3);
    end
  end

  dpd_solver_fma u_fma (
    .clk_q              (clk_q),
    .flush              (rst_q || !start),
    .issue              (fma_issue),
    .a                  (fma_a),
    .b                  (fma_b),
    .negate             (fma_negate),
    .convert            (fma_convert),
    .convert_value      (fma_value),
    .convert_exp        (fma_value_exp),
    .add_none           (fma_none),
    .add_regularization (fma_regularize),
    .dest_im            (fma_dest_im),
    .regularization     (regularization),
    .addend_re          (acc_re),
    .addend_im          (acc_im),
    .result_valid       (fma_valid),
    .result_im          (fma_im),
    .result             (fma_result)
  );

  // reciprocal square root of the pivot
  logic        positive;
  logic        root_done;
  logic [43:0] root_result;

  assign positive = !acc_re[31] && acc_re[30];

  dpd_solver_rsqrt u_rsqrt (
    .clk_q   (clk_q),
    .flush   (rst_q || !start),
    .start   (state == PIVOT && positive),
    .operand (acc_re),
    .done    (root_done),
    .result  (root_result)
  );

  // rounding to Q2.10
  function automatic logic [12:0] round_q2_10(input logic [43:0] value);
    logic [11:0] amount;
    logic [13:0] shifted;
    logic [14:0] halved;
    logic [13:0] rounded;
    logic        too_big;
    amount = 12'd19 - value[43:32];
    shifted = 14'($signed(value[31:0]) >>> amount);
    halved = {shifted[13], shifted} + 15'd1;
    rounded = 14'($signed(halved) >>> 1);
    too_big = (!value[43] && value[42:32] > 11'd1) || (rounded[13:11] != {3{rounded[11]}});
    return {too_big, rounded[11:0]};
  endfunction

  logic [12:0] coef_re;
  logic [12:0] coef_im;
  logic        clip;

  assign coef_re = round_q2_10(vec_rd_re);
  assign coef_im = round_q2_10(vec_rd_im);
  assign clip = coef_re[12] || coef_im[12];

  for (genvar index = 0; index < N; index++) begin : g_coefs
    assign coefs[24 * index +: 24] = {vec_re[index][11:0], vec_im[index][11:0]};
  end

  // sequencer
  always_ff @(posedge clk_q) begin
    if (rst_q || !start) begin
      state <= IDLE;
      done <= 1'b0;
      error <= dpd_pkg::ERR_NONE;
      load <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          state <= REQUEST;
          phase <= CHOLESKY;
          rhs <= 1'b0;
          i <= '0;
          j <= '0;
        end
        REQUEST: begin
          if (sum_req && sum_ack) begin
            state <= CONVERT_IM;
          end
        end
        CONVERT_IM: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= WRITE_SUM;
        end
        WRITE_SUM: begin
          state <= REQUEST;
          if (rhs) begin
            i <= i + 1'b1;
            if (last_i) begin
              state <= ELEMENT;
              i <= '0;
              j <= '0;
            end
          end else if (last_i) begin
            j <= j + 1'b1;
            i <= j + 1'b1;
            if (diag) begin
              rhs <= 1'b1;
              i <= '0;
            end
          end else begin
            i <= i + 1'b1;
          end
        end
        ELEMENT: begin
          k <= (phase == BACKWARD) ? i + 1'b1 : '0;
          if (phase == CHOLESKY) begin
            state <= ELEMENT_LOAD;
          end else if ((phase == FORWARD) ? (i == '0) : last_i) begin
            state <= INVERSE_READ;
          end else begin
            state <= READ_A;
          end
        end
        ELEMENT_LOAD: begin
          if (j != '0) begin
            state <= READ_A;
          end else if (diag) begin
            state <= PIVOT;
          end else begin
            state <= INVERSE_READ;
          end
        end
        READ_A: begin
          state <= (phase == CHOLESKY) ? READ_B : LOAD_A;
        end
        READ_B: begin
          state <= LOAD_B;
        end
        LOAD_A, LOAD_B: begin
          state <= MAC;
          step <= '0;
        end
        MAC: begin
          step <= step + 1'b1;
          if (step == 2'd3) begin
            k <= k + 1'b1;
            if (!loop_end) begin
              state <= READ_A;
            end else if (phase == CHOLESKY && diag) begin
              state <= PIVOT;
            end else begin
              state <= INVERSE_READ;
            end
          end
        end
        INVERSE_READ: begin
          state <= INVERSE_LOAD;
        end
        INVERSE_LOAD: begin
          state <= SCALE_RE;
        end
        SCALE_RE: begin
          state <= SCALE_IM;
        end
        SCALE_IM: begin
          state <= SCALE_WAIT;
        end
        SCALE_WAIT: begin
          state <= WRITE;
        end
        WRITE: begin
          state <= ELEMENT;
          unique case (phase)
            CHOLESKY: begin
              j <= j + 1'b1;
            end
            FORWARD: begin
              if (last_i) begin
                phase <= BACKWARD;
              end else begin
                i <= i + 1'b1;
                j <= j + 1'b1;
              end
            end
            BACKWARD: begin
              if (i == '0) begin
                state <= ROUND;
              end else begin
                i <= i - 1'b1;
                j <= j - 1'b1;
              end
            end
          endcase
        end
        PIVOT: begin
          if (positive) begin
            state <= ROOT;
          end else begin
            state <= FINISHED;
            done <= 1'b1;
            error <= dpd_pkg::ERR_PIVOT;
          end
        end
        ROOT: begin
          if (root_done) begin
            state <= WRITE_DIAG;
          end
        end
        WRITE_DIAG: begin
          state <= ELEMENT;
          j <= '0;
          i <= i + 1'b1;
          if (last_i) begin
            phase <= FORWARD;
            i <= '0;
          end
        end
        ROUND: begin
          i <= i + 1'b1;
          if (clip) begin
            state <= FINISHED;
            done <= 1'b1;
            error <= dpd_pkg::ERR_CLIP;
          end else if (last_i) begin
            state <= OFFER;
            load <= 1'b1;
          end
        end
        OFFER: begin
          state <= FINISHED;
          load <= 1'b0;
          done <= 1'b1;
          error <= load_ok ? dpd_pkg::ERR_NONE : dpd_pkg::ERR_BANK_BUSY;
        end
        FINISHED: begin
        end
      endcase
    end
  end

  // accumulator and operand registers
  always_ff @(posedge clk_q) begin
    if (state == ELEMENT_LOAD) begin
      acc_re <= rdata_re[43:0];
      acc_im <= rdata_im[43:0];
    end else if (state == ELEMENT) begin
      acc_re <= vec_rd_re;
      acc_im <= vec_rd_im;
    end else if (state == ROOT) begin
      acc_re <= root_result;
    end else if (fma_valid) begin
      if (fma_im) begin
        acc_im <= fma_result;
      end else begin
        acc_re <= fma_result;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (state == READ_B || state == LOAD_A) begin
      a_re <= rdata_re[43:0];
      a_im <= rdata_im[43:0];
    end
    if (state == READ_A) begin
      b_re <= vec_rd_re;
      b_im <= vec_rd_im;
    end else if (state == LOAD_B || state == INVERSE_LOAD) begin
      b_re <= rdata_re[43:0];
      b_im <= rdata_im[43:0];
    end
  end

  // right-hand side, solution and coefficients
  logic vec_write;

  assign vec_write = (state == WRITE_SUM && rhs) || (state == WRITE && phase != CHOLESKY);

  always_ff @(posedge clk_q) begin
    for (int index = 0; index < N; index++) begin
      if (CW'(index) == i) begin
        if (vec_write) begin
          vec_re[index] <= acc_re;
          vec_im[index] <= acc_im;
        end else if (state == ROUND) begin
          vec_re[index][11:0] <= coef_re[11:0];
          vec_im[index][11:0] <= coef_im[11:0];
        end
      end
    end
  end

  // read-out handshake
  always_ff @(posedge clk_q) begin
    if (rst_h_q || !start) begin
      sum_req <= 1'b0;
      sum_index <= '0;
    end else begin
      if (state == REQUEST && !sum_req && !sum_ack) begin
        sum_req <= 1'b1;
      end else if (state == CONVERT_IM) begin
        sum_req <= 1'b0;
      end
      if (state == WRITE_SUM) begin
        sum_index <= sum_index + 1'b1;
      end
    end
  end

endmodule
