// Two-port 64x64 register file wrapper, both ports on one clock. Each clock
// pin has a gate of its own that passes an edge of clk only when its port's
// enable is high for it, so neither port sees an edge without an access;
// test_enable (scan_mode) holds both open in shift.
module dpd_sram_tp64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  dpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
