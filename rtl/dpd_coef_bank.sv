// Shadow coefficient bank, its owner and the commit handshake with the actuator.
// The host writes single coefficients and the solver loads the whole bank;
// either may commit, which flips commit_req_tgl until the actuator answers
// on commit_ack_tgl. While a commit is pending the bank cannot be written,
// and the acknowledge ends the pending commit and releases the owner in the
// same clk_q cycle.
module dpd_coef_bank #(
  parameter int TAPS = 4
) (
  input  logic                 clk_q,
  input  logic                 rst_q,
  input  logic                 rst_fs_q,

  input  logic                 host_wr,
  input  logic [3:0]           host_index,
  input  logic [23:0]          host_value,
  input  logic                 host_commit,
  input  logic                 release_owner,
  input  logic [3:0]           rd_index,
  output logic [23:0]          rd_value,

  input  logic                 solver_load,
  input  logic                 solver_commit,
  input  logic [TAPS*72-1:0]   solver_coefs,
  output logic                 solver_load_ok,

  input  logic                 commit_ack_tgl,
  output logic                 commit_req_tgl,
  output logic [TAPS*72-1:0]   coef_shadow,
  output logic                 commit_pending,
  output logic                 owner_host,
  output logic                 owner_solver,
  output logic                 refused
);

  import dpd_pkg::*;

  localparam int N = 3 * TAPS;

  // the acknowledge comes from clk_fs and is registered before any logic
  logic ack_q;
  logic pending_q;
  logic solver_take;
  logic host_write;
  logic host_commit_ok;
  logic acknowledged;
  logic owner_host_q;
  logic owner_solver_q;

  assign commit_pending = commit_req_tgl != ack_q;
  assign acknowledged = pending_q && !commit_pending;

  // The owner registers clear on the edge after the acknowledge is seen, so
  // they are masked in that cycle: COMMIT_PENDING and the owner fall together,
  // and the solver may already take the bank.
  assign owner_host = owner_host_q && !acknowledged;
  assign owner_solver = owner_solver_q && !acknowledged;
  assign solver_load_ok = !owner_host && !commit_pending;
  assign solver_take = solver_load && solver_load_ok;
  assign host_write = host_wr && !commit_pending && !owner_solver && !solver_take;
  assign host_commit_ok = host_commit && !commit_pending && !(solver_take && solver_commit);
  assign refused = (host_wr && !host_write) || (host_commit && !host_commit_ok);

  // handshake
  always_ff @(posedge clk_q) begin
    if (rst_fs_q) begin
      ack_q <= 1'b0;
      pending_q <= 1'b0;
      commit_req_tgl <= 1'b0;
    end else begin
      ack_q <= commit_ack_tgl;
      pending_q <= commit_pending;
      if ((solver_take && solver_commit) || host_commit_ok) begin
        commit_req_tgl <= !commit_req_tgl;
      end
    end
  end

  // owner
  always_ff @(posedge clk_q) begin
    if (rst_fs_q) begin
      owner_host_q <= 1'b0;
      owner_solver_q <= 1'b0;
    end else if (solver_take) begin
      owner_host_q <= 1'b0;
      owner_solver_q <= 1'b1;
    end else if (host_write) begin
      owner_host_q <= 1'b1;
      owner_solver_q <= 1'b0;
    end else if (release_owner || acknowledged) begin
      owner_host_q <= 1'b0;
      owner_solver_q <= 1'b0;
    end
  end

  // shadow bank
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      coef_shadow <= {{(N*24-24){1'b0}}, COEF_ONE};
    end else if (solver_take) begin
      coef_shadow <= solver_coefs;
    end else if (host_write) begin
      for (int j = 0; j < N; j++) begin
        if (host_index == 4'(j)) begin
          coef_shadow[24*j +: 24] <= host_value;
        end
      end
    end
  end

  // read port, indices past the bank read 0
  logic [16*24-1:0] padded;

  assign padded = (16*24)'(coef_shadow);
  assign rd_value = padded[24*rd_index +: 24];

endmodule
