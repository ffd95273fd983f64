// Single-port 128x64 SRAM wrapper with a clock gate of its own. The gate
// passes an edge of clk only when ce is high for it, so the macro sees no
// edge without an access; test_enable (scan_mode) holds it open in shift.
module dpd_sram_sp128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
