// Unit testbench of dpd_aligner against vectors from the model
`timescale 1ps/1ps

module tb_aligner;

  parameter int TAPS = 4;

  localparam int WORDS = 4096;
  localparam int FIELDS = 13;
  localparam int CASES_MAX = 32;
  localparam int TIMEOUT = 400000;
  localparam logic [31:0] ABORT_IN_WRITE = 32'hFFFFFFFF;

  logic        clk_h = 1'b0;
  logic        rst_h_q;
  logic        start;
  logic [13:0] capture_length;
  logic [5:0]  delay_max;
  logic [31:0] energy_min;
  logic [15:0] peak_min;
  logic [3:0]  align_iterations;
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
  logic [63:0] x_rdata;
  logic        y_rd;
  logic        y_wr;
  logic [11:0] y_addr;
  logic [63:0] y_wdata;
  logic [63:0] y_rdata;

  logic [63:0] x_bank [WORDS];
  logic [63:0] y_bank [WORDS];
  logic [63:0] expected [WORDS];
  logic [31:0] table_words [CASES_MAX * FIELDS];
  logic [31:0] count_word [1];

  // bank pipelines: data two cycles after the request, a write done one
  // cycle after its request
  logic [63:0] x_pipe;
  logic [63:0] y_pipe;
  logic        write_pending;
  logic [11:0] write_addr;
  logic [63:0] write_data;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int monitor_errors = 0;
  int cycle = 0;
  int writes = 0;
  string vectors;

  dpd_aligner #(.TAPS(TAPS)) dut (
    .clk_h            (clk_h),
    .rst_h_q          (rst_h_q),
    .start            (start),
    .capture_length   (capture_length),
    .delay_max        (delay_max),
    .energy_min       (energy_min),
    .peak_min         (peak_min),
    .align_iterations (align_iterations),
    .done             (done),
    .error            (error),
    .delay            (delay),
    .mu               (mu),
    .gain_re          (gain_re),
    .gain_im          (gain_im),
    .corr_first       (corr_first),
    .corr_last        (corr_last),
    .x_rd             (x_rd),
    .x_addr           (x_addr),
    .x_rdata          (x_rdata),
    .y_rd             (y_rd),
    .y_wr             (y_wr),
    .y_addr           (y_addr),
    .y_wdata          (y_wdata),
    .y_rdata          (y_rdata)
  );

  always #678 clk_h = ~clk_h;

  always @(posedge clk_h) begin
    cycle <= cycle + 1;
    x_pipe <= x_rd ? x_bank[x_addr] : 'x;
    y_pipe <= y_rd ? y_bank[y_addr] : 'x;
    x_rdata <= x_pipe;
    y_rdata <= y_pipe;
    write_pending <= y_wr;
    write_addr <= y_addr;
    write_data <= y_wdata;
    if (write_pending) begin
      y_bank[write_addr] <= write_data;
    end
    if (y_wr) begin
      writes <= writes + 1;
    end
    if (!rst_h_q && $isunknown({done, error, delay, mu, gain_re, gain_im, corr_last, x_rd, y_rd, y_wr})) begin
      $display("ERROR: unknown output in cycle %0d", cycle);
      monitor_errors <= monitor_errors + 1;
    end
    if ((x_rd && $isunknown(x_addr)) || ((y_rd || y_wr) && $isunknown(y_addr)) || (y_wr && $isunknown(y_wdata))) begin
      $display("ERROR: unknown address or data in cycle %0d", cycle);
      monitor_errors <= monitor_errors + 1;
    end
    if (y_rd && y_wr) begin
      $display("ERROR: read and write on the feedback stream in cycle %0d", cycle);
      monitor_errors <= monitor_errors + 1;
    end
  end

  function automatic logic [31:0] field(input int index, input int f);
    return table_words[index * FIELDS + f];
  endfunction

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR: %s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want);
      errors++;
    end
  endtask

  task automatic run_case(input int index);
    int start_cycle;
    int mismatches;
    int writes_at_stop;
    int writes_at_start;
    int monitor_at_start;
    logic [31:0] abort;
    errors = 0;
    monitor_at_start = monitor_errors;
    $readmemh($sformatf("%s/x%0d.hex", vectors, index), x_bank);
    $readmemh($sformatf("%s/y%0d.hex", vectors, index), y_bank);
    $readmemh($sformatf("%s/e%0d.hex", vectors, index), expected);
    capture_length = 14'(field(index, 0));
    delay_max = 6'(field(index, 1));
    energy_min = field(index, 2);
    peak_min = 16'(field(index, 3));
    align_iterations = 4'(field(index, 4));
    abort = field(index, 5);
    repeat (4) @(posedge clk_h);
    start <= 1'b1;
    start_cycle = cycle;
    writes_at_start = writes;

    if (abort != 32'd0) begin
      if (abort == ABORT_IN_WRITE) begin
        wait (writes > writes_at_start + 20);
      end else begin
        repeat (abort) @(posedge clk_h);
      end
      start <= 1'b0;
      @(posedge clk_h);
      repeat (3) @(posedge clk_h);
      writes_at_stop = writes;
      repeat (50) begin
        @(posedge clk_h);
        if (done || x_rd || y_rd || y_wr) begin
          $display("ERROR: activity after start fell, cycle %0d", cycle);
          errors++;
        end
      end
      check("writes after the stop", 32'(writes), 32'(writes_at_stop));
      if (abort != ABORT_IN_WRITE) begin
        mismatches = 0;
        for (int w = 0; w < WORDS; w++) begin
          if (y_bank[w] !== expected[w]) begin
            mismatches++;
          end
        end
        check("words changed by a stopped search", 32'(mismatches), 32'd0);
      end
    end else begin
      while (!done && (cycle - start_cycle < TIMEOUT)) begin
        @(posedge clk_h);
      end
      if (!done) begin
        $display("ERROR: no done after %0d cycles", TIMEOUT);
        errors++;
      end
      $display("case %0d: %0d cycles", index, cycle - start_cycle);
      repeat (3) @(posedge clk_h);
      check("done held", 32'(done), 32'd1);
      check("error", 32'(error), field(index, 6));
      check("delay", 32'(delay), field(index, 7));
      check("mu", 32'(mu), field(index, 8));
      check("gain_re", 32'(gain_re), field(index, 9));
      check("gain_im", 32'(gain_im), field(index, 10));
      if (field(index, 6) == 32'd0) begin
        check("corr_last", 32'(corr_last), field(index, 11));
        check("corr_first", 32'(corr_first), field(index, 12));
      end
      mismatches = 0;
      for (int w = 0; w < WORDS; w++) begin
        if (y_bank[w] !== expected[w]) begin
          if (mismatches < 4) begin
            $display("ERROR: word %0d is %h, expected %h", w, y_bank[w], expected[w]);
          end
          mismatches++;
        end
      end
      check("mismatched words", 32'(mismatches), 32'd0);
      start <= 1'b0;
      @(posedge clk_h);
      @(posedge clk_h);
      @(posedge clk_h);
      check("done after start fell", 32'(done), 32'd0);
    end

    errors += monitor_errors - monitor_at_start;
    if (errors == 0) begin
      $display("PASS case %0d", index);
      passed++;
    end else begin
      $display("FAIL case %0d", index);
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors";
    end
    $readmemh($sformatf("%s/cases.hex", vectors), table_words);
    $readmemh($sformatf("%s/count.hex", vectors), count_word);
    rst_h_q = 1'b1;
    start = 1'b0;
    capture_length = '0;
    delay_max = '0;
    energy_min = '0;
    peak_min = '0;
    align_iterations = '0;
    repeat (6) @(posedge clk_h);
    rst_h_q <= 1'b0;
    for (int index = 0; index < int'(count_word[0]); index++) begin
      run_case(index);
    end

    // a reset in the middle of a run stops it as well
    start <= 1'b1;
    repeat (3000) @(posedge clk_h);
    rst_h_q <= 1'b1;
    start <= 1'b0;
    @(posedge clk_h);
    @(posedge clk_h);
    errors = 0;
    check("done in reset", 32'(done), 32'd0);
    check("read in reset", 32'(x_rd || y_rd || y_wr), 32'd0);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
