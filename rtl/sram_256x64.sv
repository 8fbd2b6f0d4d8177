module sram_256x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic [63:0] write_data_q;
  logic read_pending_q;
  logic [63:0] macro_data;

  // the wrapper has no reset, its users hold enable low while in reset
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_pending_q <= enable_q & ~write_q;
  end

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address_q),
    .we_in(write_q),
    .wd_in(write_data_q),
    .clk(clk),
    .ce_in(enable_q)
  );

  // the macro output is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_data;
    end
  end

endmodule
