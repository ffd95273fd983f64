// Unit testbench of dpd_correlator against vectors from the model
`timescale 1ps/1ps

module tb_correlator;

  parameter int TAPS = 4;

  localparam int N = 3 * TAPS;
  localparam int PRODUCTS = N * (N + 1) / 2 + N;
  localparam int INDEX_BITS = $clog2(PRODUCTS);
  localparam int WORDS = 4096;

  localparam int NORMAL = 0;
  localparam int ABORT = 1;
  localparam int RESET = 2;
  localparam int EARLY_REQUEST = 3;
  localparam int IDLE_READOUT = 4;
  localparam int RESET_HELD = 5;

  logic                  clk_h = 1'b0;
  logic                  clk_q = 1'b0;
  logic                  q_phase = 1'b0;
  logic                  rst_h_q;
  logic                  start;
  logic [12:0]           first;
  logic [12:0]           last;
  logic                  done;
  logic [23:0]           cycles;
  logic                  x_rd;
  logic [11:0]           x_addr;
  logic [63:0]           x_rdata;
  logic                  y_rd;
  logic [11:0]           y_addr;
  logic [63:0]           y_rdata;
  logic                  sum_req;
  logic [INDEX_BITS-1:0] sum_index;
  logic                  sum_ack;
  logic [63:0]           sum_re;
  logic [63:0]           sum_im;

  logic [63:0]  x_bank [WORDS];
  logic [63:0]  y_bank [WORDS];
  logic [127:0] expected [PRODUCTS];
  logic [63:0]  x_pipe;
  logic [63:0]  y_pipe;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  string vectors;

  dpd_correlator #(.TAPS(TAPS)) dut (
    .clk_h     (clk_h),
    .rst_h_q   (rst_h_q),
    .scan_mode (1'b0),
    .start     (start),
    .first     (first),
    .last      (last),
    .done      (done),
    .cycles    (cycles),
    .x_rd      (x_rd),
    .x_addr    (x_addr),
    .x_rdata   (x_rdata),
    .y_rd      (y_rd),
    .y_addr    (y_addr),
    .y_rdata   (y_rdata),
    .sum_req   (sum_req),
    .sum_index (sum_index),
    .sum_ack   (sum_ack),
    .sum_re    (sum_re),
    .sum_im    (sum_im)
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

  // Outputs are sampled in the middle of each clk_h cycle, so the banks and
  // the solver see them as registers on the next edge would, whatever order
  // the simulator runs the processes of one edge in.
  logic        x_rd_mid;
  logic [11:0] x_addr_mid;
  logic        y_rd_mid;
  logic [11:0] y_addr_mid;
  logic        done_mid = 1'b0;
  logic [23:0] cycles_mid = '0;
  logic        ack_mid = 1'b0;
  logic        req_mid = 1'b0;
  logic [63:0] re_mid;
  logic [63:0] im_mid;

  always @(negedge clk_h) begin
    x_rd_mid <= x_rd;
    x_addr_mid <= x_addr;
    y_rd_mid <= y_rd;
    y_addr_mid <= y_addr;
    done_mid <= done;
    cycles_mid <= cycles;
    ack_mid <= sum_ack;
    req_mid <= sum_req;
    re_mid <= sum_re;
    im_mid <= sum_im;
  end

  // capture banks, two cycles of read latency and garbage without a read
  always @(posedge clk_h) begin
    x_pipe <= x_rd_mid ? x_bank[x_addr_mid] : {$urandom, $urandom};
    y_pipe <= y_rd_mid ? y_bank[y_addr_mid] : {$urandom, $urandom};
    x_rdata <= x_pipe;
    y_rdata <= y_pipe;
  end

  // interface checks
  always @(negedge clk_h) begin
    if (sum_ack && !ack_mid && !req_mid) begin
      $display("ERROR: sum_ack rose without sum_req");
      errors++;
    end
    if (!sum_ack && ack_mid && sum_req && req_mid) begin
      $display("ERROR: sum_ack fell while sum_req was high");
      errors++;
    end
    if (sum_ack && ack_mid && (sum_re != re_mid || sum_im != im_mid)) begin
      $display("ERROR: sums moved while sum_ack was high");
      errors++;
    end
    if (done && (x_rd || y_rd)) begin
      $display("ERROR: bank read after done");
      errors++;
    end
    if ((x_rd || y_rd) && (x_rd != y_rd || x_addr != y_addr)) begin
      $display("ERROR: feedback and output reads differ");
      errors++;
    end
    if (start && y_rd && (13'(y_addr) < (first - 13'(TAPS - 1)) / 2 || 13'(y_addr) > last / 2)) begin
      $display("ERROR: bank read outside the range at word %0d", y_addr);
      errors++;
    end
  end

  task automatic wait_q(int count);
    repeat (count) @(posedge clk_q);
  endtask

  task automatic reset_pulse(int count);
    @(posedge clk_h);
    rst_h_q <= 1'b1;
    repeat (count) @(posedge clk_h);
    rst_h_q <= 1'b0;
  endtask

  task automatic wait_done(int limit, output bit ok);
    int waited;
    waited = 0;
    while (!done_mid && waited < limit) begin
      @(posedge clk_q);
      waited++;
    end
    ok = done_mid;
  endtask

  task automatic read_sum(int index, output logic [63:0] re, output logic [63:0] im);
    int waited;
    @(posedge clk_q);
    sum_index <= INDEX_BITS'(index);
    sum_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_q);
      waited++;
    end while (!ack_mid && waited < 1000);
    re = re_mid;
    im = im_mid;
    wait_q($urandom_range(2, 0));
    sum_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_q);
      waited++;
    end while (ack_mid && waited < 1000);
    if (waited >= 1000) begin
      $display("ERROR: handshake stuck at index %0d", index);
      errors++;
    end
  endtask

  task automatic check_sums(string label, int order_seed);
    int order [PRODUCTS];
    int swap;
    int other;
    int bad;
    logic [63:0] re;
    logic [63:0] im;
    for (int q = 0; q < PRODUCTS; q++) begin
      order[q] = q;
    end
    void'($urandom(order_seed));
    for (int q = PRODUCTS - 1; q > 0; q--) begin
      other = $urandom_range(q, 0);
      swap = order[q];
      order[q] = order[other];
      order[other] = swap;
    end
    bad = 0;
    for (int q = 0; q < PRODUCTS; q++) begin
      read_sum(order[q], re, im);
      if ({re, im} !== expected[order[q]]) begin
        if (bad < 4) begin
          $display("ERROR: %s sum %0d is %h %h, expected %h", label, order[q], re, im, expected[order[q]]);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  task automatic check_run(string label, int expected_cycles, int order_seed);
    bit ok;
    wait_done(4 * expected_cycles + 100, ok);
    if (!ok) begin
      $display("ERROR: %s never finished", label);
      errors++;
      return;
    end
    if (int'(cycles_mid) != expected_cycles) begin
      $display("ERROR: %s took %0d cycles, expected %0d", label, cycles_mid, expected_cycles);
      errors++;
    end
    check_sums(label, order_seed);
  endtask

  task automatic stop_run();
    @(posedge clk_q);
    start <= 1'b0;
    wait_q(2);
    if (done_mid) begin
      $display("ERROR: done stayed high after start fell");
      errors++;
    end
  endtask

  task automatic run_case(string name, int first_index, int last_index, int expected_cycles,
                          int scenario, int seed);
    string label;
    bit ok;
    int cut;
    logic [63:0] re;
    logic [63:0] im;
    int early;
    label = $sformatf("%s/%0d", name, scenario);
    $readmemh({vectors, "/", name, "_x.hex"}, x_bank);
    $readmemh({vectors, "/", name, "_y.hex"}, y_bank);
    $readmemh({vectors, "/", name, "_sums.hex"}, expected);
    first = 13'(first_index);
    last = 13'(last_index);
    errors = 0;
    void'($urandom(seed));
    cut = $urandom_range(expected_cycles / 2 - 1, 4);
    wait_q(2);

    unique case (scenario)
      NORMAL: begin
        @(posedge clk_q);
        start <= 1'b1;
        check_run(label, expected_cycles, seed);
        stop_run();
      end
      ABORT: begin
        @(posedge clk_q);
        start <= 1'b1;
        wait_q(cut);
        start <= 1'b0;
        wait_q(1);
        if (done_mid) begin
          $display("ERROR: %s done after an abort", label);
          errors++;
        end
        wait_q(3);
        start <= 1'b1;
        check_run(label, expected_cycles, seed);
        stop_run();
      end
      RESET: begin
        @(posedge clk_q);
        start <= 1'b1;
        wait_q(cut);
        start <= 1'b0;
        reset_pulse(16);
        wait_q(2);
        start <= 1'b1;
        check_run(label, expected_cycles, seed);
        stop_run();
      end
      EARLY_REQUEST: begin
        // a request before done is answered only after done
        @(posedge clk_q);
        start <= 1'b1;
        early = $urandom_range(PRODUCTS - 1, 0);
        wait_q(3);
        read_sum(early, re, im);
        if (!done_mid) begin
          $display("ERROR: %s sum returned before done", label);
          errors++;
        end
        if ({re, im} !== expected[early]) begin
          $display("ERROR: %s early sum %0d wrong", label, early);
          errors++;
        end
        check_run(label, expected_cycles, seed);
        stop_run();
      end
      IDLE_READOUT: begin
        @(posedge clk_q);
        start <= 1'b1;
        wait_done(4 * expected_cycles + 100, ok);
        stop_run();
        check_sums(label, seed);
        if (int'(cycles_mid) != expected_cycles) begin
          $display("ERROR: %s cycles did not hold after start fell", label);
          errors++;
        end
      end
      RESET_HELD: begin
        // a reset with start held restarts the run from the beginning
        @(posedge clk_q);
        start <= 1'b1;
        wait_q(cut);
        reset_pulse(16);
        if (done_mid || cycles_mid != 0) begin
          $display("ERROR: %s reset left done or cycles", label);
          errors++;
        end
        check_run(label, expected_cycles, seed);
        stop_run();
      end
    endcase

    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d samples, %0d cycles)", label, last_index - first_index + 1, cycles_mid);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", label, errors);
    end
    if (scenario == NORMAL && last_index - first_index > 1000) begin
      $display("FIGURE corr_cycles_per_sample %0.3f", real'(cycles_mid) / real'(last_index - first_index + 1));
    end
  endtask

  initial begin
    int handle;
    int count;
    string name;
    int first_index;
    int last_index;
    int expected_cycles;
    int scenario;
    int seed;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder");
    end
    handle = $fopen({vectors, "/cases.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/cases.txt", vectors);
    end
    start = 1'b0;
    sum_req = 1'b0;
    sum_index = '0;
    first = '0;
    last = '0;
    rst_h_q = 1'b1;
    repeat (8) @(posedge clk_h);
    rst_h_q <= 1'b0;
    @(posedge clk_h);
    if ($isunknown({done, cycles, x_rd, y_rd, sum_ack})) begin
      $display("FAIL reset: a control output is unknown");
      failed++;
    end
    void'($fscanf(handle, "%d", count));
    for (int c = 0; c < count; c++) begin
      void'($fscanf(handle, "%s %d %d %d %d %d", name, first_index, last_index, expected_cycles, scenario, seed));
      run_case(name, first_index, last_index, expected_cycles, scenario, seed);
    end
    $fclose(handle);
    if (count == 0) begin
      failed++;
    end
    $display("TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2s;
    $display("ERROR: watchdog");
    $display("TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed + 1);
    $finish;
  end

endmodule
