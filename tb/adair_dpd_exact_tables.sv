// Expected results of the testbench's exact learning runs (test=errors), for TAPS = 2 to 5.
// Generated file: written by `python3 tb/exact_learning.py --write tb/adair_dpd_exact_tables.sv`
// from the reference models in model/; do not edit. make tables writes it again and fails on any
// difference.
package adair_dpd_exact_tables;

  localparam int TABLE_WIDTH = 30;

  // true when a table was written for taps
  function automatic bit exact_known(input int taps);
    return taps >= 2 && taps <= 5;
  endfunction

  // DELAY_RESULT of case run (0 or 1) at taps
  function automatic logic [31:0] exact_delay_result(input int taps, input int run);
    case (taps * 2 + run)
      4: return 32'h000C_0200;  // TAPS = 2, case 0
      5: return 32'h000C_8000;  // TAPS = 2, case 1
      6: return 32'h000C_0200;  // TAPS = 3, case 0
      7: return 32'h000C_8000;  // TAPS = 3, case 1
      8: return 32'h000C_0200;  // TAPS = 4, case 0
      9: return 32'h000C_8000;  // TAPS = 4, case 1
      10: return 32'h000C_0200;  // TAPS = 5, case 0
      11: return 32'h000C_8000;  // TAPS = 5, case 1
      default: return 32'hXXXX_XXXX;
    endcase
  endfunction

  // GAIN_RESULT of case run (0 or 1) at taps
  function automatic logic [31:0] exact_gain_result(input int taps, input int run);
    case (taps * 2 + run)
      4: return 32'h0022_F0E9;  // TAPS = 2, case 0
      5: return 32'h0358_F29D;  // TAPS = 2, case 1
      6: return 32'h0021_F0E9;  // TAPS = 3, case 0
      7: return 32'h0356_F29E;  // TAPS = 3, case 1
      8: return 32'h0021_F0EA;  // TAPS = 4, case 0
      9: return 32'h0357_F2A2;  // TAPS = 4, case 1
      10: return 32'h0021_F0EA;  // TAPS = 5, case 0
      11: return 32'h0361_F299;  // TAPS = 5, case 1
      default: return 32'hXXXX_XXXX;
    endcase
  endfunction

  // the 3 * taps coefficients of case run at taps as real and imaginary parts, zero beyond them
  function automatic int exact_coefficient(input int taps, input int run, input int index);
    int row [TABLE_WIDTH];
    case (taps * 2 + run)
      4: row = '{1097, -3, -75, -84, -1725, 533, -3, 283, 89, -551, 15, 601, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};  // TAPS = 2, case 0
      5: row = '{343, -17, 0, 0, 0, 0, 316, -66, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};  // TAPS = 2, case 1
      6: row = '{1088, -10, 64, 27, -605, -27, 4, 274, 11, -25, -84, -360, -69, -1, 86, 25, 197, -67, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};  // TAPS = 3, case 0
      7: row = '{340, -15, 0, 0, 0, 0, 330, -75, 0, 0, 0, 0, -47, 78, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};  // TAPS = 3, case 1
      8: row = '{1089, -10, 23, 31, -208, -120, 5, 271, 5, 21, -132, -161, -67, 1, -35, 7, 326, -98, 2, -18, -48, 11, 165, 280, 0, 0, 0, 0, 0, 0};  // TAPS = 4, case 0
      9: row = '{339, -15, 0, 0, 0, 0, 330, -76, 0, 0, 0, 0, -54, 78, 0, 0, 0, 0, 30, -12, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};  // TAPS = 4, case 1
      10: row = '{1090, -11, 24, 46, -215, -293, 5, 272, 5, 6, -91, -21, -66, 1, -54, -2, 339, -41, 2, -17, -44, -30, 191, 404, 3, -1, 36, 30, -202, -141};  // TAPS = 5, case 0
      11: row = '{339, -15, 0, 0, 0, 0, 331, -76, 0, 0, 0, 0, -55, 77, 0, 0, 0, 0, 33, -12, 0, 0, 0, 0, -15, 4, 0, 0, 0, 0};  // TAPS = 5, case 1
      default: row = '{default: 0};
    endcase
    return row[index];
  endfunction

endpackage
