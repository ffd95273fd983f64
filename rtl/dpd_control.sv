// Register file, status, learning sequencer and the response stream.
// Configuration entries are taken into a one-entry stage and executed there
// when the response FIFO has room for a packet. The sequencer is held in
// the four start levels, so every level that leaves for another domain comes
// straight from a register, and every level that comes in is sampled first.
module dpd_control
  import dpd_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic            clk_q,
  input  logic            rst_q,
  input  logic            rst_fs,
  input  logic            rst_h,
  input  logic            rst_async_n,

  input  logic [41:0]     cfg_entry,
  input  logic            cfg_empty,
  output logic            cfg_pop,
  input  logic            cfg_overflow,
  input  logic            bad_opcode,
  input  logic            cfg_dropped,
  output logic            status_clear,
  input  logic [31:0]     sat_count,

  output logic            host_coef_wr,
  output logic [3:0]      host_coef_index,
  output logic [23:0]     host_coef_value,
  output logic            host_commit,
  output logic            bank_release,
  output logic [3:0]      coef_rd_index,
  input  logic [23:0]     coef_rd_value,
  input  logic            commit_pending,
  input  logic            owner_host,
  input  logic            owner_solver,
  input  logic            coef_refused,
  output logic            solver_commit,

  output logic [13:0]     capture_length,
  output logic [5:0]      delay_max,
  output logic [31:0]     energy_min,
  output logic [15:0]     peak_min,
  output logic [31:0]     regularization,
  output logic [3:0]      align_iterations,

  output logic            capture_arm,
  input  logic            capture_done,
  input  logic            capture_gap,
  output logic            align_start,
  input  logic            align_done,
  input  logic [3:0]      align_error,
  input  logic [5:0]      align_delay,
  input  logic [15:0]     align_mu,
  input  logic [15:0]     align_gain_re,
  input  logic [15:0]     align_gain_im,
  output logic            corr_start,
  input  logic            corr_done,
  input  logic [23:0]     corr_cycles,
  output logic            solve_start,
  input  logic            solve_done,
  input  logic [3:0]      solve_error,

  output logic [31:0]     rsp_data,
  output logic            rsp_valid,
  input  logic            rsp_ready
);

  localparam int N = 3 * TAPS;
  localparam int FLOOR = 2 * N;
  localparam logic [31:0] ID_VALUE = {16'h4450, 8'd1, 8'(TAPS)};

  // sampled inputs from the other domains
  logic        rst_fs_seen;
  logic        rst_h_seen;
  logic        cfg_overflow_seen;
  logic        bad_opcode_seen;
  logic        cfg_dropped_seen;
  logic [31:0] sat_sample;
  logic [31:0] sat_last;
  logic [23:0] corr_cycles_seen;
  logic        capture_done_seen;
  logic        capture_gap_seen;
  logic        align_done_seen;
  logic [3:0]  align_error_seen;
  logic        corr_done_seen;
  logic        solve_done_seen;
  logic [3:0]  solve_error_seen;

  // command stage
  logic        staged;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_address;
  logic [31:0] cmd_data;
  logic        execute;
  logic        do_write;
  logic        do_read;
  logic        do_commit;
  logic        do_learn;
  logic        do_abort;
  logic        do_clear;
  logic        coef_address;

  // registers and status
  logic        auto_commit;
  logic [13:0] min_samples;
  logic [21:0] delay_result;
  logic [31:0] gain_result;
  logic        learn_busy;
  logic        learn_done;
  logic        learn_error;
  logic [3:0]  error_code;
  logic        coef_refused_flag;
  logic        transfer_dropped;
  logic        saturated;
  logic [31:0] status_word;
  logic [31:0] event_word;
  logic [31:0] read_value;

  // sequencer
  logic [14:0] length_min;
  logic        length_ok;
  logic        start_run;
  logic        end_run;
  logic [3:0]  end_code;
  logic        next_arm;
  logic        next_align;
  logic        next_corr;
  logic        next_solve;
  logic        event_pending;
  logic        end_by_command;
  logic        event_first;
  logic [11:0] event_status;
  logic [2:0]  event_bank;

  // response FIFO
  logic [63:0] packets [4];
  logic [2:0]  packet_pointer;
  logic [3:0]  word_pointer;
  logic [3:0]  word_count;
  logic        room;
  logic        event_push;
  logic        push;
  logic [63:0] push_packet;
  logic        word_pop;
  logic [3:0]  count_next;

  // samples from clk_fs and clk_h
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      rst_fs_seen       <= 1'b0;
      rst_h_seen        <= 1'b0;
      cfg_overflow_seen <= 1'b0;
      bad_opcode_seen   <= 1'b0;
      cfg_dropped_seen  <= 1'b0;
      capture_done_seen <= 1'b0;
      capture_gap_seen  <= 1'b0;
      align_done_seen   <= 1'b0;
      align_error_seen  <= ERR_NONE;
      corr_done_seen    <= 1'b0;
      solve_done_seen   <= 1'b0;
      solve_error_seen  <= ERR_NONE;
    end else begin
      rst_fs_seen       <= rst_fs;
      rst_h_seen        <= rst_h;
      cfg_overflow_seen <= cfg_overflow;
      bad_opcode_seen   <= bad_opcode;
      cfg_dropped_seen  <= cfg_dropped;
      capture_done_seen <= capture_done;
      capture_gap_seen  <= capture_gap;
      align_done_seen   <= align_done;
      align_error_seen  <= align_error;
      corr_done_seen    <= corr_done;
      solve_done_seen   <= solve_done;
      solve_error_seen  <= solve_error;
    end
  end

  // The saturation count is cleared by rst_q at its source, and these follow
  // it through the reset, so that the reset never shows as a change of the
  // count; rst_q outlasts their fill.
  always_ff @(posedge clk_q) begin
    sat_sample <= sat_count;
    sat_last   <= sat_sample;
  end

  // The clk_h run counter is copied only while a correlation run goes on,
  // so a clk_h reset leaves CORR_CYCLES as it was.
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      corr_cycles_seen <= '0;
    end else if (corr_start & ~rst_h) begin
      corr_cycles_seen <= corr_cycles;
    end
  end

  // command stage
  assign room       = word_count <= 4'd6;
  assign event_push = event_pending & room;
  // Nothing is executed once clk_fs is in reset, so a command that the reset
  // drops never half takes effect.
  assign execute    = staged & room & ~event_pending & ~rst_fs & ~rst_fs_seen;
  assign cfg_pop    = ~cfg_empty & ~rst_fs & ~rst_fs_seen & (~staged | execute);

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      staged <= 1'b0;
    end else if (cfg_pop) begin
      staged <= 1'b1;
    end else if (execute | rst_fs_seen) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (cfg_pop) begin
      {cmd_kind, cmd_address, cmd_data} <= cfg_entry;
    end
  end

  assign do_write     = execute & (cmd_kind == CFG_WRITE);
  assign do_read      = execute & (cmd_kind == CFG_READ);
  assign do_commit    = execute & (cmd_kind == CFG_COMMAND) & cmd_data[CMD_COMMIT];
  assign do_learn     = execute & (cmd_kind == CFG_COMMAND) & cmd_data[CMD_LEARN];
  assign do_abort     = execute & (cmd_kind == CFG_COMMAND) & cmd_data[CMD_ABORT];
  assign do_clear     = execute & (cmd_kind == CFG_COMMAND) & cmd_data[CMD_CLEAR_STATUS];
  assign coef_address = (cmd_address[7:4] == REG_COEF_BASE[7:4]) & (cmd_address[3:0] < 4'(N));

  // coefficient bank requests
  assign host_coef_wr    = do_write & coef_address;
  assign host_coef_index = cmd_address[3:0];
  assign host_coef_value = {cmd_data[27:16], cmd_data[11:0]};
  assign host_commit     = do_commit;
  assign bank_release    = do_abort;
  assign coef_rd_index   = cmd_address[3:0];
  assign solver_commit   = auto_commit;

  // writable registers
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      auto_commit      <= 1'b1;
      capture_length   <= 14'd8192;
      delay_max        <= 6'd32;
      min_samples      <= 14'd24;
      energy_min       <= 32'h0001_0000;
      peak_min         <= 16'h8000;
      regularization   <= 32'd0;
      align_iterations <= 4'd6;
    end else if (do_write) begin
      case (cmd_address)
        REG_CONTROL:          auto_commit      <= cmd_data[0];
        REG_CAPTURE_LENGTH:   capture_length   <= cmd_data[13:0];
        REG_DELAY_MAX:        delay_max        <= (cmd_data[5:1] == 5'd0) ? 6'd2 : cmd_data[5:0];
        REG_MIN_SAMPLES:      min_samples      <= cmd_data[13:0];
        REG_ENERGY_MIN:       energy_min       <= cmd_data;
        REG_PEAK_MIN:         peak_min         <= cmd_data[15:0];
        REG_REGULARIZATION:   regularization   <= cmd_data;
        REG_ALIGN_ITERATIONS: align_iterations <= cmd_data[3:0];
        default:              ;
      endcase
    end
  end

  // aligner results
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      delay_result <= 22'd0;
      gain_result  <= 32'd0;
    end else if (align_start & ~corr_start & align_done_seen) begin
      delay_result <= {align_delay, align_mu};
      gain_result  <= {align_gain_re, align_gain_im};
    end
  end

  // read-out
  assign learn_busy  = capture_arm | align_start | corr_start | solve_start;
  assign status_word = {11'd0,
                        saturated,
                        transfer_dropped | (cfg_dropped_seen & ~status_clear),
                        coef_refused_flag,
                        bad_opcode_seen & ~status_clear,
                        cfg_overflow_seen & ~status_clear,
                        5'd0,
                        owner_solver,
                        owner_host,
                        commit_pending,
                        error_code,
                        1'b0,
                        learn_error,
                        learn_done,
                        learn_busy};

  always_comb begin
    case (cmd_address)
      REG_ID:               read_value = ID_VALUE;
      REG_CONTROL:          read_value = {31'd0, auto_commit};
      REG_STATUS:           read_value = status_word;
      REG_CAPTURE_LENGTH:   read_value = {18'd0, capture_length};
      REG_DELAY_MAX:        read_value = {26'd0, delay_max};
      REG_MIN_SAMPLES:      read_value = {18'd0, min_samples};
      REG_ENERGY_MIN:       read_value = energy_min;
      REG_PEAK_MIN:         read_value = {16'd0, peak_min};
      REG_REGULARIZATION:   read_value = regularization;
      REG_ALIGN_ITERATIONS: read_value = {28'd0, align_iterations};
      REG_SAT_COUNT:        read_value = sat_sample;
      REG_DELAY_RESULT:     read_value = {10'd0, delay_result};
      REG_GAIN_RESULT:      read_value = gain_result;
      REG_CORR_CYCLES:      read_value = {8'd0, corr_cycles_seen};
      default:              read_value = coef_address ? {4'd0, coef_rd_value[23:12], 4'd0, coef_rd_value[11:0]} : 32'd0;
    endcase
  end

  // capture length check
  assign length_min = 15'(delay_max) + 15'(3 + TAPS - 1) + ((14'(FLOOR) > min_samples) ? 15'(FLOOR) : 15'(min_samples));
  assign length_ok  = ~capture_length[0] & (capture_length <= 14'd8192) & (15'(capture_length) >= length_min);

  // sequencer
  always_comb begin
    next_arm   = capture_arm;
    next_align = align_start;
    next_corr  = corr_start;
    next_solve = solve_start;
    start_run  = 1'b0;
    end_run    = 1'b0;
    end_code   = ERR_NONE;
    end_by_command = 1'b0;

    if (capture_arm & capture_done_seen) begin
      if (capture_gap_seen) begin
        end_run  = 1'b1;
        end_code = ERR_CAPTURE_GAP;
      end else begin
        next_arm   = 1'b0;
        next_align = 1'b1;
      end
    end

    if (align_start & ~corr_start & align_done_seen) begin
      if (align_error_seen != ERR_NONE) begin
        end_run  = 1'b1;
        end_code = align_error_seen;
      end else begin
        next_corr = 1'b1;
      end
    end

    if (corr_start & ~solve_start & corr_done_seen) begin
      next_align = 1'b0;
      next_solve = 1'b1;
    end

    if (solve_start & solve_done_seen) begin
      end_run  = 1'b1;
      end_code = solve_error_seen;
    end

    if (learn_busy & (rst_fs_seen | rst_h_seen)) begin
      end_run  = 1'b1;
      end_code = ERR_RESET_ABORT;
    end else begin
      if (do_learn & ~learn_busy) begin
        if (length_ok) begin
          start_run = 1'b1;
          next_arm  = 1'b1;
        end else begin
          end_run  = 1'b1;
          end_code = ERR_BAD_LENGTH;
          end_by_command = 1'b1;
        end
      end
      if (do_abort & (learn_busy | start_run)) begin
        end_run  = 1'b1;
        end_code = ERR_ABORTED;
        end_by_command = 1'b1;
      end
    end

    if (end_run) begin
      next_arm   = 1'b0;
      next_align = 1'b0;
      next_corr  = 1'b0;
      next_solve = 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      capture_arm   <= 1'b0;
      align_start   <= 1'b0;
      corr_start    <= 1'b0;
      solve_start   <= 1'b0;
      event_pending <= 1'b0;
    end else begin
      capture_arm   <= next_arm;
      align_start   <= next_align;
      corr_start    <= next_corr;
      solve_start   <= next_solve;
      event_pending <= end_run | (event_pending & ~event_push);
    end
  end

  // Learning status. COMMAND bits act in the order COMMIT, LEARN, ABORT,
  // CLEAR_STATUS, so a run ended by the same COMMAND is cleared, while a run
  // that ends by itself as CLEAR_STATUS executes keeps its outcome.
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      learn_done  <= 1'b0;
      learn_error <= 1'b0;
      error_code  <= ERR_NONE;
    end else if (end_run & ~(do_clear & end_by_command)) begin
      learn_done  <= end_code == ERR_NONE;
      learn_error <= end_code != ERR_NONE;
      error_code  <= end_code;
    end else if (do_clear) begin
      learn_done  <= 1'b0;
      learn_error <= 1'b0;
      error_code  <= ERR_NONE;
    end else if (start_run) begin
      learn_done  <= 1'b0;
      learn_error <= 1'b0;
      error_code  <= ERR_NONE;
    end
  end

  // sticky status
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      coef_refused_flag <= 1'b0;
      transfer_dropped  <= 1'b0;
      saturated         <= 1'b0;
      status_clear      <= 1'b0;
    end else begin
      status_clear <= do_clear;
      // a refusal comes from the COMMIT of the same COMMAND, which acts first
      if (coef_refused) begin
        coef_refused_flag <= 1'b1;
      end
      if (do_clear) begin
        coef_refused_flag <= 1'b0;
        transfer_dropped  <= 1'b0;
        saturated         <= 1'b0;
      end
      // a clk_fs reset cancels a pending commit at the first clk_q edge
      // that it reaches, and drops an entry held in the command stage
      if ((rst_fs & commit_pending) | (rst_fs_seen & staged)) begin
        transfer_dropped <= 1'b1;
      end
      if ((sat_sample != sat_last) & (sat_sample != 32'd0)) begin
        saturated <= 1'b1;
      end
    end
  end

  // Learn event: STATUS as the run ends, before a CLEAR_STATUS of the same
  // COMMAND. The outcome and sticky bits are taken at the end, and the bank
  // bits one edge later, once a COMMIT or ABORT of that COMMAND has acted.
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      event_first  <= 1'b0;
      event_status <= '0;
      event_bank   <= '0;
    end else begin
      event_first <= end_run;
      if (end_run) begin
        event_status <= {status_word[20:19],
                         status_word[18] | coef_refused,
                         status_word[17:16],
                         end_code,
                         1'b0,
                         end_code != ERR_NONE,
                         end_code == ERR_NONE};
      end
      if (event_first) begin
        event_bank <= status_word[10:8];
      end
    end
  end

  assign event_word = {11'd0, event_status[11:7], 5'd0,
                       event_first ? status_word[10:8] : event_bank,
                       event_status[6:0], 1'b0};

  // response FIFO, one packet of two words a push
  assign push        = event_push | do_read;
  assign push_packet = event_push ? {OP_EVENT, 4'h0, 8'h00, 16'h0, event_word}
                                  : {OP_READ, 4'h0, cmd_address, 16'h0, read_value};
  assign word_count  = {packet_pointer, 1'b0} - word_pointer;
  assign word_pop    = rsp_valid & rsp_ready;
  assign count_next  = word_count + (push ? 4'd2 : 4'd0) - (word_pop ? 4'd1 : 4'd0);

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      packet_pointer <= 3'd0;
      word_pointer   <= 4'd0;
    end else begin
      if (push) begin
        packet_pointer <= packet_pointer + 3'd1;
      end
      if (word_pop) begin
        word_pointer <= word_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (push) begin
      packets[packet_pointer[1:0]] <= push_packet;
    end
  end

  always_ff @(posedge clk_q or negedge rst_async_n) begin
    if (!rst_async_n) begin
      rsp_valid <= 1'b0;
    end else if (rst_q) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= count_next != 4'd0;
    end
  end

  assign rsp_data = word_pointer[0] ? packets[word_pointer[2:1]][31:0] : packets[word_pointer[2:1]][63:32];

endmodule
