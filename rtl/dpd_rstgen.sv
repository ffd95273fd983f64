// Reset synchronizer, release sequence and soft resets. rst_fs leaves reset
// on the clk_fs edge at which the phase counter first returns to 0, and
// rst_h and rst_q on the fourth edge of their own clocks. A soft reset is
// held for 32 clk_fs cycles by a counter and sampled by each divided domain.
module dpd_rstgen (
  input  logic       clk_fs,
  input  logic       clk_h,
  input  logic       clk_q,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic [2:0] soft_reset_req,
  output logic       rst_fs_sync,
  output logic       rst_async_n,
  output logic       rst_fs,
  output logic       rst_h,
  output logic       rst_q,
  output logic       rst_fs_q,
  output logic       rst_h_q,
  output logic       rst_all
);

  logic       sync_out;
  logic [1:0] fs_count;
  logic       fs_hold;
  logic [1:0] h_count;
  logic       h_hold;
  logic [1:0] q_count;
  logic       q_hold;
  logic [4:0] soft_count [3];
  logic [2:0] soft_active;

  assign rst_async_n = rst_n | scan_mode;

  dpd_sync #(.RESET_VALUE(1'b1)) u_sync (
    .clk   (clk_fs),
    .rst_n (rst_async_n),
    .d     (1'b0),
    .q     (sync_out)
  );

  assign rst_fs_sync = sync_out & ~scan_mode;

  // clk_fs release
  always_ff @(posedge clk_fs) begin
    if (rst_fs_sync) begin
      fs_count <= 2'd0;
      fs_hold  <= 1'b1;
    end else begin
      if (fs_count != 2'd3) begin
        fs_count <= fs_count + 2'd1;
      end
      fs_hold <= fs_count != 2'd3;
    end
  end

  // soft reset counters
  always_ff @(posedge clk_fs) begin
    for (int domain = 0; domain < 3; domain++) begin
      if (rst_fs_sync) begin
        soft_count[domain]  <= 5'd0;
        soft_active[domain] <= 1'b0;
      end else if (soft_reset_req[domain]) begin
        soft_count[domain]  <= 5'd31;
        soft_active[domain] <= 1'b1;
      end else if (soft_count[domain] != 5'd0) begin
        soft_count[domain] <= soft_count[domain] - 5'd1;
      end else begin
        soft_active[domain] <= 1'b0;
      end
    end
  end

  // clk_h release
  always_ff @(posedge clk_h or negedge rst_async_n) begin
    if (!rst_async_n) begin
      h_count <= 2'd0;
      h_hold  <= 1'b1;
    end else begin
      if (h_count != 2'd3) begin
        h_count <= h_count + 2'd1;
      end
      h_hold <= (h_count != 2'd3) | soft_active[1];
    end
  end

  // clk_q release
  always_ff @(posedge clk_q or negedge rst_async_n) begin
    if (!rst_async_n) begin
      q_count <= 2'd0;
      q_hold  <= 1'b1;
    end else begin
      if (q_count != 2'd3) begin
        q_count <= q_count + 2'd1;
      end
      q_hold <= (q_count != 2'd3) | soft_active[2];
    end
  end

  // domain resets, all inactive in scan_mode
  assign rst_fs   = (fs_hold | soft_active[0]) & ~scan_mode;
  assign rst_h    = h_hold & ~scan_mode;
  assign rst_q    = q_hold & ~scan_mode;
  assign rst_fs_q = rst_fs | rst_q;
  assign rst_h_q  = rst_h | rst_q;
  assign rst_all  = rst_fs | rst_h | rst_q;

endmodule
