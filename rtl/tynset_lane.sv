module tynset_lane
  import tynset_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic p1_valid,
  input  logic p1_first,
  input  logic p1_last,
  input  logic p1_layernorm,
  input  logic p1_elem_valid,
  input  logic [15:0] p1_elem,
  output logic stats_valid,
  output lane_stats_t stats,

  input  logic set_valid,
  input  logic set_tag,
  input  scalar_set_t set_data,

  input  logic p2_valid,
  input  logic p2_first,
  input  logic p2_last,
  input  logic p2_tag,
  input  logic p2_elem_valid,
  input  logic [15:0] p2_elem,
  input  logic [15:0] p2_gamma,
  input  logic [15:0] p2_beta,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic out_elem_valid,
  output logic [15:0] out_elem,
  output logic check_valid,
  output lane_check_t check
);

  // pass one input register
  logic in1_valid;
  logic in1_first;
  logic in1_last;
  logic in1_layernorm;
  logic in1_active;
  logic [15:0] in1_elem;

  always_ff @(posedge clk) begin
    if (reset) begin
      in1_valid <= 1'b0;
    end else begin
      in1_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    in1_first <= p1_first;
    in1_last <= p1_last;
    in1_layernorm <= p1_layernorm;
    in1_active <= p1_valid & p1_elem_valid;
    in1_elem <= p1_elem;
  end

  // pass one clock
  logic [4:1] pass1_valid;
  logic stats_clk;

  clock_gate u_stats_gate (
    .clk(clk),
    .enable(in1_valid | (|pass1_valid) | stats_valid | reset),
    .test_enable(scan_en),
    .gated_clk(stats_clk)
  );

  logic [4:1] pass1_first;
  logic [4:1] pass1_last;
  logic [4:1] pass1_layernorm;
  logic [4:1] pass1_active;
  logic [4:1] pass1_nan;
  logic [3:1] pass1_negative;

  logic [7:0] in1_exponent;
  logic in1_normal;
  logic in1_special;
  logic in1_nan;
  assign in1_exponent = in1_elem[14:7];
  assign in1_normal = (in1_exponent != 8'd0) && (in1_exponent != 8'd255);
  assign in1_special = in1_exponent == 8'd255;
  assign in1_nan = in1_special && (in1_elem[6:0] != 7'd0);

  always_ff @(posedge stats_clk) begin
    if (reset) begin
      pass1_valid <= '0;
    end else begin
      pass1_valid <= {pass1_valid[3:1], in1_valid};
    end
  end

  always_ff @(posedge stats_clk) begin
    pass1_first <= {pass1_first[3:1], in1_first};
    pass1_last <= {pass1_last[3:1], in1_last};
    pass1_layernorm <= {pass1_layernorm[3:1], in1_layernorm};
    pass1_active <= {pass1_active[3:1], in1_active & (in1_normal | ~in1_layernorm)};
    pass1_nan <= {pass1_nan[3:1], in1_active & (in1_layernorm ? in1_special : in1_nan)};
    pass1_negative <= {pass1_negative[2:1], in1_elem[15]};
  end

  // softmax term
  logic signed [16:0] power3;
  logic [15:0] exp_term3;

  tynset_softmax_term u_stats_term (
    .clk(stats_clk),
    .elem(in1_elem),
    .power(power3),
    .term(exp_term3)
  );

  // layer-norm operands
  logic [7:0] exponent1;
  logic [7:0] exponent2;
  logic [7:0] exponent3;
  logic [7:0] mantissa1;
  logic [7:0] mantissa2;
  logic [7:0] mantissa3;
  logic [15:0] square3;

  always_ff @(posedge stats_clk) begin
    exponent1 <= in1_exponent;
    exponent2 <= exponent1;
    exponent3 <= exponent2;
    mantissa1 <= {1'b1, in1_elem[6:0]};
    mantissa2 <= mantissa1;
    mantissa3 <= mantissa2;
    square3 <= mantissa2 * mantissa2;
  end

  // the running key is forwarded here, so that the compare and both shift amounts are registered ahead
  // of the loop, which then holds only a shift, an add and a select.
  logic signed [16:0] key3;
  logic [23:0] term3;
  logic first_active3;
  logic seen;

  assign key3 = pass1_layernorm[3] ? $signed({9'd0, exponent3}) : power3;
  assign term3 = pass1_layernorm[3] ? {8'd0, mantissa3, 8'd0} : {exp_term3, 8'd0};
  assign first_active3 = pass1_active[3] & (pass1_first[3] | ~seen);

  always_ff @(posedge stats_clk) begin
    if (reset) begin
      seen <= 1'b0;
    end else if (pass1_valid[3]) begin
      seen <= pass1_active[3] | (seen & ~pass1_first[3]);
    end
  end

  logic signed [16:0] key4;
  logic [23:0] term4;
  logic [15:0] square4;
  logic negative4;
  logic first_active4;
  logic above4;
  logic [5:0] up4;
  logic [5:0] down4;
  logic signed [16:0] running_key;
  logic take4;
  logic signed [16:0] reference;
  logic signed [17:0] rise;
  logic signed [17:0] fall;

  assign take4 = pass1_active[4] & (first_active4 | above4);
  assign reference = take4 ? key4 : running_key;
  assign rise = 18'(key3) - 18'(reference);
  assign fall = 18'(reference) - 18'(key3);

  always_ff @(posedge stats_clk) begin
    key4 <= key3;
    term4 <= term3;
    square4 <= square3;
    negative4 <= pass1_layernorm[3] & pass1_negative[3];
    first_active4 <= first_active3;
    above4 <= rise > 18'sd0;
    up4 <= (rise > 18'sd63) ? 6'd63 : rise[5:0];
    down4 <= (fall > 18'sd63) ? 6'd63 : fall[5:0];
  end

  // running sums
  logic signed [34:0] running_sum;
  logic [43:0] running_squares;
  logic running_nan;
  logic occupied;
  logic done_layernorm;

  logic signed [34:0] sum_shifted;
  logic [23:0] term_shifted;
  logic signed [34:0] sum_addend;
  logic [34:0] term_addend;
  logic signed [34:0] first_sum;
  logic [31:0] square_term;
  logic [43:0] squares_shifted;
  logic [31:0] square_shifted;

  assign sum_shifted = running_sum >>> up4;
  assign term_shifted = term4 >> down4;
  assign sum_addend = above4 ? sum_shifted : running_sum;
  assign term_addend = {11'd0, above4 ? term4 : term_shifted} ^ {35{negative4}};
  assign first_sum = negative4 ? -$signed({11'd0, term4}) : $signed({11'd0, term4});

  assign square_term = {square4, 16'd0};
  assign squares_shifted = running_squares >> {up4, 1'b0};
  assign square_shifted = square_term >> {down4, 1'b0};

  always_ff @(posedge stats_clk) begin
    if (pass1_valid[4] && pass1_active[4]) begin
      if (first_active4) begin
        running_sum <= first_sum;
        running_squares <= 44'(square_term);
      end else begin
        running_sum <= sum_addend + $signed(term_addend) + 35'(negative4);
        running_squares <= (above4 ? squares_shifted : running_squares) + 44'(above4 ? square_term : square_shifted);
      end
    end
    if (take4) begin
      running_key <= key4;
    end
    done_layernorm <= pass1_layernorm[4];
  end

  always_ff @(posedge stats_clk) begin
    if (reset) begin
      running_nan <= 1'b0;
      occupied <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      if (pass1_valid[4]) begin
        running_nan <= (running_nan & ~pass1_first[4]) | pass1_nan[4];
        occupied <= (occupied & ~pass1_first[4]) | pass1_active[4];
      end
      stats_valid <= pass1_valid[4] & pass1_last[4];
    end
  end

  // the running registers hold the finished row during the stats_valid cycle, so the statistics leave
  // without a register of their own.
  logic softmax_taken;
  logic layernorm_taken;
  assign softmax_taken = ~done_layernorm & occupied;
  assign layernorm_taken = done_layernorm & occupied;
  assign stats.nan = running_nan;
  assign stats.empty = ~done_layernorm & ~occupied;
  assign stats.max = softmax_taken ? running_key : '0;
  assign stats.exp_sum = softmax_taken ? unsigned'(running_sum) : '0;
  assign stats.exponent = layernorm_taken ? running_key[7:0] : '0;
  assign stats.sum = layernorm_taken ? running_sum[28:0] : '0;
  assign stats.squares = layernorm_taken ? running_squares : '0;

  // scalar sets
  scalar_set_t [1:0] set_bank;

  always_ff @(posedge clk) begin
    if (set_valid && !set_tag) begin
      set_bank[0] <= set_data;
    end
    if (set_valid && set_tag) begin
      set_bank[1] <= set_data;
    end
  end

  // pass two input register
  logic in2_valid;
  logic in2_first;
  logic in2_last;
  logic in2_tag;
  logic in2_elem_valid;
  logic [15:0] in2_elem;
  logic [15:0] in2_gamma;
  logic [15:0] in2_beta;

  always_ff @(posedge clk) begin
    if (reset) begin
      in2_valid <= 1'b0;
    end else begin
      in2_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    in2_first <= p2_first;
    in2_last <= p2_last;
    in2_tag <= p2_tag;
    in2_elem_valid <= p2_elem_valid;
    in2_elem <= p2_elem;
    in2_gamma <= p2_gamma;
    in2_beta <= p2_beta;
  end

  // pass two clock
  localparam int DEPTH = LANE_OUTPUT_LATENCY - 2;

  logic [DEPTH:1] pass2_valid;
  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(in2_valid | (|pass2_valid) | out_valid | check_valid | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  logic [DEPTH:1] pass2_first;
  logic [DEPTH:1] pass2_last;
  logic [DEPTH:1] pass2_elem_valid;
  logic [DEPTH:1] pass2_layernorm;
  logic [DEPTH:1] pass2_row_nan;
  logic [DEPTH:1] pass2_nan;
  logic [4:1] pass2_tag;

  logic set_layernorm;
  logic set_nan;
  logic [7:0] set_exponent;
  assign set_layernorm = set_bank[in2_tag].layernorm;
  assign set_nan = set_bank[in2_tag].nan;
  assign set_exponent = set_bank[in2_tag].exponent;

  logic gamma_special;
  logic beta_special;
  assign gamma_special = in2_gamma[14:7] == 8'd255;
  assign beta_special = in2_beta[14:7] == 8'd255;

  always_ff @(posedge out_clk) begin
    if (reset) begin
      pass2_valid <= '0;
    end else begin
      pass2_valid <= {pass2_valid[DEPTH-1:1], in2_valid};
    end
  end

  always_ff @(posedge out_clk) begin
    pass2_first <= {pass2_first[DEPTH-1:1], in2_first};
    pass2_last <= {pass2_last[DEPTH-1:1], in2_last};
    pass2_elem_valid <= {pass2_elem_valid[DEPTH-1:1], in2_elem_valid};
    pass2_layernorm <= {pass2_layernorm[DEPTH-1:1], set_layernorm};
    pass2_row_nan <= {pass2_row_nan[DEPTH-1:1], set_nan};
    pass2_nan <= {pass2_nan[DEPTH-1:1], set_nan | (set_layernorm & (gamma_special | beta_special))};
    pass2_tag <= {pass2_tag[3:1], in2_tag};
  end

  // softmax term
  logic signed [16:0] power_out3;
  logic [15:0] exp_term_out3;

  tynset_softmax_term u_out_term (
    .clk(out_clk),
    .elem(in2_elem),
    .power(power_out3),
    .term(exp_term_out3)
  );

  // align the element to the row exponent
  logic [7:0] elem_exponent;
  logic signed [8:0] align;
  logic [7:0] align_right;
  assign elem_exponent = in2_elem[14:7];
  assign align = $signed({1'b0, set_exponent}) - $signed({1'b0, elem_exponent});
  assign align_right = (align > 9'sd8) ? {1'b1, in2_elem[6:0]} >> (align - 9'sd8) : {1'b1, in2_elem[6:0]};

  logic [7:0] deviation1;
  logic [3:0] deviation_left1;
  logic [2:1] elem_negative;
  logic [7:0] gamma_exponent1;
  logic [7:0] beta_exponent1;
  logic [7:0] gamma_mantissa [7:1];
  logic [3:1] gamma_negative;
  logic [7:0] beta_mantissa [8:1];
  logic [8:1] beta_negative;
  logic [7:1] beta_zero;

  always_ff @(posedge out_clk) begin
    if ((elem_exponent == 8'd0) || (elem_exponent == 8'd255) || (align > 9'sd15)) begin
      deviation1 <= '0;
    end else begin
      deviation1 <= align_right;
    end
    deviation_left1 <= (align > 9'sd8) ? 4'd0 : (align < 9'sd0) ? 4'd8 : 4'(9'sd8 - align);
    elem_negative <= {elem_negative[1], in2_elem[15]};
    gamma_exponent1 <= in2_gamma[14:7];
    beta_exponent1 <= in2_beta[14:7];
    if (!set_layernorm) begin
      gamma_mantissa[1] <= 8'd128;
    end else if (in2_gamma[14:7] == 8'd0) begin
      gamma_mantissa[1] <= 8'd0;
    end else begin
      gamma_mantissa[1] <= {1'b1, in2_gamma[6:0]};
    end
    beta_mantissa[1] <= {1'b1, in2_beta[6:0]};
    for (int stage = 2; stage <= 7; stage++) begin
      gamma_mantissa[stage] <= gamma_mantissa[stage-1];
    end
    for (int stage = 2; stage <= 8; stage++) begin
      beta_mantissa[stage] <= beta_mantissa[stage-1];
    end
    gamma_negative <= {gamma_negative[2:1], in2_gamma[15]};
    beta_negative <= {beta_negative[7:1], in2_beta[15]};
    beta_zero <= {beta_zero[6:1], !set_layernorm || (in2_beta[14:7] == 8'd0)};
  end

  // n*u, exponent bases
  logic [11:0] length1;
  logic signed [10:0] scale1;
  assign length1 = set_bank[pass2_tag[1]].length;
  assign scale1 = set_bank[pass2_tag[1]].scale;

  logic [19:0] scaled2;
  logic [3:0] deviation_left2;
  logic signed [11:0] layernorm_base2;
  logic signed [11:0] beta_offset2;

  always_ff @(posedge out_clk) begin
    scaled2 <= length1 * deviation1;
    deviation_left2 <= deviation_left1;
    layernorm_base2 <= $signed({4'd0, gamma_exponent1}) - 12'(scale1) + 12'sd40;
    beta_offset2 <= $signed({4'd0, beta_exponent1}) - $signed({4'd0, gamma_exponent1}) + 12'(scale1) + 12'sd16;
  end

  logic [27:0] scaled_shifted;
  assign scaled_shifted = 28'(scaled2) << deviation_left2;

  logic signed [28:0] scaled3;
  logic signed [11:0] layernorm_base3;
  logic signed [11:0] beta_offset3;

  always_ff @(posedge out_clk) begin
    scaled3 <= elem_negative[2] ? -$signed({1'b0, scaled_shifted}) : $signed({1'b0, scaled_shifted});
    layernorm_base3 <= layernorm_base2;
    beta_offset3 <= beta_offset2;
  end

  // centred value or softmax term
  logic signed [28:0] row_sum3;
  logic signed [16:0] row_max3;
  logic [5:0] row_shift3;
  logic zero_variance3;
  assign row_sum3 = set_bank[pass2_tag[3]].sum;
  assign row_max3 = set_bank[pass2_tag[3]].max;
  assign row_shift3 = set_bank[pass2_tag[3]].shift;
  assign zero_variance3 = set_bank[pass2_tag[3]].zero_variance;

  logic signed [28:0] centred;
  logic [27:0] centred_negated;
  logic signed [18:0] softmax_full;
  logic signed [11:0] softmax_base;
  assign centred = scaled3 - row_sum3;
  assign centred_negated = 28'(row_sum3 - scaled3);
  assign softmax_full = 19'(power_out3) - 19'(row_max3) - 19'(row_shift3) + 19'sd163;
  assign softmax_base = (softmax_full < -19'sd512) ? -12'sd512 : 12'(softmax_full);

  logic [27:0] significand4;
  logic signed [11:0] base4;
  logic signed [11:0] beta_offset4;
  logic [7:4] deviation_negative;
  logic product_negative4;

  always_ff @(posedge out_clk) begin
    if (!pass2_layernorm[3]) begin
      significand4 <= {exp_term_out3, 12'd0};
    end else if (zero_variance3) begin
      significand4 <= '0;
    end else if (centred[28]) begin
      significand4 <= centred_negated;
    end else begin
      significand4 <= centred[27:0];
    end
    base4 <= pass2_layernorm[3] ? layernorm_base3 : softmax_base;
    beta_offset4 <= beta_offset3;
    deviation_negative <= {deviation_negative[6:4], centred[28]};
    product_negative4 <= pass2_layernorm[3] & (centred[28] ^ gamma_negative[3]);
  end

  // normalize
  logic [4:0] lead4;

  tynset_lzc #(
    .WIDTH(28)
  ) u_deviation_lzc (
    .value(significand4),
    .count(lead4)
  );

  logic [27:0] normal5;
  logic [16:0] recip5;
  logic signed [10:0] scale5;
  logic [4:0] lead5;
  logic product_zero5;
  logic signed [11:0] base5;
  logic signed [11:0] beta_offset5;
  logic product_negative5;

  always_ff @(posedge out_clk) begin
    normal5 <= significand4 << lead4;
    recip5 <= set_bank[pass2_tag[4]].recip;
    scale5 <= set_bank[pass2_tag[4]].scale;
    lead5 <= lead4;
    product_zero5 <= (significand4 == 28'd0) || (gamma_mantissa[4] == 8'd0);
    base5 <= base4;
    beta_offset5 <= beta_offset4;
    product_negative5 <= product_negative4;
  end

  // w*y1 partial products
  logic [33:0] recip_low6;
  logic [33:0] recip_middle6;
  logic [32:0] recip_high6;
  logic signed [11:0] base6;
  logic signed [11:0] beta_offset6;
  logic signed [11:0] tap_shift6;
  logic product_zero6;
  logic product_negative6;

  always_ff @(posedge out_clk) begin
    recip_low6 <= normal5 * recip5[5:0];
    recip_middle6 <= normal5 * recip5[11:6];
    recip_high6 <= normal5 * recip5[16:12];
    base6 <= base5 - 12'(lead5);
    beta_offset6 <= beta_offset5 + 12'(lead5);
    tap_shift6 <= 12'(scale5) + 12'(lead5);
    product_zero6 <= product_zero5;
    product_negative6 <= product_negative5;
  end

  logic [44:0] normal_product7;
  logic signed [11:0] base7;
  logic signed [11:0] beta_offset7;
  logic signed [11:0] tap_shift7;
  logic beyond7;
  logic product_negative7;

  always_ff @(posedge out_clk) begin
    normal_product7 <= 45'(recip_low6) + 45'({recip_middle6, 6'd0}) + {recip_high6, 12'd0};
    base7 <= base6;
    beta_offset7 <= beta_offset6;
    tap_shift7 <= tap_shift6;
    beyond7 <= ~beta_zero[6] & (product_zero6 | (beta_offset6 > 12'sd55));
    product_negative7 <= product_negative6;
  end

  // gamma product, beta alignment, tap
  logic [3:0] beta_right;
  logic [7:0] beta_dropped;
  logic [7:0] beta_kept;
  logic beta_lost;
  logic beta_subtract;
  logic [44:0] tap_shifted;
  logic [22:0] tap_magnitude;
  assign beta_right = (beta_offset7 < -12'sd8) ? 4'd8 : 4'(-beta_offset7);
  assign beta_dropped = beta_mantissa[7] << (4'd8 - beta_right);
  assign beta_kept = beta_mantissa[7] >> beta_right;
  assign beta_lost = (beta_offset7 < -12'sd7) | (beta_dropped != 8'd0);
  assign beta_subtract = product_negative7 ^ beta_negative[7];
  assign tap_shifted = normal_product7 >> tap_shift7[5:0];

  always_comb begin
    if (tap_shift7 < 12'sd0) begin
      tap_magnitude = (normal_product7 != 45'd0) ? 23'h7FFFFF : 23'd0;
    end else if (tap_shift7 > 12'sd63) begin
      tap_magnitude = 23'd0;
    end else if (tap_shifted[44:23] != 22'd0) begin
      tap_magnitude = 23'h7FFFFF;
    end else begin
      tap_magnitude = tap_shifted[22:0];
    end
  end

  logic [30:0] gamma_low8;
  logic [29:0] gamma_high8;
  logic signed [64:0] beta_term8;
  logic beta_sticky8;
  logic beyond8;
  logic signed [11:0] base8;
  logic product_negative8;
  logic signed [23:0] tap8;

  always_ff @(posedge out_clk) begin
    gamma_low8 <= normal_product7[22:0] * gamma_mantissa[7];
    gamma_high8 <= normal_product7[44:23] * gamma_mantissa[7];
    // a subtracted beta below the product counts its dropped bits as one more unit off.
    if (beta_zero[7] || beyond7) begin
      beta_term8 <= '0;
      beta_sticky8 <= 1'b0;
    end else if (beta_offset7 < 12'sd0) begin
      beta_term8 <= beta_subtract ? -(65'(beta_kept) + 65'(beta_lost)) : 65'(beta_kept);
      beta_sticky8 <= beta_lost;
    end else begin
      beta_term8 <= (beta_subtract ? -65'(beta_mantissa[7]) : 65'(beta_mantissa[7])) <<< beta_offset7[5:0];
      beta_sticky8 <= 1'b0;
    end
    beyond8 <= beyond7;
    // a dominant beta passes unchanged, and its exponent is the offset plus the base minus 56.
    base8 <= beyond7 ? (base7 + beta_offset7 - 12'sd56) : base7;
    product_negative8 <= product_negative7;
    tap8 <= deviation_negative[7] ? -$signed({1'b0, tap_magnitude}) : $signed({1'b0, tap_magnitude});
  end

  // exact sum with beta, negated in the next stage when beta wins
  logic signed [64:0] total;
  assign total = 65'(gamma_low8) + 65'({gamma_high8, 23'd0}) + beta_term8;

  logic signed [64:0] total9;
  logic beyond9;
  logic [7:0] beta_mantissa9;
  logic beta_negative9;
  logic product_negative9;
  logic sticky9;
  logic signed [11:0] base9;
  logic signed [23:0] tap9;

  always_ff @(posedge out_clk) begin
    total9 <= total;
    beyond9 <= beyond8;
    beta_mantissa9 <= beta_mantissa[8];
    beta_negative9 <= beta_negative[8];
    product_negative9 <= product_negative8;
    sticky9 <= beta_sticky8 & ~beyond8;
    base9 <= base8;
    tap9 <= tap8;
  end

  // magnitude
  logic [63:0] magnitude10;
  logic result_negative10;
  logic sticky10;
  logic signed [11:0] base10;
  logic signed [23:0] tap10;

  always_ff @(posedge out_clk) begin
    if (beyond9) begin
      magnitude10 <= {beta_mantissa9, 56'd0};
      result_negative10 <= beta_negative9;
    end else if (total9[64]) begin
      magnitude10 <= 64'(-total9);
      result_negative10 <= beta_negative9;
    end else begin
      magnitude10 <= total9[63:0];
      result_negative10 <= product_negative9;
    end
    sticky10 <= sticky9;
    base10 <= base9;
    tap10 <= tap9;
  end

  // top nine bits, sticky from the trailing zeros
  logic [6:0] lead10;
  logic [6:0] trail10;
  logic [63:0] reversed10;
  logic [8:0] top10;

  tynset_lzc #(
    .WIDTH(64)
  ) u_result_lzc (
    .value(magnitude10),
    .count(lead10)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      reversed10[bit_index] = magnitude10[63-bit_index];
    end
  end

  tynset_lzc #(
    .WIDTH(64)
  ) u_result_tzc (
    .value(reversed10),
    .count(trail10)
  );

  assign top10 = 9'((magnitude10 << lead10) >> 55);

  logic [8:0] kept11;
  logic sticky11;
  logic signed [11:0] exponent11;
  logic result_negative11;
  logic signed [23:0] tap11;

  always_ff @(posedge out_clk) begin
    kept11 <= top10;
    sticky11 <= sticky10 | ((8'(lead10) + 8'(trail10)) < 8'd55);
    exponent11 <= base10 - 12'(lead10);
    result_negative11 <= result_negative10;
    tap11 <= tap10;
  end

  // round to nearest even, pack
  logic round_up;
  logic [8:0] rounded;
  logic signed [11:0] exponent_rounded;
  logic [15:0] packed_result;
  assign round_up = kept11[0] & (sticky11 | kept11[1]);
  assign rounded = 9'(kept11[8:1]) + 9'(round_up);
  assign exponent_rounded = exponent11 + 12'(rounded[8]);

  always_comb begin
    if ((rounded[8:7] == 2'd0) || (exponent_rounded < 12'sd1)) begin
      packed_result = 16'h0000;
    end else if (exponent_rounded > 12'sd254) begin
      packed_result = {result_negative11, 15'h7F80};
    end else begin
      packed_result = {result_negative11, exponent_rounded[7:0], 7'(rounded >> rounded[8])};
    end
  end

  logic signed [23:0] out_tap;
  logic out_layernorm;
  logic out_row_nan;

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass2_valid[DEPTH];
    end
  end

  always_ff @(posedge out_clk) begin
    out_first <= pass2_first[DEPTH];
    out_last <= pass2_last[DEPTH];
    out_elem_valid <= pass2_elem_valid[DEPTH];
    if (!pass2_elem_valid[DEPTH]) begin
      out_elem <= 16'h0000;
    end else if (pass2_nan[DEPTH]) begin
      out_elem <= BF16_NAN;
    end else begin
      out_elem <= packed_result;
    end
    out_tap <= pass2_elem_valid[DEPTH] ? tap11 : 24'sd0;
    out_layernorm <= pass2_layernorm[DEPTH];
    out_row_nan <= pass2_row_nan[DEPTH];
  end

  // checker sum
  logic [7:0] out_exponent;
  logic [4:0] softmax_shift;
  logic [31:0] softmax_scaled;
  logic [24:0] softmax_tap;
  logic signed [37:0] tap;
  assign out_exponent = out_elem[14:7];
  assign softmax_shift = 5'(out_exponent - 8'd103);
  assign softmax_scaled = 32'({1'b1, out_elem[6:0]}) << softmax_shift;
  // a correct row never has an output of two or more, so such a tap saturates.
  always_comb begin
    if (out_exponent < 8'd103) begin
      softmax_tap = 25'd0;
    end else if (out_exponent > 8'd127) begin
      softmax_tap = 25'h1FFFFFF;
    end else begin
      softmax_tap = 25'(softmax_scaled >> 7);
    end
  end
  assign tap = out_layernorm ? 38'(out_tap) : $signed({13'd0, softmax_tap});

  always_ff @(posedge out_clk) begin
    if (out_valid) begin
      check.sum <= (out_first ? 38'sd0 : check.sum) + tap;
      check.nan <= out_row_nan;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= out_valid & out_last;
    end
  end

endmodule
