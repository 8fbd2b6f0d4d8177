`timescale 1ns/1ps

module tynset_fourstate_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real CLK_HIGH_NS = 0.555;
  localparam real REG_CLK_HALF_NS = 2.5;
  localparam real REG_CLK_PHASE_NS = 1.37;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;

  localparam int SIGNALS = 7;
  localparam int REG_ACK_INDEX = 5;
  localparam int SCAN_OUT_INDEX = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_last;
  logic fault_valid;
  logic fault_error;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tynset dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .fault_valid(fault_valid),
    .fault_error(fault_error),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(REG_CLK_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_HALF_NS);
      reg_clk = 1'b0;
      #(REG_CLK_HALF_NS);
    end
  end

  // resets
  // pins change a quarter period after an edge of their own clock and outputs are sampled a quarter
  // period before one, never at the edge, because the order of the bench and the flops is not defined
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS * 0.25);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_HALF_NS * 0.5);
    reg_rst_n = 1'b1;
  end

  // unknown outputs
  string names [SIGNALS] = '{"in_ready", "out_valid", "out_last", "fault_valid", "fault_error", "reg_ack", "scan_out"};
  int unknown_count [SIGNALS];
  int core_cycles = 0;
  int reg_cycles = 0;
  int core_samples = 0;
  int reg_samples = 0;
  real in_ready_rise_ns = -1.0;
  int in_ready_rise_cycle = 0;

  function automatic string unknown_state(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index] === 1'bz) begin
        return "z";
      end
    end
    return "x";
  endfunction

  task automatic check_known(input int index, input logic [7:0] value, input string clock_name, input int cycles);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        $display("FAIL %s is %s at %0.3f ns, %0d %s cycles after its reset pin rose", names[index],
                 unknown_state(value), $realtime, cycles, clock_name);
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge clk) begin
    #(CLK_PERIOD_NS * 0.75);
    if (rst_n) begin
      core_cycles++;
    end
    if (core_cycles >= SETTLE_CYCLES) begin
      check_known(0, 8'(in_ready), "clk", core_cycles);
      check_known(1, 8'(out_valid), "clk", core_cycles);
      check_known(2, 8'(out_last), "clk", core_cycles);
      check_known(3, 8'(fault_valid), "clk", core_cycles);
      check_known(4, 8'(fault_error), "clk", core_cycles);
      check_known(SCAN_OUT_INDEX, scan_out, "clk", core_cycles);
      core_samples++;
    end
    if (core_cycles > 0 && in_ready === 1'b1 && in_ready_rise_ns < 0.0) begin
      in_ready_rise_ns = $realtime;
      in_ready_rise_cycle = core_cycles;
    end
  end

  always @(posedge reg_clk) begin
    #(REG_CLK_HALF_NS * 1.5);
    if (reg_rst_n) begin
      reg_cycles++;
    end
    if (reg_cycles >= SETTLE_CYCLES) begin
      check_known(REG_ACK_INDEX, 8'(reg_ack), "reg_clk", reg_cycles);
      reg_samples++;
    end
  end

  // idle, then the verdict
  initial begin
    int failures;
    failures = 0;
    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS * 0.5);

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s was unknown at %0d samples", names[index], unknown_count[index]);
        failures++;
      end
    end

    if (in_ready_rise_ns < 0.0) begin
      $display("FAIL in_ready never rose, so the configuration transfer did not complete");
      failures++;
    end else begin
      $display("in_ready rose at %0.3f ns, %0d clk cycles after rst_n rose", in_ready_rise_ns, in_ready_rise_cycle);
    end

    // a domain with no samples has not been checked at all
    if (core_samples == 0 || reg_samples == 0) begin
      $display("FAIL no samples were checked (clk %0d, reg_clk %0d)", core_samples, reg_samples);
      failures++;
    end

    $display("checked %0d clk samples and %0d reg_clk samples", core_samples, reg_samples);
    $display("fourstate: %s", failures == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule
