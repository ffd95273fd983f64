// Input registers, tag decode, packet parser and the configuration FIFO.
// Samples pass through two register stages to act_*. Tagged words are
// parsed in the cycle after the input register: MARKER and RESET act there,
// and WRITE, READ and COMMAND enter a 16-entry FIFO written on clk_fs and
// read on clk_q. The clocks are synchronous, so the FIFO pointers cross
// directly and the read side sees a new entry one clk_fs cycle after it is
// written.
module dpd_ingress
  import dpd_pkg::*;
(
  input  logic        clk_fs,
  input  logic        clk_q,
  input  logic        rst_fs,
  input  logic        rst_q,
  input  logic        rst_fs_q,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_tag,
  output logic [31:0] act_data,
  output logic        act_valid,
  output logic        act_marker,
  output logic [2:0]  soft_reset_req,
  output logic [41:0] cfg_entry,
  output logic        cfg_empty,
  input  logic        cfg_pop,
  output logic        cfg_overflow,
  output logic        bad_opcode,
  output logic        cfg_dropped,
  input  logic        status_clear
);

  logic [31:0] in_data;
  logic        in_valid;
  logic        in_tag;
  logic        tag_word;
  logic        header;
  logic [5:0]  in_opcode;
  logic        is_marker;
  logic        is_write;
  logic        is_read;
  logic        is_command;
  logic        is_reset;
  logic        is_unknown;
  logic        write_pending;
  logic [7:0]  write_address;
  logic        push;
  logic [41:0] push_entry;
  logic [41:0] entries [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer_seen;
  logic        full;
  logic        reset_starting;

  // input register
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      in_valid <= 1'b0;
      in_tag   <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_tag   <= smp_tag;
    end
  end

  // The opcode is decoded on the way in, to keep the parser's push short.
  always_ff @(posedge clk_fs) begin
    in_data   <= smp_data;
    in_opcode <= {smp_data[31:28] == OP_MARKER,
                  smp_data[31:28] == OP_WRITE,
                  smp_data[31:28] == OP_READ,
                  smp_data[31:28] == OP_COMMAND,
                  smp_data[31:28] == OP_RESET,
                  (smp_data[31:28] == 4'h0) | (smp_data[31:28] > OP_RESET)};
  end

  assign {is_marker, is_write, is_read, is_command, is_reset, is_unknown} = in_opcode;

  // tag decode
  assign tag_word = in_valid & in_tag;
  assign header = tag_word & ~write_pending;

  // forward stage
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      act_data       <= 32'd0;
      act_valid      <= 1'b0;
      act_marker     <= 1'b0;
      soft_reset_req <= 3'd0;
    end else begin
      act_data       <= (in_valid & ~in_tag) ? in_data : 32'd0;
      act_valid      <= in_valid & ~in_tag;
      act_marker     <= header & is_marker;
      soft_reset_req <= (header & is_reset) ? in_data[2:0] : 3'd0;
    end
  end

  // WRITE header waiting for its data word
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      write_pending <= 1'b0;
      write_address <= 8'd0;
    end else if (write_pending) begin
      write_pending <= ~tag_word;
    end else if (header & is_write) begin
      write_pending <= 1'b1;
      write_address <= in_data[23:16];
    end
  end

  // FIFO entry
  always_comb begin
    push       = 1'b0;
    push_entry = {CFG_WRITE, write_address, in_data};
    if (tag_word & write_pending) begin
      push = 1'b1;
    end else if (header & is_read) begin
      push       = 1'b1;
      push_entry = {CFG_READ, in_data[23:16], 32'd0};
    end else if (header & is_command) begin
      push       = 1'b1;
      push_entry = {CFG_COMMAND, in_data[23:16], 16'd0, in_data[15:0]};
    end
  end

  assign full = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);

  // FIFO write side
  always_ff @(posedge clk_fs) begin
    if (rst_fs_q) begin
      write_pointer <= 5'd0;
    end else if (push & ~full) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk_fs) begin
    if (push & ~full) begin
      entries[write_pointer[3:0]] <= push_entry;
    end
  end

  // FIFO read side
  always_ff @(posedge clk_q) begin
    if (rst_fs_q) begin
      read_pointer       <= 5'd0;
      write_pointer_seen <= 5'd0;
    end else begin
      write_pointer_seen <= write_pointer;
      if (cfg_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  assign cfg_empty = write_pointer_seen == read_pointer;
  assign cfg_entry = entries[read_pointer[3:0]];

  // sticky flags
  // register values of clk_q, so only its reset clears them
  always_ff @(posedge clk_fs) begin
    if (rst_q | status_clear) begin
      cfg_overflow <= 1'b0;
      bad_opcode   <= 1'b0;
    end else begin
      if (push & full) begin
        cfg_overflow <= 1'b1;
      end
      if (header & is_unknown) begin
        bad_opcode <= 1'b1;
      end
    end
  end

  // A soft reset of clk_fs empties the FIFO. The packets that it drops are
  // those in the FIFO or half received in its first cycle, and they are
  // flagged here, in registers that only a clk_q reset clears, because the
  // clk_q side sees the FIFO one clk_q cycle late.
  always_ff @(posedge clk_fs) begin
    if (rst_q) begin
      reset_starting <= 1'b0;
    end else begin
      reset_starting <= soft_reset_req[0];
    end
  end

  always_ff @(posedge clk_fs) begin
    if (rst_q | status_clear) begin
      cfg_dropped <= 1'b0;
    end else if (reset_starting & ((write_pointer != read_pointer) | write_pending)) begin
      cfg_dropped <= 1'b1;
    end
  end

endmodule
