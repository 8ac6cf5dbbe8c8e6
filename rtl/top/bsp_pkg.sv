// Widths and register map of the band splitter top
package bsp_pkg;

  // Lanes and sample widths
  localparam int LANES = 8;
  localparam int IN_W = 12;
  localparam int BRANCH_W = 18;
  localparam int SUB_W = 16;
  localparam int OBS_W = 14;
  localparam int LIB_WORDS = 6;

  // Register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_TRAIN_CFG = 10'h002;
  localparam logic [9:0] ADDR_BAND = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_NLMS_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_LIB_INDEX = 10'h006;
  localparam logic [9:0] ADDR_LIB_DATA = 10'h007;
  localparam logic [9:0] ADDR_CAP_INDEX = 10'h008;
  localparam logic [9:0] ADDR_CAP_DATA = 10'h009;
  localparam logic [9:0] ADDR_MUTE = 10'h00A;
  localparam logic [9:0] ADDR_RESULT_TAP = 10'h010;
  localparam logic [9:0] ADDR_LANE_COUNT = 10'h020;
  localparam logic [9:0] ADDR_LANE_DROP = 10'h028;

  localparam logic [31:0] ID_VALUE = 32'h4253_5031;

  // CONTROL bits
  localparam int CTL_START = 0;
  localparam int CTL_RELOAD = 1;
  localparam int CTL_CLEAR_FLAGS = 2;
  localparam int CTL_ABORT = 3;

  // Mode switch drain, in core cycles
  localparam int DRAIN_CYCLES = 64;

endpackage
