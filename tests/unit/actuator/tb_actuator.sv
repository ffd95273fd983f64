// Unit testbench of dpd_actuator against vectors of model/actuator.py
`timescale 1ps / 1ps

module tb_actuator #(
  parameter int TAPS = 4
);

  localparam int N = 3 * TAPS;
  localparam int STIM_BITS = 7 + 32 + N * 24;
  localparam int DEPTH = 65536;
  localparam int LATENCY = 13;

  logic              clk_fs = 1'b0;
  logic              rst_fs;
  logic              rst_fs_q;
  logic              rst_q;
  logic              rst_async_n;
  logic [31:0]       act_data;
  logic              act_valid;
  logic              act_marker;
  logic [N*24-1:0]   coef_shadow;
  logic              commit_req_tgl;
  logic              commit_ack_tgl;
  logic [31:0]       dac_data;
  logic              dac_valid;
  logic              out_marker;
  logic [31:0]       sat_count;

  dpd_actuator #(.TAPS(TAPS)) dut (
    .clk_fs         (clk_fs),
    .rst_fs         (rst_fs),
    .rst_fs_q       (rst_fs_q),
    .rst_q          (rst_q),
    .rst_async_n    (rst_async_n),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_marker     (act_marker),
    .coef_shadow    (coef_shadow),
    .commit_req_tgl (commit_req_tgl),
    .commit_ack_tgl (commit_ack_tgl),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .out_marker     (out_marker),
    .sat_count      (sat_count)
  );

  always #339 clk_fs = !clk_fs;

  logic [STIM_BITS-1:0] stim [DEPTH];
  logic [66:0]          expect_mem [DEPTH];
  string                folder;
  int                   cycles;
  int                   passed;
  int                   failed;
  int                   latency_checks;
  int                   swaps;
  int                   saturated;
  logic [LATENCY:1]     valid_delay;
  logic [LATENCY:1]     marker_delay;
  int                   quiet;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted, input int cycle);
    if (seen !== wanted) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d %s: got %h, expected %h", cycle, what, seen, wanted);
      end
    end else begin
      passed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: no +vectors=FOLDER");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: no +cycles=N");
      $finish;
    end
    $readmemh({folder, "/actuator_stim.hex"}, stim);
    $readmemh({folder, "/actuator_expect.hex"}, expect_mem);
    passed = 0;
    failed = 0;
    latency_checks = 0;
    swaps = 0;
    saturated = 0;
    valid_delay = '0;
    marker_delay = '0;
    quiet = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_q, rst_async_n, rst_fs_q, rst_fs, commit_req_tgl, act_marker, act_valid, act_data, coef_shadow} = stim[cycle];
      #1;
      // outputs are undefined before the first reset edge
      if (cycle > 0) begin
        check("dac_data", 64'(dac_data), 64'(expect_mem[cycle][63:32]), cycle);
        check("dac_valid", 64'(dac_valid), 64'(expect_mem[cycle][64]), cycle);
        check("out_marker", 64'(out_marker), 64'(expect_mem[cycle][65]), cycle);
        check("commit_ack_tgl", 64'(commit_ack_tgl), 64'(expect_mem[cycle][66]), cycle);
        check("sat_count", 64'(sat_count), 64'(expect_mem[cycle][31:0]), cycle);

        // latency from act_* to dac_*, independent of the model
        if (quiet >= LATENCY && rst_async_n) begin
          latency_checks++;
          check("latency of valid", 64'(dac_valid), 64'(valid_delay[LATENCY]), cycle);
          check("latency of marker", 64'(out_marker), 64'(marker_delay[LATENCY]), cycle);
        end
      end

      quiet = (rst_fs || !rst_async_n) ? 0 : quiet + 1;
      valid_delay = {valid_delay[LATENCY-1:1], act_valid};
      marker_delay = {marker_delay[LATENCY-1:1], act_marker};

      @(posedge clk_fs);
      if (dut.swap && !rst_fs) begin
        swaps++;
      end
      if (dut.out_saturated && !rst_fs) begin
        saturated++;
      end
      #1;
    end

    $display("TAPS=%0d: %0d swaps, %0d saturated samples, %0d latency checks",
             TAPS, swaps, saturated, latency_checks);
    if (swaps < 10 || saturated < 50 || latency_checks < cycles / 2) begin
      failed++;
      $display("FAIL: stimulus too weak");
    end
    $display("actuator TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    $finish;
  end

  // the asynchronous clear acts between edges
  initial begin
    #200000;
    forever begin
      @(negedge rst_async_n);
      #1;
      if (dac_valid !== 1'b0) begin
        failed++;
        $display("FAIL: dac_valid not cleared by rst_async_n");
      end
    end
  end

endmodule
