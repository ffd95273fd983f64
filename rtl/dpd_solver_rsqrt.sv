// Reciprocal square root of a positive pivot for the solver. A restoring
// square root takes 31 cycles, two radicand bits a cycle, and a restoring
// division of 2^61 - 1 by the root takes 31 more on the same subtractor.
// done is high for one cycle with the result.
module dpd_solver_rsqrt (
  input  logic        clk_q,
  input  logic        flush,
  input  logic        start,
  input  logic [43:0] operand,
  output logic        done,
  output logic [43:0] result
);

  localparam int STEPS = 31;

  logic        busy;
  logic [5:0]  step;
  logic [31:0] radicand;
  logic [31:0] remainder;
  logic [30:0] root;
  logic [11:0] exponent;

  // one subtractor for both recurrences
  logic        divide;
  logic [33:0] minuend;
  logic [33:0] subtrahend;
  logic [34:0] difference;
  logic        accept;

  assign divide = (step >= 6'(STEPS));
  assign minuend = divide ? {2'b00, remainder[30:0], 1'b1} : {remainder, radicand[31:30]};
  assign subtrahend = divide ? {3'b000, root} : {1'b0, root, 2'b01};
  assign difference = {1'b0, minuend} - {1'b0, subtrahend};
  assign accept = !difference[34];

  always_ff @(posedge clk_q) begin
    if (flush) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 6'(2 * STEPS - 1));
      if (start) begin
        busy <= 1'b1;
      end else if (step == 6'(2 * STEPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (start) begin
      step <= '0;
      radicand <= operand[32] ? {operand[30:0], 1'b0} : operand[31:0];
      remainder <= '0;
      root <= '0;
      exponent <= ~{operand[43], operand[43:33]};
    end else if (busy) begin
      step <= step + 6'd1;
      if (divide) begin
        radicand <= {radicand[30:0], accept};
        remainder <= accept ? difference[31:0] : minuend[31:0];
      end else begin
        radicand <= {radicand[29:0], 2'b00};
        root <= {root[29:0], accept};
        if (step == 6'(STEPS - 1)) begin
          remainder <= 32'h3FFF_FFFF;
        end else begin
          remainder <= accept ? difference[31:0] : minuend[31:0];
        end
      end
    end
  end

  assign result = {exponent, 1'b0, radicand[30:0]};

endmodule
