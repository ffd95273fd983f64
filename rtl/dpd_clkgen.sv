// Root clock mux, phase counter and the gates that divide clk_fs by 2 and 4.
// The gates sample their enables while the root is low, so clk_h rises on
// the edges at which the phase becomes 0 or 2, and clk_q when it becomes 0.
module dpd_clkgen (
  input  logic clk_fs,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_fs_sync,
  output logic clk_fs_o,
  output logic clk_h_o,
  output logic clk_q_o,
  output logic rsp_clk
);

  logic       root_clk;
  logic [1:0] phase;

  dpd_clock_mux u_root_mux (
    .clk0   (clk_fs),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_o  (root_clk)
  );

  assign clk_fs_o = root_clk;

  // phase counter
  always_ff @(posedge root_clk) begin
    if (rst_fs_sync) begin
      phase <= 2'd0;
    end else if (!scan_mode) begin
      phase <= phase + 2'd1;
    end
  end

  // divided clocks
  dpd_clock_gate u_gate_h (
    .clk         (root_clk),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gclk        (clk_h_o)
  );

  dpd_clock_gate u_gate_q (
    .clk         (root_clk),
    .enable      (&phase),
    .test_enable (scan_mode),
    .gclk        (clk_q_o)
  );

  // forwarded response clock
  BUFx4_ASAP7_75t_L u_rsp_clk_buffer (
    .A (clk_q_o),
    .Y (rsp_clk)
  );

endmodule
