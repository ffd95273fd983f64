// Gain divider of the aligner: a signed sum over an unsigned sum in Q4.12
module dpd_aligner_divider (
  input  logic               clk_h,
  input  logic               rst_h_q,
  input  logic               start,
  input  logic signed [45:0] numerator,
  input  logic [44:0]        denominator,
  output logic               done,
  output logic signed [15:0] quotient
);

  // 16 quotient bits of |numerator| * 2^13 / denominator, one a cycle,
  // after a first cycle that only tests for overflow
  logic        busy;
  logic [4:0]  count;
  logic        negative;
  logic        overflow;
  logic [45:0] remainder;
  logic [15:0] bits;
  logic [45:0] magnitude;
  logic [45:0] shifted;
  logic [46:0] trial;
  logic [15:0] rounded;
  logic [14:0] limited;

  assign magnitude = numerator[45] ? 46'(-numerator) : 46'(numerator);
  assign shifted = (count == 5'd0) ? remainder : {remainder[44:0], bits[15]};
  assign trial = {1'b0, shifted} - {2'b00, denominator};

  // round half up, then saturate
  assign rounded = 16'(({1'b0, bits} + 17'd1) >> 1);
  assign limited = (overflow || rounded[15]) ? 15'h7FFF : rounded[14:0];
  assign quotient = negative ? -$signed({1'b0, limited}) : $signed({1'b0, limited});

  always_ff @(posedge clk_h) begin
    if (rst_h_q) begin
      busy <= 1'b0;
      count <= '0;
      negative <= 1'b0;
      overflow <= 1'b0;
      remainder <= '0;
      bits <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && (count == 5'd16);
      if (start) begin
        busy <= 1'b1;
        count <= '0;
        negative <= numerator[45];
        remainder <= {3'b000, magnitude[45:3]};
        bits <= {magnitude[2:0], 13'd0};
      end else if (busy) begin
        count <= count + 5'd1;
        busy <= (count != 5'd16);
        if (count == 5'd0) begin
          overflow <= !trial[46];
        end else begin
          remainder <= trial[46] ? shifted : trial[45:0];
          bits <= {bits[14:0], !trial[46]};
        end
      end
    end
  end

endmodule
