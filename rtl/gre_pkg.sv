package gre_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 8;
  localparam int USERS = 32;
  localparam int ANTENNAS = 64;
  localparam int GROUP_USERS = 8;
  localparam int LOAD_BEATS = 512;
  localparam int RESULT_SLOTS = 4;

  // lane commands
  localparam int LANE_TAG_WIDTH = 10;
  localparam logic [1:0] LANE_ACC = 2'd0;
  localparam logic [1:0] LANE_CLEAR = 2'd1;
  localparam logic [1:0] LANE_PRELOAD = 2'd2;

  // rsp_data fields
  localparam int RSP_RATE_WIDTH = 12;
  localparam int RSP_SUM_LSB = 96;
  localparam int RSP_SUM_WIDTH = 15;
  localparam int RSP_TAG_LSB = 111;
  localparam int RSP_POOL_LSB = 119;
  localparam int RSP_FLAG_DUP = 121;
  localparam int RSP_FLAG_SAT = 122;
  localparam int RSP_FLAG_NEG = 123;
  localparam int RSP_FLAG_ZERO = 124;
  localparam int RSP_FLAG_DOM = 125;
  localparam int RSP_FLAG_OVF = 126;

  // apb register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LAMBDA = 12'h004;
  localparam logic [11:0] REG_SIGMA2 = 12'h008;
  localparam logic [11:0] REG_POWER = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_LAMBDA_C = 12'h014;
  localparam logic [11:0] REG_SIGMA2_C = 12'h018;
  localparam logic [11:0] REG_POWER_C = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERROR = 12'h024;
  localparam logic [11:0] REG_GROUPS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4B47_5201;

  // parameter defaults
  localparam logic [31:0] LAMBDA_DEFAULT = 32'h0001_0000;
  localparam logic [31:0] SIGMA2_DEFAULT = 32'h0001_0000;
  localparam logic [15:0] POWER_DEFAULT = 16'h0100;

endpackage
