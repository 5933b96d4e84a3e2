// Shared sizes, register map and helpers of the equalizer
package dfe_pkg;

  // Sizing
  parameter int NUM_TAPS = 1;
  parameter int SYMBOLS = 25;
  parameter int SAMPLE_W = 8;
  parameter int Y_W = 12;
  parameter int ACC_W = 20;
  parameter int WEIGHT_W = 8;
  parameter int DELAY_MIN = 76;
  parameter int DELAY_MAX = 139;
  parameter int DOFF_W = 6;
  parameter int PHASE_W = 3;
  parameter int STEP_W = 4;
  parameter int SUM_W = 6;

  // Ring frame fields
  parameter int FRAME_W = 32;
  parameter int ADDR_W = 9;
  parameter int DATA_W = 16;
  parameter int HOP_W = 4;
  parameter int F_WRITE = 31;
  parameter int F_RESP = 30;
  parameter int F_ERR = 29;
  parameter int F_HOP_LO = 25;
  parameter int F_ADDR_LO = 16;

  // Lane node register map
  parameter logic [8:0] LA_CTRL = 9'h000;
  parameter logic [8:0] LA_STEP = 9'h001;
  parameter logic [8:0] LA_H1 = 9'h002;
  parameter logic [8:0] LA_LEVEL0 = 9'h003;
  parameter logic [8:0] LA_TAP0 = 9'h008;
  parameter logic [8:0] LA_SNAP = 9'h010;
  parameter logic [8:0] LA_S_H1 = 9'h011;
  parameter logic [8:0] LA_S_LEVEL0 = 9'h012;
  parameter logic [8:0] LA_S_TAP0 = 9'h018;

  // Top node register map
  parameter logic [8:0] RA_CAP_CTRL = 9'h000;
  parameter logic [8:0] RA_CAP_ADDR = 9'h001;
  parameter logic [8:0] RA_SNAP = 9'h002;
  parameter logic [8:0] RA_S_CAP = 9'h003;
  parameter logic [8:0] RA_CAP_WORD0 = 9'h010;

  // Commands of the reload sequence, never taken from a frame
  parameter logic [8:0] CMD_START = 9'h1F0;
  parameter logic [8:0] CMD_READY = 9'h1F1;

  // Reset values
  parameter logic [15:0] CTRL_DEFAULT = 16'h0001;
  parameter logic [15:0] STEP_DEFAULT = 16'h9576;
  parameter logic [7:0] LEVEL_DEFAULT [4] = '{8'hA0, 8'hE0, 8'h20, 8'h60};
  parameter logic [5:0] DOFF_DEFAULT [3] = '{6'd4, 6'd20, 6'd36};

  // Capture buffer
  parameter int CAP_WORDS = 512;
  parameter int CAP_FILL = 7;

  // PAM4 level of a decision: -3, -1, +1, +3
  function automatic logic signed [2:0] pam_level(input logic [1:0] symbol);
    case (symbol)
      2'd0: pam_level = -3'sd3;
      2'd1: pam_level = -3'sd1;
      2'd2: pam_level = 3'sd1;
      default: pam_level = 3'sd3;
    endcase
  endfunction

  function automatic logic [1:0] gray_code(input logic [1:0] symbol);
    gray_code = symbol ^ (symbol >> 1);
  endfunction

endpackage
