`timescale 1ps/1ps

// Unit testbench of the clock and reset units, the ingress and the control,
// with plain stand-ins for the coefficient bank and the learning units.
module tb_control;
  import dpd_pkg::*;

  localparam int TAPS = 4;
  localparam int N = 3 * TAPS;
  localparam int HALF_PERIOD = 339;

  logic        clk_fs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_tag = 1'b0;
  logic        rsp_ready = 1'b1;

  logic        clk_fs_i;
  logic        clk_h_i;
  logic        clk_q_i;
  logic        rsp_clk;
  logic        rst_fs_sync;
  logic        rst_async_n;
  logic        rst_fs;
  logic        rst_h;
  logic        rst_q;
  logic        rst_fs_q;
  logic        rst_h_q;
  logic        rst_all;
  logic [2:0]  soft_reset_req;
  logic [31:0] act_data;
  logic        act_valid;
  logic        act_marker;
  logic [41:0] cfg_entry;
  logic        cfg_empty;
  logic        cfg_pop;
  logic        cfg_overflow;
  logic        bad_opcode;
  logic        cfg_dropped;
  logic        status_clear;
  logic [31:0] sat_count = '0;
  logic        host_coef_wr;
  logic [3:0]  host_coef_index;
  logic [23:0] host_coef_value;
  logic        host_commit;
  logic        bank_release;
  logic [3:0]  coef_rd_index;
  logic [23:0] coef_rd_value;
  logic        commit_pending = 1'b0;
  logic        owner_host = 1'b0;
  logic        owner_solver = 1'b0;
  logic        coef_refused = 1'b0;
  logic        solver_commit;
  logic [13:0] capture_length;
  logic [5:0]  delay_max;
  logic [31:0] energy_min;
  logic [15:0] peak_min;
  logic [31:0] regularization;
  logic [3:0]  align_iterations;
  logic        capture_arm;
  logic        capture_done = 1'b0;
  logic        capture_gap = 1'b0;
  logic        align_start;
  logic        align_done = 1'b0;
  logic [3:0]  align_error = '0;
  logic        corr_start;
  logic        corr_done = 1'b0;
  logic [23:0] corr_cycles = '0;
  logic        solve_start;
  logic        solve_done = 1'b0;
  logic [3:0]  solve_error = '0;
  logic [31:0] rsp_data;
  logic        rsp_valid;

  int errors = 0;
  int checks = 0;
  string test_name;

  always #HALF_PERIOD clk_fs = ~clk_fs;
  always #5000 scan_clk = ~scan_clk;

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
    .align_delay      (6'd7),
    .align_mu         (16'h1234),
    .align_gain_re    (16'h4000),
    .align_gain_im    (16'hFF00),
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

  // coefficient bank stand-in: every host write lands
  logic [23:0] shadow [N];

  always_ff @(posedge clk_q_i) begin
    if (rst_q) begin
      for (int j = 0; j < N; j++) begin
        shadow[j] <= (j == 0) ? COEF_ONE : 24'd0;
      end
    end else if (host_coef_wr) begin
      shadow[host_coef_index] <= host_coef_value;
    end
  end

  assign coef_rd_value = shadow[coef_rd_index];

  // learning unit stand-ins, each done after a fixed delay on its own clock
  int  capture_delay = 40;
  bit  plan_gap = 1'b0;
  logic [3:0] plan_align_error = 4'd0;
  logic [3:0] plan_solve_error = 4'd0;
  int  capture_timer = 0;
  int  align_timer = 0;
  int  corr_timer = 0;
  int  solve_timer = 0;

  always @(posedge clk_fs_i) begin
    if (capture_arm !== 1'b1) begin
      capture_timer <= 0;
      capture_done  <= 1'b0;
      capture_gap   <= 1'b0;
    end else if (capture_timer == capture_delay) begin
      capture_done <= 1'b1;
      capture_gap  <= plan_gap;
    end else begin
      capture_timer <= capture_timer + 1;
    end
  end

  always @(posedge clk_h_i) begin
    if (align_start !== 1'b1) begin
      align_timer <= 0;
      align_done  <= 1'b0;
      align_error <= 4'd0;
    end else if (align_timer == 10) begin
      align_done  <= 1'b1;
      align_error <= plan_align_error;
    end else begin
      align_timer <= align_timer + 1;
    end
  end

  always @(posedge clk_h_i) begin
    if (corr_start !== 1'b1) begin
      corr_timer <= 0;
      corr_done  <= 1'b0;
    end else if (corr_timer == 12) begin
      corr_done <= 1'b1;
    end else begin
      corr_timer  <= corr_timer + 1;
      corr_cycles <= 24'(corr_timer + 1);
    end
    if (corr_start & ~align_start & ~solve_start) begin
      $error("corr_start without align_start or solve_start");
      errors++;
    end
  end

  always @(posedge clk_q_i) begin
    if (solve_start !== 1'b1) begin
      solve_timer <= 0;
      solve_done  <= 1'b0;
      solve_error <= 4'd0;
    end else if (solve_timer == 5) begin
      solve_done  <= 1'b1;
      solve_error <= plan_solve_error;
    end else begin
      solve_timer <= solve_timer + 1;
    end
    if (solve_start & ~corr_start) begin
      $error("solve_start without corr_start");
      errors++;
    end
  end

  // response collection
  logic [31:0] received [$];
  logic [31:0] held_data;
  logic        held = 1'b0;

  always @(posedge rsp_clk) begin
    if (rsp_valid & rsp_ready) begin
      received.push_back(rsp_data);
    end
    if (held & ~rsp_valid) begin
      $error("rsp_valid fell start_count the word moved");
      errors++;
    end
    if (held & rsp_valid & (rsp_data != held_data)) begin
      $error("rsp_data changed while held");
      errors++;
    end
    held      <= rsp_valid & ~rsp_ready;
    held_data <= rsp_data;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s: %s", test_name, what);
    end
  endtask

  task automatic slot(input bit valid, input bit tag, input logic [31:0] data);
    @(negedge clk_fs);
    smp_valid = valid;
    smp_tag   = tag;
    smp_data  = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) slot(1'b0, 1'b0, 32'd0);
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [7:0] address, input logic [15:0] argument);
    return {opcode, 4'h0, address, argument};
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    slot(1'b1, 1'b1, header(OP_WRITE, address, 16'd0));
    slot(1'b1, 1'b1, value);
    idle(3);
  endtask

  task automatic command(input logic [15:0] argument);
    slot(1'b1, 1'b1, header(OP_COMMAND, 8'd0, argument));
    idle(3);
  endtask

  // reads a register and waits for its response
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int start_count;
    start_count = received.size();
    slot(1'b1, 1'b1, header(OP_READ, address, 16'd0));
    idle(3);
    for (int wait_cycles = 0; wait_cycles < 200 && received.size() < start_count + 2; wait_cycles++) begin
      idle(1);
    end
    check(received.size() == start_count + 2, $sformatf("no response to READ 0x%02h", address));
    check(received[start_count] == header(OP_READ, address, 16'd0), $sformatf("READ 0x%02h header %08h", address, received[start_count]));
    value = received[start_count + 1];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("register 0x%02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic power_up();
    #100;
    rst_n = 1'b0;
    #2000;
    @(negedge clk_fs);
    rst_n = 1'b1;
    wait (!rst_q);
    idle(8);
  endtask

  // clocks and release sequence
  task automatic test_clocks();
    int edge_count;
    int fs_release;
    int h_edges [$];
    int q_edges [$];
    int h_release;
    int q_release;
    #100;
    rst_n = 1'b0;
    #3000;
    check(rst_fs_sync && rst_fs && rst_h && rst_q && !rst_async_n, "resets active during rst_n");
    check(!clk_h_i && !clk_q_i && !rsp_clk, "divided clocks stopped low in reset");
    @(negedge clk_fs);
    rst_n = 1'b1;
    wait (!rst_fs_sync);
    // edge 0 is the one at which rst_fs_sync fell
    edge_count = 0;
    fs_release = -1;
    h_release  = -1;
    q_release  = -1;
    fork
      begin
        repeat (40) begin
          @(posedge clk_fs);
          edge_count++;
          #1;
          if (clk_h_i) h_edges.push_back(edge_count);
          if (clk_q_i) q_edges.push_back(edge_count);
          if (fs_release < 0 && !rst_fs) fs_release = edge_count;
          if (h_release < 0 && !rst_h) h_release = edge_count;
          if (q_release < 0 && !rst_q) q_release = edge_count;
          check(rsp_clk == clk_q_i, "rsp_clk follows clk_q");
          check(rst_fs_q == (rst_fs | rst_q) && rst_h_q == (rst_h | rst_q) && rst_all == (rst_fs | rst_h | rst_q), "reset ORs");
        end
      end
    join
    check(fs_release == 4, $sformatf("rst_fs released at edge %0d", fs_release));
    check(h_edges.size() > 2 && h_edges[0] == 2 && h_edges[1] == 4, $sformatf("first clk_h edges at %0d, %0d", h_edges[0], h_edges[1]));
    check(q_edges.size() > 2 && q_edges[0] == 4 && q_edges[1] == 8, $sformatf("first clk_q edges at %0d, %0d", q_edges[0], q_edges[1]));
    check(h_release == 8, $sformatf("rst_h released at edge %0d", h_release));
    check(q_release == 16, $sformatf("rst_q released at edge %0d", q_release));
    // scan mode: root on scan_clk, gates open, resets inactive
    scan_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    check(rst_async_n && !rst_fs && !rst_h && !rst_q && !rst_fs_sync, "resets inactive in scan_mode");
    @(posedge scan_clk);
    #1;
    check(clk_fs_i && clk_h_i && clk_q_i, "all clocks follow scan_clk");
    @(negedge scan_clk);
    #1;
    check(!clk_fs_i && !clk_h_i && !clk_q_i, "all clocks low with scan_clk");
    scan_mode = 1'b0;
    rst_n = 1'b1;
  endtask

  // a level from clk_fs must reach clk_h and clk_q registers as it was start_count the shared edge
  logic       fs_level = 1'b0;
  logic       fs_level_before;
  logic       h_sample;
  logic       q_sample;

  always @(posedge clk_fs_i) begin
    fs_level_before <= fs_level;
    fs_level        <= ~fs_level;
  end

  always @(posedge clk_h_i) h_sample <= fs_level;
  always @(posedge clk_q_i) q_sample <= fs_level;

  task automatic test_race();
    power_up();
    repeat (20) begin
      @(posedge clk_q_i);
      #1;
      check(q_sample == fs_level_before, "clk_q register took the old clk_fs value");
      check(h_sample == fs_level_before, "clk_h register took the old clk_fs value");
    end
  endtask

  // soft reset lengths
  task automatic measure_soft(input logic [2:0] bits);
    int fs_cycles;
    int h_cycles;
    int q_cycles;
    int pulse_edge;
    int fs_first;
    int edge_count;
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, {13'd0, bits}));
    slot(1'b0, 1'b0, 32'd0);
    fs_cycles  = 0;
    h_cycles   = 0;
    q_cycles   = 0;
    pulse_edge = -1;
    fs_first   = -1;
    edge_count = 0;
    repeat (60) begin
      @(posedge clk_fs);
      #1;
      edge_count++;
      if (soft_reset_req != 3'd0) begin
        check(pulse_edge < 0 && soft_reset_req == bits, "one soft_reset_req pulse");
        pulse_edge = edge_count;
      end
      if (rst_fs) begin
        fs_cycles++;
        if (fs_first < 0) fs_first = edge_count;
      end
      if (rst_h && clk_h_i) h_cycles++;
      if (rst_q && clk_q_i) q_cycles++;
    end
    check(pulse_edge == 1, $sformatf("soft_reset_req in the cycle after the input register (%0d)", pulse_edge));
    if (bits[0]) begin
      check(fs_cycles == 32 && fs_first == pulse_edge + 1, $sformatf("rst_fs for %0d cycles from %0d", fs_cycles, fs_first));
    end else begin
      check(fs_cycles == 0, "rst_fs untouched");
    end
    check(h_cycles == (bits[1] ? 16 : 0), $sformatf("rst_h for %0d clk_h cycles", h_cycles));
    check(q_cycles == (bits[2] ? 8 : 0), $sformatf("rst_q for %0d clk_q cycles", q_cycles));
  endtask

  task automatic test_soft();
    power_up();
    for (int bits = 1; bits < 8; bits++) begin
      measure_soft(3'(bits));
      idle(1 + bits);
    end
  endtask

  // random packets against the model's responses
  task automatic test_vectors();
    string folder;
    logic [33:0] slots [8192];
    logic [31:0] expected [2048];
    logic [31:0] counts [2];
    int waits;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_control";
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/slots.hex"}, slots);
    $readmemh({folder, "/expected.hex"}, expected);
    power_up();
    for (int index = 0; index < int'(counts[0]); index++) begin
      slot(slots[index][33], slots[index][32], slots[index][31:0]);
      rsp_ready = ($urandom_range(0, 3) != 0);
    end
    rsp_ready = 1'b1;
    waits = 0;
    while (received.size() < int'(counts[1]) && waits < 2000) begin
      idle(1);
      waits++;
    end
    idle(50);
    check(received.size() == int'(counts[1]), $sformatf("%0d response words, expected %0d", received.size(), counts[1]));
    for (int index = 0; index < received.size() && index < int'(counts[1]); index++) begin
      check(received[index] === expected[index], $sformatf("word %0d is %08h, expected %08h", index, received[index], expected[index]));
    end
    check(!cfg_overflow, "no overflow in the vector run");
  endtask

  // sample path and markers
  task automatic test_ingress();
    power_up();
    fork
      begin
        slot(1'b1, 1'b0, 32'h1234_5678);
        slot(1'b1, 1'b1, header(OP_MARKER, 8'd0, 16'd0));
        slot(1'b0, 1'b0, 32'hDEAD_BEEF);
        slot(1'b1, 1'b1, header(OP_WRITE, REG_PEAK_MIN, 16'd0));
        slot(1'b1, 1'b1, header(OP_MARKER, 8'd0, 16'h0055));
        slot(1'b1, 1'b0, 32'h8000_7FFF);
        idle(4);
      end
      begin
        @(negedge clk_fs);
        repeat (2) @(posedge clk_fs);
        #1;
        check(act_valid && act_data == 32'h1234_5678 && !act_marker, "sample at cycle 2");
        @(posedge clk_fs);
        #1;
        check(!act_valid && act_data == 0 && act_marker, "marker bubble");
        @(posedge clk_fs);
        #1;
        check(!act_valid && act_data == 0 && !act_marker, "empty slot");
        @(posedge clk_fs);
        #1;
        check(!act_valid && act_data == 0 && !act_marker, "WRITE header bubble");
        @(posedge clk_fs);
        #1;
        check(!act_valid && act_data == 0 && !act_marker, "WRITE data with a marker opcode is no marker");
        @(posedge clk_fs);
        #1;
        check(act_valid && act_data == 32'h8000_7FFF, "sample after the packet");
      end
    join
    idle(20);
    expect_register(REG_PEAK_MIN, 32'h0055);
    // nothing is taken while rst_fs is active
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, 16'd1));
    idle(3);
    slot(1'b1, 1'b1, header(OP_WRITE, REG_PEAK_MIN, 16'd0));
    slot(1'b1, 1'b1, 32'h0000_1111);
    slot(1'b1, 1'b0, 32'h0000_2222);
    check(rst_fs, "clk_fs in soft reset");
    idle(40);
    check(!act_valid, "no sample taken in reset");
    expect_register(REG_PEAK_MIN, 32'h0055);
    // a RESET header after a WRITE header is the WRITE's data
    slot(1'b1, 1'b1, header(OP_WRITE, REG_PEAK_MIN, 16'd0));
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, 16'd1));
    repeat (10) begin
      slot(1'b0, 1'b0, 32'd0);
      check(!rst_fs && soft_reset_req == 3'd0, "no soft reset from WRITE data");
    end
    expect_register(REG_PEAK_MIN, 32'h0001);
  endtask

  // full configuration FIFO and response back-pressure
  task automatic test_overflow();
    logic [31:0] value;
    power_up();
    rsp_ready = 1'b0;
    // 4 packets fill the response FIFO, one waits in the stage, 16 in the FIFO
    for (int index = 0; index < 24; index++) begin
      slot(1'b1, 1'b1, header(OP_READ, REG_CAPTURE_LENGTH, 16'd0));
      idle(3);
    end
    idle(40);
    check(rsp_valid && cfg_overflow, "FIFO full and overflow flagged");
    check(received.size() == 0, "nothing moves while rsp_ready is 0");
    repeat (3) begin
      @(negedge rsp_clk);
      rsp_ready = 1'b1;
      @(negedge rsp_clk);
      rsp_ready = 1'b0;
      repeat (3) @(negedge rsp_clk);
    end
    rsp_ready = 1'b1;
    idle(400);
    check(received.size() == 42, $sformatf("%0d words after overflow, expected 42", received.size()));
    for (int index = 0; index < received.size(); index += 2) begin
      check(received[index] == header(OP_READ, REG_CAPTURE_LENGTH, 16'd0) && received[index + 1] == 32'd8192, "response after back-pressure");
    end
    read_register(REG_STATUS, value);
    check(value[16] && !value[17], "STATUS.CFG_OVERFLOW");
    slot(1'b1, 1'b1, 32'hF000_0000);
    idle(20);
    read_register(REG_STATUS, value);
    check(value[16] && value[17], "STATUS.BAD_OPCODE");
    command(16'h0008);
    read_register(REG_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS after CLEAR_STATUS %08h", value));
  endtask

  // learning sequencer
  task automatic wait_event(output logic [31:0] status);
    int start_count;
    start_count = received.size();
    for (int wait_cycles = 0; wait_cycles < 2000 && received.size() < start_count + 2; wait_cycles++) begin
      idle(1);
    end
    check(received.size() >= start_count + 2 && received[start_count] == 32'h6000_0000, "learn event");
    status = received[start_count + 1];
  endtask

  task automatic learn_expect(input logic [3:0] code);
    logic [31:0] status;
    command(16'h0002);
    wait_event(status);
    check(status == ((code == 0) ? 32'h2 : {24'd0, code, 4'h4}), $sformatf("event STATUS %08h for code %0d", status, code));
  endtask

  task automatic test_learn();
    logic [31:0] status;
    logic [31:0] value;
    bit          seen_align;
    bit          seen_corr;
    bit          seen_solve;
    power_up();
    write_register(REG_CAPTURE_LENGTH, 32'd62);
    idle(20);
    check(capture_length == 14'd62 && solver_commit, "capture length and AUTO_COMMIT");
    // a whole run, watching the starts go up in order
    seen_align = 0;
    seen_corr  = 0;
    seen_solve = 0;
    fork
      learn_expect(4'd0);
      repeat (600) begin
        @(posedge clk_q_i);
        if (align_start) seen_align = 1;
        if (corr_start) seen_corr = seen_align;
        if (solve_start) seen_solve = seen_corr;
      end
    join
    check(seen_solve && !capture_arm && !align_start && !corr_start && !solve_start, "capture, align, correlate, solve in order");
    expect_register(REG_DELAY_RESULT, {10'd0, 6'd7, 16'h1234});
    expect_register(REG_GAIN_RESULT, 32'h4000_FF00);
    expect_register(REG_CORR_CYCLES, 32'd12);
    // errors of each unit
    plan_gap = 1;
    learn_expect(ERR_CAPTURE_GAP);
    plan_gap = 0;
    plan_align_error = ERR_LOW_PEAK;
    learn_expect(ERR_LOW_PEAK);
    plan_align_error = 0;
    plan_solve_error = ERR_PIVOT;
    learn_expect(ERR_PIVOT);
    plan_solve_error = 0;
    // lengths
    write_register(REG_CAPTURE_LENGTH, 32'd61);
    learn_expect(ERR_BAD_LENGTH);
    write_register(REG_CAPTURE_LENGTH, 32'd60);
    learn_expect(ERR_BAD_LENGTH);
    write_register(REG_CAPTURE_LENGTH, 32'd8194);
    learn_expect(ERR_BAD_LENGTH);
    write_register(REG_MIN_SAMPLES, 32'd100);
    write_register(REG_CAPTURE_LENGTH, 32'd138);
    learn_expect(ERR_NONE);
    write_register(REG_CAPTURE_LENGTH, 32'd136);
    learn_expect(ERR_BAD_LENGTH);
    write_register(REG_DELAY_MAX, 32'd1);
    expect_register(REG_DELAY_MAX, 32'd2);
    learn_expect(ERR_NONE);
    // LEARN while learning is ignored, ABORT ends the run
    capture_delay = 400;
    command(16'h0002);
    idle(20);
    command(16'h0002);
    read_register(REG_STATUS, value);
    check(value == 32'd1, $sformatf("busy STATUS %08h", value));
    fork
      command(16'h0004);
      begin
        @(posedge bank_release);
        check(1'b1, "bank_release");
      end
    join
    wait_event(status);
    check(status == {24'd0, ERR_ABORTED, 4'h4}, "ABORTED");
    // soft reset of clk_h while learning
    command(16'h0002);
    idle(30);
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, 16'd2));
    wait_event(status);
    check(status == {24'd0, ERR_RESET_ABORT, 4'h4}, $sformatf("RESET_ABORT on clk_h %08h", status));
    // soft reset of clk_fs with a packet waiting behind a full response FIFO
    idle(40);
    command(16'h0002);
    idle(30);
    rsp_ready = 1'b0;
    repeat (6) begin
      slot(1'b1, 1'b1, header(OP_READ, REG_ID, 16'd0));
      idle(3);
    end
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, 16'd1));
    idle(60);
    rsp_ready = 1'b1;
    idle(100);
    check(received[received.size() - 2] == 32'h6000_0000, "event after the clk_fs reset");
    status = received[received.size() - 1];
    check(status == {12'd0, 4'h8, 8'd0, ERR_RESET_ABORT, 4'h4}, $sformatf("RESET_ABORT and TRANSFER_DROPPED %08h", status));
    // LEARN with ABORT and CLEAR_STATUS in one command: the event shows the
    // outcome and the sticky bits as the run ended, and STATUS is cleared after it
    capture_delay = 40;
    command(16'h000E);
    wait_event(status);
    check(status == {12'd0, 4'h8, 8'd0, ERR_ABORTED, 4'h4}, $sformatf("event of a run ended with CLEAR_STATUS %08h", status));
    expect_register(REG_STATUS, 32'd0);
    // soft reset of clk_q: registers back to reset values
    write_register(REG_ALIGN_ITERATIONS, 32'd3);
    slot(1'b1, 1'b1, header(OP_RESET, 8'd0, 16'd4));
    idle(60);
    expect_register(REG_ALIGN_ITERATIONS, 32'd6);
    expect_register(REG_CAPTURE_LENGTH, 32'd8192);
  endtask

  // every register, COEF and SAT_COUNT
  task automatic test_registers();
    logic [31:0] value;
    power_up();
    expect_register(REG_ID, 32'h4450_0104);
    expect_register(REG_CONTROL, 32'd1);
    expect_register(REG_STATUS, 32'd0);
    expect_register(REG_CAPTURE_LENGTH, 32'd8192);
    expect_register(REG_DELAY_MAX, 32'd32);
    expect_register(REG_MIN_SAMPLES, 32'd24);
    expect_register(REG_ENERGY_MIN, 32'h0001_0000);
    expect_register(REG_PEAK_MIN, 32'h8000);
    expect_register(REG_REGULARIZATION, 32'd0);
    expect_register(REG_ALIGN_ITERATIONS, 32'd6);
    expect_register(REG_SAT_COUNT, 32'd0);
    expect_register(8'h10, 32'h0400_0000);
    expect_register(8'h1B, 32'd0);
    write_register(8'h1B, 32'hFABC_FDEF);
    expect_register(8'h1B, 32'h0ABC_0DEF);
    write_register(8'h1C, 32'hFFFF_FFFF);
    expect_register(8'h1C, 32'd0);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    idle(20);
    check(!solver_commit && energy_min == 32'h0001_0000 && peak_min == 16'h8000 && regularization == 0 && align_iterations == 6, "outputs of the registers");
    write_register(REG_ENERGY_MIN, 32'hA5A5_5A5A);
    write_register(REG_REGULARIZATION, 32'h1357_9BDF);
    idle(20);
    check(energy_min == 32'hA5A5_5A5A && regularization == 32'h1357_9BDF && delay_max == 6'd32, "outputs after writes");
    sat_count = 32'd5;
    idle(12);
    expect_register(REG_SAT_COUNT, 32'd5);
    read_register(REG_STATUS, value);
    check(value[20], "SATURATED");
    command(16'h0008);
    idle(12);
    read_register(REG_STATUS, value);
    check(!value[20], "SATURATED cleared");
    // the count falling to zero in a clk_fs reset sets nothing
    sat_count = 32'd0;
    idle(12);
    read_register(REG_STATUS, value);
    check(!value[20], "SATURATED not set by a reset count");
    // status inputs
    commit_pending = 1'b1;
    owner_host     = 1'b1;
    coef_refused   = 1'b1;
    @(posedge clk_q_i);
    #1;
    coef_refused = 1'b0;
    read_register(REG_STATUS, value);
    check(value == 32'h0004_0300, $sformatf("STATUS with pending, host, refused %08h", value));
    commit_pending = 1'b0;
    owner_host     = 1'b0;
    owner_solver   = 1'b1;
    fork
      command(16'h0001);
      begin
        @(posedge host_commit);
        check(1'b1, "host_commit");
      end
    join
    read_register(REG_STATUS, value);
    check(value == 32'h0004_0400, $sformatf("STATUS with solver owner %08h", value));
    owner_solver = 1'b0;
  endtask

  // watchdog
  initial begin
    #50_000_000;
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "vectors";
    case (test_name)
      "clocks":    test_clocks();
      "race":      test_race();
      "soft":      test_soft();
      "vectors":   test_vectors();
      "ingress":   test_ingress();
      "overflow":  test_overflow();
      "learn":     test_learn();
      "registers": test_registers();
      default:     check(1'b0, "unknown test");
    endcase
    if (errors == 0) begin
      $display("TEST PASS %s (%0d checks)", test_name, checks);
    end else begin
      $display("TEST FAIL %s (%0d of %0d checks failed)", test_name, errors, checks);
    end
    $finish;
  end

endmodule
