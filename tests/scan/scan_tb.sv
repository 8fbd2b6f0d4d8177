module scan_tb;

  `include "chains.svh"

  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_last;
  logic fault_valid;
  logic fault_error;
  logic reg_ack;
  logic [31:0] reg_rdata;

  tynset dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_last(out_last),
    .fault_valid(fault_valid),
    .fault_error(fault_error),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [8][MAX_CYCLES];
  int bits [8];
  int mismatches [8];
  int cycles;
  int failures;
  logic [31:0] random_word = 32'h5ca7_0001;

  // Each chain takes its length and a margin of bits, half alternating and
  // half from a xorshift generator. Every SDFH stage inverts, so scan_out
  // gives the bit that went in a chain length earlier, inverted if the
  // length is odd.
  initial begin
    cycles = 0;
    failures = 0;
    for (int chain = 0; chain < 8; chain++) begin
      bits[chain] = chain_length[chain] + MARGIN;
      cycles = chain_length[chain] + bits[chain] > cycles ? chain_length[chain] + bits[chain] : cycles;
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        random_word ^= random_word << 13;
        random_word ^= random_word >> 17;
        random_word ^= random_word << 5;
        pattern[chain][bit_index] = bit_index < bits[chain] / 2 ? bit'((bit_index + chain) % 2) : random_word[0];
      end
      mismatches[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      failures++;
      cycles = MAX_CYCLES;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= chain_length[chain] && cycle < chain_length[chain] + bits[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - chain_length[chain]] ^ chain_length[chain][0])) begin
            $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][cycle - chain_length[chain]] ^ chain_length[chain][0]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < bits[chain] ? pattern[chain][cycle] : 1'b0;
      end
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length[chain], bits[chain],
               mismatches[chain]);
      failures += mismatches[chain];
    end
    $display("scan: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
