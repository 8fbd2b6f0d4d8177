module tynset_reduce
  import tynset_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  lane_stats_t [LANES-1:0] in_stats,
  output logic out_valid,
  output lane_stats_t out_stats
);

  localparam int LEVELS = $clog2(LANES);
  localparam int PADDING = REDUCE_LATENCY - LEVELS - 2;

  // each mode leaves the other mode's fields at zero, so both sums share one adder and shift amount,
  // and both sum fields of the output carry the joined sum.
  typedef struct packed {
    logic nan;
    logic empty;
    logic signed [16:0] max;
    logic [7:0] exponent;
  } head_t;

  typedef struct packed {
    logic signed [35:0] sum;
    logic [43:0] squares;
  } body_t;

  typedef struct packed {
    logic [5:0] left;
    logic [5:0] right;
  } step_t;

  function automatic logic [5:0] saturate(input logic signed [17:0] difference);
    return (difference > 18'sd63) ? 6'd63 : difference[5:0];
  endfunction

  function automatic head_t join_head(input head_t left, input head_t right);
    head_t joined;
    joined.nan = left.nan | right.nan;
    joined.empty = left.empty & right.empty;
    if (left.empty) begin
      joined.max = right.max;
    end else if (right.empty) begin
      joined.max = left.max;
    end else begin
      joined.max = (right.max > left.max) ? right.max : left.max;
    end
    joined.exponent = (right.exponent > left.exponent) ? right.exponent : left.exponent;
    return joined;
  endfunction

  function automatic step_t join_step(input head_t left, input head_t right);
    step_t shift;
    logic signed [17:0] max_rise;
    logic signed [17:0] exponent_rise;
    max_rise = 18'(right.max) - 18'(left.max);
    exponent_rise = 18'(right.exponent) - 18'(left.exponent);
    if (left.empty) begin
      shift.left = 6'd63;
      shift.right = 6'd0;
    end else if (right.empty) begin
      shift.left = 6'd0;
      shift.right = 6'd63;
    end else begin
      shift.left = (max_rise > 18'sd0) ? saturate(max_rise) : 6'd0;
      shift.right = (max_rise < 18'sd0) ? saturate(-max_rise) : 6'd0;
    end
    if (exponent_rise > 18'sd0) begin
      shift.left = shift.left | saturate(exponent_rise);
    end else begin
      shift.right = shift.right | saturate(-exponent_rise);
    end
    return shift;
  endfunction

  function automatic body_t join_body(input body_t left, input body_t right, input step_t shift);
    body_t joined;
    joined.sum = (left.sum >>> shift.left) + (right.sum >>> shift.right);
    joined.squares = (left.squares >> {shift.left, 1'b0}) + (right.squares >> {shift.right, 1'b0});
    return joined;
  endfunction

  // the maxima of a level are ready one cycle ahead of its sums
  head_t head [LEVELS+1][LANES];
  step_t step [LEVELS+1][LANES];
  body_t body [LEVELS+1][LANES];
  body_t body_input [LANES];
  logic [LEVELS+1:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LEVELS:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[0][lane] <= {in_stats[lane].nan, in_stats[lane].empty, in_stats[lane].max,
                        in_stats[lane].exponent};
      body_input[lane] <= {$signed({1'b0, in_stats[lane].exp_sum}) | 36'(in_stats[lane].sum),
                           in_stats[lane].squares};
      body[0][lane] <= body_input[lane];
      step[0][lane] <= '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < LANES; node++) begin
        if (node < (LANES >> level)) begin
          head[level][node] <= join_head(head[level-1][2*node], head[level-1][2*node+1]);
          step[level][node] <= join_step(head[level-1][2*node], head[level-1][2*node+1]);
          body[level][node] <= join_body(body[level-1][2*node], body[level-1][2*node+1], step[level][node]);
        end else begin
          head[level][node] <= '0;
          step[level][node] <= '0;
          body[level][node] <= '0;
        end
      end
    end
  end

  // root head, aligned with the root sums
  head_t root;

  always_ff @(posedge clk) begin
    root <= head[LEVELS][0];
  end

  // same latency for every lane count
  logic joined_valid;
  head_t joined_head;
  body_t joined_body;

  if (PADDING == 0) begin : g_direct
    assign joined_valid = valid[LEVELS+1];
    assign joined_head = root;
    assign joined_body = body[LEVELS][0];
  end else begin : g_padding
    logic [PADDING-1:0] padding_valid;
    head_t padding_head [PADDING];
    body_t padding_body [PADDING];

    always_ff @(posedge clk) begin
      if (reset) begin
        padding_valid <= '0;
      end else begin
        padding_valid <= PADDING'({padding_valid, valid[LEVELS+1]});
      end
    end

    always_ff @(posedge clk) begin
      padding_head[0] <= root;
      padding_body[0] <= body[LEVELS][0];
      for (int stage = 1; stage < PADDING; stage++) begin
        padding_head[stage] <= padding_head[stage-1];
        padding_body[stage] <= padding_body[stage-1];
      end
    end

    assign joined_valid = padding_valid[PADDING-1];
    assign joined_head = padding_head[PADDING-1];
    assign joined_body = padding_body[PADDING-1];
  end

  assign out_valid = joined_valid;
  assign out_stats = {joined_head.nan, joined_head.empty, joined_head.max, unsigned'(joined_body.sum[34:0]),
                      joined_head.exponent, joined_body.sum[28:0], joined_body.squares};

endmodule
