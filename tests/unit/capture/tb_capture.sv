// Unit testbench for dpd_capture, driven by vectors from gen_vectors.py
module tb_capture;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks: clk_h and clk_q are gated copies of clk_fs, as in dpd_clkgen
  logic       clk_fs = 1'b0;
  logic [1:0] phase = 2'd0;
  logic       enable_h = 1'b0;
  logic       enable_q = 1'b0;
  logic       clk_h;
  logic       clk_q;

  always #339 clk_fs = !clk_fs;

  always @(posedge clk_fs)
    phase <= phase + 2'd1;

  always @(negedge clk_fs) begin
    enable_h <= phase[0];
    enable_q <= (phase == 2'd3);
  end

  assign clk_h = clk_fs & enable_h;
  assign clk_q = clk_fs & enable_q;

  // unit under test
  logic        rst_fs = 1'b1;
  logic        rst_h = 1'b1;
  logic        rst_all = 1'b1;
  logic        scan_mode = 1'b0;
  logic [31:0] dac_data = '0;
  logic        dac_valid = 1'b0;
  logic        out_marker = 1'b0;
  logic [31:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic        capture_arm = 1'b0;
  logic [13:0] capture_length = '0;
  logic        capture_done;
  logic        capture_gap;
  logic        al_x_rd = 1'b0;
  logic [11:0] al_x_addr = '0;
  logic [63:0] al_x_rdata;
  logic        al_y_rd = 1'b0;
  logic        al_y_wr = 1'b0;
  logic [11:0] al_y_addr = '0;
  logic [63:0] al_y_wdata = '0;
  logic [63:0] al_y_rdata;
  logic        co_x_rd = 1'b0;
  logic [11:0] co_x_addr = '0;
  logic [63:0] co_x_rdata;
  logic        co_y_rd = 1'b0;
  logic [11:0] co_y_addr = '0;
  logic [63:0] co_y_rdata;

  dpd_capture u_capture (.*);

  // scoreboard
  int passed = 0;
  int failed = 0;
  bit done_must_be_low = 1'b0;

  task automatic result(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Reads are checked two clk_h cycles after the request. The slot in
  // flight[0] is the read issued in the previous cycle.
  bit          pending_valid [2];
  logic [1:0]  pending_port [2];
  logic [11:0] pending_addr [2];
  logic [63:0] pending_data [2];

  function automatic logic [63:0] read_data(input logic [1:0] port);
    unique case (port)
      2'd0: return al_x_rdata;
      2'd1: return co_x_rdata;
      2'd2: return al_y_rdata;
      2'd3: return co_y_rdata;
    endcase
  endfunction

  task automatic clear_requests();
    al_x_rd = 1'b0;
    al_y_rd = 1'b0;
    al_y_wr = 1'b0;
    co_x_rd = 1'b0;
    co_y_rd = 1'b0;
  endtask

  // advance to the next clk_h cycle, check the read that lands in it
  task automatic next_h_cycle();
    @(negedge clk_h);
    clear_requests();
    if (pending_valid[1]) begin
      logic [63:0] got;
      got = read_data(pending_port[1]);
      result(got === pending_data[1],
             $sformatf("read port %0d word %h: got %h expected %h",
                       pending_port[1], pending_addr[1], got, pending_data[1]));
    end
    pending_valid[1] = pending_valid[0];
    pending_port[1]  = pending_port[0];
    pending_addr[1]  = pending_addr[0];
    pending_data[1]  = pending_data[0];
    pending_valid[0] = 1'b0;
  endtask

  always @(negedge clk_fs) begin
    if (done_must_be_low && capture_done !== 1'b0)
      result(1'b0, "capture_done rose early");
  end

  // vector player
  int    fd;
  int    count;
  string path;
  string kind;
  bit    ended = 1'b0;
  logic [63:0] value [6];

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "capture_vectors.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (12) @(negedge clk_fs);
    rst_fs = 1'b0;
    rst_h = 1'b0;
    rst_all = 1'b0;

    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s", kind);
      if (count != 1)
        break;
      unique case (kind)
        "A": begin
          count = $fscanf(fd, "%h", value[0]);
          do @(negedge clk_fs); while (phase != 2'd3);
          capture_length = value[0][13:0];
        end
        "S": begin
          count = $fscanf(fd, "%h %h %h %h %h %h", value[0], value[1], value[2],
                          value[3], value[4], value[5]);
          @(negedge clk_fs);
          dac_data    = value[0][31:0];
          dac_valid   = value[1][0];
          out_marker  = value[2][0];
          fb_data     = value[3][31:0];
          fb_valid    = value[4][0];
          capture_arm = value[5][0];
        end
        "M": begin
          count = $fscanf(fd, "%h", value[0]);
          done_must_be_low = value[0][0];
        end
        "C": begin
          count = $fscanf(fd, "%h %h", value[0], value[1]);
          result(capture_done === value[0][0] && capture_gap === value[1][0],
                 $sformatf("capture done %b gap %b, expected %0d %0d",
                           capture_done, capture_gap, value[0], value[1]));
        end
        "R": begin
          count = $fscanf(fd, "%h %h %h %h", value[0], value[1], value[2], value[3]);
          next_h_cycle();
          pending_valid[0] = 1'b1;
          pending_port[0]  = {value[0][0], value[1][0]};
          pending_addr[0]  = value[2][11:0];
          pending_data[0]  = value[3];
          unique case ({value[0][0], value[1][0]})
            2'd0: begin al_x_rd = 1'b1; al_x_addr = value[2][11:0]; end
            2'd1: begin co_x_rd = 1'b1; co_x_addr = value[2][11:0]; end
            2'd2: begin al_y_rd = 1'b1; al_y_addr = value[2][11:0]; end
            2'd3: begin co_y_rd = 1'b1; co_y_addr = value[2][11:0]; end
          endcase
        end
        "W": begin
          count = $fscanf(fd, "%h %h", value[0], value[1]);
          next_h_cycle();
          al_y_wr    = 1'b1;
          al_y_addr  = value[0][11:0];
          al_y_wdata = value[1];
        end
        "H": begin
          count = $fscanf(fd, "%h", value[0]);
          repeat (int'(value[0])) next_h_cycle();
        end
        "E": begin
          ended = 1'b1;
          break;
        end
        default: begin
          result(1'b0, {"bad vector record ", kind});
        end
      endcase
    end
    $fclose(fd);

    if (!ended || passed == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("dpd_capture unit test failed");
    $finish;
  end

endmodule
