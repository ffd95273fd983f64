// Unit testbench of dpd_solver against vectors from the model
`timescale 1ps/1ps

module tb_solver;

  parameter int TAPS = 4;

  localparam int N = 3 * TAPS;
  localparam int PRODUCTS = N * (N + 1) / 2 + N;
  localparam int INDEX_BITS = $clog2(PRODUCTS);
  localparam int RECORD = 2 + 2 * PRODUCTS + N;
  localparam int MAX_CASES = 40;
  localparam int TIMEOUT = 40000;

  localparam int NORMAL = 0;
  localparam int BANK_BUSY = 1;
  localparam int DROP_START = 2;
  localparam int RESET_Q = 3;
  localparam int RESET_H = 4;

  logic                  clk_h = 1'b0;
  logic                  clk_q = 1'b0;
  logic                  q_phase = 1'b0;
  logic                  rst_q;
  logic                  rst_h_q;
  logic                  start;
  logic [31:0]           regularization;
  logic                  done;
  logic [3:0]            error;
  logic                  sum_req;
  logic [INDEX_BITS-1:0] sum_index;
  logic                  sum_ack;
  logic [63:0]           sum_re;
  logic [63:0]           sum_im;
  logic [N*24-1:0]       coefs;
  logic                  load;
  logic                  load_ok;

  logic [63:0] vectors [MAX_CASES * RECORD];
  int          base;
  logic        bank_free;
  int          loads;
  logic [N*24-1:0] taken;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  dpd_solver #(.TAPS(TAPS)) dut (
    .clk_q          (clk_q),
    .rst_q          (rst_q),
    .rst_h_q        (rst_h_q),
    .scan_mode      (1'b0),
    .start          (start),
    .regularization (regularization),
    .done           (done),
    .error          (error),
    .sum_req        (sum_req),
    .sum_index      (sum_index),
    .sum_ack        (sum_ack),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .coefs          (coefs),
    .load           (load),
    .load_ok        (load_ok)
  );

  // clk_q rises with every second clk_h edge, in the same time step
  always begin
    #678;
    q_phase = !q_phase;
    clk_h = 1'b1;
    clk_q = q_phase;
    #678;
    clk_h = 1'b0;
    clk_q = 1'b0;
  end

  // correlation engine side of the read-out, clk_h registers with random delays
  logic                  req_seen;
  int                    delay;
  logic [INDEX_BITS-1:0] expected_index;

  always @(posedge clk_h) begin
    if (rst_h_q) begin
      req_seen <= 1'b0;
      sum_ack <= 1'b0;
      delay <= 0;
      sum_re <= {$urandom, $urandom};
      sum_im <= {$urandom, $urandom};
    end else begin
      req_seen <= sum_req;
      if (req_seen && !sum_ack) begin
        if (delay == 0) begin
          sum_ack <= 1'b1;
          sum_re <= vectors[base + 2 + 2 * int'(sum_index)];
          sum_im <= vectors[base + 3 + 2 * int'(sum_index)];
          delay <= $urandom_range(3, 0);
        end else begin
          delay <= delay - 1;
        end
      end else if (!req_seen && sum_ack) begin
        if (delay == 0) begin
          sum_ack <= 1'b0;
          sum_re <= {$urandom, $urandom};
          sum_im <= {$urandom, $urandom};
          delay <= $urandom_range(3, 0);
        end else begin
          delay <= delay - 1;
        end
      end
    end
  end

  // shadow bank side
  assign load_ok = load && bank_free;

  always @(posedge clk_q) begin
    if (load) begin
      loads <= loads + 1;
      taken <= coefs;
    end
  end

  // interface checks
  logic                  req_last = 1'b0;
  logic [INDEX_BITS-1:0] index_last;
  logic                  load_last = 1'b0;

  always @(posedge clk_q) begin
    req_last <= sum_req;
    index_last <= sum_index;
    load_last <= load;
    if (sum_req && !req_last && sum_ack) begin
      $display("ERROR: sum_req rose while sum_ack was high");
      errors++;
    end
    if (sum_req && req_last && sum_index != index_last) begin
      $display("ERROR: sum_index moved while sum_req was high");
      errors++;
    end
    if (sum_req && !req_last && start) begin
      if (sum_index != expected_index) begin
        $display("ERROR: sum_index %0d, expected %0d", sum_index, expected_index);
        errors++;
      end
      expected_index <= expected_index + 1'b1;
    end
    if (load && load_last) begin
      $display("ERROR: load longer than one cycle");
      errors++;
    end
    if (!done && error != dpd_pkg::ERR_NONE) begin
      $display("ERROR: error code without done");
      errors++;
    end
  end

  task automatic wait_q(int count);
    repeat (count) @(posedge clk_q);
  endtask

  task automatic run_case(int index, string label);
    logic [63:0] header;
    logic [3:0]  expected_error;
    logic [N*24-1:0] expected_coefs;
    int mode;
    int when;
    int cycles;
    int loads_before;
    bit ok;

    base = index * RECORD;
    header = vectors[base];
    mode = int'(header[63:56]);
    when = int'(header[55:32]);
    expected_error = vectors[base + 1][3:0];
    for (int j = 0; j < N; j++) begin
      expected_coefs[24 * j +: 24] = vectors[base + 2 + 2 * PRODUCTS + j][23:0];
    end
    regularization <= header[31:0];
    bank_free <= (mode != BANK_BUSY);
    ok = 1'b1;

    // interrupted attempt first, which must leave no trace
    if (mode == DROP_START || mode == RESET_Q || mode == RESET_H) begin
      loads_before = loads;
      expected_index <= '0;
      @(posedge clk_q);
      start <= 1'b1;
      wait_q(when);
      if (mode == RESET_Q) begin
        rst_q <= 1'b1;
        wait_q(1);
        if (done || sum_req) begin
          $display("FAIL %0d %s: still busy in rst_q", index, label);
          ok = 1'b0;
        end
        wait_q(2);
        rst_q <= 1'b0;
      end else if (mode == RESET_H) begin
        rst_h_q <= 1'b1;
        wait_q(2);
        rst_h_q <= 1'b0;
      end
      start <= 1'b0;
      wait_q(1);
      if (done || error != dpd_pkg::ERR_NONE) begin
        $display("FAIL %0d %s: done after the interruption", index, label);
        ok = 1'b0;
      end
      wait_q(3);
      if (sum_req || loads != loads_before) begin
        $display("FAIL %0d %s: request or load after the interruption", index, label);
        ok = 1'b0;
      end
      wait_q($urandom_range(6, 1));
    end

    // full solve
    loads_before = loads;
    expected_index <= '0;
    @(posedge clk_q);
    start <= 1'b1;
    cycles = 0;
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk_q);
      cycles++;
    end
    if (!done) begin
      $display("FAIL %0d %s: no done after %0d cycles", index, label, cycles);
      ok = 1'b0;
    end else begin
      if (error !== expected_error) begin
        $display("FAIL %0d %s: error %0d, expected %0d", index, label, error, expected_error);
        ok = 1'b0;
      end
      if (expected_error == dpd_pkg::ERR_NONE || expected_error == dpd_pkg::ERR_BANK_BUSY) begin
        if (loads != loads_before + 1) begin
          $display("FAIL %0d %s: %0d loads", index, label, loads - loads_before);
          ok = 1'b0;
        end else if (taken !== expected_coefs) begin
          $display("FAIL %0d %s: coefficients differ", index, label);
          for (int j = 0; j < N; j++) begin
            if (taken[24 * j +: 24] !== expected_coefs[24 * j +: 24]) begin
              $display("  c%0d got %h expected %h", j, taken[24 * j +: 24], expected_coefs[24 * j +: 24]);
            end
          end
          ok = 1'b0;
        end
      end else if (loads != loads_before) begin
        $display("FAIL %0d %s: load after an error", index, label);
        ok = 1'b0;
      end
    end

    // done and error hold until start falls
    wait_q($urandom_range(5, 1));
    if (!done || error !== expected_error) begin
      $display("FAIL %0d %s: done or error did not hold", index, label);
      ok = 1'b0;
    end
    start <= 1'b0;
    wait_q(1);
    wait_q(1);
    if (done || error != dpd_pkg::ERR_NONE || sum_req || load) begin
      $display("FAIL %0d %s: not idle after start fell", index, label);
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
      $display("PASS %0d %s: error %0d in %0d cycles", index, label, expected_error, cycles);
    end else begin
      failed++;
    end
    wait_q($urandom_range(4, 1));
  endtask

  initial begin
    string path;
    int count;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR: no +vectors");
      $finish;
    end
    if (!$value$plusargs("cases=%d", count)) begin
      count = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({path, ".hex"}, vectors);

    start = 1'b0;
    regularization = '0;
    bank_free = 1'b1;
    loads = 0;
    expected_index = '0;
    rst_q = 1'b1;
    rst_h_q = 1'b1;
    wait_q(4);
    rst_q <= 1'b0;
    rst_h_q <= 1'b0;
    wait_q(2);

    for (int number = 0; number < count; number++) begin
      run_case(number, $sformatf("case %0d", number));
    end

    if (errors != 0) begin
      $display("FAIL interface: %0d errors", errors);
      failed++;
    end
    $display("TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    $finish;
  end

endmodule
