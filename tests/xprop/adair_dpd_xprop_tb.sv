`timescale 1ns/1ps
// Four-state reset check: every register starts unknown, rst_n is applied at
// its minimum length, and no control output may be unknown once reset has
// acted.
module adair_dpd_xprop_tb;

  localparam real FS_HALF = 0.339084;

  logic        clk_fs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] smp_data = 32'h0;
  logic        smp_valid = 1'b0;
  logic        smp_tag = 1'b0;
  logic [31:0] fb_data = 32'h0;
  logic        fb_valid = 1'b0;
  logic        rsp_ready = 1'b1;
  logic [7:0]  scan_out;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic        rsp_clk;
  logic [31:0] rsp_data;
  logic        rsp_valid;
  int          errors = 0;
  int          cycle = 0;
  int          words = 0;

  adair_dpd dut (
    .clk_fs    (clk_fs),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_tag   (smp_tag),
    .dac_data  (dac_data),
    .dac_valid (dac_valid),
    .fb_data   (fb_data),
    .fb_valid  (fb_valid),
    .rsp_clk   (rsp_clk),
    .rsp_data  (rsp_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready)
  );

  always #(FS_HALF) clk_fs = ~clk_fs;
  always #5 scan_clk = ~scan_clk;

  // outputs that must be known at all times once reset is asserted
  always @(negedge clk_fs) begin
    if (cycle > 0) begin
      if ($isunknown(dac_valid)) begin
        errors++;
        $display("XPROP FAIL cycle %0d: dac_valid is unknown", cycle);
      end
      if ($isunknown(rsp_valid)) begin
        errors++;
        $display("XPROP FAIL cycle %0d: rsp_valid is unknown", cycle);
      end
    end
    if (cycle > 40) begin
      if ($isunknown(rsp_clk)) begin
        errors++;
        $display("XPROP FAIL cycle %0d: rsp_clk is unknown", cycle);
      end
      if ($isunknown(dac_data)) begin
        errors++;
        $display("XPROP FAIL cycle %0d: dac_data is unknown", cycle);
      end
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
        errors++;
        $display("XPROP FAIL cycle %0d: rsp_data is unknown while valid", cycle);
      end
    end
  end

  // count response words; the READ below must bring two
  always @(posedge rsp_clk) begin
    if (rsp_valid === 1'b1 && rsp_ready) begin
      words++;
    end
  end

  initial begin
    #0.1;
    // +skip_reset shows that the check fails on a design left unreset
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
    end
    cycle = 1;
    #2.0;
    rst_n = 1'b1;
    repeat (600) begin
      @(posedge clk_fs);
      cycle++;
    end

    // a READ of ID must come back with known data
    @(posedge clk_fs);
    smp_data <= 32'h3000_0000;
    smp_valid <= 1'b1;
    smp_tag <= 1'b1;
    @(posedge clk_fs);
    smp_valid <= 1'b0;
    smp_tag <= 1'b0;
    repeat (200) begin
      @(posedge clk_fs);
      cycle++;
    end

    if (words != 2) begin
      errors++;
      $display("XPROP FAIL: %0d response words for one READ", words);
    end
    if (errors == 0) begin
      $display("XPROP PASS after %0d cycles", cycle);
    end else begin
      $error("XPROP FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
