module tynset_scalar
  import tynset_pkg::*;
  import tynset_tables_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_layernorm,
  input  logic [11:0] in_length,
  input  logic [15:0] in_epsilon,
  input  lane_stats_t in_stats,
  output logic out_valid,
  output scalar_set_t out_set
);

  localparam int LAST = SCALAR_LATENCY - 2;

  // input register
  logic valid0;
  logic layernorm0;
  logic [11:0] length0;
  logic [14:0] epsilon0;
  lane_stats_t stats0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= in_valid;
    end
  end

  // the sign of epsilon is ignored
  always_ff @(posedge clk) begin
    layernorm0 <= in_layernorm;
    length0 <= in_length;
    epsilon0 <= in_epsilon[14:0];
    stats0 <= in_stats;
  end

  // gated pipeline
  logic [LAST:1] valid;
  logic unit_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(valid0 | (|valid) | out_valid | reset),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], valid0};
    end
  end

  // row values carried to the output
  typedef struct packed {
    logic layernorm;
    logic nan;
    logic [48:0] value;
  } carry_t;

  carry_t [LAST:1] carry;

  always_ff @(posedge unit_clk) begin
    carry[1].layernorm <= layernorm0;
    carry[1].nan <= stats0.nan | (layernorm0 & (epsilon0[14:7] == 8'hFF));
    carry[1].value <= layernorm0 ? {stats0.exponent, stats0.sum, length0} : 49'(unsigned'(stats0.max));
    for (int stage = 2; stage <= LAST; stage++) begin
      carry[stage] <= carry[stage-1];
    end
  end

  // n*Q partial products, n*n, |S|, epsilon exponent
  logic [34:0] magnitude1;
  logic [49:0] length_squares_low1;
  logic [49:0] length_squares_high1;
  logic [22:0] length_square1;
  logic [7:0] epsilon_mantissa1;
  logic signed [11:0] epsilon_shift1;

  always_ff @(posedge unit_clk) begin
    if (!layernorm0) begin
      magnitude1 <= stats0.exp_sum;
    end else if (stats0.sum[28]) begin
      magnitude1 <= 35'(-stats0.sum);
    end else begin
      magnitude1 <= 35'(stats0.sum);
    end
    length_squares_low1 <= length0[5:0] * stats0.squares;
    length_squares_high1 <= length0[11:6] * stats0.squares;
    length_square1 <= length0 * length0;
    epsilon_mantissa1 <= (epsilon0[14:7] == 8'd0) ? 8'd0 : {1'b1, epsilon0[6:0]};
    epsilon_shift1 <= 12'(epsilon0[14:7]) + 12'sd150 - 12'({stats0.exponent, 1'b0});
  end

  // S*S partial products, n*Q, N
  logic [34:0] magnitude2;
  logic [27:0] square_high2;
  logic [27:0] square_cross2;
  logic [27:0] square_low2;
  logic [55:0] length_squares2;
  logic [29:0] epsilon_term2;
  logic signed [11:0] epsilon_shift2;

  always_ff @(posedge unit_clk) begin
    magnitude2 <= magnitude1;
    square_high2 <= magnitude1[27:14] * magnitude1[27:14];
    square_cross2 <= magnitude1[27:14] * magnitude1[13:0];
    square_low2 <= magnitude1[13:0] * magnitude1[13:0];
    length_squares2 <= 56'(length_squares_low1) + {length_squares_high1, 6'd0};
    epsilon_term2 <= length_square1 * epsilon_mantissa1;
    epsilon_shift2 <= epsilon_shift1;
  end

  // D = max(n*Q - S*S, 0), N normalized
  logic signed [56:0] difference;
  assign difference = $signed({1'b0, length_squares2}) - $signed({1'b0, square_high2, 28'd0})
                    - $signed(57'({square_cross2, 15'd0})) - $signed(57'(square_low2));

  logic [5:0] epsilon_lead;

  tynset_lzc #(
    .WIDTH(32)
  ) u_epsilon_lzc (
    .value({2'b00, epsilon_term2}),
    .count(epsilon_lead)
  );

  logic [55:0] variance3;
  logic [31:0] epsilon_significand3;
  logic [5:0] epsilon_lead3;
  logic epsilon_zero3;
  logic signed [11:0] epsilon_shift3;

  always_ff @(posedge unit_clk) begin
    if (!carry[2].layernorm) begin
      variance3 <= 56'(magnitude2);
    end else if (difference[56]) begin
      variance3 <= '0;
    end else begin
      variance3 <= difference[55:0];
    end
    epsilon_significand3 <= {2'b00, epsilon_term2} << epsilon_lead;
    epsilon_lead3 <= epsilon_lead;
    epsilon_zero3 <= (epsilon_term2 == 30'd0) | ~carry[2].layernorm;
    epsilon_shift3 <= epsilon_shift2;
  end

  // D normalized with truncation
  logic [5:0] variance_lead;
  logic [55:0] variance_shifted;

  tynset_lzc #(
    .WIDTH(56)
  ) u_variance_lzc (
    .value(variance3),
    .count(variance_lead)
  );

  assign variance_shifted = variance3 << variance_lead;

  logic [31:0] variance_significand4;
  logic signed [11:0] variance_exponent4;
  logic variance_zero4;
  logic [31:0] epsilon_significand4;
  logic epsilon_zero4;
  logic signed [11:0] epsilon_exponent4;

  always_ff @(posedge unit_clk) begin
    variance_significand4 <= 32'(variance_shifted >> 24);
    variance_exponent4 <= 12'sd55 - 12'(variance_lead);
    variance_zero4 <= variance_lead == 6'd56;
    epsilon_significand4 <= epsilon_significand3;
    epsilon_zero4 <= epsilon_zero3;
    epsilon_exponent4 <= epsilon_shift3 + 12'sd31 - 12'(epsilon_lead3);
  end

  // order the two terms
  logic variance_larger;
  logic signed [11:0] exponent_gap;
  assign variance_larger = variance_exponent4 >= epsilon_exponent4;
  assign exponent_gap = variance_larger ? (variance_exponent4 - epsilon_exponent4) : (epsilon_exponent4 - variance_exponent4);

  logic [31:0] large5;
  logic [31:0] small5;
  logic signed [11:0] large_exponent5;
  logic [5:0] gap5;
  logic [LAST:5] zero;

  always_ff @(posedge unit_clk) begin
    if (epsilon_zero4 || (!variance_zero4 && variance_larger)) begin
      large5 <= variance_significand4;
      large_exponent5 <= variance_exponent4;
      small5 <= epsilon_zero4 ? 32'd0 : epsilon_significand4;
    end else begin
      large5 <= epsilon_significand4;
      large_exponent5 <= epsilon_exponent4;
      small5 <= variance_zero4 ? 32'd0 : variance_significand4;
    end
    gap5 <= (exponent_gap > 12'sd32) ? 6'd32 : exponent_gap[5:0];
    zero <= {zero[LAST-1:5], variance_zero4 & epsilon_zero4};
  end

  // truncating add
  logic [16:0] total6;
  logic signed [11:0] large_exponent6;

  always_ff @(posedge unit_clk) begin
    total6 <= 17'((33'(large5) + 33'(small5 >> gap5)) >> 16);
    large_exponent6 <= large_exponent5;
  end

  // carry renormalized, seed tables
  logic [15:0] top;
  logic signed [11:0] exponent;
  logic parity;
  assign top = total6[16] ? total6[16:1] : total6[15:0];
  assign exponent = total6[16] ? (large_exponent6 + 12'sd1) : large_exponent6;
  assign parity = total6[16] ^ large_exponent6[0];

  logic [15:0] top7;
  logic parity7;
  logic [16:0] seed_base7;
  logic [11:0] seed_slope7;
  logic [10:0] seed_offset7;
  logic signed [11:0] root_exponent [LAST:7];

  always_ff @(posedge unit_clk) begin
    top7 <= top;
    parity7 <= parity;
    seed_base7 <= carry[6].layernorm ? rsqrt_base(parity, top[14:11]) : recip_base(top[14:11]);
    seed_slope7 <= carry[6].layernorm ? rsqrt_slope(parity, top[14:11]) : recip_slope(top[14:11]);
    seed_offset7 <= top[10:0];
    root_exponent[7] <= exponent;
    for (int stage = 8; stage <= LAST; stage++) begin
      root_exponent[stage] <= root_exponent[stage-1];
    end
  end

  // seed slope times offset
  logic [22:0] seed_product8;
  logic [16:0] seed_base8;
  logic [15:0] top8;
  logic parity8;

  always_ff @(posedge unit_clk) begin
    seed_product8 <= seed_slope7 * seed_offset7;
    seed_base8 <= seed_base7;
    top8 <= top7;
    parity8 <= parity7;
  end

  // seed
  logic [16:0] seed [13:9];
  logic [16:0] operand9;

  always_ff @(posedge unit_clk) begin
    seed[9] <= seed_base8 - 17'(seed_product8 >> 11);
    for (int stage = 10; stage <= 13; stage++) begin
      seed[stage] <= seed[stage-1];
    end
    operand9 <= (carry[8].layernorm && parity8) ? {top8, 1'b0} : {1'b0, top8};
  end

  // y0*y0 partial products
  logic [25:0] seed_low10;
  logic [24:0] seed_high10;
  logic [16:0] operand10;

  always_ff @(posedge unit_clk) begin
    seed_low10 <= seed[9] * seed[9][8:0];
    seed_high10 <= seed[9] * seed[9][16:9];
    operand10 <= operand9;
  end

  // square, softmax takes y0
  logic [33:0] seed_square;
  assign seed_square = 34'(seed_low10) + {seed_high10, 9'd0};

  logic [16:0] square11;
  logic [16:0] operand11;

  always_ff @(posedge unit_clk) begin
    square11 <= carry[10].layernorm ? 17'(seed_square >> 16) : seed[10];
    operand11 <= operand10;
  end

  // Newton product partial products
  logic [25:0] newton_low12;
  logic [24:0] newton_high12;

  always_ff @(posedge unit_clk) begin
    newton_low12 <= operand11 * square11[8:0];
    newton_high12 <= operand11 * square11[16:9];
  end

  // correction factor, 2 - a*y0 or 3/2 - A*sq/2
  logic [34:0] residual;
  assign residual = (carry[12].layernorm ? 35'h1_8000_0000 : 35'h1_0000_0000) - 35'(newton_low12)
                  - 35'({newton_high12, 9'd0});

  logic [16:0] factor13;

  always_ff @(posedge unit_clk) begin
    factor13 <= carry[12].layernorm ? 17'(residual >> 16) : 17'(residual >> 15);
  end

  // y0*tm partial products
  logic [25:0] refine_low14;
  logic [24:0] refine_high14;

  always_ff @(posedge unit_clk) begin
    refine_low14 <= seed[13] * factor13[8:0];
    refine_high14 <= seed[13] * factor13[16:9];
  end

  // y1 and the result set
  logic [33:0] refined;
  assign refined = 34'(refine_low14) + {refine_high14, 9'd0};

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST];
    end
  end

  always_ff @(posedge unit_clk) begin
    out_set.layernorm <= carry[LAST].layernorm;
    out_set.nan <= carry[LAST].nan;
    out_set.recip <= (carry[LAST].layernorm & zero[LAST]) ? 17'd0 : 17'(refined >> 16);
    if (carry[LAST].layernorm) begin
      out_set.max <= '0;
      out_set.shift <= '0;
      out_set.exponent <= carry[LAST].value[48:41];
      out_set.sum <= carry[LAST].value[40:12];
      out_set.length <= carry[LAST].value[11:0];
      out_set.zero_variance <= zero[LAST];
      out_set.scale <= zero[LAST] ? 11'sd0 : root_exponent[LAST][11:1];
    end else begin
      out_set.max <= carry[LAST].value[16:0];
      out_set.shift <= root_exponent[LAST][5:0];
      out_set.exponent <= '0;
      out_set.sum <= '0;
      out_set.length <= '0;
      out_set.zero_variance <= 1'b0;
      out_set.scale <= '0;
    end
  end

endmodule
