// Correlation engine of the indirect learning loop. Each feedback sample is
// read from the capture banks, its basis is formed and shifted into a tap
// line, and TAPS lanes then run one complex multiply-accumulate per slot
// into two-port macros until every product of the sample is summed. After
// done the solver reads the sums one product at a time by a handshake.
module dpd_correlator #(
  parameter int TAPS = 4,
  localparam int N = 3 * TAPS,
  localparam int PRODUCTS = N * (N + 1) / 2 + N,
  localparam int INDEX_BITS = $clog2(PRODUCTS)
) (
  input  logic                  clk_h,
  input  logic                  rst_h_q,
  input  logic                  scan_mode,

  input  logic                  start,
  input  logic [12:0]           first,
  input  logic [12:0]           last,
  output logic                  done,
  output logic [23:0]           cycles,

  output logic                  x_rd,
  output logic [11:0]           x_addr,
  input  logic [63:0]           x_rdata,
  output logic                  y_rd,
  output logic [11:0]           y_addr,
  input  logic [63:0]           y_rdata,

  input  logic                  sum_req,
  input  logic [INDEX_BITS-1:0] sum_index,
  output logic                  sum_ack,
  output logic [63:0]           sum_re,
  output logic [63:0]           sum_im
);

  localparam int TRIANGLE = N * (N + 1) / 2;
  localparam int SLOTS = (PRODUCTS + TAPS - 1) / TAPS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SELECT_BITS = $clog2(N + 1);
  localparam int SLOT_CODES = 1 << SLOT_BITS;
  localparam int SELECT_CODES = 1 << SELECT_BITS;
  localparam int LANE_BITS = $clog2(TAPS);

  // A sample requested in cycle c is in the tap line after the edge that
  // ends cycle c + 5: two cycles of bank latency, the sample register and
  // three basis stages. Requests are placed so that this edge is the one at
  // which the slot counter starts the sample's period.
  localparam int FETCH_SLOT = SLOTS - 6;
  localparam int LOAD_END = TAPS + 4;
  localparam int DRAIN_END = 3;
  localparam int COUNT_BITS = $clog2(LOAD_END + 1);

  // operand pair of every slot of one lane; N selects the actuator output
  function automatic logic [SLOT_CODES*SELECT_BITS-1:0] select_table(int lane, bit second);
    logic [SLOT_CODES*SELECT_BITS-1:0] table_bits;
    int product;
    int rest;
    int row;
    int column;
    table_bits = '0;
    for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
      product = TAPS * slot_index + lane;
      row = 0;
      column = 0;
      if (product < TRIANGLE) begin
        rest = product;
        for (int r = 0; r < N; r++) begin
          if (rest >= 0 && rest < N - r) begin
            row = r;
            column = r + rest;
          end
          rest = rest - (N - r);
        end
      end else if (product < PRODUCTS) begin
        row = product - TRIANGLE;
        column = N;
      end
      table_bits[slot_index*SELECT_BITS +: SELECT_BITS] = SELECT_BITS'(second ? column : row);
    end
    return table_bits;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FINISH
  } state_t;

  state_t                 state;
  logic                   start_q;
  logic [COUNT_BITS-1:0]  count;
  logic [SLOT_BITS-1:0]   slot;
  logic [12:0]            sample;
  logic                   more;
  logic [12:0]            fetch;
  logic                   first_sample;
  logic                   request;

  logic                   fetch_rd;
  logic [11:0]            fetch_addr;
  logic                   fetch_half;
  logic                   read_wait;
  logic                   read_half_wait;
  logic                   read_valid;
  logic                   read_half;

  logic signed [15:0]     z_i;
  logic signed [15:0]     z_q;
  logic                   z_valid;
  logic signed [32:0]     power;
  logic [16:0]            m2;
  logic signed [15:0]     i1;
  logic signed [15:0]     q1;
  logic                   valid1;
  logic [32:0]            power2;
  logic signed [33:0]     cube_i;
  logic signed [33:0]     cube_q;
  logic [17:0]            m4;
  logic signed [15:0]     i2;
  logic signed [15:0]     q2;
  logic signed [15:0]     b3_i;
  logic signed [15:0]     b3_q;
  logic                   valid2;
  logic signed [34:0]     fifth_i;
  logic signed [34:0]     fifth_q;
  logic [31:0]            u_hold;
  logic [31:0]            u_now;
  logic [95:0]            tap_line [TAPS];
  logic [31:0]            operand [SELECT_CODES];

  logic                   valid_b;
  logic                   first_b;
  logic [SLOT_BITS-1:0]   slot_b;
  logic                   valid_c;
  logic                   first_c;
  logic [SLOT_BITS-1:0]   slot_c;
  logic                   valid_d;
  logic                   first_d;
  logic [SLOT_BITS-1:0]   slot_d;

  logic                   sum_rd;
  logic [5:0]             sum_rd_addr;
  logic                   sum_wr;
  logic [5:0]             sum_wr_addr;
  logic [63:0]            lane_re [TAPS];
  logic [63:0]            lane_im [TAPS];

  logic                   req_q;
  logic [INDEX_BITS-1:0]  index_q;
  logic                   issue;
  logic                   issue_wait;
  logic                   issue_data;
  logic [LANE_BITS-1:0]   lane_q;

  // control
  always_comb begin
    case (state)
      IDLE:   request = 1'b1;
      LOAD:   request = count < COUNT_BITS'(TAPS);
      RUN:    request = slot == SLOT_BITS'(FETCH_SLOT) && more;
      FINISH: request = 1'b0;
    endcase
  end

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h_q || !start_q) begin
      state <= IDLE;
      done <= 1'b0;
      fetch_rd <= 1'b0;
      count <= '0;
      slot <= '0;
      sample <= first;
      fetch <= first - 13'(TAPS - 1);
      first_sample <= 1'b1;
    end else begin
      fetch_rd <= request;
      if (request) begin
        fetch_addr <= fetch[12:1];
        fetch_half <= fetch[0];
        fetch <= fetch + 13'd1;
      end

      unique case (state)
        IDLE: begin
          state <= LOAD;
          count <= COUNT_BITS'(1);
        end
        LOAD: begin
          if (count == COUNT_BITS'(LOAD_END)) begin
            state <= RUN;
          end
          count <= count + COUNT_BITS'(1);
        end
        RUN: begin
          if (slot == SLOT_BITS'(SLOTS - 1)) begin
            slot <= '0;
            sample <= sample + 13'd1;
            first_sample <= 1'b0;
            if (!more) begin
              state <= FINISH;
              count <= '0;
            end
          end else begin
            slot <= slot + SLOT_BITS'(1);
          end
        end
        FINISH: begin
          if (count == COUNT_BITS'(DRAIN_END)) begin
            done <= 1'b1;
          end else begin
            count <= count + COUNT_BITS'(1);
          end
        end
      endcase
    end
  end

  // The sample counter moves only at the end of a period, and the flag is
  // read at least six cycles later, so the compare gets a cycle of its own.
  always_ff @(posedge clk_h) begin
    more <= sample < last;
  end

  // run length; start is registered, so the count begins at 2
  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      cycles <= '0;
    end else if (start_q && state == IDLE) begin
      cycles <= 24'd2;
    end else if (start_q && !done) begin
      cycles <= cycles + 24'd1;
    end
  end

  assign x_rd = fetch_rd;
  assign y_rd = fetch_rd;
  assign x_addr = fetch_addr;
  assign y_addr = fetch_addr;

  // bank read latency
  always_ff @(posedge clk_h) begin
    if (rst_h_q || !start_q) begin
      read_wait <= 1'b0;
      read_valid <= 1'b0;
      z_valid <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      read_wait <= fetch_rd;
      read_valid <= read_wait;
      z_valid <= read_valid;
      valid1 <= z_valid;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk_h) begin
    read_half_wait <= fetch_half;
    read_half <= read_half_wait;
  end

  // sample registers
  always_ff @(posedge clk_h) begin
    if (read_valid) begin
      if (read_half) begin
        z_i <= y_rdata[63:48];
        z_q <= y_rdata[47:32];
        u_hold <= x_rdata[63:32];
      end else begin
        z_i <= y_rdata[31:16];
        z_q <= y_rdata[15:0];
        u_hold <= x_rdata[31:0];
      end
    end
  end

  // basis, stage 1
  assign power = z_i * z_i + z_q * z_q;

  always_ff @(posedge clk_h) begin
    m2 <= power[31:15];
    i1 <= z_i;
    q1 <= z_q;
  end

  // basis, stage 2
  assign power2 = m2 * m2;
  assign cube_i = i1 * $signed({1'b0, m2});
  assign cube_q = q1 * $signed({1'b0, m2});

  always_ff @(posedge clk_h) begin
    m4 <= power2[32:15];
    b3_i <= cube_i[32:17];
    b3_q <= cube_q[32:17];
    i2 <= i1;
    q2 <= q1;
  end

  // basis, stage 3 and tap line
  assign fifth_i = i2 * $signed({1'b0, m4});
  assign fifth_q = q2 * $signed({1'b0, m4});

  always_ff @(posedge clk_h) begin
    if (valid2) begin
      tap_line[0] <= {fifth_i[33:18], fifth_q[33:18], b3_i, b3_q, i2, q2};
      for (int k = 1; k < TAPS; k++) begin
        tap_line[k] <= tap_line[k-1];
      end
      u_now <= u_hold;
    end
  end

  // operands, b1 in the low word of a tap
  always_comb begin
    for (int code = 0; code < SELECT_CODES; code++) begin
      operand[code] = '0;
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int o = 0; o < 3; o++) begin
        operand[3*k + o] = tap_line[k][32*o +: 32];
      end
    end
    operand[N] = u_now;
  end

  // slot pipeline
  always_ff @(posedge clk_h) begin
    if (rst_h_q || !start_q) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_b <= state == RUN;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk_h) begin
    first_b <= first_sample;
    slot_b <= slot;
    first_c <= first_b;
    slot_c <= slot_b;
    first_d <= first_c;
    slot_d <= slot_c;
  end

  // sum read-out to the solver
  assign issue = req_q && !sum_ack && !issue_wait && !issue_data && (state == IDLE || done);

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      req_q <= 1'b0;
      issue_wait <= 1'b0;
      issue_data <= 1'b0;
      sum_ack <= 1'b0;
    end else begin
      req_q <= sum_req;
      issue_wait <= issue;
      issue_data <= issue_wait;
      if (issue_data) begin
        sum_ack <= 1'b1;
      end else if (!req_q) begin
        sum_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    index_q <= sum_index;
    if (issue) begin
      lane_q <= LANE_BITS'(index_q % INDEX_BITS'(TAPS));
    end
    if (issue_data) begin
      sum_re <= lane_re[lane_q];
      sum_im <= lane_im[lane_q];
    end
  end

  // sum macro ports
  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      sum_rd <= 1'b0;
    end else begin
      sum_rd <= (valid_b && !first_b) || issue;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h_q || !start_q) begin
      sum_wr <= 1'b0;
    end else begin
      sum_wr <= valid_d;
    end
  end

  always_ff @(posedge clk_h) begin
    if (valid_b) begin
      sum_rd_addr <= 6'(slot_b);
    end else begin
      sum_rd_addr <= 6'(index_q / INDEX_BITS'(TAPS));
    end
    sum_wr_addr <= 6'(slot_d);
  end

  for (genvar lane = 0; lane < TAPS; lane++) begin : g_lane
    localparam logic [SLOT_CODES*SELECT_BITS-1:0] TABLE_A = select_table(lane, 1'b0);
    localparam logic [SLOT_CODES*SELECT_BITS-1:0] TABLE_B = select_table(lane, 1'b1);

    logic [SELECT_BITS-1:0] select_a;
    logic [SELECT_BITS-1:0] select_b;
    logic signed [15:0]     a_re;
    logic signed [15:0]     a_im;
    logic signed [15:0]     b_re;
    logic signed [15:0]     b_im;
    logic signed [32:0]     full_re;
    logic signed [32:0]     full_im;
    logic signed [32:0]     prod_re;
    logic signed [32:0]     prod_im;
    logic [63:0]            rd_re;
    logic [63:0]            rd_im;
    logic [63:0]            wr_re;
    logic [63:0]            wr_im;

    // operand select
    always_ff @(posedge clk_h) begin
      select_a <= TABLE_A[slot*SELECT_BITS +: SELECT_BITS];
      select_b <= TABLE_B[slot*SELECT_BITS +: SELECT_BITS];
      {a_re, a_im} <= operand[select_a];
      {b_re, b_im} <= operand[select_b];
    end

    // conj(a) * b
    assign full_re = a_re * b_re + a_im * b_im;
    assign full_im = a_re * b_im - a_im * b_re;

    always_ff @(posedge clk_h) begin
      prod_re <= full_re;
      prod_im <= full_im;
    end

    // accumulate; the first sample overwrites the sums
    always_ff @(posedge clk_h) begin
      if (first_d) begin
        wr_re <= 64'(prod_re);
        wr_im <= 64'(prod_im);
      end else begin
        wr_re <= rd_re + 64'(prod_re);
        wr_im <= rd_im + 64'(prod_im);
      end
    end

    dpd_sram_tp64x64 u_sum_re (
      .clk         (clk_h),
      .test_enable (scan_mode),
      .rd_en   (sum_rd),
      .rd_addr (sum_rd_addr),
      .rd_data (rd_re),
      .wr_en   (sum_wr),
      .wr_addr (sum_wr_addr),
      .wr_data (wr_re)
    );

    dpd_sram_tp64x64 u_sum_im (
      .clk         (clk_h),
      .test_enable (scan_mode),
      .rd_en   (sum_rd),
      .rd_addr (sum_rd_addr),
      .rd_data (rd_im),
      .wr_en   (sum_wr),
      .wr_addr (sum_wr_addr),
      .wr_data (wr_im)
    );

    assign lane_re[lane] = rd_re;
    assign lane_im[lane] = rd_im;
  end

endmodule
