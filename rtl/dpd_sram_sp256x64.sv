// Single-port 256x64 SRAM wrapper with a clock gate of its own. The gate
// passes an edge of clk only when ce is high for it, so the macro sees no
// edge without an access; test_enable (scan_mode) holds it open in shift.
module dpd_sram_sp256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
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

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
