// Shifts a known pattern through every scan chain of the adair_dpd netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_REPORTED = 5;

  logic        clk_fs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic        smp_tag = 1'b0;
  logic [31:0] smp_data = '0;
  logic        fb_valid = 1'b0;
  logic [31:0] fb_data = '0;
  logic        rsp_ready = 1'b0;
  logic        dac_valid;
  logic [31:0] dac_data;
  logic        rsp_clk;
  logic        rsp_valid;
  logic [31:0] rsp_data;

  adair_dpd dut (.*);

  // expected chains, from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int segment;

  // Each chain gets 0011 repeated, then a single one in zeros, each part
  // longer than the longest chain. The phase of the 0011 and the place of
  // the one differ by chain, so that a bit taken from another chain fails.
  function automatic bit pattern(int chain, int index);
    if (index < segment) begin
      return 1'((index + chain) >> 1);
    end
    if (index < 2 * segment) begin
      return index == segment + 5 * chain + 3;
    end
    return 1'b0;
  endfunction

  int cycles;
  int checked [CHAINS];
  int errors [CHAINS];
  int passed;
  int failed;

  initial begin
    int longest;
    bit expected;
    bit ready = 1'b1;

    // chain table
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        ready = 1'b0;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL: no +inverted%0d", chain);
        ready = 1'b0;
      end
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no flops", chain);
        ready = 1'b0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!ready) begin
      $display("0 passed, %0d failed", CHAINS);
      $fatal(1, "chain table incomplete");
    end
    segment = longest + 8 * CHAINS;
    cycles = 2 * segment + longest;

    // shift
    // The inputs change with scan_clk low, and scan_out is sampled 1 ns
    // before the rising edge, so the test is free of races in zero delay.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) continue;
        expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < MAX_REPORTED) begin
            $display("SCAN FAIL: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d in)",
                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
          errors[chain]++;
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = inverted[chain] ? "inverted" : "kept";
      if (errors[chain] == 0 && checked[chain] >= 2 * segment) begin
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: %0d flops, polarity %s, %0d bits checked, %0d wrong",
               chain, length[chain], polarity,
               checked[chain], errors[chain]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
