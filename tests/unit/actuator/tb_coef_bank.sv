// Unit testbench of dpd_coef_bank against vectors of model/actuator.py
`timescale 1ps / 1ps

module tb_coef_bank #(
  parameter int TAPS = 4
);

  localparam int N = 3 * TAPS;
  localparam int STIM_BITS = 62 + N * 24;
  localparam int EXPECT_BITS = 30 + N * 24;
  localparam int DEPTH = 16384;

  logic            clk_q = 1'b0;
  logic            rst_q;
  logic            rst_fs_q;
  logic            host_wr;
  logic [3:0]      host_index;
  logic [23:0]     host_value;
  logic            host_commit;
  logic            release_owner;
  logic [3:0]      rd_index;
  logic [23:0]     rd_value;
  logic            solver_load;
  logic            solver_commit;
  logic [N*24-1:0] solver_coefs;
  logic            solver_load_ok;
  logic            commit_ack_tgl;
  logic            commit_req_tgl;
  logic [N*24-1:0] coef_shadow;
  logic            commit_pending;
  logic            owner_host;
  logic            owner_solver;
  logic            refused;

  dpd_coef_bank #(.TAPS(TAPS)) dut (
    .clk_q          (clk_q),
    .rst_q          (rst_q),
    .rst_fs_q       (rst_fs_q),
    .host_wr        (host_wr),
    .host_index     (host_index),
    .host_value     (host_value),
    .host_commit    (host_commit),
    .release_owner  (release_owner),
    .rd_index       (rd_index),
    .rd_value       (rd_value),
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
    .refused        (refused)
  );

  always #1356 clk_q = !clk_q;

  logic [STIM_BITS-1:0]   stim [DEPTH];
  logic [EXPECT_BITS-1:0] expect_mem [DEPTH];
  logic [EXPECT_BITS-1:0] seen;
  string                  folder;
  int                     cycles;
  int                     passed;
  int                     failed;
  int                     refusals;
  int                     commits;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: no +vectors=FOLDER");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: no +cycles=N");
      $finish;
    end
    $readmemh({folder, "/bank_stim.hex"}, stim);
    $readmemh({folder, "/bank_expect.hex"}, expect_mem);
    passed = 0;
    failed = 0;
    refusals = 0;
    commits = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_q, rst_fs_q, host_wr, host_index, host_value, host_commit, release_owner, rd_index,
       solver_load, solver_commit, commit_ack_tgl, solver_coefs} = stim[cycle];
      #1;
      // outputs are undefined before the first reset edge
      if (cycle > 0) begin
        seen = {commit_req_tgl, commit_pending, owner_host, owner_solver, solver_load_ok, refused,
                rd_value, coef_shadow};
        if (seen !== expect_mem[cycle]) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL cycle %0d: got req %b pending %b host %b solver %b load_ok %b refused %b rd %h",
                     cycle, commit_req_tgl, commit_pending, owner_host, owner_solver, solver_load_ok,
                     refused, rd_value);
            $display("  expected %h", expect_mem[cycle][EXPECT_BITS-1:N*24]);
            if (coef_shadow !== expect_mem[cycle][N*24-1:0]) begin
              $display("  coef_shadow differs");
            end
          end
        end else begin
          passed++;
        end
      end
      refusals += int'(refused);
      commits += int'(host_commit && !refused);
      @(posedge clk_q);
      #1;
    end

    $display("TAPS=%0d: %0d refusals, %0d host commits", TAPS, refusals, commits);
    if (refusals < 20 || commits < 10) begin
      failed++;
      $display("FAIL: stimulus too weak");
    end
    $display("coef_bank TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    $finish;
  end

endmodule
