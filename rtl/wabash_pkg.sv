package wabash_pkg;

  // Host address map, word addresses
  localparam logic [3:0] REGION_REGS = 4'h0;
  localparam logic [3:0] REGION_SB   = 4'h1;
  localparam logic [3:0] REGION_CTX  = 4'h2;
  localparam logic [3:0] REGION_ACC  = 4'h3;
  localparam logic [3:0] REGION_HIST = 4'h4;
  localparam logic [3:0] REGION_PRED = 4'h5;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_RESET        = 8'h02;
  localparam logic [7:0] REG_CHAN_ENABLE  = 8'h03;
  localparam logic [7:0] REG_CHAN_AIDING  = 8'h04;
  localparam logic [7:0] REG_VEL_XY       = 8'h06;
  localparam logic [7:0] REG_VEL_Z_DRIFT  = 8'h07;
  localparam logic [7:0] REG_COMMIT       = 8'h08;
  localparam logic [7:0] REG_RATE_BASE    = 8'h09;
  localparam logic [7:0] REG_RATE_SCALE   = 8'h0A;
  localparam logic [7:0] REG_PPS_TIME     = 8'h0B;
  localparam logic [7:0] REG_STATUS       = 8'h10;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h11;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h12;
  localparam logic [7:0] REG_TIMING_MAX   = 8'h13;
  localparam logic [7:0] REG_TIME_NOW     = 8'h14;
  localparam logic [7:0] REG_INS_STAMP    = 8'h15;
  localparam logic [7:0] REG_ACC_VALID    = 8'h20;
  localparam logic [7:0] REG_ACC_STATUS   = 8'h21;
  localparam logic [7:0] REG_ACC_OVERFLOW = 8'h22;
  localparam logic [7:0] REG_ACC_CONFIG   = 8'h23;

  localparam logic [31:0] CHIP_ID = 32'h5741_4253;
  localparam logic [15:0] CHIP_VERSION = 16'h0001;

  // Sample block
  localparam int SAMPLES_PER_WORD  = 16;
  localparam int WORDS_PER_BLOCK   = 1023;
  localparam int SAMPLES_PER_BLOCK = 16368;
  localparam int PASSES            = 6;

  // Context word 2 fields
  localparam int CODE_G1_LSB     = 0;
  localparam int CODE_G2_LSB     = 10;
  localparam int CODE_CHIP_LSB   = 20;
  localparam int CODE_MS_LSB     = 30;
  localparam int CODE_EPOCH_LSB  = 35;
  localparam int CODE_TAP_A_LSB  = 45;
  localparam int CODE_TAP_B_LSB  = 49;
  localparam int CODE_HALF_BIT   = 53;
  localparam int CODE_PROMPT_BIT = 54;
  localparam int CODE_LATE_BIT   = 55;

  // Lane dump record, one per channel and pass
  typedef struct packed {
    logic [5:0]         channel;
    logic [1:0]         epochs;
    logic [9:0]         epoch_a;
    logic [9:0]         epoch_b;
    logic [4:0]         ms_start;
    logic signed [19:0] a_early_i;
    logic signed [19:0] a_early_q;
    logic signed [19:0] a_prompt_i;
    logic signed [19:0] a_prompt_q;
    logic signed [19:0] a_late_i;
    logic signed [19:0] a_late_q;
    logic signed [19:0] b_early_i;
    logic signed [19:0] b_early_q;
    logic signed [19:0] b_prompt_i;
    logic signed [19:0] b_prompt_q;
    logic signed [19:0] b_late_i;
    logic signed [19:0] b_late_q;
  } dump_t;

endpackage
