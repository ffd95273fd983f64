// Adair-DPD testbench for the SRAM clock gates, the idle units and scan mode
`timescale 1ns/1ps

package adair_dpd_gates_pkg;

  // macro kinds
  localparam int KIND_CAPTURE = 0;
  localparam int KIND_SUMS = 1;
  localparam int KIND_FACTOR = 2;

  // mid-low and mid-high strobes of the root clock
  event probe_low;
  event probe_high;

  // what the next root edge may or must bring to a gated macro clock
  bit half_may;
  bit half_must;
  bit quarter_may;
  bit quarter_must;

  bit gate_check;
  bit scan_open;
  bit idle_check;

  int unsigned errors;
  int unsigned monitors [3];
  int unsigned accesses [3];
  int unsigned idle_edges [3];
  int unsigned aligner_monitors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

endpackage

// Bound to every clock pin of every macro model: the pin must rise on exactly
// the parent clock edges for which its enable stood high in the low phase of
// the root clock before the edge.
module dpd_gate_monitor #(
  parameter int KIND = 0,
  parameter bit QUARTER = 1'b0
) (
  input logic clock_pin,
  input logic enable
);
  import adair_dpd_gates_pkg::*;

  bit may_rise;
  bit must_rise;
  bit domain_edge;

  initial monitors[KIND]++;

  always @(probe_low) begin
    may_rise = (enable === 1'b1) && (QUARTER ? quarter_may : half_may);
    must_rise = (enable === 1'b1) && (QUARTER ? quarter_must : half_must);
    domain_edge = QUARTER ? quarter_must : half_must;
  end

  always @(probe_high) begin
    if (scan_open) begin
      if (clock_pin !== 1'b1) fail($sformatf("%m: clock gate closed in scan mode"));
    end else if (gate_check) begin
      if (clock_pin === 1'b1 && !may_rise) begin
        fail($sformatf("%m: rising clock edge without an access"));
      end else if (clock_pin !== 1'b1 && must_rise) begin
        fail($sformatf("%m: access without a rising clock edge"));
      end
      if (clock_pin === 1'b1) accesses[KIND]++;
      else if (domain_edge) idle_edges[KIND]++;
    end
  end

endmodule

// Bound to the aligner: it must stay in its idle state until the control
// unit starts it. The aligner is not an instance of its own in a flattened
// netlist, so there this monitor is absent and the bench says so.
module dpd_aligner_monitor (
  input logic clock,
  input logic reset,
  input logic start,
  input logic idle
);
  import adair_dpd_gates_pkg::*;

  bit started;

  initial aligner_monitors++;

  always @(posedge clock) begin
    if (idle_check && reset !== 1'b1 && idle !== 1'b1 && !started)
      fail($sformatf("%m: aligner left its idle state without a start"));
    if (reset === 1'b1) started <= 1'b0;
    else if (start === 1'b1) started <= 1'b1;
  end

endmodule

bind fakeram_256x64 dpd_gate_monitor #(.KIND(adair_dpd_gates_pkg::KIND_CAPTURE))
  u_gate_monitor (.clock_pin(clk), .enable(ce_in));

bind fakeregfile_64x64 dpd_gate_monitor #(.KIND(adair_dpd_gates_pkg::KIND_SUMS))
  u_read_monitor (.clock_pin(rclk), .enable(ren_in));

bind fakeregfile_64x64 dpd_gate_monitor #(.KIND(adair_dpd_gates_pkg::KIND_SUMS))
  u_write_monitor (.clock_pin(wclk), .enable(wen_in));

bind fakeram7_128x64 dpd_gate_monitor #(.KIND(adair_dpd_gates_pkg::KIND_FACTOR), .QUARTER(1'b1))
  u_gate_monitor (.clock_pin(clk), .enable(ce_in));

bind dpd_aligner dpd_aligner_monitor
  u_idle_monitor (.clock(clk_h), .reset(rst_h_q), .start(start), .idle(state == ST_IDLE));

module adair_dpd_gates_tb;
  import adair_dpd_gates_pkg::*;

  localparam int LATENCY = 15;
  localparam int RING = 64;
  localparam int MAX_CYCLES = 400_000;

  localparam logic [3:0] OP_MARKER  = 4'h1;
  localparam logic [3:0] OP_WRITE   = 4'h2;
  localparam logic [3:0] OP_COMMAND = 4'h4;
  localparam logic [3:0] OP_RESET   = 4'h5;
  localparam logic [15:0] CMD_LEARN = 16'h0002;
  localparam logic [7:0] REG_CAPTURE_LENGTH = 8'h03;
  localparam logic [7:0] REG_DELAY_MAX = 8'h04;
  localparam logic [31:0] LEARN_EVENT = 32'h6000_0000;

  localparam int CAPTURE_LENGTH = 256;
  localparam int DELAY_MAX = 12;
  localparam int LOOP_DELAY = 5;

  // monitors of each kind: 32 capture bank clock pins, two clock pins on each of the two
  // sum register files of each of the TAPS correlation lanes, and 2 solver factor pins;
  // TAPS is the build's, told by the plusarg +taps=N and never read from the design
  int taps;
  int kind_monitors [3];
  localparam string KIND_NAMES [3] = '{"capture banks", "correlation sums", "solver factor"};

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

  // clocks, each stopped low while the other one runs
  real period_ns;
  real scan_period_ns;
  bit  fs_on;
  bit  scan_on;

  initial begin
    clk_fs = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_fs = fs_on ? ~clk_fs : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(scan_period_ns / 2.0);
      scan_clk = scan_on ? ~scan_clk : 1'b0;
    end
  end

  // root clock strobes and the phase of the divided clocks, which the bench
  // takes from rsp_clk: clk_q and rsp_clk rise where phase becomes 0, clk_h
  // also where it becomes 2
  logic root_clock;
  real  root_period_ns;
  int   phase;

  assign root_clock = scan_mode ? scan_clk : clk_fs;

  always @(posedge root_clock) begin
    #(root_period_ns / 4.0);
    if (scan_mode !== 1'b0 || rst_n !== 1'b1) phase = -1;
    else if (rsp_clk === 1'b1) phase = 0;
    else if (phase >= 0) phase = (phase + 1) % 4;
    half_may = (phase < 0) || (phase % 2 == 1);
    half_must = (phase >= 0) && (phase % 2 == 1);
    quarter_may = (phase < 0) || (phase == 3);
    quarter_must = (phase == 3);
    -> probe_high;
  end

  always @(negedge root_clock) begin
    #(root_period_ns / 4.0);
    -> probe_low;
  end

  // slots on the falling edge, outputs checked 15 root cycles later
  int unsigned cycle;
  bit          expect_known [RING];
  bit          expect_valid [RING];
  logic [31:0] expect_data [RING];
  logic [31:0] dac_history [RING];
  logic [31:0] tagged_queue [$];
  bit          source_on;
  bit          output_check;
  logic [63:0] prng_state;

  function automatic logic [31:0] prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0];
  endfunction

  // I and Q within half of full scale, clear of saturation
  function automatic logic [31:0] random_sample();
    logic [31:0] bits;
    bits = prng();
    return {{2{bits[31]}}, bits[29:16], {2{bits[15]}}, bits[13:0]};
  endfunction

  always @(negedge root_clock) begin
    logic        valid;
    logic        tag;
    logic [31:0] data;
    logic [31:0] filler;
    int          slot;

    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run did not finish");
      $finish;
    end

    slot = cycle % RING;
    if (output_check && expect_known[slot]) begin
      if (dac_valid !== expect_valid[slot] || dac_data !== expect_data[slot])
        fail($sformatf("cycle %0d: dac_valid %b dac_data %h, expected %b %h", cycle, dac_valid, dac_data,
                       expect_valid[slot], expect_data[slot]));
    end
    expect_known[slot] = 1'b0;
    dac_history[slot] = (dac_valid === 1'b1) ? dac_data : 32'h0;

    if (tagged_queue.size() > 0) begin
      valid = 1'b1;
      tag = 1'b1;
      data = tagged_queue.pop_front();
    end else begin
      valid = source_on;
      tag = 1'b0;
      data = source_on ? random_sample() : 32'h0;
    end
    filler = prng();
    smp_valid = valid;
    smp_tag = valid ? tag : filler[0];
    smp_data = valid ? data : filler;

    slot = (cycle + LATENCY) % RING;
    expect_known[slot] = 1'b1;
    expect_valid[slot] = valid && !tag;
    expect_data[slot] = (valid && !tag) ? data : 32'h0;

    fb_valid = 1'b1;
    fb_data = dac_history[(cycle + RING - LOOP_DELAY) % RING];
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge root_clock);
  endtask

  task automatic send(input logic [31:0] word);
    tagged_queue.push_back(word);
    while (tagged_queue.size() > 0) cycles(1);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send({OP_WRITE, 4'h0, address, 16'h0});
    send(value);
  endtask

  // responses: a word moves where rsp_valid and rsp_ready were 1 at the edge
  logic [31:0] header;
  bit          have_header;
  logic [31:0] learn_status [$];

  always @(posedge rsp_clk) begin
    if (scan_mode === 1'b0 && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if (!have_header) begin
        header = rsp_data;
        have_header = 1'b1;
      end else begin
        have_header = 1'b0;
        if (header == LEARN_EVENT) learn_status.push_back(rsp_data);
      end
    end
  end

  function automatic int unsigned total_accesses();
    return accesses[KIND_CAPTURE] + accesses[KIND_SUMS] + accesses[KIND_FACTOR];
  endfunction

  // scan mode: entered from rst_n, with the clk_fs domain held in its
  // release sequence; every sample must pass, also through a RESET packet
  task automatic scan_mode_run();
    rst_n = 1'b0;
    cycles(16);
    @(negedge clk_fs);
    fs_on = 1'b0;
    #(period_ns);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    root_period_ns = scan_period_ns;
    #1;
    rst_n = 1'b1;
    #1;
    scan_on = 1'b1;
    @(posedge scan_clk);
    scan_open = 1'b1;
    output_check = 1'b1;
    source_on = 1'b1;
    cycles(40);
    send({OP_RESET, 4'h0, 8'h00, 16'h0007});
    cycles(60);
    source_on = 1'b0;
    cycles(LATENCY + 4);
    output_check = 1'b0;
    scan_open = 1'b0;
    @(negedge scan_clk);
    scan_on = 1'b0;
    #(scan_period_ns);
  endtask

  // back to func through rst_n, then a learning run after an idle spell
  task automatic learning_run();
    int unsigned waited;
    int unsigned before_learn;

    rst_n = 1'b0;
    scan_mode = 1'b0;
    root_period_ns = period_ns;
    #1;
    fs_on = 1'b1;
    cycles(24);
    @(negedge clk_fs);
    #0.05;
    rst_n = 1'b1;
    gate_check = 1'b1;
    idle_check = 1'b1;
    output_check = 1'b1;
    cycles(12);
    source_on = 1'b1;
    cycles(300);

    write_register(REG_DELAY_MAX, DELAY_MAX);
    write_register(REG_CAPTURE_LENGTH, CAPTURE_LENGTH);
    cycles(100);
    before_learn = total_accesses();
    if (before_learn != 0) fail($sformatf("%0d macro accesses before the first LEARN", before_learn));

    send({OP_COMMAND, 4'h0, 8'h00, CMD_LEARN});
    cycles(40);
    send({OP_MARKER, 28'h0});
    waited = 0;
    while (learn_status.size() == 0 && waited < MAX_CYCLES - cycle - 1000) begin
      cycles(1);
      waited++;
    end
    if (learn_status.size() == 0) fail("no learn event");
    else $display("learn event after %0d cycles, STATUS %h", waited, learn_status[0]);
    cycles(200);
  endtask

  initial begin
    logic [31:0] seed;

    period_ns = 0.678168;
    void'($value$plusargs("period_ns=%f", period_ns));
    scan_period_ns = 10.0;
    root_period_ns = period_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    taps = 0;
    if (!$value$plusargs("taps=%d", taps) || taps < 2 || taps > 5)
      fail("the run needs the build's TAPS as +taps=N, N from 2 to 5");
    kind_monitors = '{32, 4 * taps, 2};
    prng_state = {32'h9E37_79B9, seed};
    fs_on = 1'b1;
    scan_on = 1'b0;
    phase = -1;
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    smp_data = 32'h0;
    smp_valid = 1'b0;
    smp_tag = 1'b0;
    fb_data = 32'h0;
    fb_valid = 1'b0;
    rsp_ready = 1'b1;
    $display("clk_fs period %0.6f ns", period_ns);
    #0.1;

    scan_mode_run();
    learning_run();

    for (int kind = 0; kind < 3; kind++) begin
      $display("%s: %0d monitors, %0d accesses, %0d idle edges", KIND_NAMES[kind], monitors[kind],
               accesses[kind], idle_edges[kind]);
      if (monitors[kind] != kind_monitors[kind])
        fail($sformatf("%0d monitors on the %s, expected %0d", monitors[kind], KIND_NAMES[kind],
                       kind_monitors[kind]));
      if (accesses[kind] == 0 || idle_edges[kind] == 0)
        fail($sformatf("the run gave the %s no access or no idle edge", KIND_NAMES[kind]));
    end
    $display("aligner monitors: %0d", aligner_monitors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
