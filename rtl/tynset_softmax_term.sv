module tynset_softmax_term
  import tynset_tables_pkg::*;
(
  input  logic clk,
  input  logic [15:0] elem,
  output logic signed [16:0] power,
  output logic [15:0] term
);

  localparam logic [22:0] TMAX = 23'h7FFFFF;

  logic [7:0] exponent;
  logic [7:0] mantissa;
  assign exponent = elem[14:7];
  assign mantissa = {1'b1, elem[6:0]};

  // scale by log2(e)
  logic [23:0] product;
  logic [4:0] right_shift;
  logic saturate;
  logic vanish;
  logic negative;

  always_ff @(posedge clk) begin
    product <= mantissa * LOG2E;
    right_shift <= 5'(8'd141 - exponent);
    saturate <= (exponent == 8'd255) ? (elem[6:0] == 7'd0) : (exponent >= 8'd142);
    vanish <= (exponent == 8'd0) || (exponent <= 8'd117) || ((exponent == 8'd255) && (elem[6:0] != 7'd0));
    negative <= elem[15];
  end

  // fixed point with eight fraction bits
  logic [23:0] shifted;
  logic [22:0] magnitude;
  logic magnitude_negative;
  assign shifted = product >> right_shift;

  always_ff @(posedge clk) begin
    if (vanish) begin
      magnitude <= '0;
    end else if (saturate || (shifted > 24'(TMAX))) begin
      magnitude <= TMAX;
    end else begin
      magnitude <= shifted[22:0];
    end
    magnitude_negative <= negative;
  end

  // ceiling and fraction index
  logic [14:0] whole;
  logic [7:0] fraction;
  logic [7:0] index;
  assign whole = magnitude[22:8];
  assign fraction = magnitude[7:0];
  assign index = magnitude_negative ? fraction : 8'(-fraction);

  always_ff @(posedge clk) begin
    if (magnitude_negative) begin
      power <= -$signed({2'b00, whole});
    end else begin
      power <= $signed({2'b00, whole}) + $signed({16'd0, fraction != 8'd0});
    end
    term <= exp2_frac(index);
  end

endmodule
