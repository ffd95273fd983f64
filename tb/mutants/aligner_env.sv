// The aligner as the control unit drives it. align_start is a clk_q register
// that rst_q clears and that a clk_h reset drops through RESET_ABORT within two
// clk_q cycles, so it is 0 at the first clk_h edge after rst_h_q falls. The
// proof gives the aligner that start and leaves every other input free.
module aligner_env #(
  parameter int TAPS = 3
) (
  input  logic        clk_h,
  input  logic        rst_h_q,
  input  logic        start,
  input  logic [13:0] capture_length,
  input  logic [5:0]  delay_max,
  input  logic [31:0] energy_min,
  input  logic [15:0] peak_min,
  input  logic [3:0]  align_iterations,
  output logic        done,
  output logic [3:0]  error,
  output logic [5:0]  delay,
  output logic [15:0] mu,
  output logic [15:0] gain_re,
  output logic [15:0] gain_im,
  output logic [12:0] corr_first,
  output logic [12:0] corr_last,
  output logic        x_rd,
  output logic [11:0] x_addr,
  input  logic [63:0] x_rdata,
  output logic        y_rd,
  output logic        y_wr,
  output logic [11:0] y_addr,
  output logic [63:0] y_wdata,
  input  logic [63:0] y_rdata
);

  logic in_reset;

  always_ff @(posedge clk_h) begin
    in_reset <= rst_h_q;
  end

  dpd_aligner #(.TAPS(TAPS)) u_aligner (
    .clk_h            (clk_h),
    .rst_h_q          (rst_h_q),
    .start            (start & ~in_reset),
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

endmodule
