package dpd_pkg;

  // packet opcodes
  localparam logic [3:0] OP_MARKER  = 4'h1;
  localparam logic [3:0] OP_WRITE   = 4'h2;
  localparam logic [3:0] OP_READ    = 4'h3;
  localparam logic [3:0] OP_COMMAND = 4'h4;
  localparam logic [3:0] OP_RESET   = 4'h5;
  localparam logic [3:0] OP_EVENT   = 4'h6;

  // configuration FIFO entry kinds
  localparam logic [1:0] CFG_WRITE   = 2'd0;
  localparam logic [1:0] CFG_READ    = 2'd1;
  localparam logic [1:0] CFG_COMMAND = 2'd2;

  // COMMAND argument bits
  localparam int CMD_COMMIT       = 0;
  localparam int CMD_LEARN        = 1;
  localparam int CMD_ABORT        = 2;
  localparam int CMD_CLEAR_STATUS = 3;

  // register addresses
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
  localparam logic [7:0] REG_COEF_BASE        = 8'h10;

  // learning error codes
  localparam logic [3:0] ERR_NONE            = 4'd0;
  localparam logic [3:0] ERR_CAPTURE_GAP     = 4'd1;
  localparam logic [3:0] ERR_LOW_ENERGY      = 4'd2;
  localparam logic [3:0] ERR_LOW_PEAK        = 4'd3;
  localparam logic [3:0] ERR_DELAY_AT_LIMIT  = 4'd4;
  localparam logic [3:0] ERR_ZERO_GAIN       = 4'd5;
  localparam logic [3:0] ERR_PIVOT           = 4'd7;
  localparam logic [3:0] ERR_CLIP            = 4'd8;
  localparam logic [3:0] ERR_RESET_ABORT     = 4'd9;
  localparam logic [3:0] ERR_ABORTED         = 4'd10;
  localparam logic [3:0] ERR_BANK_BUSY       = 4'd11;
  localparam logic [3:0] ERR_BAD_LENGTH      = 4'd12;

  // identity coefficient, real 1.0 in Q2.10
  localparam logic [23:0] COEF_ONE = {12'd1024, 12'd0};

endpackage
