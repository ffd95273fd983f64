// Capture of the actuator output (x) and the feedback (y) into 2 x 16 banks.
// On clk_fs the two streams are registered side by side, and after an armed
// marker the first valid actuator sample starts the capture, which packs two
// samples a word. Each completed word is held for two clk_fs cycles, taken
// into clk_h with a toggle and written to bank w[11:8] at row w[7:0]. When no
// capture owns the banks, clk_h serves the merged aligner and correlation
// engine requests with a read latency of two cycles.
module dpd_capture (
  input  logic        clk_fs,
  input  logic        clk_h,
  input  logic        rst_fs,
  input  logic        rst_h,
  input  logic        rst_all,
  input  logic        scan_mode,

  input  logic [31:0] dac_data,
  input  logic        dac_valid,
  input  logic        out_marker,
  input  logic [31:0] fb_data,
  input  logic        fb_valid,

  input  logic        capture_arm,
  input  logic [13:0] capture_length,
  output logic        capture_done,
  output logic        capture_gap,

  input  logic        al_x_rd,
  input  logic [11:0] al_x_addr,
  output logic [63:0] al_x_rdata,
  input  logic        al_y_rd,
  input  logic        al_y_wr,
  input  logic [11:0] al_y_addr,
  input  logic [63:0] al_y_wdata,
  output logic [63:0] al_y_rdata,
  input  logic        co_x_rd,
  input  logic [11:0] co_x_addr,
  output logic [63:0] co_x_rdata,
  input  logic        co_y_rd,
  input  logic [11:0] co_y_addr,
  output logic [63:0] co_y_rdata
);

  localparam int BANKS = 16;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    RUN  = 2'd2,
    STOP = 2'd3
  } state_t;

  // clk_fs: input registers
  logic [31:0] dac_q;
  logic        dac_valid_q;
  logic        marker_q;
  logic [31:0] fb_q;
  logic        fb_valid_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      dac_q       <= '0;
      dac_valid_q <= 1'b0;
      marker_q    <= 1'b0;
      fb_q        <= '0;
      fb_valid_q  <= 1'b0;
    end else begin
      dac_q       <= dac_data;
      dac_valid_q <= dac_valid;
      marker_q    <= out_marker;
      fb_q        <= fb_data;
      fb_valid_q  <= fb_valid;
    end
  end

  // clk_fs: capture length
  logic [12:0] length_words;
  logic [11:0] last_word;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      length_words <= '0;
      last_word    <= '0;
    end else begin
      length_words <= capture_length[13:1];
      last_word    <= 12'(length_words - 13'd1);
    end
  end

  // clk_fs: start and stop
  state_t state;
  logic   arm_fs;
  logic   gap_fs;
  logic   take;
  logic   broken;
  logic   odd;
  logic   final_word;

  logic [11:0] word;

  assign take       = arm_fs && ((state == WAIT && dac_valid_q) || state == RUN);
  assign broken     = !(dac_valid_q && fb_valid_q);
  assign final_word = (word == last_word);

  always_ff @(posedge clk_fs) begin
    if (rst_all) begin
      arm_fs <= 1'b0;
      state  <= IDLE;
      gap_fs <= 1'b0;
    end else begin
      arm_fs <= capture_arm;
      gap_fs <= arm_fs && (gap_fs || (take && broken));
      unique case (state)
        IDLE: begin
          if (arm_fs && marker_q)
            state <= WAIT;
        end
        WAIT, RUN: begin
          if (!arm_fs)
            state <= IDLE;
          else if (take && (broken || (odd && final_word)))
            state <= STOP;
          else if (take)
            state <= RUN;
        end
        STOP: begin
          if (!arm_fs)
            state <= IDLE;
        end
      endcase
    end
  end

  // clk_fs: pair packing
  logic [31:0] low_x;
  logic [31:0] low_y;
  logic [63:0] pack_x;
  logic [63:0] pack_y;
  logic [11:0] pack_word;
  logic        pack_last;
  logic        pack_toggle;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      odd       <= 1'b0;
      word      <= '0;
      low_x     <= '0;
      low_y     <= '0;
      pack_x    <= '0;
      pack_y    <= '0;
      pack_word <= '0;
    end else if (state == IDLE) begin
      odd  <= 1'b0;
      word <= '0;
    end else if (take && !broken) begin
      odd <= !odd;
      if (odd) begin
        word      <= word + 12'd1;
        pack_x    <= {dac_q, low_x};
        pack_y    <= {fb_q, low_y};
        pack_word <= word;
      end else begin
        low_x <= dac_q;
        low_y <= fb_q;
      end
    end
  end

  // The toggle and the last flag pair with the clk_h side, so they reset
  // with the whole handshake.
  always_ff @(posedge clk_fs) begin
    if (rst_all) begin
      pack_last   <= 1'b0;
      pack_toggle <= 1'b0;
    end else if (take && !broken && odd) begin
      pack_last   <= final_word;
      pack_toggle <= !pack_toggle;
    end
  end

  // clk_h: words and handshake from clk_fs
  logic        arm_h;
  logic        gap_h;
  logic        done_h;
  logic        toggle_h;
  logic        toggle_seen;
  logic        last_h;
  logic        last_written;
  logic        new_word;
  logic        capturing;
  logic [63:0] word_x_h;
  logic [63:0] word_y_h;
  logic [11:0] word_h;

  assign new_word  = toggle_h ^ toggle_seen;
  assign capturing = arm_h && !done_h;

  always_ff @(posedge clk_h) begin
    if (rst_all) begin
      arm_h        <= 1'b0;
      gap_h        <= 1'b0;
      done_h       <= 1'b0;
      toggle_h     <= 1'b0;
      toggle_seen  <= 1'b0;
      last_h       <= 1'b0;
      last_written <= 1'b0;
    end else begin
      arm_h        <= capture_arm;
      gap_h        <= gap_fs;
      done_h       <= arm_h && (done_h || gap_h || last_written);
      toggle_h     <= pack_toggle;
      toggle_seen  <= toggle_h;
      last_h       <= pack_last;
      last_written <= capturing && new_word && last_h;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      word_x_h <= '0;
      word_y_h <= '0;
      word_h   <= '0;
    end else begin
      word_x_h <= pack_x;
      word_y_h <= pack_y;
      word_h   <= pack_word;
    end
  end

  assign capture_done = done_h;
  assign capture_gap  = gap_h;

  // clk_h: merged access requests
  logic        x_request;
  logic [11:0] x_address;
  logic        y_request;
  logic [11:0] y_address;

  assign x_request = al_x_rd || co_x_rd;
  assign x_address = ({12{al_x_rd}} & al_x_addr) | ({12{co_x_rd}} & co_x_addr);
  assign y_request = al_y_rd || al_y_wr || co_y_rd;
  assign y_address = ({12{al_y_rd || al_y_wr}} & al_y_addr) | ({12{co_y_rd}} & co_y_addr);

  // clk_h: bank input registers
  logic [BANKS-1:0] x_ce;
  logic             x_we;
  logic [7:0]       x_row;
  logic [63:0]      x_wdata;
  logic [BANKS-1:0] y_ce;
  logic             y_we;
  logic [7:0]       y_row;
  logic [63:0]      y_wdata;
  logic [BANKS-1:0] x_select;
  logic [BANKS-1:0] y_select;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      x_ce     <= '0;
      x_we     <= 1'b0;
      x_row    <= '0;
      x_wdata  <= '0;
      y_ce     <= '0;
      y_we     <= 1'b0;
      y_row    <= '0;
      y_wdata  <= '0;
      x_select <= '0;
      y_select <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (capturing) begin
          x_ce[k] <= new_word && (word_h[11:8] == 4'(k));
          y_ce[k] <= new_word && (word_h[11:8] == 4'(k));
        end else begin
          x_ce[k] <= x_request && (x_address[11:8] == 4'(k));
          y_ce[k] <= y_request && (y_address[11:8] == 4'(k));
        end
      end
      x_we     <= capturing;
      x_row    <= capturing ? word_h[7:0] : x_address[7:0];
      x_wdata  <= word_x_h;
      y_we     <= capturing || al_y_wr;
      y_row    <= capturing ? word_h[7:0] : y_address[7:0];
      y_wdata  <= capturing ? word_y_h : al_y_wdata;
      x_select <= x_ce;
      y_select <= y_ce;
    end
  end

  // banks
  logic [63:0] x_bank_rdata [BANKS];
  logic [63:0] y_bank_rdata [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_xbank
    dpd_sram_sp256x64 u_bank (
      .clk         (clk_h),
      .test_enable (scan_mode),
      .ce    (x_ce[k]),
      .we    (x_we),
      .addr  (x_row),
      .wdata (x_wdata),
      .rdata (x_bank_rdata[k])
    );
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_ybank
    dpd_sram_sp256x64 u_bank (
      .clk         (clk_h),
      .test_enable (scan_mode),
      .ce    (y_ce[k]),
      .we    (y_we),
      .addr  (y_row),
      .wdata (y_wdata),
      .rdata (y_bank_rdata[k])
    );
  end

  // Read data, one-hot select of the bank enabled in the previous cycle.
  // After a write the selected macro drives X, which no reader takes.
  logic [63:0] x_rdata;
  logic [63:0] y_rdata;

  always_comb begin
    x_rdata = '0;
    y_rdata = '0;
    for (int k = 0; k < BANKS; k++) begin
      x_rdata = x_rdata | (x_bank_rdata[k] & {64{x_select[k]}});
      y_rdata = y_rdata | (y_bank_rdata[k] & {64{y_select[k]}});
    end
  end

  assign al_x_rdata = x_rdata;
  assign co_x_rdata = x_rdata;
  assign al_y_rdata = y_rdata;
  assign co_y_rdata = y_rdata;

endmodule
