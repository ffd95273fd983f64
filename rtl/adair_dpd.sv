// Adair-DPD: per-subarray digital predistorter with its identification loop
// The number of memory taps is ADAIR_DPD_TAPS, 3 unless defined (the product,
// adair_dpd); the derivative adair_dpd_taps4 defines it as 4.
`ifndef ADAIR_DPD_TAPS
`define ADAIR_DPD_TAPS 3
`endif

module adair_dpd #(
  parameter int TAPS = `ADAIR_DPD_TAPS
) (
  input  logic        clk_fs,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_tag,

  output logic [31:0] dac_data,
  output logic        dac_valid,

  input  logic [31:0] fb_data,
  input  logic        fb_valid,

  output logic        rsp_clk,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready
);

  localparam int N = 3 * TAPS;
  localparam int PRODUCTS = N * (N + 1) / 2 + N;
  localparam int INDEX_BITS = $clog2(PRODUCTS);

  // clocks and resets
  logic clk_fs_i;
  logic clk_h_i;
  logic clk_q_i;
  logic rst_fs_sync;
  logic rst_async_n;
  logic rst_fs;
  logic rst_h;
  logic rst_q;
  logic rst_fs_q;
  logic rst_h_q;
  logic rst_all;
  logic [2:0] soft_reset_req;

  // sample path
  logic [31:0] act_data;
  logic        act_valid;
  logic        act_marker;
  logic        out_marker;
  logic [31:0] sat_count;

  // configuration FIFO
  logic [41:0] cfg_entry;
  logic        cfg_empty;
  logic        cfg_pop;
  logic        cfg_overflow;
  logic        bad_opcode;
  logic        cfg_dropped;
  logic        status_clear;

  // coefficients
  logic [N*24-1:0] coef_shadow;
  logic            commit_req_tgl;
  logic            commit_ack_tgl;
  logic            host_coef_wr;
  logic [3:0]      host_coef_index;
  logic [23:0]     host_coef_value;
  logic            host_commit;
  logic            bank_release;
  logic [3:0]      coef_rd_index;
  logic [23:0]     coef_rd_value;
  logic            commit_pending;
  logic            owner_host;
  logic            owner_solver;
  logic            coef_refused;
  logic            solver_load;
  logic            solver_commit;
  logic [N*24-1:0] solver_coefs;
  logic            solver_load_ok;

  // learning control
  logic [13:0] capture_length;
  logic [5:0]  delay_max;
  logic [31:0] energy_min;
  logic [15:0] peak_min;
  logic [31:0] regularization;
  logic [3:0]  align_iterations;
  logic        capture_arm;
  logic        capture_done;
  logic        capture_gap;
  logic        align_start;
  logic        align_done;
  logic [3:0]  align_error;
  logic [5:0]  align_delay;
  logic [15:0] align_mu;
  logic [15:0] align_gain_re;
  logic [15:0] align_gain_im;
  logic [12:0] corr_first;
  logic [12:0] corr_last;
  logic        corr_start;
  logic        corr_done;
  logic [23:0] corr_cycles;
  logic        solve_start;
  logic        solve_done;
  logic [3:0]  solve_error;

  // capture bank access, word addresses of 4,096 words a stream
  logic        al_x_rd;
  logic [11:0] al_x_addr;
  logic [63:0] al_x_rdata;
  logic        al_y_rd;
  logic        al_y_wr;
  logic [11:0] al_y_addr;
  logic [63:0] al_y_wdata;
  logic [63:0] al_y_rdata;
  logic        co_x_rd;
  logic [11:0] co_x_addr;
  logic [63:0] co_x_rdata;
  logic        co_y_rd;
  logic [11:0] co_y_addr;
  logic [63:0] co_y_rdata;

  // correlation sums to the solver
  logic                  sum_req;
  logic [INDEX_BITS-1:0] sum_index;
  logic                  sum_ack;
  logic [63:0]           sum_re;
  logic [63:0]           sum_im;

  dpd_clkgen u_clkgen (
    .clk_fs      (clk_fs),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .rst_fs_sync (rst_fs_sync),
    .clk_fs_o    (clk_fs_i),
    .clk_h_o     (clk_h_i),
    .clk_q_o     (clk_q_i),
    .rsp_clk     (rsp_clk)
  );

  dpd_rstgen u_rstgen (
    .clk_fs         (clk_fs_i),
    .clk_h          (clk_h_i),
    .clk_q          (clk_q_i),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .soft_reset_req (soft_reset_req),
    .rst_fs_sync    (rst_fs_sync),
    .rst_async_n    (rst_async_n),
    .rst_fs         (rst_fs),
    .rst_h          (rst_h),
    .rst_q          (rst_q),
    .rst_fs_q       (rst_fs_q),
    .rst_h_q        (rst_h_q),
    .rst_all        (rst_all)
  );

  dpd_ingress u_ingress (
    .clk_fs         (clk_fs_i),
    .clk_q          (clk_q_i),
    .rst_fs         (rst_fs),
    .rst_q          (rst_q),
    .rst_fs_q       (rst_fs_q),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_tag        (smp_tag),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_marker     (act_marker),
    .soft_reset_req (soft_reset_req),
    .cfg_entry      (cfg_entry),
    .cfg_empty      (cfg_empty),
    .cfg_pop        (cfg_pop),
    .cfg_overflow   (cfg_overflow),
    .bad_opcode     (bad_opcode),
    .cfg_dropped    (cfg_dropped),
    .status_clear   (status_clear)
  );

  dpd_actuator #(.TAPS(TAPS)) u_actuator (
    .clk_fs         (clk_fs_i),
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

  dpd_coef_bank #(.TAPS(TAPS)) u_coef_bank (
    .clk_q          (clk_q_i),
    .rst_q          (rst_q),
    .rst_fs_q       (rst_fs_q),
    .host_wr        (host_coef_wr),
    .host_index     (host_coef_index),
    .host_value     (host_coef_value),
    .host_commit    (host_commit),
    .release_owner  (bank_release),
    .rd_index       (coef_rd_index),
    .rd_value       (coef_rd_value),
    .solver_load    (solver_load),
    .solver_commit  (solver_commit),
    .solver_coefs   (solver_coefs),
    .solver_load_ok (solver_load_ok),
    .commit_ack_tgl (commit_ack_tgl),
    .commit_req_tgl (commit_req_tgl),
    .coef_shadow    (coef_shadow),
    .commit_pending (commit_pending),
    .owner_host     (owner_host),
    .owner_solver   (owner_solver),
    .refused        (coef_refused)
  );

  dpd_capture u_capture (
    .clk_fs         (clk_fs_i),
    .clk_h          (clk_h_i),
    .rst_fs         (rst_fs),
    .rst_h          (rst_h),
    .rst_all        (rst_all),
    .scan_mode      (scan_mode),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .out_marker     (out_marker),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .capture_arm    (capture_arm),
    .capture_length (capture_length),
    .capture_done   (capture_done),
    .capture_gap    (capture_gap),
    .al_x_rd        (al_x_rd),
    .al_x_addr      (al_x_addr),
    .al_x_rdata     (al_x_rdata),
    .al_y_rd        (al_y_rd),
    .al_y_wr        (al_y_wr),
    .al_y_addr      (al_y_addr),
    .al_y_wdata     (al_y_wdata),
    .al_y_rdata     (al_y_rdata),
    .co_x_rd        (co_x_rd),
    .co_x_addr      (co_x_addr),
    .co_x_rdata     (co_x_rdata),
    .co_y_rd        (co_y_rd),
    .co_y_addr      (co_y_addr),
    .co_y_rdata     (co_y_rdata)
  );

  dpd_aligner #(.TAPS(TAPS)) u_aligner (
    .clk_h            (clk_h_i),
    .rst_h_q          (rst_h_q),
    .start            (align_start),
    .capture_length   (capture_length),
    .delay_max        (delay_max),
    .energy_min       (energy_min),
    .peak_min         (peak_min),
    .align_iterations (align_iterations),
    .done             (align_done),
    .error            (align_error),
    .delay            (align_delay),
    .mu               (align_mu),
    .gain_re          (align_gain_re),
    .gain_im          (align_gain_im),
    .corr_first       (corr_first),
    .corr_last        (corr_last),
    .x_rd             (al_x_rd),
    .x_addr           (al_x_addr),
    .x_rdata          (al_x_rdata),
    .y_rd             (al_y_rd),
    .y_wr             (al_y_wr),
    .y_addr           (al_y_addr),
    .y_wdata          (al_y_wdata),
    .y_rdata          (al_y_rdata)
  );

  dpd_correlator #(.TAPS(TAPS)) u_correlator (
    .clk_h      (clk_h_i),
    .rst_h_q    (rst_h_q),
    .scan_mode  (scan_mode),
    .start      (corr_start),
    .first      (corr_first),
    .last       (corr_last),
    .done       (corr_done),
    .cycles     (corr_cycles),
    .x_rd       (co_x_rd),
    .x_addr     (co_x_addr),
    .x_rdata    (co_x_rdata),
    .y_rd       (co_y_rd),
    .y_addr     (co_y_addr),
    .y_rdata    (co_y_rdata),
    .sum_req    (sum_req),
    .sum_index  (sum_index),
    .sum_ack    (sum_ack),
    .sum_re     (sum_re),
    .sum_im     (sum_im)
  );

  dpd_solver #(.TAPS(TAPS)) u_solver (
    .clk_q          (clk_q_i),
    .rst_q          (rst_q),
    .rst_h_q        (rst_h_q),
    .scan_mode      (scan_mode),
    .start          (solve_start),
    .regularization (regularization),
    .done           (solve_done),
    .error          (solve_error),
    .sum_req        (sum_req),
    .sum_index      (sum_index),
    .sum_ack        (sum_ack),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .coefs          (solver_coefs),
    .load           (solver_load),
    .load_ok        (solver_load_ok)
  );

  dpd_control #(.TAPS(TAPS)) u_control (
    .clk_q            (clk_q_i),
    .rst_q            (rst_q),
    .rst_fs           (rst_fs),
    .rst_h            (rst_h),
    .rst_async_n      (rst_async_n),
    .cfg_entry        (cfg_entry),
    .cfg_empty        (cfg_empty),
    .cfg_pop          (cfg_pop),
    .cfg_overflow     (cfg_overflow),
    .bad_opcode       (bad_opcode),
    .cfg_dropped      (cfg_dropped),
    .status_clear     (status_clear),
    .sat_count        (sat_count),
    .host_coef_wr     (host_coef_wr),
    .host_coef_index  (host_coef_index),
    .host_coef_value  (host_coef_value),
    .host_commit      (host_commit),
    .bank_release     (bank_release),
    .coef_rd_index    (coef_rd_index),
    .coef_rd_value    (coef_rd_value),
    .commit_pending   (commit_pending),
    .owner_host       (owner_host),
    .owner_solver     (owner_solver),
    .coef_refused     (coef_refused),
    .solver_commit    (solver_commit),
    .capture_length   (capture_length),
    .delay_max        (delay_max),
    .energy_min       (energy_min),
    .peak_min         (peak_min),
    .regularization   (regularization),
    .align_iterations (align_iterations),
    .capture_arm      (capture_arm),
    .capture_done     (capture_done),
    .capture_gap      (capture_gap),
    .align_start      (align_start),
    .align_done       (align_done),
    .align_error      (align_error),
    .align_delay      (align_delay),
    .align_mu         (align_mu),
    .align_gain_re    (align_gain_re),
    .align_gain_im    (align_gain_im),
    .corr_start       (corr_start),
    .corr_done        (corr_done),
    .corr_cycles      (corr_cycles),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .solve_error      (solve_error),
    .rsp_data         (rsp_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready)
  );

  // scan chains are stitched in the layout; the outputs are tied low here
  assign scan_out = 8'h00;

endmodule
