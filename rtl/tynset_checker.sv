module tynset_checker #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic check_valid [LANES],
  input  tynset_pkg::lane_check_t [LANES-1:0] check,
  input  logic check_row_valid,
  input  tynset_pkg::row_check_t row_check,
  input  logic last_beat_sent,
  output logic fault_valid,
  output logic fault_error,
  output logic fault_pulse
);

  import tynset_pkg::*;

  localparam int LEVELS = $clog2(LANES);
  localparam int NODES = 2 * LANES - 1;
  localparam int LANE_SUM_WIDTH = $bits(lane_check_t) - 1;
  localparam int SUM_WIDTH = LANE_SUM_WIDTH + LEVELS + 1;
  localparam int THRESHOLD_WIDTH = 36;
  localparam int FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = out_buffer_beats(LANES) + 1;
  localparam int QUEUE_POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SENT_STAGES = VERDICT_DELAY - 1;
  localparam logic signed [SUM_WIDTH-1:0] SOFTMAX_TARGET = SUM_WIDTH'(1 << 24);

  typedef struct packed {
    logic layernorm;
    logic checked;
    logic report;
    logic [THRESHOLD_WIDTH-1:0] threshold;
  } row_entry_t;

  typedef struct packed {
    logic report;
    logic failed;
  } verdict_t;

  logic gated_clk;
  logic gate_enable;

  logic [23:0] row_tolerance;

  logic entry1_valid;
  logic entry1_layernorm;
  logic entry1_checked;
  logic entry1_report;
  logic [23:0] entry1_tolerance;
  logic [15:0] entry1_product_low [3];
  logic [11:0] entry1_product_high [3];

  logic entry2_valid;
  logic entry2_layernorm;
  logic entry2_checked;
  logic entry2_report;
  logic [23:0] entry2_tolerance;
  logic [19:0] entry2_partial [3];

  row_entry_t new_entry;
  row_entry_t fifo [FIFO_DEPTH];
  logic [3:0] fifo_write_pointer;
  logic [3:0] fifo_read_pointer;
  logic [4:0] fifo_count;
  row_entry_t head;
  logic fifo_push;
  logic fifo_pop;

  logic input_valid;
  logic input_nan;
  logic signed [SUM_WIDTH-1:0] node_sum [NODES];
  logic level_valid [1:LEVELS];
  logic level_nan [1:LEVELS];
  row_entry_t [LEVELS:1] level_row;

  logic signed [SUM_WIDTH-1:0] total;
  logic signed [SUM_WIDTH-1:0] limit;
  logic out_of_bounds;
  verdict_t verdict;

  verdict_t queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_read_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_count;
  verdict_t queue_head;
  logic queue_push;
  logic queue_pop;

  logic sent_q;
  logic [SENT_STAGES-2:0] sent_delay_q;

  logic fault_valid_q;
  logic fault_error_q;
  logic fault_pulse_q;

  logic any_level_valid;

  // first delay stage on the free-running clock, to keep the egress path off the gate enable
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= last_beat_sent;
    end
  end

  // clock gate
  always_comb begin
    any_level_valid = 1'b0;
    for (int level = 1; level <= LEVELS; level++) begin
      any_level_valid = any_level_valid | level_valid[level];
    end
  end

  assign gate_enable = reset | check_row_valid | entry1_valid | entry2_valid | check_valid[0] | input_valid | any_level_valid | sent_q | (|sent_delay_q) | fault_valid_q | fault_pulse_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // row threshold, tolerance times length for layer normalization
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry1_valid <= 1'b0;
      entry2_valid <= 1'b0;
    end else begin
      entry1_valid <= check_row_valid;
      entry2_valid <= entry1_valid;
    end
  end

  // tolerance copied out of the struct, because Icarus can't take a variable part-select of a member
  assign row_tolerance = row_check.tolerance;

  always_ff @(posedge gated_clk) begin
    entry1_layernorm <= row_check.layernorm;
    entry1_checked <= row_check.check_enable;
    entry1_report <= row_check.check_enable & row_check.fault_report;
    entry1_tolerance <= row_check.tolerance;
    for (int part = 0; part < 3; part++) begin
      entry1_product_low[part] <= row_tolerance[8*part +: 8] * row_check.length[7:0];
      entry1_product_high[part] <= row_tolerance[8*part +: 8] * row_check.length[11:8];
    end

    entry2_layernorm <= entry1_layernorm;
    entry2_checked <= entry1_checked;
    entry2_report <= entry1_report;
    entry2_tolerance <= entry1_tolerance;
    for (int part = 0; part < 3; part++) begin
      entry2_partial[part] <= 20'(entry1_product_low[part]) + (20'(entry1_product_high[part]) << 8);
    end
  end

  always_comb begin
    new_entry.layernorm = entry2_layernorm;
    new_entry.checked = entry2_checked;
    new_entry.report = entry2_report;
    if (entry2_layernorm) begin
      new_entry.threshold = THRESHOLD_WIDTH'(entry2_partial[0]) + (THRESHOLD_WIDTH'(entry2_partial[1]) << 8) + (THRESHOLD_WIDTH'(entry2_partial[2]) << 16);
    end else begin
      new_entry.threshold = THRESHOLD_WIDTH'(entry2_tolerance);
    end
  end

  // row fifo
  assign fifo_push = entry2_valid;
  assign fifo_pop = input_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_push) begin
      fifo[fifo_write_pointer] <= new_entry;
    end
  end

  // copy of the oldest entry, so the first join level starts from a register and not from the fifo mux
  always_ff @(posedge gated_clk) begin
    if (fifo_push & (fifo_count == 5'(fifo_pop))) begin
      head <= new_entry;
    end else if (fifo_pop) begin
      head <= fifo[fifo_read_pointer + 4'd1];
    end
  end

  // lane inputs, registered at the hub
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= check_valid[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    input_nan <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      node_sum[LANES - 1 + lane] <= SUM_WIDTH'(check[lane].sum);
      if (check[lane].nan) begin
        input_nan <= 1'b1;
      end
    end
  end

  // join tree, one level a cycle
  // the softmax target is subtracted at the node of lanes 0 and 1, so the verdict compares against the threshold alone
  always_ff @(posedge gated_clk) begin
    for (int node = 0; node < LANES - 1; node++) begin
      if (node == LANES / 2 - 1) begin
        node_sum[node] <= node_sum[2 * node + 1] + node_sum[2 * node + 2] - (head.layernorm ? '0 : SOFTMAX_TARGET);
      end else begin
        node_sum[node] <= node_sum[2 * node + 1] + node_sum[2 * node + 2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int level = 1; level <= LEVELS; level++) begin
        level_valid[level] <= 1'b0;
      end
    end else begin
      level_valid[1] <= input_valid;
      for (int level = 2; level <= LEVELS; level++) begin
        level_valid[level] <= level_valid[level - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    level_row[1] <= head;
    level_nan[1] <= input_nan;
    for (int level = 2; level <= LEVELS; level++) begin
      level_row[level] <= level_row[level - 1];
      level_nan[level] <= level_nan[level - 1];
    end
  end

  // verdict
  // |total| > limit is tested as total > limit or ~total >= limit, which needs no negation
  assign total = node_sum[0];
  assign limit = SUM_WIDTH'(level_row[LEVELS].threshold);
  assign out_of_bounds = (total > limit) | (~total >= limit);
  assign verdict.report = level_row[LEVELS].report;
  assign verdict.failed = level_row[LEVELS].checked & ~level_nan[LEVELS] & out_of_bounds;

  // verdict queue
  assign queue_push = level_valid[LEVELS];
  assign queue_pop = sent_delay_q[SENT_STAGES - 2];
  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == QUEUE_POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == QUEUE_POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_WIDTH'(queue_push) - QUEUE_COUNT_WIDTH'(queue_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= verdict;
    end
  end

  // fault outputs
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sent_delay_q <= '0;
      fault_valid_q <= 1'b0;
      fault_error_q <= 1'b0;
      fault_pulse_q <= 1'b0;
    end else begin
      sent_delay_q[0] <= sent_q;
      for (int stage = 1; stage < SENT_STAGES - 1; stage++) begin
        sent_delay_q[stage] <= sent_delay_q[stage - 1];
      end
      fault_valid_q <= queue_pop & queue_head.report;
      fault_error_q <= queue_pop & queue_head.report & queue_head.failed;
      fault_pulse_q <= queue_pop & queue_head.failed;
    end
  end

  assign fault_valid = fault_valid_q & ~reset;
  assign fault_error = fault_error_q;
  assign fault_pulse = fault_pulse_q;

  // ordering checks
  always_ff @(posedge clk) begin
    if (~reset) begin
      lanes_agree: assert (check_valid[LANES - 1] == check_valid[0]);
      row_known: assert (~(fifo_pop & (fifo_count == 5'd0)));
      fifo_room: assert (~(fifo_push & ~fifo_pop & (fifo_count == 5'(FIFO_DEPTH))));
      verdict_known: assert (~(queue_pop & (queue_count == '0)));
      queue_room: assert (~(queue_push & ~queue_pop & (queue_count == QUEUE_COUNT_WIDTH'(QUEUE_DEPTH))));
    end
  end

endmodule
