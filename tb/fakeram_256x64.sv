module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output logic [63:0] rd_out;
  input logic [7:0] addr_in;
  input logic we_in;
  input logic [63:0] wd_in;
  input logic clk;
  input logic ce_in;

  logic [63:0] memory [256];

  // contents are undefined at power-up
  initial begin
    for (int address = 0; address < 256; address++) memory[address] = {$urandom, $urandom};
  end

  // rd_out carries data only in the cycle after a read, and noise in every
  // other cycle, so that a two-state simulation catches a late or early use
  always @(posedge clk) begin
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= {$urandom, $urandom};
  end

endmodule
