module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  // plain flops without reset, so assertion and release both follow clk
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= reset_n_pin;
    stage2_q <= stage1_q;
  end

  // test bypass
  assign reset = scan_mode ? ~reset_n_pin : ~stage2_q;

endmodule
