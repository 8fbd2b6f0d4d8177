package tynset_pkg;

  // operations in the header
  localparam logic [3:0] OP_SOFTMAX = 4'd0;
  localparam logic [3:0] OP_LAYERNORM = 4'd1;
  localparam logic [3:0] OP_GAMMA = 4'd2;
  localparam logic [3:0] OP_BETA = 4'd3;

  localparam int MAX_LENGTH = 2048;

  // The output buffer covers the round trip of about 21 cycles from a pass-two read to the return
  // of its credit, at the read rate of the lane count. The verdict queue holds one more row end.
  function automatic int out_buffer_beats(input int lanes);
    out_buffer_beats = (lanes == 8) ? 32 : 16;
  endfunction

  localparam int VERDICT_DELAY = 4;

  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // pipeline latencies in clk cycles, from the input cycle to the output cycle
  localparam int LANE_STATS_LATENCY = 6;
  localparam int LANE_OUTPUT_LATENCY = 13;
  localparam int REDUCE_LATENCY = 5;
  localparam int SCALAR_LATENCY = 16;

  // register addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_MODE = 6'h01;
  localparam logic [5:0] ADDR_EPSILON = 6'h02;
  localparam logic [5:0] ADDR_SOFTMAX_TOL = 6'h03;
  localparam logic [5:0] ADDR_LAYERNORM_TOL = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_ROW_COUNT = 6'h09;
  localparam logic [5:0] ADDR_FAULT_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_ILLEGAL_COUNT = 6'h0B;

  // lane statistics at the end of pass one, and after the reduction
  typedef struct packed {
    logic nan;
    logic empty;
    logic signed [16:0] max;
    logic [34:0] exp_sum;
    logic [7:0] exponent;
    logic signed [28:0] sum;
    logic [43:0] squares;
  } lane_stats_t;

  // scalar results broadcast to the lanes for pass two
  typedef struct packed {
    logic layernorm;
    logic nan;
    logic signed [16:0] max;
    logic [5:0] shift;
    logic [7:0] exponent;
    logic signed [28:0] sum;
    logic [11:0] length;
    logic zero_variance;
    logic signed [10:0] scale;
    logic [16:0] recip;
  } scalar_set_t;

  // checker partial sum of one lane for one row
  typedef struct packed {
    logic nan;
    logic signed [37:0] sum;
  } lane_check_t;

  // what the checker needs of a row, in pass-two order
  typedef struct packed {
    logic layernorm;
    logic [11:0] length;
    logic check_enable;
    logic fault_report;
    logic [23:0] tolerance;
  } row_check_t;

  // configuration as applied in the core
  typedef struct packed {
    logic enable;
    logic check_enable;
    logic fault_report;
    logic [15:0] epsilon;
    logic [23:0] softmax_tol;
    logic [23:0] layernorm_tol;
  } core_config_t;

  localparam core_config_t CONFIG_RESET = {1'b1, 1'b1, 1'b1, 16'h3728, 24'h040000, 24'h000100};

  // status sampled in the core for the register side
  typedef struct packed {
    logic busy;
    logic [31:0] row_count;
    logic [31:0] fault_count;
    logic [31:0] illegal_count;
  } core_status_t;

endpackage
