// Adair-DPD top-level testbench
`timescale 1ns/1ps

module adair_dpd_tb;

  localparam int MAX_TAPS = 5;
  localparam int MAX_N = 3 * MAX_TAPS;
  localparam int LATENCY = 15;
  localparam int RING = 64;
  localparam int FB_RING = 128;
  localparam int SIGNAL_LENGTH = 4096;
  localparam int TONES = 24;
  localparam int SOFT_RESET_CYCLES = 32;
  // clk_fs soft reset window, from the third cycle after the RESET slot
  localparam int SOFT_RESET_START = 3;
  localparam int MAX_REPORTED = 20;
  localparam int EXACT_LENGTH = 512;

  // First rsp_clk rise after the rst_n release, in clk_fs cycles, as measured
  // on the RTL. It must not move between RTL and netlist simulation.
  localparam int RSP_CLK_START = 6;

  // First slots taken after the rst_n release, counted from the cycle in
  // which rst_n rises. rst_fs falls two synchronizer stages and 4 cycles
  // later, so slot 6 is the first sample. A READ also needs rst_q, which
  // falls on the fourth rsp_clk edge, and the first READ taken is the one
  // that this edge captures, as after a soft reset of clk_q.
  localparam int SAMPLE_FIRST = 6;
  localparam int READ_FIRST = RSP_CLK_START + 11;

  // Resets are placed in every cycle from a READ to its response and from a
  // COMMIT to the marker distance that swaps with an empty FIFO
  localparam int READ_SPAN = 16;
  localparam int COMMIT_SPAN = 4 * (0 + 1) + 24;

  // packet opcodes
  localparam logic [3:0] OP_MARKER  = 4'h1;
  localparam logic [3:0] OP_WRITE   = 4'h2;
  localparam logic [3:0] OP_READ    = 4'h3;
  localparam logic [3:0] OP_COMMAND = 4'h4;
  localparam logic [3:0] OP_RESET   = 4'h5;

  // commands
  localparam logic [15:0] CMD_COMMIT = 16'h0001;
  localparam logic [15:0] CMD_LEARN  = 16'h0002;
  localparam logic [15:0] CMD_ABORT  = 16'h0004;
  localparam logic [15:0] CMD_CLEAR  = 16'h0008;

  // soft reset domains
  localparam logic [2:0] DOMAIN_FS = 3'b001;
  localparam logic [2:0] DOMAIN_H  = 3'b010;
  localparam logic [2:0] DOMAIN_Q  = 3'b100;

  // registers
  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_CONTROL          = 8'h01;
  localparam logic [7:0] REG_STATUS           = 8'h02;
  localparam logic [7:0] REG_CAPTURE_LENGTH   = 8'h03;
  localparam logic [7:0] REG_DELAY_MAX        = 8'h04;
  localparam logic [7:0] REG_MIN_SAMPLES      = 8'h05;
  localparam logic [7:0] REG_ENERGY_MIN       = 8'h06;
  localparam logic [7:0] REG_PEAK_MIN         = 8'h07;
  localparam logic [7:0] REG_REGULARIZATION   = 8'h08;
  localparam logic [7:0] REG_ALIGN_ITERATIONS = 8'h09;
  localparam logic [7:0] REG_SAT_COUNT        = 8'h0A;
  localparam logic [7:0] REG_DELAY_RESULT     = 8'h0B;
  localparam logic [7:0] REG_GAIN_RESULT      = 8'h0C;
  localparam logic [7:0] REG_CORR_CYCLES      = 8'h0D;
  localparam logic [7:0] REG_COEF             = 8'h10;

  // STATUS bits
  localparam int ST_BUSY      = 0;
  localparam int ST_DONE      = 1;
  localparam int ST_ERROR     = 2;
  localparam int ST_PENDING   = 8;
  localparam int ST_OWNER_HOST   = 9;
  localparam int ST_OWNER_SOLVER = 10;
  localparam int ST_OVERFLOW  = 16;
  localparam int ST_BAD_OPCODE = 17;
  localparam int ST_REFUSED   = 18;
  localparam int ST_DROPPED   = 19;
  localparam int ST_SATURATED = 20;

  // SATURATED depends on where the random coefficients take the tone, so
  // whole-word STATUS checks leave it out; test=markers checks it
  localparam logic [31:0] STATUS_MASK = 32'hFFEF_FFFF;

  // learning error codes
  localparam int E_NONE           = 0;
  localparam int E_CAPTURE_GAP    = 1;
  localparam int E_LOW_ENERGY     = 2;
  localparam int E_LOW_PEAK       = 3;
  localparam int E_DELAY_AT_LIMIT = 4;
  localparam int E_ZERO_GAIN      = 5;
  localparam int E_PIVOT          = 7;
  localparam int E_CLIP           = 8;
  localparam int E_RESET_ABORT    = 9;
  localparam int E_ABORTED        = 10;
  localparam int E_BANK_BUSY      = 11;
  localparam int E_BAD_LENGTH     = 12;

  localparam logic [23:0] ID_UPPER = 24'h4450_01;
  localparam logic [31:0] COEF_ONE = 32'h0400_0000;
  localparam logic [31:0] COEF_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] MARKER_WORD = 32'h1000_0000;
  localparam logic [31:0] LEARN_EVENT = 32'h6000_0000;

  // The build's TAPS, given to every run by the plusarg +taps=N from the
  // configuration's design description and never read back from the design.
  // At the start of every run the ID register's TAPS field is compared with
  // it; test=config compares the whole reset value {ID_UPPER, TAPS}.
  int          taps;
  int          coefs;
  logic [31:0] ID_VALUE;

  // ports
  logic        clk_fs;
  logic        scan_clk;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        smp_tag;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic        rsp_clk;
  logic [31:0] rsp_data;
  logic        rsp_valid;
  logic        rsp_ready;

  adair_dpd dut (.*);

  // clocks
  real period_ns;

  initial begin
    clk_fs = 1'b0;
    period_ns = 0.678168;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_fs = ~clk_fs;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // run bookkeeping
  string test_name;
  int unsigned cycle;
  int unsigned release_cycle;
  int unsigned errors;
  bit finished;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // bench random numbers (xorshift), independent of $urandom so that
  // every simulator and start state sees the same stimulus
  logic [63:0] prng_state;

  function automatic logic [31:0] prng();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[31:0];
  endfunction

  function automatic int prng_range(input int low, input int high);
    return low + int'(prng() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // test signal

  logic [31:0] signal_table [SIGNAL_LENGTH];
  int unsigned signal_index;
  bit          source_on;
  bit          source_zero;
  real         signal_peak;

  function automatic logic [15:0] to_q15(input real value);
    real scaled;
    int  rounded;
    scaled = value * 32768.0;
    if (scaled >= 0.0) rounded = int'($floor(scaled + 0.5));
    else rounded = -int'($floor(-scaled + 0.5));
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32767) rounded = -32767;
    return rounded[15:0];
  endfunction

  function automatic real from_q15(input logic [15:0] value);
    return real'($signed(value)) / 32768.0;
  endfunction

  // multitone over +-7.5% of fs with Schroeder phases, peak scaled to 'peak'
  function automatic void make_signal(input real peak);
    real re [SIGNAL_LENGTH];
    real im [SIGNAL_LENGTH];
    real largest, magnitude, angle, phase;
    int  bin;
    largest = 0.0;
    for (int n = 0; n < SIGNAL_LENGTH; n++) begin
      re[n] = 0.0;
      im[n] = 0.0;
      for (int m = 0; m < TONES; m++) begin
        bin = -305 + 26 * m;
        phase = 3.141592653589793 * m * m / TONES;
        angle = 2.0 * 3.141592653589793 * bin * n / SIGNAL_LENGTH + phase;
        re[n] += $cos(angle);
        im[n] += $sin(angle);
      end
      magnitude = $sqrt(re[n] * re[n] + im[n] * im[n]);
      if (magnitude > largest) largest = magnitude;
    end
    for (int n = 0; n < SIGNAL_LENGTH; n++)
      signal_table[n] = {to_q15(re[n] * peak / largest), to_q15(im[n] * peak / largest)};
    signal_peak = peak;
  endfunction

  function automatic logic [31:0] next_sample();
    logic [31:0] sample;
    sample = source_zero ? 32'h0 : signal_table[signal_index % SIGNAL_LENGTH];
    signal_index++;
    return sample;
  endfunction

  // ------------------------------------------------------------------
  // reference actuator

  logic [31:0] tap_line [MAX_TAPS];
  logic [31:0] active_bank [MAX_N];
  logic [31:0] shadow_model [MAX_N];
  logic [31:0] commit_set [MAX_N];
  bit          commit_pending_model;
  int unsigned commit_cycle;
  int unsigned swap_from;
  int unsigned too_soon_until;
  bit          owner_host_model;
  bit          owner_solver_model;
  bit          write_data_next;
  logic [7:0]  write_address;
  bit          fs_drop_on;
  int unsigned fs_drop_first;
  int unsigned fs_drop_last;
  int unsigned rst_drop_until;
  int unsigned sat_model;
  int unsigned sat_slack;
  int unsigned sat_open_until;
  int unsigned swaps;
  int unsigned last_swap_marker;
  int unsigned fifo_packet_cycles [$];

  bit          expect_known [RING];
  bit          expect_valid [RING];
  bit          expect_data_known [RING];
  bit          expect_saturated [RING];
  logic [31:0] expect_data [RING];
  bit          input_sample [RING];
  logic [31:0] input_value [RING];

  function automatic void identity_bank(output logic [31:0] bank [MAX_N]);
    for (int j = 0; j < coefs; j++) bank[j] = (j == 0) ? COEF_ONE : 32'h0;
  endfunction

  function automatic logic [31:0] saturate16(input longint value, inout bit saturated);
    if (value > 32767) begin
      saturated = 1'b1;
      return 32'd32767;
    end
    if (value < -32767) begin
      saturated = 1'b1;
      return -32'sd32767;
    end
    return value[31:0];
  endfunction

  // y(n) as the arithmetic document gives it (Actuator), from the tap line and the active bank
  function automatic logic [31:0] actuate(output bit saturated);
    longint acc_re, acc_im;
    longint i, q, m2, m4, cr, ci;
    longint br [3];
    longint bi [3];
    logic [31:0] out_re, out_im;
    acc_re = 0;
    acc_im = 0;
    for (int k = 0; k < taps; k++) begin
      i = longint'($signed(tap_line[k][31:16]));
      q = longint'($signed(tap_line[k][15:0]));
      m2 = (i * i + q * q) >>> 15;
      m4 = (m2 * m2) >>> 15;
      br[0] = i;
      bi[0] = q;
      br[1] = (i * m2) >>> 17;
      bi[1] = (q * m2) >>> 17;
      br[2] = (i * m4) >>> 18;
      bi[2] = (q * m4) >>> 18;
      for (int o = 0; o < 3; o++) begin
        cr = longint'($signed(active_bank[3 * k + o][27:16]));
        ci = longint'($signed(active_bank[3 * k + o][11:0]));
        acc_re += (br[o] * cr - bi[o] * ci) <<< ((o == 0) ? 0 : o + 1);
        acc_im += (br[o] * ci + bi[o] * cr) <<< ((o == 0) ? 0 : o + 1);
      end
    end
    saturated = 1'b0;
    out_re = saturate16((acc_re + 512) >>> 10, saturated);
    out_im = saturate16((acc_im + 512) >>> 10, saturated);
    return {out_re[15:0], out_im[15:0]};
  endfunction

  function automatic void set_expect(input int unsigned at, input bit valid, input logic [31:0] data,
                                     input bit data_known, input bit saturated = 1'b0);
    expect_known[at % RING] = 1'b1;
    expect_valid[at % RING] = valid;
    expect_data[at % RING] = data;
    expect_data_known[at % RING] = data_known;
    expect_saturated[at % RING] = saturated;
  endfunction

  // SAT_COUNT counts saturated samples as they leave on dac_data, the valid
  // sample of a clk_fs reset window's first cycle included. Around a clk_q reset the count may or may not include a
  // saturated sample, so those go to the slack.
  function automatic void count_saturated(input int unsigned at);
    if (!expect_known[at % RING] || !expect_valid[at % RING] || !expect_saturated[at % RING]) return;
    if (at <= sat_open_until) sat_slack++;
    else sat_model++;
  endfunction

  function automatic int fifo_backlog(input int unsigned at);
    int count;
    count = 0;
    foreach (fifo_packet_cycles[p])
      if (fifo_packet_cycles[p] + 96 > at) count++;
    while (fifo_packet_cycles.size() > 0 && fifo_packet_cycles[0] + 96 <= at)
      void'(fifo_packet_cycles.pop_front());
    return (count > 16) ? 16 : count;
  endfunction

  function automatic void model_commit(input int unsigned at);
    int backlog;
    if (commit_pending_model) return;
    backlog = fifo_backlog(at);
    commit_pending_model = 1'b1;
    commit_cycle = at;
    swap_from = at + 4 * (backlog + 1) + 24;
    too_soon_until = at + 2;
    for (int j = 0; j < coefs; j++) commit_set[j] = shadow_model[j];
  endfunction

  function automatic void model_host_write(input logic [7:0] address, input logic [31:0] value);
    if (address < REG_COEF || address >= REG_COEF + coefs) return;
    if (commit_pending_model || owner_solver_model) return;
    shadow_model[address - REG_COEF] = value & COEF_MASK;
    owner_host_model = 1'b1;
  endfunction

  function automatic void model_soft_reset(input int unsigned at, input logic [2:0] domains);
    if (domains[0]) begin
      fs_drop_on = 1'b1;
      fs_drop_first = at + 1;
      fs_drop_last = at + SOFT_RESET_START + SOFT_RESET_CYCLES - 1;
      for (int unsigned c = at + SOFT_RESET_START + 1; c < at + LATENCY; c++) set_expect(c, 1'b0, 32'h0, 1'b1);
      identity_bank(active_bank);
      for (int k = 0; k < taps; k++) tap_line[k] = 32'h0;
      commit_pending_model = 1'b0;
      owner_host_model = 1'b0;
      owner_solver_model = 1'b0;
    end
    if (domains[2]) begin
      identity_bank(shadow_model);
      commit_pending_model = 1'b0;
      owner_host_model = 1'b0;
      owner_solver_model = 1'b0;
      sat_model = 0;
      sat_slack = 0;
      sat_open_until = at + SOFT_RESET_START + SOFT_RESET_CYCLES + 8;
    end
    fifo_packet_cycles.delete();
  endfunction

  function automatic void model_marker(input int unsigned at);
    if (!commit_pending_model) return;
    if (at >= swap_from) begin
      for (int j = 0; j < coefs; j++) active_bank[j] = commit_set[j];
      commit_pending_model = 1'b0;
      owner_host_model = 1'b0;
      owner_solver_model = 1'b0;
      swaps++;
      last_swap_marker = at;
    end else if (at > too_soon_until) begin
      fail($sformatf("bench: marker %0d cycles after a commit, outside the decided windows", at - commit_cycle));
    end
  endfunction

  // one slot on smp_data, as the design must see it
  function automatic void model_slot(input bit valid, input bit tag, input logic [31:0] data);
    bit dropped, sample, saturated;
    logic [31:0] out;
    dropped = (cycle < rst_drop_until) || (fs_drop_on && cycle >= fs_drop_first && cycle <= fs_drop_last);
    sample = valid && !tag && !dropped;
    input_sample[cycle % RING] = sample;
    input_value[cycle % RING] = sample ? data : 32'h0;

    for (int k = taps - 1; k > 0; k--) tap_line[k] = tap_line[k - 1];
    tap_line[0] = sample ? data : 32'h0;

    if (valid && tag && !dropped) begin
      if (write_data_next) begin
        write_data_next = 1'b0;
        model_host_write(write_address, data);
        fifo_packet_cycles.push_back(cycle);
      end else begin
        case (data[31:28])
          OP_MARKER: model_marker(cycle);
          OP_WRITE: begin
            write_data_next = 1'b1;
            write_address = data[23:16];
          end
          OP_READ: fifo_packet_cycles.push_back(cycle);
          OP_COMMAND: begin
            if (data[0]) model_commit(cycle);
            if (data[2]) begin
              owner_host_model = 1'b0;
              owner_solver_model = 1'b0;
            end
            fifo_packet_cycles.push_back(cycle);
          end
          OP_RESET: model_soft_reset(cycle, data[2:0]);
          default: ;
        endcase
      end
    end

    if (sample) begin
      out = actuate(saturated);
      set_expect(cycle + LATENCY, 1'b1, out, 1'b1, saturated);
    end else begin
      set_expect(cycle + LATENCY, 1'b0, 32'h0, 1'b1);
    end
  endfunction

  function automatic void reset_model();
    for (int k = 0; k < taps; k++) tap_line[k] = 32'h0;
    identity_bank(active_bank);
    identity_bank(shadow_model);
    identity_bank(commit_set);
    commit_pending_model = 1'b0;
    owner_host_model = 1'b0;
    owner_solver_model = 1'b0;
    write_data_next = 1'b0;
    fs_drop_on = 1'b0;
    sat_model = 0;
    sat_slack = 0;
    sat_open_until = 0;
    fifo_packet_cycles.delete();
  endfunction

  // ------------------------------------------------------------------
  // power amplifier and loop

  localparam int FB_PA = 0;
  localparam int FB_ZERO = 1;
  localparam int FB_NOISE = 2;
  localparam int FB_IMPULSE = 3;
  localparam int FB_EXACT = 4;

  int  fb_mode;
  real loop_delay;
  int  loop_whole;
  real loop_fraction;
  real loop_weight [16];
  real loop_gain_re, loop_gain_im;
  real pa_memory_re, pa_memory_im;
  real pa_saturation;
  real pa_am_pm;
  real pa_fifth;
  bit  fb_gap_on;
  int unsigned fb_gap_cycle;
  int unsigned fb_impulse_cycle;
  int unsigned fb_tail_from;
  int unsigned exact_t0;
  logic [31:0] exact_x [EXACT_LENGTH + 64];
  logic [31:0] exact_y [EXACT_LENGTH + 64];

  // the window of the aligner edge runs, recorded at the ports
  localparam int EDGE_LENGTH = 200;
  localparam int EDGE_DELAY_MAX = 16;
  bit          record_on;
  int unsigned record_t0;
  logic [31:0] record_x [EDGE_LENGTH];
  logic [31:0] record_y [EDGE_LENGTH];

  real dac_re [FB_RING];
  real dac_im [FB_RING];
  real pa_re [FB_RING];
  real pa_im [FB_RING];

  // linearization error accumulators
  bit  error_on;
  real sum_xx, sum_yy, sum_xy_re, sum_xy_im;

  function automatic void set_loop_delay(input real delay);
    real offset, x, window;
    loop_delay = delay;
    loop_whole = int'($floor(delay));
    loop_fraction = delay - loop_whole;
    // windowed sinc taps on samples (c - whole - 1) + k for k = -7..8
    offset = 1.0 - loop_fraction;
    for (int k = -7; k <= 8; k++) begin
      x = offset - k;
      window = 0.42 + 0.5 * $cos(3.141592653589793 * x / 8.0) + 0.08 * $cos(2.0 * 3.141592653589793 * x / 8.0);
      if (x > -1.0e-9 && x < 1.0e-9) loop_weight[k + 7] = 1.0;
      else loop_weight[k + 7] = window * $sin(3.141592653589793 * x) / (3.141592653589793 * x);
    end
  endfunction

  function automatic void default_pa();
    fb_mode = FB_PA;
    pa_memory_re = 0.06;
    pa_memory_im = -0.04;
    pa_saturation = 0.9;
    pa_am_pm = 0.35;
    pa_fifth = 0.0;
    loop_gain_re = 0.75 * $cos(0.9);
    loop_gain_im = 0.75 * $sin(0.9);
    set_loop_delay(20.3);
    fb_gap_on = 1'b0;
  endfunction

  function automatic void pa_step(input int unsigned at);
    real v_re, v_im, r2, gain, angle, w_re, w_im, c, s;
    int now, earlier;
    now = at % FB_RING;
    earlier = (at - 1) % FB_RING;
    v_re = dac_re[now] + pa_memory_re * dac_re[earlier] - pa_memory_im * dac_im[earlier];
    v_im = dac_im[now] + pa_memory_re * dac_im[earlier] + pa_memory_im * dac_re[earlier];
    r2 = v_re * v_re + v_im * v_im;
    gain = 1.0 / $sqrt(1.0 + r2 / (pa_saturation * pa_saturation)) - pa_fifth * r2 * r2;
    angle = pa_am_pm * r2;
    c = $cos(angle);
    s = $sin(angle);
    w_re = gain * (v_re * c - v_im * s);
    w_im = gain * (v_re * s + v_im * c);
    pa_re[now] = w_re;
    pa_im[now] = w_im;
  endfunction

  function automatic void drive_feedback();
    real y_re, y_im, z_re, z_im;
    int base;
    logic [31:0] noise;
    fb_valid = 1'b1;
    if (fb_gap_on && cycle == fb_gap_cycle) fb_valid = 1'b0;
    case (fb_mode)
      FB_ZERO: fb_data = 32'h0;
      FB_EXACT: begin
        if (cycle >= exact_t0 && cycle < exact_t0 + EXACT_LENGTH + 64) fb_data = exact_y[cycle - exact_t0];
        else fb_data = 32'h0;
      end
      FB_IMPULSE: begin
        if (cycle == fb_impulse_cycle) fb_data = 32'h4000_0000;
        else if (cycle >= fb_tail_from) fb_data = 32'h0100_0000;
        else fb_data = 32'h0;
      end
      FB_NOISE: begin
        noise = prng();
        fb_data = {{2{noise[31]}}, noise[31:18], {2{noise[15]}}, noise[15:2]};
      end
      default: begin
        y_re = 0.0;
        y_im = 0.0;
        if (loop_fraction == 0.0) begin
          y_re = pa_re[(cycle - loop_whole) % FB_RING];
          y_im = pa_im[(cycle - loop_whole) % FB_RING];
        end else begin
          base = cycle - loop_whole - 1;
          for (int k = -7; k <= 8; k++) begin
            y_re += loop_weight[k + 7] * pa_re[(base + k) % FB_RING];
            y_im += loop_weight[k + 7] * pa_im[(base + k) % FB_RING];
          end
        end
        z_re = loop_gain_re * y_re - loop_gain_im * y_im;
        z_im = loop_gain_re * y_im + loop_gain_im * y_re;
        fb_data = {to_q15(z_re), to_q15(z_im)};
      end
    endcase
  endfunction

  function automatic void start_error_measure();
    error_on = 1'b1;
    sum_xx = 0.0;
    sum_yy = 0.0;
    sum_xy_re = 0.0;
    sum_xy_im = 0.0;
  endfunction

  // NMSE in dB after the best complex gain between input and PA output
  function automatic real error_db();
    real residual, power;
    power = sum_xy_re * sum_xy_re + sum_xy_im * sum_xy_im;
    residual = sum_yy - power / sum_xx;
    if (residual <= 0.0 || power <= 0.0) return -200.0;
    return 10.0 * $log10(residual * sum_xx / power);
  endfunction

  // ------------------------------------------------------------------
  // responses

  int unsigned rsp_edges;
  int unsigned rsp_edges_seen;
  int unsigned last_rsp_edge;
  int unsigned rsp_edge_count;
  int unsigned first_rsp_edge;
  bit          rsp_watch;
  bit          rsp_hold_exempt;
  bit          previous_valid;
  bit          previous_ready;
  logic [31:0] previous_data;
  bit          rsp_ready_level;
  bit          ready_after_release;
  bit          have_header;
  logic [31:0] header_word;
  int unsigned header_cycle;

  logic [7:0]  read_addresses [$];
  bit          read_droppable [$];
  logic [31:0] read_values [$];
  int unsigned read_cycles [$];
  int unsigned reads_sent;
  int unsigned reads_answered;
  logic [31:0] learn_events [$];
  int unsigned learn_event_cycles [$];
  int unsigned learn_events_taken;
  int unsigned words_moved;

  always @(posedge rsp_clk) rsp_edges <= rsp_edges + 1;

  function automatic void take_packet(input logic [31:0] header, input logic [31:0] data);
    logic [7:0] address;
    if (header[31:28] == OP_READ && header[27:24] == 4'h0 && header[15:0] == 16'h0) begin
      while (read_addresses.size() > 0 && read_droppable[0] && read_addresses[0] != header[23:16]) begin
        void'(read_addresses.pop_front());
        void'(read_droppable.pop_front());
        read_values.push_back(32'hDEAD_DEAD);
        read_cycles.push_back(0);
        reads_answered++;
      end
      if (read_addresses.size() == 0) begin
        fail($sformatf("READ response %h %h with no READ outstanding", header, data));
        return;
      end
      address = read_addresses.pop_front();
      void'(read_droppable.pop_front());
      if (header[23:16] != address)
        fail($sformatf("READ response for address %h, expected %h", header[23:16], address));
      read_values.push_back(data);
      read_cycles.push_back(header_cycle);
      reads_answered++;
    end else if (header == LEARN_EVENT) begin
      learn_events.push_back(data);
      learn_event_cycles.push_back(header_cycle);
      note($sformatf("learn event, STATUS %h", data));
    end else begin
      fail($sformatf("unknown response header %h", header));
    end
  endfunction

  function automatic void watch_responses();
    int unsigned edges;
    edges = rsp_edges;
    if (edges != rsp_edges_seen) begin
      if (rsp_watch && edges - rsp_edges_seen != 1)
        fail($sformatf("%0d rsp_clk edges in one clk_fs cycle", edges - rsp_edges_seen));
      if (rsp_watch && rsp_edge_count > 0 && cycle - last_rsp_edge != 4)
        fail($sformatf("rsp_clk edge %0d cycles after the previous one", cycle - last_rsp_edge));
      if (rsp_edge_count == 0) first_rsp_edge = cycle;
      rsp_edges_seen = edges;
      last_rsp_edge = cycle;
      rsp_edge_count++;
      if (ready_after_release && rsp_edge_count == 1) begin
        rsp_ready_level = 1'b1;
        ready_after_release = 1'b0;
      end
      if (rsp_watch && previous_valid && previous_ready) begin
        words_moved++;
        if (!have_header) begin
          have_header = 1'b1;
          header_word = previous_data;
          header_cycle = cycle;
        end else begin
          have_header = 1'b0;
          take_packet(header_word, previous_data);
        end
      end
      if (rsp_watch && !rsp_hold_exempt && previous_valid && !previous_ready &&
          (rsp_valid !== 1'b1 || rsp_data !== previous_data))
        fail($sformatf("response word %h dropped or changed under back-pressure", previous_data));
    end else if (rsp_watch && (rsp_valid !== previous_valid ||
                               (rsp_valid && rsp_data !== previous_data))) begin
      fail("rsp_valid or rsp_data changed between rsp_clk edges");
    end
    if (rsp_watch && $isunknown(rsp_valid)) fail("rsp_valid unknown");
  endfunction

  // ------------------------------------------------------------------
  // output check and cycle step

  bit          dac_watch;
  bit          dac_data_exempt;
  int unsigned dac_valid_count;
  int unsigned first_valid_cycle;

  function automatic void watch_outputs();
    int slot_index;
    slot_index = cycle % RING;
    if (dac_watch && expect_known[slot_index]) begin
      if (dac_valid !== expect_valid[slot_index])
        fail($sformatf("dac_valid %b, expected %b", dac_valid, expect_valid[slot_index]));
      else if (expect_data_known[slot_index] && dac_data !== expect_data[slot_index])
        fail($sformatf("dac_data %h, expected %h (valid %b)", dac_data, expect_data[slot_index],
                       expect_valid[slot_index]));
    end
    count_saturated(cycle);
    if (dac_valid === 1'b1) dac_valid_count++;
    if (dac_valid === 1'b1 && first_valid_cycle == 0) first_valid_cycle = cycle;

    dac_re[cycle % FB_RING] = (dac_valid === 1'b1) ? from_q15(dac_data[31:16]) : 0.0;
    dac_im[cycle % FB_RING] = (dac_valid === 1'b1) ? from_q15(dac_data[15:0]) : 0.0;
    pa_step(cycle);

    if (error_on && dac_valid === 1'b1 && input_sample[(cycle - LATENCY) % RING]) begin
      real x_re, x_im, y_re, y_im;
      x_re = from_q15(input_value[(cycle - LATENCY) % RING][31:16]);
      x_im = from_q15(input_value[(cycle - LATENCY) % RING][15:0]);
      y_re = pa_re[cycle % FB_RING];
      y_im = pa_im[cycle % FB_RING];
      sum_xx += x_re * x_re + x_im * x_im;
      sum_yy += y_re * y_re + y_im * y_im;
      sum_xy_re += x_re * y_re + x_im * y_im;
      sum_xy_im += x_re * y_im - x_im * y_re;
    end
  endfunction

  int unsigned watchdog_cycles;
  bit          running;

  // The test sequence runs on rising clk_fs edges and hands over at most one
  // slot a cycle. Everything that happens each cycle is done here on the
  // falling edge, so each call site of a test task stays small.
  bit          slot_given;
  bit          slot_valid;
  bit          slot_tag;
  logic [31:0] slot_data;

  int unsigned trace_from, trace_to;

  function automatic void step();
    logic [31:0] filler;
    bit valid, tag;
    logic [31:0] data;
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: dac %b %h expect %b %b %h | rsp %b %h ready %b | rsp edge %0d",
               cycle, dac_valid, dac_data, expect_known[cycle % RING], expect_valid[cycle % RING],
               expect_data[cycle % RING], rsp_valid, rsp_data, rsp_ready, last_rsp_edge);
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
    watch_outputs();
    watch_responses();

    if (slot_given) begin
      valid = slot_valid;
      tag = slot_tag;
      data = slot_data;
      slot_given = 1'b0;
    end else if (source_on) begin
      valid = 1'b1;
      tag = 1'b0;
      data = next_sample();
    end else begin
      valid = 1'b0;
      tag = 1'b0;
      data = 32'h0;
    end
    filler = prng();
    smp_valid = valid;
    smp_tag = valid ? tag : filler[0];
    smp_data = valid ? data : filler;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: slot %b %b %h", cycle, valid, tag, data);
    model_slot(valid, tag, data);
    drive_feedback();
    if (record_on && cycle >= record_t0 && cycle < record_t0 + EDGE_LENGTH) begin
      record_x[cycle - record_t0] = dac_data;
      record_y[cycle - record_t0] = fb_data;
    end

    rsp_ready = rsp_ready_level;
    previous_valid = rsp_valid;
    previous_data = rsp_data;
    previous_ready = rsp_ready;
    if (errors > MAX_REPORTED) finish_run();
  endfunction

  always @(negedge clk_fs) if (running === 1'b1 && $time > 0) step();

  task automatic slot(input bit valid, input bit tag, input logic [31:0] data);
    slot_given = 1'b1;
    slot_valid = valid;
    slot_tag = tag;
    slot_data = data;
    @(posedge clk_fs);
  endtask

  task automatic background(input int count);
    repeat (count) @(posedge clk_fs);
  endtask

  task automatic idle(input int count);
    repeat (count) slot(1'b0, 1'b0, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // packets

  task automatic send_word(input logic [31:0] word);
    slot(1'b1, 1'b1, word);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input int gap = 0);
    send_word({OP_WRITE, 4'h0, address, 16'h0});
    if (gap > 0) background(gap);
    send_word(value);
  endtask

  task automatic command(input logic [15:0] argument);
    send_word({OP_COMMAND, 4'h0, 8'h00, argument});
  endtask

  task automatic soft_reset(input logic [2:0] domains);
    send_word({OP_RESET, 4'h0, 8'h00, 13'h0, domains});
  endtask

  task automatic marker();
    send_word(MARKER_WORD);
  endtask

  task automatic send_read(input logic [7:0] address, input bit droppable = 1'b0);
    read_addresses.push_back(address);
    read_droppable.push_back(droppable);
    reads_sent++;
    send_word({OP_READ, 4'h0, address, 16'h0});
  endtask

  task automatic wait_reads(input int timeout = 4000);
    int waited;
    waited = 0;
    while (reads_answered < reads_sent && waited < timeout) begin
      background(1);
      waited++;
    end
    if (reads_answered < reads_sent) begin
      fail($sformatf("%0d READ responses missing", reads_sent - reads_answered));
      forget_reads();
    end
  endtask

  function automatic void forget_reads();
    while (read_values.size() < reads_sent) begin
      read_values.push_back(32'hDEAD_DEAD);
      read_cycles.push_back(0);
    end
    reads_answered = reads_sent;
    read_addresses.delete();
    read_droppable.delete();
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int unsigned id;
    id = reads_sent;
    send_read(address);
    wait_reads();
    value = read_values[id];
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    check_register(REG_STATUS, expected, mask);
  endtask

  task automatic check_sat_count();
    logic [31:0] value;
    read_register(REG_SAT_COUNT, value);
    if (value < sat_model || value > sat_model + sat_slack)
      fail($sformatf("SAT_COUNT reads %0d, due %0d%s", value, sat_model,
                     (sat_slack > 0) ? $sformatf(" to %0d", sat_model + sat_slack) : ""));
  endtask

  task automatic wait_learn_event(output logic [31:0] status, input int timeout);
    int waited;
    waited = 0;
    while (learn_events.size() <= learn_events_taken && waited < timeout) begin
      background(1);
      waited++;
    end
    if (learn_events.size() <= learn_events_taken) begin
      fail($sformatf("no learn event within %0d cycles", timeout));
      status = 32'hFFFF_FFFF;
      return;
    end
    status = learn_events[learn_events_taken];
    learn_events_taken++;
  endtask

  function automatic logic [31:0] learn_outcome(input int code);
    return (code == E_NONE) ? 32'h0000_0002 : (32'h0000_0004 | (code << 4));
  endfunction

  task automatic check_learn_event(input int code, input int timeout, output logic [31:0] status);
    wait_learn_event(status, timeout);
    if (status[7:0] !== learn_outcome(code))
      fail($sformatf("learn event STATUS %h, expected error code %0d (low byte %h)", status, code,
                     learn_outcome(code)));
  endtask

  // ------------------------------------------------------------------
  // resets

  // rst_n has been low since 0.1 ns. The resets run releases it after exactly
  // its minimum of 2 ns, from the start state that the simulator drew.
  task automatic short_power_on_reset();
    fork
      begin
        #(2.1 - $realtime);
        rst_n = 1'b1;
      end
    join_none
    idle(1);
    while (rst_n !== 1'b1) idle(1);
    rst_drop_until = cycle + 64;
    dac_watch = 1'b1;
    after_reset_release(cycle);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    idle(24);
    rst_drop_until = cycle + 64;
    fork
      begin
        @(negedge clk_fs);
        #0.05;
        rst_n = 1'b1;
      end
    join_none
    idle(1);
    dac_watch = 1'b1;
    after_reset_release(cycle);
  endtask

  task automatic after_reset_release(input int unsigned release_tick, input bit access = 1'b0,
                                     input bit access_marker = 1'b0);
    release_cycle = release_tick;
    rsp_edge_count = 0;
    rsp_edges_seen = rsp_edges;
    previous_valid = rsp_valid;
    previous_data = rsp_data;
    rsp_watch = 1'b1;
    if (rsp_valid !== 1'b0) fail("rsp_valid set at the rst_n release");
    while (cycle - release_tick < 64) begin
      if (access && cycle + 1 == release_tick + SAMPLE_FIRST && access_marker) marker();
      else if (access && cycle + 1 == release_tick + READ_FIRST - 1) send_read(REG_PEAK_MIN, 1'b1);
      else if (access && cycle + 1 == release_tick + READ_FIRST) send_read(REG_MIN_SAMPLES);
      else if (access) background(1);
      else idle(1);
    end
    if (rsp_edge_count == 0) fail("rsp_clk did not start after reset");
    else note($sformatf("first rsp_clk edge %0d cycles after rst_n release", first_rsp_edge - release_cycle));
    if (first_rsp_edge - release_cycle != RSP_CLK_START)
      fail($sformatf("first rsp_clk edge after %0d cycles, expected %0d", first_rsp_edge - release_cycle,
                     RSP_CLK_START));
  endtask

  // rst_n low for 'width' ns from 0.1 ns after the next falling clk_fs edge,
  // while the slots go on; the release is then checked as at power-on. With
  // 'access' the samples go on through the reset and the first slots that
  // the block must take after it carry a sample or a marker and a READ.
  task automatic reset_pulse(input real width, input bit access = 1'b0, input bit access_marker = 1'b0);
    int unsigned at;
    bit saved_source;
    at = cycle + 1;
    saved_source = source_on;
    if (access) rst_drop_until = at + 1000;
    else source_on = 1'b0;
    for (int unsigned c = at + 1; c <= at + LATENCY + 1; c++) set_expect(c, 1'b0, 32'h0, c > at + 3);
    rsp_watch = 1'b0;
    rsp_hold_exempt = 1'b1;
    have_header = 1'b0;
    dac_data_exempt = 1'b1;
    fork
      begin
        @(negedge clk_fs);
        #0.1;
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join_none
    if (access) background(1);
    else idle(1);
    while (rst_n !== 1'b1) begin
      if (rsp_valid !== 1'b0) fail("rsp_valid not cleared by rst_n");
      if (access) background(1);
      else idle(1);
    end
    reset_model();
    rst_drop_until = cycle + (access ? SAMPLE_FIRST : 64);
    forget_reads();
    after_reset_release(cycle, access, access_marker);
    dac_data_exempt = 1'b0;
    rsp_hold_exempt = 1'b0;
    source_on = saved_source;
  endtask

  // ------------------------------------------------------------------
  // run end

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // port assertions


  property p_bubble_zero;
    @(negedge clk_fs) disable iff (!dac_watch || dac_data_exempt) !dac_valid |-> dac_data == 32'h0;
  endproperty
  a_bubble_zero: assert property (p_bubble_zero) else fail("dac_data not 0 in a bubble");

  property p_rsp_hold;
    @(posedge rsp_clk) disable iff (!rsp_watch || rsp_hold_exempt || !rst_n)
      rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_data);
  endproperty
  a_rsp_hold: assert property (p_rsp_hold) else fail("rsp_data not held under back-pressure");

  property p_known_outputs;
    @(negedge clk_fs) disable iff (!dac_watch) !$isunknown({dac_valid, rsp_valid});
  endproperty
  a_known_outputs: assert property (p_known_outputs) else fail("dac_valid or rsp_valid unknown");

  // ------------------------------------------------------------------
  // shared sequences

  // READ header on rsp_data, in clk_fs cycles from the launch, for each
  // phase of the input register cycle, and the first sample with new
  // coefficients in the swap run (its schedule takes 8 cycles a
  // coefficient), as measured on the RTL
  localparam int READ_LATENCY [4] = '{16, 15, 18, 17};
  localparam int SWAP_FIRST_NEW = 295;

  bit auto_commit_model;

  function automatic logic [31:0] coefficient(input int re, input int im);
    logic [11:0] re12, im12;
    re12 = re[11:0];
    im12 = im[11:0];
    return {4'h0, re12, 4'h0, im12};
  endfunction

  function automatic logic [31:0] random_coefficient(input int index);
    if (index == 0) return coefficient(prng_range(820, 1200), prng_range(-150, 150));
    if (index % 3 == 0) return coefficient(prng_range(-120, 120), prng_range(-120, 120));
    return coefficient(prng_range(-300, 300), prng_range(-300, 300));
  endfunction

  task automatic host_load(input logic [31:0] bank [MAX_N]);
    for (int j = 0; j < coefs; j++) begin
      write_register(REG_COEF + j, bank[j]);
      background(6);
    end
  endtask

  task automatic check_ownership();
    check_status((32'(commit_pending_model) << ST_PENDING) | (32'(owner_host_model) << ST_OWNER_HOST) |
                 (32'(owner_solver_model) << ST_OWNER_SOLVER), 32'h7 << ST_PENDING);
  endtask

  task automatic random_load();
    logic [31:0] bank [MAX_N];
    for (int j = 0; j < coefs; j++) bank[j] = random_coefficient(j);
    host_load(bank);
    check_ownership();
  endtask

  task automatic check_coefficients(input logic [31:0] bank [MAX_N]);
    for (int j = 0; j < coefs; j++) check_register(REG_COEF + j, bank[j] & COEF_MASK);
  endtask

  // COMMIT with an empty FIFO, then a marker exactly 4 * (0 + 1) + 24 cycles later
  task automatic commit_and_swap();
    background(100);
    command(CMD_COMMIT);
    background(27);
    marker();
    background(LATENCY + 2);
    check_ownership();
  endtask

  task automatic align_phase(input int phase);
    background(1);
    while ((cycle + 1 - last_rsp_edge) % 4 != phase) background(1);
  endtask

  // solver coefficients after a successful run with AUTO_COMMIT
  task automatic take_solver_result();
    logic [31:0] value;
    for (int j = 0; j < coefs; j++) begin
      read_register(REG_COEF + j, value);
      shadow_model[j] = value & COEF_MASK;
    end
    if (auto_commit_model) begin
      for (int j = 0; j < coefs; j++) commit_set[j] = shadow_model[j];
      commit_pending_model = 1'b1;
      commit_cycle = cycle;
      swap_from = cycle;
      too_soon_until = 0;
    end
    owner_solver_model = 1'b1;
    check_status((32'h1 << ST_DONE) | (32'(auto_commit_model) << ST_PENDING) | (32'h1 << ST_OWNER_SOLVER),
                 (32'h1 << ST_BUSY) | (32'h1 << ST_DONE) | (32'h1 << ST_ERROR) | (32'h1 << ST_PENDING) |
                 (32'h1 << ST_OWNER_HOST) | (32'h1 << ST_OWNER_SOLVER));
  endtask

  // LEARN, then the marker that starts the capture
  task automatic learn_start(input int length, output int unsigned capture_end);
    source_on = 1'b1;
    command(CMD_LEARN);
    background(40);
    marker();
    capture_end = cycle + LATENCY + 1 + length;
  endtask

  task automatic learn(input int length, input int code, output logic [31:0] status,
                       input int timeout = 600000);
    int unsigned capture_end;
    learn_start(length, capture_end);
    background(capture_end - cycle + 4);
    check_learn_event(code, timeout, status);
    if (code == E_NONE && status[7:0] == learn_outcome(E_NONE)) take_solver_result();
  endtask

  // clk_h cycles of a correlation run over 'samples' samples
  function automatic int unsigned corr_run_cycles(input int unsigned samples);
    int products;
    products = coefs * (coefs + 1) / 2 + coefs;
    return (products + taps - 1) / taps * samples + taps + 10;
  endfunction

  // a run whose outcome depends on arithmetic the bench does not model
  task automatic learn_any(input int length, output logic [31:0] status);
    int unsigned capture_end;
    learn_start(length, capture_end);
    background(capture_end - cycle + 4);
    wait_learn_event(status, 600000);
    if (status[7:0] == learn_outcome(E_NONE)) take_solver_result();
  endtask

  // One sample of 0.5 right after the marker and a feedback impulse of 0.5
  // at capture index 10, so the integer search lands on D = 10 and the
  // fractional search walks down to mu = 0x0200, where h(0) is largest. The
  // correlation range starts at n = 2 and sees none of the impulse: Q is 0
  // (ZERO_GAIN). With a tail of 1/128 from index 40, Q is not 0 but N is,
  // since x is 0 there, so g = 0, R = 0 and the first pivot is 0 (PIVOT).
  task automatic impulse_learn(input bit tail, input int code);
    logic [31:0] status;
    int unsigned at;
    source_on = 1'b1;
    source_zero = 1'b1;
    fb_mode = FB_IMPULSE;
    fb_impulse_cycle = 0;
    fb_tail_from = 32'hFFFF_FFFF;
    background(40);
    command(CMD_LEARN);
    background(40);
    marker();
    at = cycle;
    fb_impulse_cycle = at + 16 + 10;
    if (tail) fb_tail_from = at + 16 + 40;
    slot(1'b1, 1'b0, 32'h4000_0000);
    background(256 + 40);
    check_learn_event(code, 600000, status);
    check_register(REG_DELAY_RESULT, {10'd0, 6'd10, 16'h0200});
    check_register(REG_GAIN_RESULT, 32'h0);
    if (tail) check_register(REG_CORR_CYCLES, corr_run_cycles(256 - 3 - 10 - (taps - 1) + 1));
    source_zero = 1'b0;
    default_pa();
    command(CMD_CLEAR);
    background(20);
  endtask

  // Integer samples from a second xorshift through the identity bank, and a
  // feedback of j x(k - 12) + x(k - 13) / 4 made from them, so that every
  // result follows bit-exactly from the reference models. tb/exact_learning.py
  // gives the expected values. The learn event must also come no earlier than
  // the aligner's search and fractional passes and the correlation take at
  // the clk_h rate (aligner arithmetic, Schedule).
  task automatic exact_learn(input logic [63:0] seed, input int shift, input int iterations,
                             input logic [31:0] energy_min, input logic [31:0] regularization,
                             input logic [31:0] delay_result, input logic [31:0] gain_result,
                             input int expected [2 * MAX_N]);
    logic [63:0] state;
    logic [31:0] status, value;
    logic [31:0] bank [MAX_N];
    logic [15:0] i_part, q_part;
    int unsigned at, capture_end, window_words, shortest;
    logic signed [15:0] a_i, a_q, b_i, b_q;

    state = seed;
    for (int k = 0; k < EXACT_LENGTH + 64; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      i_part = $signed(state[31:16]) >>> shift;
      q_part = $signed(state[15:0]) >>> shift;
      exact_x[k] = {i_part, q_part};
    end
    for (int k = 0; k < EXACT_LENGTH + 64; k++) begin
      {a_i, a_q} = (k >= 12) ? exact_x[k - 12] : 32'h0;
      {b_i, b_q} = (k >= 13) ? exact_x[k - 13] : 32'h0;
      i_part = -a_q + (b_i >>> 2);
      q_part = a_i + (b_q >>> 2);
      exact_y[k] = {i_part, q_part};
    end

    write_register(REG_CAPTURE_LENGTH, EXACT_LENGTH);
    write_register(REG_ALIGN_ITERATIONS, iterations);
    write_register(REG_ENERGY_MIN, energy_min);
    write_register(REG_REGULARIZATION, regularization);
    source_on = 1'b1;
    source_zero = 1'b1;
    fb_mode = FB_EXACT;
    exact_t0 = 32'hFFFF_0000;
    background(40);
    command(CMD_LEARN);
    background(40);
    // two empty slots after the marker; the capture waits for the first sample
    marker();
    at = cycle;
    idle(2);
    exact_t0 = at + LATENCY + 3;
    for (int k = 0; k < EXACT_LENGTH + 48; k++) slot(1'b1, 1'b0, exact_x[k]);
    capture_end = exact_t0 + EXACT_LENGTH;
    wait_learn_event(status, 600000);
    if (status[7:0] !== learn_outcome(E_NONE)) begin
      fail($sformatf("exact learning run (seed %h) ended with STATUS %h", seed, status));
    end else begin
      take_solver_result();
      for (int j = 0; j < coefs; j++)
        if (shadow_model[j] !== coefficient(expected[2 * j], expected[2 * j + 1]))
          fail($sformatf("exact learning run (seed %h): COEF[%0d] %h, expected %h", seed, j, shadow_model[j],
                         coefficient(expected[2 * j], expected[2 * j + 1])));
    end
    check_register(REG_DELAY_RESULT, delay_result);
    check_register(REG_GAIN_RESULT, gain_result);
    read_register(REG_CORR_CYCLES, value);
    if (value != corr_run_cycles(EXACT_LENGTH - 3 - delay_result[21:16] - (taps - 1) + 1))
      fail($sformatf("exact learning run (seed %h): CORR_CYCLES %0d", seed, value));
    window_words = (EXACT_LENGTH - 32 - 3 + 1) / 2;
    shortest = 2 * (32 * (window_words + 10) + (1 + 2 * iterations) * 4 * window_words + value);
    note($sformatf("exact learning run: learn event %0d cycles after the capture, at least %0d",
                   learn_event_cycles[learn_events_taken - 1] - capture_end, shortest));
    if (learn_event_cycles[learn_events_taken - 1] - capture_end < shortest)
      fail($sformatf("learn event %0d cycles after the capture, the clk_h passes alone take %0d",
                     learn_event_cycles[learn_events_taken - 1] - capture_end, shortest));

    write_register(REG_ALIGN_ITERATIONS, 32'd6);
    write_register(REG_ENERGY_MIN, 32'h0001_0000);
    write_register(REG_REGULARIZATION, 32'h0);
    source_zero = 1'b0;
    default_pa();
    background(16);
    marker();
    background(40);
    identity_bank(bank);
    host_load(bank);
    commit_and_swap();
  endtask

  task automatic traffic(input int length);
    int unsigned stop;
    stop = cycle + length;
    while (cycle < stop) begin
      background(37);
      marker();
      background(29);
      check_register(REG_ID, ID_VALUE);
      background(31);
      write_register(REG_PEAK_MIN, 32'h0000_8000, 3);
      background(23);
      check_register(REG_CONTROL, {31'h0, auto_commit_model});
    end
  endtask

  // ------------------------------------------------------------------
  // workload

  task automatic test_workload();
    logic [31:0] value, status;
    int unsigned launch, count_start, samples;
    int unsigned lengths [2];
    int unsigned corr_cycles [2];
    int unsigned correlated [2];
    int unsigned difference, span;

    source_on = 1'b0;
    idle(32);
    first_valid_cycle = 0;
    source_on = 1'b1;
    background(1);
    launch = cycle;
    background(LATENCY + 8);
    $display("FIGURE act_latency_cycles %0d", first_valid_cycle - launch);
    if (first_valid_cycle - launch != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", first_valid_cycle - launch, LATENCY));

    background(16);
    count_start = dac_valid_count;
    background(1000);
    samples = dac_valid_count - count_start;
    $display("FIGURE act_samples_per_kcycle %0d", samples);
    if (samples != 1000) fail($sformatf("%0d valid outputs in 1000 cycles of sustained input", samples));

    traffic(600);
    check_sat_count();

    lengths[0] = 256;
    lengths[1] = 512;
    for (int r = 0; r < 2; r++) begin
      write_register(REG_CAPTURE_LENGTH, lengths[r]);
      background(16);
      learn(lengths[r], E_NONE, status);
      read_register(REG_CORR_CYCLES, value);
      corr_cycles[r] = value[23:0];
      read_register(REG_DELAY_RESULT, value);
      correlated[r] = lengths[r] - 3 - value[21:16] - (taps - 1) + 1;
      note($sformatf("capture %0d: CORR_CYCLES %0d over %0d samples, DELAY_RESULT %h", lengths[r],
                     corr_cycles[r], correlated[r], value));
      if (corr_cycles[r] != corr_run_cycles(correlated[r]))
        fail($sformatf("CORR_CYCLES %0d over %0d samples, expected %0d", corr_cycles[r], correlated[r],
                       corr_run_cycles(correlated[r])));
      background(16);
      marker();
      traffic(600);
    end

    difference = corr_cycles[1] - corr_cycles[0];
    span = correlated[1] - correlated[0];
    if (span == 0 || corr_cycles[1] <= corr_cycles[0]) begin
      fail("CORR_CYCLES did not grow with the capture length");
    end else if (difference % span == 0) begin
      $display("FIGURE corr_cycles_per_sample %0d", difference / span);
      if (difference / span != (coefs * (coefs + 1) / 2 + coefs + taps - 1) / taps)
        fail($sformatf("%0d clk_h cycles a sample, expected %0d", difference / span,
                       (coefs * (coefs + 1) / 2 + coefs + taps - 1) / taps));
    end else begin
      $display("FIGURE corr_cycles_per_sample %0.3f", real'(difference) / real'(span));
      fail("correlation cost per sample is not a whole number of cycles");
    end
    traffic(400);
  endtask

  // ------------------------------------------------------------------
  // coefficient swap

  task automatic test_swap();
    logic [31:0] bank [MAX_N];
    int unsigned commit_at, swap_marker, first_new;

    source_on = 1'b1;
    background(64);
    for (int j = 0; j < coefs; j++) bank[j] = random_coefficient(j);
    host_load(bank);
    background(100);
    command(CMD_COMMIT);
    commit_at = cycle;
    marker();
    background(26);
    marker();
    swap_marker = cycle;
    background(LATENCY + 4);
    first_new = swap_marker + 1 + LATENCY - release_cycle - 8 * coefs;
    note($sformatf("first sample with new coefficients on dac_data %0d cycles after reset release",
                   first_new + 8 * coefs));
    if (swaps != 1 || last_swap_marker != swap_marker) fail("swap not at the marker on the bound");
    if (first_new != SWAP_FIRST_NEW)
      fail($sformatf("first new sample at %0d, expected %0d", first_new + 8 * coefs, SWAP_FIRST_NEW + 8 * coefs));
    check_coefficients(bank);
    check_status(32'h0, (32'h1 << ST_PENDING) | (32'h1 << ST_OWNER_HOST) | (32'h1 << ST_REFUSED));

    // three packets ahead of the commit
    for (int j = 0; j < coefs; j++) bank[j] = random_coefficient(j);
    host_load(bank);
    check_status(32'h1 << ST_OWNER_HOST, (32'h1 << ST_OWNER_HOST) | (32'h1 << ST_PENDING));
    background(100);
    send_read(REG_ID);
    background(3);
    send_read(REG_CONTROL);
    background(3);
    send_read(REG_DELAY_MAX);
    background(3);
    command(CMD_COMMIT);
    background(4 * 4 + 24 - 1);
    marker();
    wait_reads();
    if (swaps != 2) fail("swap with three packets ahead missing");

    // commit and coefficient write while a commit is pending
    for (int j = 0; j < coefs; j++) bank[j] = random_coefficient(j);
    host_load(bank);
    background(100);
    command(CMD_COMMIT);
    background(3);
    command(CMD_COMMIT);
    background(3);
    write_register(REG_COEF + 1, coefficient(77, -77));
    background(40);
    check_status((32'h1 << ST_PENDING) | (32'h1 << ST_REFUSED), (32'h1 << ST_PENDING) | (32'h1 << ST_REFUSED));
    check_register(REG_COEF + 1, bank[1] & COEF_MASK);
    marker();
    background(LATENCY + 4);
    if (swaps != 3) fail("pending commit did not swap");
    check_status(32'h1 << ST_REFUSED, (32'h1 << ST_PENDING) | (32'h1 << ST_REFUSED) | (32'h1 << ST_OWNER_HOST));
    command(CMD_CLEAR);
    background(20);
    check_status(32'h0, STATUS_MASK);

    // a commit of the bank as it stands, with no owner
    background(100);
    command(CMD_COMMIT);
    background(40);
    check_status(32'h1 << ST_PENDING, (32'h1 << ST_PENDING) | (32'h3 << ST_OWNER_HOST));
    marker();
    background(200);
    if (swaps != 4) fail("commit without owner did not swap");
  endtask

  // ------------------------------------------------------------------
  // clock phases

  // In shift the root mux takes scan_clk and both clock gates are held open,
  // so rsp_clk runs at the scan clock. rst_n brings the block back.
  task automatic shift_clocks();
    int unsigned edges;
    source_on = 1'b0;
    idle(24);
    dac_watch = 1'b0;
    rsp_watch = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #25;
    edges = rsp_edges;
    #200;
    edges = rsp_edges - edges;
    note($sformatf("%0d rsp_clk edges in 200 ns of shift", edges));
    if (edges < 19 || edges > 21) fail($sformatf("%0d rsp_clk edges in 200 ns of shift, expected 20", edges));
    scan_en = 1'b0;
    scan_mode = 1'b0;
    background(1);
    reset_pulse(2.0);
    dac_watch = 1'b1;
    source_on = 1'b1;
    background(64);
    check_register(REG_ID, ID_VALUE);
  endtask

  task automatic test_phases();
    int unsigned launch, id, latency;
    source_on = 1'b1;
    background(64);
    for (int phase = 0; phase < 4; phase++) begin
      align_phase(phase);
      launch = cycle + 1;
      id = reads_sent;
      send_read(REG_ID);
      wait_reads();
      latency = read_cycles[id] - launch;
      note($sformatf("READ in phase %0d: header on rsp_clk edge %0d cycles after launch, edge %0d after release",
                     phase, latency, read_cycles[id] - release_cycle));
      if ((read_cycles[id] - first_rsp_edge) % 4 != 0) fail("response off the rsp_clk grid");
      if (latency != READ_LATENCY[phase])
        fail($sformatf("READ in phase %0d answered after %0d cycles, expected %0d", phase, latency,
                       READ_LATENCY[phase]));
    end
    for (int phase = 0; phase < 4; phase++) begin
      random_load();
      background(100);
      align_phase(phase);
      command(CMD_COMMIT);
      background(27);
      marker();
      background(LATENCY + 4);
      if (swaps != phase + 1) fail($sformatf("COMMIT in phase %0d did not swap at the bound", phase));
    end
    for (int phase = 0; phase < 4; phase++) begin
      random_load();
      background(100);
      align_phase(phase);
      command(CMD_COMMIT);
      marker();
      background(60);
      check_status(32'h1 << ST_PENDING, 32'h1 << ST_PENDING);
      marker();
      background(LATENCY + 4);
      if (swaps != phase + 5) fail($sformatf("COMMIT in phase %0d: second marker did not swap", phase));
    end
    shift_clocks();
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic soft_reset_case(input logic [2:0] domains, input int offset, input bit commit_case);
    int unsigned at, access, id_first, id_after, id_last;
    string outcome;
    logic [31:0] status;
    background(60);
    if (commit_case) begin
      random_load();
      background(100);
      command(CMD_COMMIT);
    end else begin
      id_first = reads_sent;
      send_read(REG_ID, 1'b1);
    end
    if (offset > 1) background(offset - 1);
    if (domains[2]) rsp_hold_exempt = 1'b1;
    soft_reset(domains);
    at = cycle;
    // A clk_q reset runs for whole clk_q cycles, so the configuration FIFO
    // takes a READ again from the last slot of the clk_q cycle that follows
    access = at + SOFT_RESET_START + SOFT_RESET_CYCLES;
    if (domains[2]) while ((access - last_rsp_edge) % 4 != 3) access++;
    background(access - 2 - cycle);
    if (!commit_case && offset % 2 == 1 && domains != DOMAIN_H) begin
      id_last = reads_sent;
      send_read(REG_PEAK_MIN, 1'b1);
    end else begin
      background(1);
    end
    if (commit_case || offset % 2 == 0) begin
      marker();
    end else begin
      id_after = reads_sent;
      send_read(REG_MIN_SAMPLES);
    end
    // a clk_q reset empties the response FIFO even between the two words of a packet
    if (domains[2] && have_header) begin
      note($sformatf("reset %b at offset %0d dropped the data word of a packet with header %h", domains, offset,
                     header_word));
      have_header = 1'b0;
    end
    background(120);
    rsp_hold_exempt = 1'b0;
    if (!commit_case) begin
      if (reads_answered < reads_sent) begin
        if (reads_answered != id_first || reads_sent != id_first + 1 || domains == DOMAIN_H)
          fail($sformatf("READ lost around a reset of %b at offset %0d", domains, offset));
        forget_reads();
      end
      if (offset % 2 == 1 && domains != DOMAIN_H && read_values[id_last] != 32'hDEAD_DEAD)
        fail($sformatf("READ in the last cycle of a reset of %b answered", domains));
      if (read_values[id_first] != ID_VALUE && (read_values[id_first] != 32'hDEAD_DEAD || domains == DOMAIN_H))
        fail($sformatf("READ before a reset of %b at offset %0d returned %h", domains, offset, read_values[id_first]));
      if (offset % 2 == 1 && read_values[id_after] != 32'd24)
        fail($sformatf("READ right after a reset of %b returned %h", domains, read_values[id_after]));
      if (domains == DOMAIN_FS) begin
        outcome = (read_values[id_first] == 32'hDEAD_DEAD) ? "dropped" : "answered";
        note($sformatf("READ %0d cycles before a clk_fs reset %s", offset, outcome));
        read_register(REG_STATUS, status);
        if (status[ST_DROPPED] != (read_values[id_first] == 32'hDEAD_DEAD))
          fail($sformatf("READ %0d cycles before a clk_fs reset %s, TRANSFER_DROPPED %b", offset,
                         (read_values[id_first] == 32'hDEAD_DEAD) ? "dropped" : "answered", status[ST_DROPPED]));
      end
    end
    if (commit_case) begin
      read_register(REG_STATUS, status);
      if (domains == DOMAIN_FS && !status[ST_DROPPED])
        fail($sformatf("reset %b %0d cycles after a commit: TRANSFER_DROPPED not set", domains, offset));
      if (status[ST_PENDING]) fail($sformatf("reset %b %0d cycles after a commit: still pending", domains, offset));
      if (domains[2]) check_coefficients(shadow_model);
    end
    command(CMD_CLEAR);
    background(20);
  endtask

  // rst_n for its minimum of 2 ns, 'offset' cycles after a READ or a COMMIT,
  // with samples going on and an access in the first slots taken after it.
  // rst_n drops every transfer and puts every register back to its reset
  // value, so STATUS reads 0 and the next marker does not swap.
  task automatic hard_reset_case(input int offset, input bit commit_case);
    int unsigned id_first, id_last, id_after, events;
    string outcome, kind;
    logic [31:0] status;
    kind = commit_case ? "COMMIT" : "READ";
    background(60);
    if (commit_case) begin
      random_load();
      background(100);
      command(CMD_COMMIT);
    end else begin
      id_first = reads_sent;
      send_read(REG_ID, 1'b1);
    end
    if (offset > 1) background(offset - 1);
    events = learn_events.size();
    id_last = reads_sent;
    id_after = reads_sent + 1;
    reset_pulse(2.0, 1'b1, commit_case);
    background(60);
    if (reads_answered < reads_sent) begin
      fail($sformatf("READ after rst_n %0d cycles after a %s not answered", offset, kind));
      forget_reads();
    end
    if (read_values[id_last] != 32'hDEAD_DEAD)
      fail($sformatf("READ one slot before the first taken after rst_n answered with %h", read_values[id_last]));
    if (read_values[id_after] != 32'd24)
      fail($sformatf("READ in the first slot after rst_n returned %h", read_values[id_after]));
    if (!commit_case) begin
      if (read_values[id_first] != ID_VALUE && read_values[id_first] != 32'hDEAD_DEAD)
        fail($sformatf("READ %0d cycles before rst_n returned %h", offset, read_values[id_first]));
      outcome = (read_values[id_first] == 32'hDEAD_DEAD) ? "dropped" : "answered";
      note($sformatf("READ %0d cycles before rst_n %s", offset, outcome));
    end
    read_register(REG_STATUS, status);
    if ((status & STATUS_MASK) != 32'h0)
      fail($sformatf("rst_n %0d cycles after a %s: STATUS %h", offset, kind, status));
    if (learn_events.size() != events) fail("learn event after rst_n with no LEARN");
    if (commit_case) check_coefficients(shadow_model);
    background(20);
  endtask

  // Packets around a clk_fs soft reset with the FIFO empty: a packet whose
  // last word follows the RESET word is dropped, a WRITE header there loses
  // its data word, and later words are not taken.
  task automatic reset_edge_case(input int kind);
    int unsigned id;
    logic [31:0] status;
    background(60);
    if (kind == 3) begin
      random_load();
      background(100);
    end
    id = reads_sent;
    soft_reset(DOMAIN_FS);
    case (kind)
      0: send_read(REG_ID, 1'b1);
      1: begin
        background(1);
        send_read(REG_ID, 1'b1);
      end
      2: send_word({OP_WRITE, 4'h0, REG_PEAK_MIN, 16'h0});
      default: command(CMD_COMMIT);
    endcase
    background(SOFT_RESET_START + SOFT_RESET_CYCLES);
    if (kind == 2) begin
      id = reads_sent;
      send_read(REG_MIN_SAMPLES);
    end
    marker();
    background(100);
    if (kind < 2 && reads_answered != id) fail($sformatf("READ after a clk_fs RESET (case %0d) answered", kind));
    forget_reads();
    if (kind == 2 && read_values[id] != 32'd24) fail("WRITE header after a clk_fs RESET was not dropped");
    check_register(REG_PEAK_MIN, 32'h0000_8000);
    read_register(REG_STATUS, status);
    if (status[ST_DROPPED] != (kind != 1))
      fail($sformatf("packet after a clk_fs RESET (case %0d): TRANSFER_DROPPED %b", kind, status[ST_DROPPED]));
    if (status[ST_PENDING]) fail("COMMIT after a clk_fs RESET left pending");
    command(CMD_CLEAR);
    background(20);
  endtask

  task automatic test_resets();
    logic [2:0] domain_list [4];
    int unsigned moved;
    source_on = 1'b1;
    background(64);

    // rst_n at 2 ns with words held under back-pressure
    rsp_ready_level = 1'b0;
    send_read(REG_ID);
    background(3);
    send_read(REG_CONTROL);
    background(3);
    send_read(REG_DELAY_MAX);
    background(40);
    if (rsp_valid !== 1'b1) fail("no response word held before the reset");
    moved = words_moved;
    ready_after_release = 1'b1;
    reset_pulse(2.0);
    source_on = 1'b1;
    background(100);
    if (words_moved != moved) fail("a response word moved after rst_n");
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONTROL, 32'h1);

    // rst_n in each cycle of a FIFO transfer and of a commit
    for (int offset = 1; offset <= READ_SPAN; offset++) hard_reset_case(offset, 1'b0);
    for (int offset = 1; offset <= COMMIT_SPAN; offset++) hard_reset_case(offset, 1'b1);
    check_register(REG_DELAY_MAX, 32'd32);
    check_register(REG_DELAY_RESULT, 32'h0);
    check_register(REG_GAIN_RESULT, 32'h0);
    check_register(REG_CORR_CYCLES, 32'h0);

    // soft resets alone and together, in each cycle of a FIFO transfer and of a commit
    write_register(REG_DELAY_MAX, 32'd40);
    background(8);
    write_register(REG_CONTROL, 32'h0);
    auto_commit_model = 1'b0;
    domain_list = '{DOMAIN_FS, DOMAIN_H, DOMAIN_Q, DOMAIN_FS | DOMAIN_H | DOMAIN_Q};
    foreach (domain_list[d]) begin
      for (int offset = 1; offset <= READ_SPAN; offset++) soft_reset_case(domain_list[d], offset, 1'b0);
      check_register(REG_DELAY_MAX, domain_list[d][2] ? 32'd32 : 32'd40);
      check_register(REG_CONTROL, domain_list[d][2] ? 32'h1 : 32'h0);
      write_register(REG_DELAY_MAX, 32'd40);
      background(8);
      write_register(REG_CONTROL, 32'h0);
      for (int offset = 1; offset <= COMMIT_SPAN; offset++) soft_reset_case(domain_list[d], offset, 1'b1);
      write_register(REG_DELAY_MAX, 32'd40);
      background(8);
      write_register(REG_CONTROL, 32'h0);
    end
    check_sat_count();
    for (int kind = 0; kind < 4; kind++) reset_edge_case(kind);
  endtask

  // ------------------------------------------------------------------
  // learning

  // model/identify.py gives 8.8 dB (19.7) and 10.2 dB (20.3) of improvement
  // and a delay estimate 0.06 to 0.08 above the loop delay, from the PA memory
  localparam real LINEARIZATION_MARGIN_DB = 5.0;
  localparam real DELAY_BIAS = 0.07;
  localparam real DELAY_BOUND = 0.05;
  localparam int LINEAR_BOUND = 10;

  task automatic test_learning();
    logic [31:0] status, value;
    logic [31:0] bank [MAX_N];
    int real_part, imaginary_part, sum_re, sum_im;
    real delay, error_before, error_after, estimate, expected;
    delay = 19.7;
    void'($value$plusargs("delay=%f", delay));
    default_pa();
    set_loop_delay(delay);
    expected = delay + DELAY_BIAS;
    source_on = 1'b1;
    write_register(REG_CAPTURE_LENGTH, 32'd512);
    background(200);

    start_error_measure();
    background(1024);
    error_on = 1'b0;
    error_before = error_db();

    learn(512, E_NONE, status);
    read_register(REG_DELAY_RESULT, value);
    estimate = value[21:16] + real'(value[15:0]) / 65536.0;
    note($sformatf("loop delay %0.3f, DELAY_RESULT %h (%0.4f)", delay, value, estimate));
    if (estimate < expected - DELAY_BOUND || estimate > expected + DELAY_BOUND)
      fail($sformatf("delay estimate %0.4f outside %0.3f +- %0.2f", estimate, expected, DELAY_BOUND));
    read_register(REG_GAIN_RESULT, value);
    if (value == 32'h0) fail("GAIN_RESULT is 0 after a successful run");
    background(16);
    marker();
    background(64);

    start_error_measure();
    background(1024);
    error_on = 1'b0;
    error_after = error_db();
    note($sformatf("linearization error %0.2f dB before, %0.2f dB after the swap", error_before, error_after));
    if (error_after > error_before - LINEARIZATION_MARGIN_DB)
      fail($sformatf("error improved by %0.2f dB, less than %0.1f dB", error_before - error_after, LINEARIZATION_MARGIN_DB));

    // A linear loop over a long capture must give back a linear inverse of
    // unit gain. A small error in mu spreads the first-order term over the
    // taps, so their sum is checked, and every higher-order term.
    identity_bank(bank);
    host_load(bank);
    commit_and_swap();
    pa_saturation = 1.0e6;
    pa_am_pm = 0.0;
    pa_memory_re = 0.0;
    pa_memory_im = 0.0;
    write_register(REG_CAPTURE_LENGTH, 32'd4096);
    background(200);
    learn(4096, E_NONE, status);
    read_register(REG_DELAY_RESULT, value);
    note($sformatf("linear loop: DELAY_RESULT %h (%0.4f)", value, value[21:16] + real'(value[15:0]) / 65536.0));
    sum_re = 0;
    sum_im = 0;
    for (int j = 0; j < coefs; j++) begin
      real_part = $signed(shadow_model[j][27:16]);
      imaginary_part = $signed(shadow_model[j][11:0]);
      note($sformatf("linear loop: COEF[%0d] %0d %0d", j, real_part, imaginary_part));
      if (j % 3 == 0) begin
        sum_re += real_part;
        sum_im += imaginary_part;
      end else if (real_part > LINEAR_BOUND || real_part < -LINEAR_BOUND || imaginary_part > LINEAR_BOUND ||
                   imaginary_part < -LINEAR_BOUND) begin
        fail($sformatf("linear loop: COEF[%0d] = %h, expected 0 within %0d", j, shadow_model[j], LINEAR_BOUND));
      end
    end
    if (sum_re > 1024 + LINEAR_BOUND || sum_re < 1024 - LINEAR_BOUND || sum_im > LINEAR_BOUND || sum_im < -LINEAR_BOUND)
      fail($sformatf("linear loop: first-order taps add up to %0d %0d, expected 1024 0 within %0d", sum_re, sum_im,
                     LINEAR_BOUND));
    background(16);
    marker();
    background(64);
  endtask

  // ------------------------------------------------------------------
  // learning errors

  task automatic bad_length(input int length);
    logic [31:0] status;
    int unsigned sent;
    write_register(REG_CAPTURE_LENGTH, length);
    background(8);
    command(CMD_LEARN);
    sent = cycle;
    check_learn_event(E_BAD_LENGTH, 400, status);
    if (learn_event_cycles[learn_events_taken - 1] > sent + 64)
      fail($sformatf("BAD_LENGTH for %0d took %0d cycles", length, learn_event_cycles[learn_events_taken - 1] - sent));
  endtask

  // LEARN, then the tone from 'start' for 64 cycles before the marker, so
  // that every run from the same start captures the same samples
  task automatic edge_learn(input int unsigned start, output logic [31:0] status);
    command(CMD_LEARN);
    background(20);
    signal_index = start;
    background(64);
    marker();
    record_t0 = cycle + LATENCY + 1;
    record_on = 1'b1;
    background(EDGE_LENGTH + LATENCY + 4);
    record_on = 1'b0;
    wait_learn_event(status, 600000);
  endtask

  task automatic window_sums(output int delay, output logic [63:0] energy_x, output logic [63:0] energy_y,
                             output logic [63:0] peak);
    int window;
    longint xr, xi, yr, yi, c_re, c_im, sum_x, sum_y;
    logic [63:0] measure;
    window = EDGE_LENGTH - EDGE_DELAY_MAX - 3;
    delay = 0;
    peak = 64'h0;
    for (int d = 1; d <= EDGE_DELAY_MAX; d++) begin
      c_re = 0;
      c_im = 0;
      for (int n = 0; n < window; n++) begin
        xr = longint'($signed(record_x[n][31:16]));
        xi = longint'($signed(record_x[n][15:0]));
        yr = longint'($signed(record_y[n + d][31:16]));
        yi = longint'($signed(record_y[n + d][15:0]));
        c_re += xr * yr + xi * yi;
        c_im += xi * yr - xr * yi;
      end
      c_re = c_re >>> 10;
      c_im = c_im >>> 10;
      measure = 64'(c_re * c_re) + 64'(c_im * c_im);
      if (d == 1 || measure > peak) begin
        peak = measure;
        delay = d;
      end
    end
    sum_x = 0;
    sum_y = 0;
    for (int n = 0; n < window; n++) begin
      xr = longint'($signed(record_x[n][31:16]));
      xi = longint'($signed(record_x[n][15:0]));
      yr = longint'($signed(record_y[n + delay][31:16]));
      yi = longint'($signed(record_y[n + delay][15:0]));
      sum_x += xr * xr + xi * xi;
      sum_y += yr * yr + yi * yi;
    end
    energy_x = 64'(sum_x >>> 10);
    energy_y = 64'(sum_y >>> 10);
  endtask

  function automatic logic [63:0] peak_floor(input logic [63:0] energy_x, input logic [63:0] energy_y, input int p);
    return ((energy_x * 64'(p)) >> 16) * energy_y;
  endfunction

  // the largest PEAK_MIN with M(D) >= T, or -1 when every PEAK_MIN passes
  function automatic int peak_edge(input logic [63:0] energy_x, input logic [63:0] energy_y, input logic [63:0] peak);
    int low, high, middle;
    if (peak_floor(energy_x, energy_y, 65535) <= peak) return -1;
    low = 0;
    high = 65535;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (peak_floor(energy_x, energy_y, middle) <= peak) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic string error_name(input int code);
    case (code)
      E_NONE:           return "LEARN_DONE";
      E_CAPTURE_GAP:    return "CAPTURE_GAP";
      E_LOW_ENERGY:     return "LOW_ENERGY";
      E_LOW_PEAK:       return "LOW_PEAK";
      E_DELAY_AT_LIMIT: return "DELAY_AT_LIMIT";
      default:          return $sformatf("error code %0d", code);
    endcase
  endfunction

  task automatic edge_run(input int unsigned start, input logic [7:0] address, input logic [31:0] value,
                          input int code, input string what, output logic [31:0] status);
    logic [31:0] probe_x [EDGE_LENGTH];
    logic [31:0] probe_y [EDGE_LENGTH];
    probe_x = record_x;
    probe_y = record_y;
    write_register(address, value);
    background(8);
    edge_learn(start, status);
    if (record_x != probe_x || record_y != probe_y) fail($sformatf("bench: capture from %0d differs from its probe", start));
    if (status[7:0] !== learn_outcome(code))
      fail($sformatf("%s ended with STATUS %h, due %s", what, status, error_name(code)));
  endtask

  // The aligner's checks at their edges. The bench records the window that
  // the capture takes, from the ports, and computes E_x, E_y, D and M(D) by
  // the aligner arithmetic (Energies and checks). ENERGY_MIN and PEAK_MIN are
  // then set to the last value that passes and to the next one, on captures
  // of the same samples.
  task automatic aligner_edges();
    logic [31:0] status, value;
    logic [31:0] bank [MAX_N];
    int unsigned starts [2];
    int delay, last_pass;
    logic [63:0] energy_x, energy_y, peak;

    identity_bank(bank);
    host_load(bank);
    commit_and_swap();
    write_register(REG_CONTROL, 32'h0);
    auto_commit_model = 1'b0;
    write_register(REG_CAPTURE_LENGTH, EDGE_LENGTH);
    write_register(REG_DELAY_MAX, EDGE_DELAY_MAX);
    make_signal(0.3);
    default_pa();
    pa_saturation = 1.0e6;
    pa_am_pm = 0.0;
    pa_memory_re = 0.0;
    pa_memory_im = 0.0;
    set_loop_delay(7.4);
    loop_gain_re = 0.6 * $cos(0.8);
    loop_gain_im = 0.6 * $sin(0.8);
    background(64);

    // LOW_PEAK at two starts of the tone, and LOW_ENERGY on E_y
    starts = '{0, 1500};
    foreach (starts[s]) begin
      write_register(REG_ENERGY_MIN, 32'h0);
      write_register(REG_PEAK_MIN, 32'h0);
      background(8);
      edge_learn(starts[s], status);
      if (status[7:0] !== learn_outcome(E_NONE)) fail($sformatf("bench: probe from %0d ended with STATUS %h", starts[s], status));
      window_sums(delay, energy_x, energy_y, peak);
      last_pass = peak_edge(energy_x, energy_y, peak);
      note($sformatf("capture from %0d: E_x %0d, E_y %0d, M(%0d) %0d, last PEAK_MIN that passes %h", starts[s], energy_x,
                     energy_y, delay, peak, last_pass));
      if (last_pass < 0) begin
        fail($sformatf("bench: every PEAK_MIN passes in the capture from %0d", starts[s]));
        continue;
      end
      edge_run(starts[s], REG_PEAK_MIN, last_pass, E_NONE,
               $sformatf("PEAK_MIN %h (E_x %0d, E_y %0d, T %0d <= M(%0d) %0d)", last_pass, energy_x, energy_y,
                         peak_floor(energy_x, energy_y, last_pass), delay, peak), status);
      edge_run(starts[s], REG_PEAK_MIN, last_pass + 1, E_LOW_PEAK,
               $sformatf("PEAK_MIN %h (E_x %0d, E_y %0d, T %0d > M(%0d) %0d)", last_pass + 1, energy_x, energy_y,
                         peak_floor(energy_x, energy_y, last_pass + 1), delay, peak), status);
      if (status[7:0] === learn_outcome(E_LOW_PEAK)) begin
        read_register(REG_DELAY_RESULT, value);
        if (value !== {10'd0, 6'(delay), 16'h0})
          fail($sformatf("DELAY_RESULT after LOW_PEAK reads %h, due %h", value, {10'd0, 6'(delay), 16'h0}));
      end
      if (s == 0) begin
        write_register(REG_PEAK_MIN, 32'h0);
        edge_run(starts[s], REG_ENERGY_MIN, energy_y, E_NONE,
                 $sformatf("ENERGY_MIN %0d equal to E_y (E_x %0d)", energy_y, energy_x), status);
        edge_run(starts[s], REG_ENERGY_MIN, energy_y + 1, E_LOW_ENERGY,
                 $sformatf("ENERGY_MIN %0d one above E_y (E_x %0d)", energy_y + 1, energy_x), status);
      end
    end

    // LOW_ENERGY on E_x, with the feedback stronger than the output
    loop_gain_re = 1.6 * $cos(0.8);
    loop_gain_im = 1.6 * $sin(0.8);
    write_register(REG_ENERGY_MIN, 32'h0);
    write_register(REG_PEAK_MIN, 32'h0);
    background(8);
    edge_learn(starts[0], status);
    if (status[7:0] !== learn_outcome(E_NONE)) fail($sformatf("bench: probe from %0d ended with STATUS %h", starts[0], status));
    window_sums(delay, energy_x, energy_y, peak);
    note($sformatf("capture from %0d with a feedback gain of 1.6: E_x %0d, E_y %0d", starts[0], energy_x, energy_y));
    if (energy_x >= energy_y) fail("bench: E_x is not the smaller energy");
    edge_run(starts[0], REG_ENERGY_MIN, energy_x, E_NONE,
             $sformatf("ENERGY_MIN %0d equal to E_x (E_y %0d)", energy_x, energy_y), status);
    edge_run(starts[0], REG_ENERGY_MIN, energy_x + 1, E_LOW_ENERGY,
             $sformatf("ENERGY_MIN %0d one above E_x (E_y %0d)", energy_x + 1, energy_y), status);

    write_register(REG_CONTROL, 32'h1);
    auto_commit_model = 1'b1;
    write_register(REG_CAPTURE_LENGTH, 32'd8192);
    write_register(REG_DELAY_MAX, 32'd32);
    write_register(REG_ENERGY_MIN, 32'h0001_0000);
    write_register(REG_PEAK_MIN, 32'h0000_8000);
    make_signal(0.7);
    default_pa();
    background(64);
  endtask

  task automatic test_errors();
    logic [31:0] status, value;
    logic [31:0] kept [MAX_N];
    int unsigned capture_end;
    int exact_row0 [2 * MAX_N];
    int exact_row1 [2 * MAX_N];

    default_pa();
    source_on = 1'b1;
    background(64);

    // capture length bounds, L_min = 32 + 3 + 3 + max(M, 24)
    bad_length(257);
    bad_length(60);
    bad_length(8194);
    bad_length(0);

    // aligner gain denominator of 0, and a first pivot of 0
    write_register(REG_CAPTURE_LENGTH, 32'd256);
    background(8);
    impulse_learn(1'b0, E_ZERO_GAIN);
    impulse_learn(1'b1, E_PIVOT);
    check_coefficients(shadow_model);

    // exact results from the reference models, from the tables of the build's
    // TAPS (tb/adair_dpd_exact_tables.sv, written by tb/exact_learning.py)
    if (!adair_dpd_exact_tables::exact_known(taps)) begin
      fail($sformatf("no exact learning table for TAPS = %0d", taps));
    end else begin
      for (int k = 0; k < 2 * MAX_N; k++) begin
        exact_row0[k] = adair_dpd_exact_tables::exact_coefficient(taps, 0, k);
        exact_row1[k] = adair_dpd_exact_tables::exact_coefficient(taps, 1, k);
      end
      exact_learn(64'h0000_0001_2345_6789, 2, 6, 32'h0001_0000, 32'h0,
                  adair_dpd_exact_tables::exact_delay_result(taps, 0),
                  adair_dpd_exact_tables::exact_gain_result(taps, 0), exact_row0);
      exact_learn(64'h0000_0002_2345_6789, 12, 0, 32'h1, 32'h1,
                  adair_dpd_exact_tables::exact_delay_result(taps, 1),
                  adair_dpd_exact_tables::exact_gain_result(taps, 1), exact_row1);
    end

    write_register(REG_MIN_SAMPLES, 32'd40);
    background(8);
    bad_length(76);
    write_register(REG_CAPTURE_LENGTH, 32'd78);
    background(8);
    learn_any(78, status);
    if (status[7:4] == E_BAD_LENGTH || status[7:4] == E_CAPTURE_GAP)
      fail("shortest legal capture with MIN_SAMPLES 40 refused");
    if (status[ST_DONE]) begin
      background(16);
      marker();
    end
    write_register(REG_MIN_SAMPLES, 32'd24);
    write_register(REG_CAPTURE_LENGTH, 32'd62);
    background(8);
    learn_any(62, status);
    if (status[7:4] == E_BAD_LENGTH || status[7:4] == E_CAPTURE_GAP)
      fail("shortest legal capture refused");
    if (status[ST_DONE]) begin
      background(16);
      marker();
    end

    write_register(REG_CAPTURE_LENGTH, 32'd256);
    background(8);
    fb_mode = FB_ZERO;
    learn(256, E_LOW_ENERGY, status);
    fb_mode = FB_NOISE;
    learn(256, E_LOW_PEAK, status);
    default_pa();

    write_register(REG_DELAY_MAX, 32'd24);
    set_loop_delay(25.0);
    background(64);
    learn(256, E_DELAY_AT_LIMIT, status);
    set_loop_delay(1.0);
    background(64);
    learn(256, E_DELAY_AT_LIMIT, status);
    write_register(REG_DELAY_MAX, 32'd32);
    default_pa();
    background(64);

    // no fractional iterations, mu stays at 1/2
    write_register(REG_ALIGN_ITERATIONS, 32'd0);
    background(64);
    learn_any(256, status);
    check_register(REG_DELAY_RESULT, {10'd0, 6'd20, 16'h8000});
    write_register(REG_ALIGN_ITERATIONS, 32'd6);

    // a loop gain of -0.11 asks for an aligner gain past -8, which saturates
    loop_gain_re = -0.11;
    loop_gain_im = 0.0;
    background(64);
    learn_any(256, status);
    read_register(REG_GAIN_RESULT, value);
    if (value[31:16] != 16'h8001) fail($sformatf("GAIN_RESULT %h for a loop gain of -0.11", value));
    default_pa();
    background(64);

    // gaps in the capture
    learn_start(256, capture_end);
    fb_gap_on = 1'b1;
    fb_gap_cycle = capture_end - 100;
    background(capture_end - cycle + 4);
    fb_gap_on = 1'b0;
    check_learn_event(E_CAPTURE_GAP, 600000, status);
    learn_start(256, capture_end);
    background(100);
    check_status(32'h1 << ST_BUSY, 32'h7);
    background(capture_end - cycle + 4);
    check_learn_event(E_CAPTURE_GAP, 600000, status);

    // a PA whose inverse needs a coefficient past 2.0
    for (int j = 0; j < coefs; j++) read_register(REG_COEF + j, kept[j]);
    make_signal(0.5);
    pa_fifth = 6.0;
    background(64);
    learn(256, E_CLIP, status);
    check_coefficients(kept);
    make_signal(0.7);
    default_pa();

    // the longest capture, aborted once it has been taken
    write_register(REG_CAPTURE_LENGTH, 32'd8192);
    background(8);
    learn_start(8192, capture_end);
    background(capture_end - cycle + 200);
    check_status(32'h1 << ST_BUSY, 32'hF7);
    command(CMD_ABORT);
    check_learn_event(E_ABORTED, 2000, status);
    check_coefficients(kept);

    aligner_edges();
  endtask

  // ------------------------------------------------------------------
  // markers, packets and saturation inside a tone

  task automatic test_markers();
    logic [31:0] bank [MAX_N];
    logic [31:0] corner [8];
    source_on = 1'b1;
    background(64);
    random_load();
    commit_and_swap();

    for (int round = 0; round < 12; round++) begin
      background(prng_range(5, 30));
      marker();
      background(prng_range(1, 6));
      send_read(REG_CONTROL);
      background(prng_range(0, 4));
      write_register(REG_PEAK_MIN, 32'h0000_8000 + round, prng_range(0, 5));
      background(prng_range(2, 8));
      marker();
      marker();
      send_read(REG_PEAK_MIN);
      background(prng_range(0, 3));
      send_word({4'h9, 4'h0, 8'h00, 16'h0});
      idle(prng_range(1, 3));
    end
    wait_reads();

    // a WRITE whose data word looks like a marker while a commit is pending
    random_load();
    background(100);
    command(CMD_COMMIT);
    background(60);
    write_register(REG_PEAK_MIN, MARKER_WORD | 32'h1234);
    background(40);
    check_register(REG_PEAK_MIN, 32'h0000_1234);
    check_status(32'h1 << ST_PENDING, 32'h1 << ST_PENDING);
    marker();
    background(40);

    // full scale, corner inputs and saturation
    for (int j = 0; j < coefs; j++) bank[j] = 32'h0;
    bank[0] = coefficient(-2048, -2048);
    bank[1] = coefficient(-2048, -2048);
    bank[3] = coefficient(2047, 2047);
    bank[5] = coefficient(-2048, 2047);
    host_load(bank);
    commit_and_swap();
    corner = '{32'h8000_8000, 32'h7FFF_7FFF, 32'h8000_7FFF, 32'h7FFF_8000,
               32'h8000_0000, 32'h0000_8000, 32'h8001_8001, 32'h4000_C000};
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) slot(1'b1, 1'b0, corner[(k + round) % 8]);
      for (int k = 0; k < 8; k++) slot(1'b1, 1'b0, corner[prng() % 8]);
      idle(3);
    end
    for (int k = 0; k < 256; k++) slot(1'b1, 1'b0, prng());
    source_on = 1'b0;
    idle(40);
    check_sat_count();
    check_status(32'h1 << ST_SATURATED, 32'h1 << ST_SATURATED);
    if (sat_model == 0) fail("bench: no saturated sample");
    command(CMD_CLEAR);
    idle(20);
    check_status(32'h0, 32'h1 << ST_SATURATED);
    check_sat_count();
    identity_bank(bank);
    source_on = 1'b1;
    host_load(bank);
    commit_and_swap();
    background(200);
  endtask

  // ------------------------------------------------------------------
  // configuration registers and packet handling

  task automatic test_config();
    logic [31:0] status, value;
    logic [31:0] patterns [4];
    logic [7:0] unmapped [6];
    int unsigned id;
    source_on = 1'b1;
    background(32);

    // reset values
    check_register(REG_ID, {ID_UPPER, 8'(taps)});
    check_register(REG_CONTROL, 32'h1);
    check_register(REG_STATUS, 32'h0);
    check_register(REG_CAPTURE_LENGTH, 32'd8192);
    check_register(REG_DELAY_MAX, 32'd32);
    check_register(REG_MIN_SAMPLES, 32'd24);
    check_register(REG_ENERGY_MIN, 32'h0001_0000);
    check_register(REG_PEAK_MIN, 32'h0000_8000);
    check_register(REG_REGULARIZATION, 32'h0);
    check_register(REG_ALIGN_ITERATIONS, 32'd6);
    check_register(REG_SAT_COUNT, 32'h0);
    check_register(REG_DELAY_RESULT, 32'h0);
    check_register(REG_GAIN_RESULT, 32'h0);
    check_register(REG_CORR_CYCLES, 32'h0);
    check_coefficients(shadow_model);

    // read and write
    patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5554, 32'h0000_0000};
    foreach (patterns[p]) begin
      write_register(REG_CONTROL, patterns[p]);
      write_register(REG_CAPTURE_LENGTH, patterns[p], 2);
      write_register(REG_MIN_SAMPLES, patterns[p]);
      write_register(REG_ENERGY_MIN, patterns[p], 1);
      write_register(REG_PEAK_MIN, patterns[p]);
      write_register(REG_REGULARIZATION, patterns[p], 3);
      write_register(REG_ALIGN_ITERATIONS, patterns[p]);
      background(20);
      check_register(REG_CONTROL, patterns[p] & 32'h1);
      check_register(REG_CAPTURE_LENGTH, patterns[p] & 32'h3FFF);
      check_register(REG_MIN_SAMPLES, patterns[p] & 32'h3FFF);
      check_register(REG_ENERGY_MIN, patterns[p]);
      check_register(REG_PEAK_MIN, patterns[p] & 32'hFFFF);
      check_register(REG_REGULARIZATION, patterns[p]);
      check_register(REG_ALIGN_ITERATIONS, patterns[p] & 32'hF);
      check_status(32'h0, STATUS_MASK);
    end
    write_register(REG_DELAY_MAX, 32'd0);
    check_register(REG_DELAY_MAX, 32'd2);
    write_register(REG_DELAY_MAX, 32'd1);
    check_register(REG_DELAY_MAX, 32'd2);
    write_register(REG_DELAY_MAX, 32'd63);
    check_register(REG_DELAY_MAX, 32'd63);
    write_register(REG_DELAY_MAX, 32'd17);
    check_register(REG_DELAY_MAX, 32'd17);
    check_status(32'h0, STATUS_MASK);
    write_register(REG_DELAY_MAX, 32'd32);
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_CAPTURE_LENGTH, 32'd8192);
    write_register(REG_MIN_SAMPLES, 32'd24);
    write_register(REG_ENERGY_MIN, 32'h0001_0000);
    write_register(REG_PEAK_MIN, 32'h0000_8000);
    write_register(REG_ALIGN_ITERATIONS, 32'd6);

    // read-only and unmapped addresses
    foreach (patterns[p]) begin
      write_register(REG_ID, patterns[p]);
      background(2);
      write_register(REG_STATUS, patterns[p]);
      background(2);
      write_register(REG_SAT_COUNT, patterns[p]);
      background(2);
      write_register(REG_DELAY_RESULT, patterns[p]);
      background(2);
      write_register(REG_GAIN_RESULT, patterns[p]);
      background(2);
      write_register(REG_CORR_CYCLES, patterns[p]);
      background(2);
    end
    background(20);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS, 32'h0);
    check_register(REG_SAT_COUNT, 32'h0);
    check_register(REG_DELAY_RESULT, 32'h0);
    check_register(REG_GAIN_RESULT, 32'h0);
    check_register(REG_CORR_CYCLES, 32'h0);
    unmapped = '{8'h0E, 8'h0F, 8'(8'h10 + coefs), 8'h1F, 8'h80, 8'hFF};
    foreach (unmapped[a]) begin
      write_register(unmapped[a], 32'hFFFF_FFFF);
      background(6);
      check_register(unmapped[a], 32'h0);
    end

    // coefficient fields, ownership and commit
    for (int j = 0; j < coefs; j++) begin
      write_register(REG_COEF + j, 32'hFFFF_FFFF ^ (32'h1 << j));
      background(6);
    end
    for (int j = 0; j < coefs; j++) check_register(REG_COEF + j, (32'hFFFF_FFFF ^ (32'h1 << j)) & COEF_MASK);
    check_status(32'h1 << ST_OWNER_HOST, STATUS_MASK);
    commit_and_swap();
    check_status(32'h0, STATUS_MASK);
    random_load();
    commit_and_swap();

    // unknown opcodes
    send_word({4'h0, 4'h0, 8'h02, 16'h0});
    for (int op = 6; op < 16; op++) begin
      background(3);
      send_word({op[3:0], 4'h0, 8'h02, 16'h0});
    end
    background(40);
    check_status(32'h1 << ST_BAD_OPCODE, STATUS_MASK);
    command(CMD_CLEAR);
    background(20);
    check_status(32'h0, STATUS_MASK);

    // untagged slots inside a WRITE, and back-to-back tagged words
    write_register(REG_MIN_SAMPLES, 32'd333, 7);
    background(4);
    check_register(REG_MIN_SAMPLES, 32'd333);
    write_register(REG_MIN_SAMPLES, 32'd24);
    send_read(REG_ID);
    send_read(REG_CONTROL);
    write_register(REG_PEAK_MIN, 32'h0000_4321);
    send_read(REG_PEAK_MIN);
    send_read(REG_DELAY_MAX);
    id = reads_sent - 4;
    wait_reads();
    if (read_values[id] != ID_VALUE || read_values[id + 1] != 32'h1 || read_values[id + 2] != 32'h4321 ||
        read_values[id + 3] != 32'd32)
      fail("back-to-back packets out of order or wrong");
    write_register(REG_PEAK_MIN, 32'h0000_8000);

    // back-pressure with a random ready
    for (int k = 0; k < 24; k++) begin
      rsp_ready_level = (prng() % 2) != 0;
      send_read(REG_COEF + (k % coefs));
      background(prng_range(3, 9));
    end
    while (reads_answered < reads_sent) begin
      rsp_ready_level = (prng() % 4) != 0;
      background(1);
    end
    rsp_ready_level = 1'b1;
    for (int k = 0; k < 24; k++)
      if (read_values[reads_sent - 24 + k] != (shadow_model[k % coefs] & COEF_MASK))
        fail($sformatf("COEF read %0d under back-pressure wrong", k));

    // 21 READs held with the response stream stopped, and one more dropped
    for (int extra = 0; extra < 2; extra++) begin
      rsp_ready_level = 1'b0;
      id = reads_sent;
      for (int k = 0; k < 4; k++) begin
        send_read(REG_ID);
        background(3);
      end
      background(60);
      for (int k = 0; k < 17 + extra; k++) send_read(8'h10 + (k % coefs));
      background(60);
      rsp_ready_level = 1'b1;
      background(300);
      if (reads_answered != id + 21)
        fail($sformatf("%0d of %0d READs answered with the stream stopped, expected 21", reads_answered - id,
                       21 + extra));
      forget_reads();
      for (int k = 0; k < 21; k++)
        if (read_values[id + k] != ((k < 4) ? ID_VALUE : (shadow_model[(k - 4) % coefs] & COEF_MASK)))
          fail($sformatf("READ %0d of a full FIFO returned %h", k, read_values[id + k]));
      check_status(32'(extra) << ST_OVERFLOW, STATUS_MASK);
      command(CMD_CLEAR);
      background(20);
      check_status(32'h0, STATUS_MASK);
    end

    // LEARN while learning, READ during learning, and ABORT while learning
    write_register(REG_CAPTURE_LENGTH, 32'd256);
    default_pa();
    learn_start(256, id);
    background(id - cycle + 20);
    check_status(32'h1 << ST_BUSY, 32'hF7);
    command(CMD_LEARN);
    wait_learn_event(status, 600000);
    if (status[7:0] != learn_outcome(E_NONE)) fail($sformatf("run with a second LEARN ended %h", status));
    else take_solver_result();
    background(2000);
    if (learn_events.size() != learn_events_taken) fail("second LEARN started another run");
    background(16);
    marker();
    background(40);
    for (int j = 0; j < coefs; j++) shadow_model[j] = active_bank[j];
    learn_start(256, id);
    background(100);
    command(CMD_ABORT);
    check_learn_event(E_ABORTED, 4000, status);
    check_coefficients(shadow_model);
    check_status(learn_outcome(E_ABORTED), 32'hFF);
    command(CMD_LEARN);
    background(40);
    check_status(32'h1, 32'hF7);
    command(CMD_ABORT);
    check_learn_event(E_ABORTED, 4000, status);
    command(CMD_CLEAR);
    background(20);
    check_status(32'h0, STATUS_MASK);
  endtask

  // ------------------------------------------------------------------
  // shadow bank ownership and ordering

  task automatic test_ownership();
    logic [31:0] status, value;
    int unsigned capture_end, learn_sent, run_length;
    int unsigned corr_clk_h;

    default_pa();
    source_on = 1'b1;
    write_register(REG_CAPTURE_LENGTH, 32'd512);
    background(64);

    // a full run for the timing of the later resets
    learn_start(512, capture_end);
    background(capture_end - cycle + 4);
    check_learn_event(E_NONE, 600000, status);
    run_length = learn_event_cycles[learn_events_taken - 1] - capture_end;
    take_solver_result();
    read_register(REG_CORR_CYCLES, value);
    corr_clk_h = value[23:0];
    note($sformatf("capture end to learn event %0d cycles, correlation %0d clk_h cycles", run_length, corr_clk_h));

    // a host write after the solver result is refused; the solver set swaps
    write_register(REG_COEF + 4, coefficient(11, 22));
    background(40);
    check_status((32'h1 << ST_REFUSED) | (32'h1 << ST_OWNER_SOLVER) | (32'h1 << ST_PENDING),
                 (32'h1 << ST_REFUSED) | (32'h3 << ST_OWNER_HOST) | (32'h1 << ST_PENDING));
    check_register(REG_COEF + 4, shadow_model[4]);
    marker();
    background(40);
    if (swaps != 1) fail("solver set did not swap");
    command(CMD_CLEAR);
    background(20);

    // a host load during the capture makes the run end with BANK_BUSY
    learn_start(512, capture_end);
    background(capture_end - cycle + 20);
    write_register(REG_COEF + 2, coefficient(-40, 90));
    background(20);
    check_status((32'h1 << ST_OWNER_HOST) | (32'h1 << ST_BUSY), (32'h3 << ST_OWNER_HOST) | 32'h1);
    check_learn_event(E_BANK_BUSY, 600000, status);
    check_coefficients(shadow_model);
    commit_and_swap();
    if (swaps != 2) fail("host set did not swap after BANK_BUSY");

    // with AUTO_COMMIT off the solver keeps the bank until a host COMMIT
    write_register(REG_CONTROL, 32'h0);
    auto_commit_model = 1'b0;
    background(16);
    learn(512, E_NONE, status);
    write_register(REG_COEF + 7, coefficient(5, 5));
    background(40);
    check_status((32'h1 << ST_REFUSED) | (32'h1 << ST_OWNER_SOLVER), (32'h1 << ST_REFUSED) | (32'h3 << ST_OWNER_HOST) | (32'h1 << ST_PENDING));
    commit_and_swap();
    if (swaps != 3) fail("host COMMIT of the solver set did not swap");
    write_register(REG_CONTROL, 32'h1);
    auto_commit_model = 1'b1;
    command(CMD_CLEAR);
    background(20);

    // soft resets of clk_h during alignment and during correlation, and of clk_fs in the capture
    learn_start(512, capture_end);
    background(capture_end - cycle + 24);
    soft_reset(DOMAIN_H);
    check_learn_event(E_RESET_ABORT, 600000, status);
    learn_start(512, capture_end);
    background(capture_end - cycle + run_length - 3 * corr_clk_h / 2);
    soft_reset(DOMAIN_H);
    check_learn_event(E_RESET_ABORT, 600000, status);
    learn_start(512, capture_end);
    background(200);
    soft_reset(DOMAIN_FS);
    check_learn_event(E_RESET_ABORT, 600000, status);
    background(64);
    learn(512, E_NONE, status);
    marker();
    background(40);

    // a commit followed at once by a marker
    random_load();
    background(100);
    command(CMD_COMMIT);
    marker();
    background(60);
    check_status(32'h1 << ST_PENDING, 32'h1 << ST_PENDING);
    marker();
    background(40);
    check_status(32'h0, 32'h1 << ST_PENDING);

    // a soft reset of clk_fs while the configuration FIFO holds entries
    command(CMD_CLEAR);
    background(20);
    rsp_ready_level = 1'b0;
    for (int k = 0; k < 4; k++) begin
      send_read(REG_ID);
      background(3);
    end
    background(60);
    write_register(REG_CONTROL, 32'h0);
    send_read(REG_CONTROL);
    send_read(REG_CONTROL);
    background(8);
    soft_reset(DOMAIN_FS);
    background(60);
    rsp_ready_level = 1'b1;
    background(200);
    if (reads_answered != reads_sent - 2) fail("entries queued before a clk_fs reset were executed");
    forget_reads();
    check_register(REG_CONTROL, 32'h1);
    check_status(32'h1 << ST_DROPPED, 32'h1 << ST_DROPPED);
  endtask

  // ------------------------------------------------------------------
  // STATUS and learn events around COMMAND bits, ownership, register values
  // across soft resets

  task automatic expect_status(input string after, input logic [31:0] due);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value !== due) fail($sformatf("STATUS after %s reads %h, due %h", after, value, due));
  endtask

  task automatic expect_learn_event(input string after, input logic [31:0] due);
    logic [31:0] value;
    wait_learn_event(value, 4000);
    if (value !== due) fail($sformatf("learn event after %s carries STATUS %h, due %h", after, value, due));
  endtask

  // A run that ends in a COMMAND ends before its CLEAR_STATUS acts, so the
  // learn event shows the outcome and the STATUS read after it does not.
  task automatic learn_event_outcomes();
    logic [31:0] status;
    int unsigned capture_end, mismatches;
    int event_offset, clear_at;
    string first_mismatch;

    // from idle with the reset values
    command(CMD_LEARN | CMD_ABORT | CMD_CLEAR);
    expect_learn_event("LEARN, ABORT and CLEAR_STATUS in one COMMAND", learn_outcome(E_ABORTED));
    expect_status("LEARN, ABORT and CLEAR_STATUS in one COMMAND", 32'h0);

    write_register(REG_CAPTURE_LENGTH, 32'd3);
    background(8);
    command(CMD_LEARN | CMD_CLEAR);
    expect_learn_event("LEARN with CAPTURE_LENGTH 3 and CLEAR_STATUS in one COMMAND", learn_outcome(E_BAD_LENGTH));
    expect_status("LEARN with CAPTURE_LENGTH 3 and CLEAR_STATUS in one COMMAND", 32'h0);

    // COMMIT acts first, and a refused COMMIT sets COEF_REFUSED before the clear
    write_register(REG_CAPTURE_LENGTH, 32'd256);
    background(100);
    command(CMD_COMMIT | CMD_LEARN | CMD_ABORT | CMD_CLEAR);
    expect_learn_event("COMMIT, LEARN, ABORT and CLEAR_STATUS in one COMMAND",
                       (32'h1 << ST_PENDING) | learn_outcome(E_ABORTED));
    expect_status("COMMIT, LEARN, ABORT and CLEAR_STATUS in one COMMAND", 32'h1 << ST_PENDING);
    command(CMD_COMMIT | CMD_LEARN | CMD_ABORT | CMD_CLEAR);
    expect_learn_event("COMMIT refused, LEARN, ABORT and CLEAR_STATUS in one COMMAND",
                       (32'h1 << ST_PENDING) | (32'h1 << ST_REFUSED) | learn_outcome(E_ABORTED));
    expect_status("COMMIT refused, LEARN, ABORT and CLEAR_STATUS in one COMMAND", 32'h1 << ST_PENDING);
    background(100);
    marker();
    background(LATENCY + 4);
    if (swaps != 1) fail("bench: the commit of COMMIT, LEARN, ABORT and CLEAR_STATUS did not swap");

    // A run that ends on its own with a CLEAR_STATUS around its last clk_q
    // cycle. The first run finds the learn event's cycle, and the CLEAR_STATUS
    // is then placed from 24 cycles before the matching READ slot to 8 after.
    align_phase(0);
    learn_start(256, capture_end);
    fb_gap_on = 1'b1;
    fb_gap_cycle = capture_end - 256 + 60;
    check_learn_event(E_CAPTURE_GAP, 4000, status);
    event_offset = learn_event_cycles[learn_events_taken - 1] - capture_end;
    mismatches = 0;
    for (int offset = -24; offset <= 8; offset++) begin
      background(40);
      align_phase(0);
      learn_start(256, capture_end);
      fb_gap_cycle = capture_end - 256 + 60;
      clear_at = capture_end + event_offset - READ_LATENCY[0] + offset;
      if (clear_at <= int'(cycle)) begin
        fail("bench: CLEAR_STATUS placed before the capture");
        break;
      end
      background(clear_at - cycle - 1);
      command(CMD_CLEAR);
      wait_learn_event(status, 4000);
      if (status !== learn_outcome(E_CAPTURE_GAP)) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("learn event of a run ended by CAPTURE_GAP with CLEAR_STATUS %0d cycles before its header carries STATUS %h, due %h",
                                     learn_event_cycles[learn_events_taken - 1] - clear_at, status,
                                     learn_outcome(E_CAPTURE_GAP));
        mismatches++;
      end
    end
    fb_gap_on = 1'b0;
    if (mismatches > 0) begin
      fail(first_mismatch);
      note($sformatf("%0d of 33 placements of the CLEAR_STATUS gave a learn event without the outcome", mismatches));
    end
    command(CMD_CLEAR);
    background(20);
  endtask

  // COMMIT refused and CLEAR_STATUS in one COMMAND: the refusal comes first
  task automatic refused_commit_cleared();
    background(100);
    command(CMD_COMMIT);
    background(40);
    command(CMD_COMMIT | CMD_CLEAR);
    background(8);
    expect_status("COMMIT refused with CLEAR_STATUS in one COMMAND", 32'h1 << ST_PENDING);
    background(100);
    marker();
    background(LATENCY + 4);
    if (swaps != 2) fail("bench: the commit ahead of COMMIT with CLEAR_STATUS did not swap");
    command(CMD_CLEAR);
    background(20);
  endtask

  // ABORT releases the owner with or without a commit pending; the pending
  // commit stands and swaps at the next marker
  task automatic abort_releases_owner();
    write_register(REG_COEF, COEF_ONE);
    background(20);
    command(CMD_ABORT);
    background(8);
    expect_status("a COEF write and ABORT", 32'h0);

    write_register(REG_COEF, COEF_ONE);
    background(100);
    command(CMD_COMMIT);
    background(4);
    command(CMD_ABORT);
    background(8);
    expect_status("a COEF write, COMMIT and ABORT", 32'h1 << ST_PENDING);
    background(100);
    marker();
    background(LATENCY + 4);
    if (swaps != 3) fail("bench: the commit that ABORT followed did not swap");

    write_register(REG_COEF, COEF_ONE);
    background(100);
    command(CMD_COMMIT | CMD_ABORT);
    background(8);
    expect_status("a COEF write and COMMIT with ABORT in one COMMAND", 32'h1 << ST_PENDING);
    background(100);
    marker();
    background(LATENCY + 4);
    if (swaps != 4) fail("bench: the commit of COMMIT with ABORT did not swap");
    command(CMD_CLEAR);
    background(20);
  endtask

  // The acknowledge ends the pending commit and releases the owner at once,
  // so no READ sees OWNER_HOST without COMMIT_PENDING
  task automatic swap_releases_owner();
    logic [31:0] value;
    int unsigned id, pending_reads, released_reads, mismatches;
    string first_mismatch;
    string side;
    pending_reads = 0;
    released_reads = 0;
    mismatches = 0;
    for (int k = -8; k <= 40; k++) begin
      if (k == 0) continue;
      write_register(REG_COEF, COEF_ONE);
      background(100);
      command(CMD_COMMIT);
      background(100);
      id = reads_sent;
      if (k < 0) begin
        send_read(REG_STATUS);
        if (k < -1) background(-k - 1);
        marker();
      end else begin
        marker();
        if (k > 1) background(k - 1);
        send_read(REG_STATUS);
      end
      wait_reads();
      value = read_values[id];
      if (k < 0) side = "before";
      else side = "after";
      if (value == ((32'h1 << ST_PENDING) | (32'h1 << ST_OWNER_HOST))) begin
        pending_reads++;
      end else if (value == 32'h0) begin
        released_reads++;
      end else begin
        if (mismatches == 0)
          first_mismatch = $sformatf("STATUS read %0d cycles %s the marker that swaps reads %h, due 00000300 or 00000000",
                                     (k < 0) ? -k : k, side, value);
        mismatches++;
      end
      background(20);
    end
    if (swaps != 52) fail($sformatf("bench: %0d of 48 commits swapped", swaps - 4));
    if (mismatches > 0) begin
      fail(first_mismatch);
      note($sformatf("%0d of 48 READs around the marker saw the owner without the pending commit", mismatches));
    end
    if (pending_reads == 0 || released_reads == 0) fail("bench: the READs around the marker did not reach both sides of the swap");
  endtask

  // Registers 0x00 to 0x0D, then COEF[0] to COEF[N - 1]
  localparam int REGISTER_COUNT = 14;

  function automatic logic [7:0] register_address(input int index);
    return (index < REGISTER_COUNT) ? 8'(index) : 8'(REG_COEF + index - REGISTER_COUNT);
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID:               return "ID";
      REG_CONTROL:          return "CONTROL";
      REG_STATUS:           return "STATUS";
      REG_CAPTURE_LENGTH:   return "CAPTURE_LENGTH";
      REG_DELAY_MAX:        return "DELAY_MAX";
      REG_MIN_SAMPLES:      return "MIN_SAMPLES";
      REG_ENERGY_MIN:       return "ENERGY_MIN";
      REG_PEAK_MIN:         return "PEAK_MIN";
      REG_REGULARIZATION:   return "REGULARIZATION";
      REG_ALIGN_ITERATIONS: return "ALIGN_ITERATIONS";
      REG_SAT_COUNT:        return "SAT_COUNT";
      REG_DELAY_RESULT:     return "DELAY_RESULT";
      REG_GAIN_RESULT:      return "GAIN_RESULT";
      REG_CORR_CYCLES:      return "CORR_CYCLES";
      default:              return $sformatf("COEF[%0d]", address - REG_COEF);
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(input logic [7:0] address);
    case (address)
      REG_ID:               return ID_VALUE;
      REG_CONTROL:          return 32'h1;
      REG_CAPTURE_LENGTH:   return 32'd8192;
      REG_DELAY_MAX:        return 32'd32;
      REG_MIN_SAMPLES:      return 32'd24;
      REG_ENERGY_MIN:       return 32'h0001_0000;
      REG_PEAK_MIN:         return 32'h0000_8000;
      REG_ALIGN_ITERATIONS: return 32'd6;
      REG_COEF:             return COEF_ONE;
      default:              return 32'h0;
    endcase
  endfunction

  task automatic read_all_registers(output logic [31:0] values [REGISTER_COUNT + MAX_N]);
    int unsigned id;
    id = reads_sent;
    for (int r = 0; r < REGISTER_COUNT + coefs; r++) begin
      send_read(register_address(r));
      background(7);
    end
    wait_reads();
    for (int r = 0; r < REGISTER_COUNT + coefs; r++) values[r] = read_values[id + r];
  endtask

  task automatic compare_registers(input string after, input logic [31:0] due [REGISTER_COUNT + MAX_N]);
    logic [31:0] values [REGISTER_COUNT + MAX_N];
    read_all_registers(values);
    for (int r = 0; r < REGISTER_COUNT + coefs; r++)
      if (values[r] !== due[r])
        fail($sformatf("%s after %s reads %h, due %h", register_name(register_address(r)), after, values[r], due[r]));
  endtask

  // samples with I = -32,768, which the identity bank saturates
  task automatic saturate(input int count);
    for (int k = 0; k < count; k++) slot(1'b1, 1'b0, 32'h8000_0000);
    background(LATENCY + 8);
  endtask

  // Every register and STATUS bit keeps its value over a soft reset of
  // clk_h or clk_fs, apart from what the table of requests that meet gives
  // (and the owner, which a clk_fs reset releases). A clk_q reset puts all
  // of them to their reset values. Each reset is judged against the values
  // read just before it.
  task automatic registers_across_resets();
    logic [31:0] status;
    logic [31:0] kept [REGISTER_COUNT + MAX_N];
    logic [31:0] due [REGISTER_COUNT + MAX_N];
    int unsigned id;

    // a finished run whose set the solver keeps, with AUTO_COMMIT off
    write_register(REG_CONTROL, 32'h0);
    auto_commit_model = 1'b0;
    write_register(REG_CAPTURE_LENGTH, 32'd256);
    background(16);
    learn(256, E_NONE, status);

    // writable registers away from their reset values
    write_register(REG_CAPTURE_LENGTH, 32'h0000_1234);
    write_register(REG_DELAY_MAX, 32'd45);
    write_register(REG_MIN_SAMPLES, 32'h0000_2345);
    write_register(REG_ENERGY_MIN, 32'hA5A5_5A5A);
    write_register(REG_PEAK_MIN, 32'h0000_3C3C);
    write_register(REG_REGULARIZATION, 32'h1357_9BDF);
    write_register(REG_ALIGN_ITERATIONS, 32'd11);

    // COEF_REFUSED, BAD_OPCODE, CFG_OVERFLOW and SATURATED
    write_register(REG_COEF + 1, coefficient(3, -3));
    background(8);
    send_word(32'h7000_0000);
    rsp_ready_level = 1'b0;
    id = reads_sent;
    for (int k = 0; k < 4; k++) begin
      send_read(REG_ID);
      background(3);
    end
    background(60);
    for (int k = 0; k < 18; k++) send_read(REG_ID);
    background(60);
    rsp_ready_level = 1'b1;
    background(300);
    if (reads_answered != id + 21) fail($sformatf("bench: %0d of 22 READs answered with the stream stopped", reads_answered - id));
    forget_reads();
    saturate(41);

    // the solver's set committed and left pending
    command(CMD_COMMIT);
    background(40);
    read_all_registers(kept);
    if (kept[REG_STATUS] !== 32'h0017_0502 || kept[REG_SAT_COUNT] !== 32'd41)
      fail($sformatf("bench: STATUS %h and SAT_COUNT %0d before the soft resets, expected 00170502 and 41",
                     kept[REG_STATUS], kept[REG_SAT_COUNT]));

    soft_reset(DOMAIN_H);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 16);
    compare_registers("a soft reset of clk_h", kept);

    // Saturated samples leave in the cycle before the clk_fs window and in
    // its first cycle (t + 2 and t + 3). Both count.
    read_all_registers(due);
    due[REG_STATUS] = (due[REG_STATUS] & ~(32'h7 << ST_PENDING)) | (32'h1 << ST_DROPPED);
    due[REG_SAT_COUNT] = due[REG_SAT_COUNT] + 2;
    slot(1'b1, 1'b0, 32'h8000_0000);
    slot(1'b1, 1'b0, 32'h8000_0000);
    background(11);
    soft_reset(DOMAIN_FS);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 16);
    compare_registers("a soft reset of clk_fs", due);

    // LEARN_ERROR with BAD_LENGTH (L_min is above 0x1234) and OWNER_HOST,
    // on top of TRANSFER_DROPPED and the other sticky bits
    command(CMD_LEARN);
    check_learn_event(E_BAD_LENGTH, 400, status);
    write_register(REG_COEF + 1, coefficient(3, -3));
    background(20);
    read_all_registers(kept);
    if ((kept[REG_STATUS] & 32'h0008_07F7) !== 32'h0008_02C4)
      fail($sformatf("bench: STATUS %h before the second clk_h reset, expected 000802c4 under mask 000807f7",
                     kept[REG_STATUS]));
    soft_reset(DOMAIN_H);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 16);
    compare_registers("a soft reset of clk_h with LEARN_ERROR and OWNER_HOST", kept);
    read_all_registers(due);
    due[REG_STATUS] = due[REG_STATUS] & ~(32'h7 << ST_PENDING);
    soft_reset(DOMAIN_FS);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 16);
    compare_registers("a soft reset of clk_fs with LEARN_ERROR and OWNER_HOST", due);

    // a saturated sample in the first window cycle alone counts and sets SATURATED
    command(CMD_CLEAR);
    background(20);
    read_all_registers(due);
    if (due[REG_STATUS] !== 32'h0) fail($sformatf("bench: STATUS %h after CLEAR_STATUS", due[REG_STATUS]));
    due[REG_STATUS] = 32'h1 << ST_SATURATED;
    due[REG_SAT_COUNT] = due[REG_SAT_COUNT] + 1;
    slot(1'b1, 1'b0, 32'h8000_0000);
    background(11);
    soft_reset(DOMAIN_FS);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 16);
    compare_registers("CLEAR_STATUS and a soft reset of clk_fs", due);

    saturate(61 - 44);
    background(40);
    read_all_registers(kept);
    if (kept[REG_SAT_COUNT] == 32'h0 || !kept[REG_STATUS][ST_SATURATED])
      fail($sformatf("bench: SAT_COUNT %0d and STATUS %h before the clk_q reset", kept[REG_SAT_COUNT], kept[REG_STATUS]));
    soft_reset(DOMAIN_Q);
    background(SOFT_RESET_START + SOFT_RESET_CYCLES + 24);
    auto_commit_model = 1'b1;
    for (int r = 0; r < REGISTER_COUNT + coefs; r++) due[r] = register_reset_value(register_address(r));
    compare_registers("a soft reset of clk_q", due);
  endtask

  task automatic test_status();
    source_on = 1'b1;
    background(64);
    learn_event_outcomes();
    refused_commit_cleared();
    abort_releases_owner();
    swap_releases_owner();
    registers_across_resets();
  endtask

  // ------------------------------------------------------------------
  // run

  logic [32:0] start_outputs;
  bit          taps_given;

  initial begin
    logic [31:0] seed;
    running = 1'b0;
    // the build's TAPS; a run without the plusarg, or with a TAPS outside 2 to MAX_TAPS, fails
    taps = 0;
    if (!$value$plusargs("taps=%d", taps)) taps = 0;
    taps_given = taps >= 2 && taps <= MAX_TAPS;
    if (!taps_given) taps = 3;
    coefs = 3 * taps;
    ID_VALUE = {ID_UPPER, 8'(taps)};
    // a falling rst_n edge, so that the asynchronous resets act from any start state
    rst_n = 1'b1;
    #0.05;
    start_outputs = {dac_valid, dac_data};
    #0.05;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    smp_data = 32'h0;
    smp_valid = 1'b0;
    smp_tag = 1'b0;
    fb_data = 32'h0;
    fb_valid = 1'b0;
    rsp_ready = 1'b0;
    rsp_ready_level = 1'b1;
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    rsp_edges = 0;
    rsp_edges_seen = 0;
    rsp_edge_count = 0;
    last_rsp_edge = 0;
    first_rsp_edge = 0;
    rsp_watch = 1'b0;
    rsp_hold_exempt = 1'b0;
    have_header = 1'b0;
    reads_sent = 0;
    reads_answered = 0;
    learn_events_taken = 0;
    words_moved = 0;
    dac_watch = 1'b0;
    dac_data_exempt = 1'b0;
    dac_valid_count = 0;
    first_valid_cycle = 0;
    error_on = 1'b0;
    record_on = 1'b0;
    source_on = 1'b0;
    source_zero = 1'b0;
    signal_index = 0;
    swaps = 0;
    last_swap_marker = 0;
    rst_drop_until = 0;
    auto_commit_model = 1'b1;
    ready_after_release = 1'b0;
    for (int r = 0; r < RING; r++) begin
      expect_known[r] = 1'b0;
      expect_saturated[r] = 1'b0;
      input_sample[r] = 1'b0;
      input_value[r] = 32'h0;
    end
    for (int r = 0; r < FB_RING; r++) begin
      dac_re[r] = 0.0;
      dac_im[r] = 0.0;
      pa_re[r] = 0.0;
      pa_im[r] = 0.0;
    end
    reset_model();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    prng_state = {32'h9E37_79B9, seed};
    watchdog_cycles = 3_000_000;
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    make_signal(0.7);
    default_pa();
    $display("test %s, clk_fs period %0.6f ns", test_name, period_ns);

    slot_given = 1'b0;
    running = 1'b1;
    @(posedge clk_fs);
    if (test_name == "resets") begin
      note($sformatf("dac_valid and dac_data before rst_n: %h", start_outputs));
      short_power_on_reset();
    end
    else power_on_reset();
    read_register(REG_ID, seed);
    if (taps_given) note($sformatf("ID reads %h; the build's TAPS is %0d", seed, taps));
    else note($sformatf("ID reads %h; no build TAPS was given", seed));
    if (!taps_given)
      fail("the run needs the build's TAPS as +taps=N, N from 2 to 5, from the design description");
    else if (seed[31:8] !== ID_UPPER || seed[7:0] !== 8'(taps))
      fail($sformatf("ID reads %h: its TAPS field is not the build's TAPS %0d", seed, taps));
    if (!taps_given) begin
      // no test without the build's TAPS
    end else case (test_name)
      "workload":  test_workload();
      "swap":      test_swap();
      "phases":    test_phases();
      "resets":    test_resets();
      "learning":  test_learning();
      "errors":    test_errors();
      "markers":   test_markers();
      "config":    test_config();
      "ownership": test_ownership();
      "status":    test_status();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    background(LATENCY + 8);
    finish_run();
  end
endmodule
