module tynset #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,
  output logic out_last,
  output logic fault_valid,
  output logic fault_error,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  import tynset_pkg::*;

  logic reset;
  logic reg_reset;

  // crossings
  logic cfg_req;
  logic cfg_ack;
  logic cfg_pull;
  core_config_t cfg_data;
  logic stat_req;
  logic stat_ack;
  core_status_t stat_data;
  core_config_t applied_config;
  logic config_apply;
  logic config_ready;

  // ingress and row queue
  logic row_ready;
  logic param_ready;
  logic [1:0] row_index;
  logic row_accept;
  logic row_layernorm;
  logic [11:0] row_length;
  core_config_t row_config;
  logic illegal_pulse;
  logic [1:0] read_row;
  logic [7:0] read_count;
  logic ingress_busy;
  logic egress_busy;
  logic busy;

  // macros
  logic buffer_write_valid;
  logic buffer_write_pair;
  logic [7:0] buffer_write_address;
  logic [127:0] buffer_write_data;
  logic buffer_write_grant;
  logic param_write_valid;
  logic param_write_beta;
  logic [7:0] param_write_address;
  logic [127:0] param_write_data;
  logic [1:0] buffer_enable;
  logic [1:0] buffer_write;
  logic [7:0] buffer_address [2];
  logic [127:0] buffer_read_data [2];
  logic [63:0] buffer_macro_data [4];
  logic gamma_enable;
  logic gamma_write;
  logic [7:0] gamma_address;
  logic [127:0] gamma_read_data;
  logic beta_enable;
  logic beta_write;
  logic [7:0] beta_address;
  logic [127:0] beta_read_data;
  logic param_clock_enable;
  logic param_clk;

  // pass one
  logic p1_valid;
  logic p1_first;
  logic p1_last;
  logic p1_layernorm;
  logic [LANES-1:0] p1_elem_valid;
  logic [15:0] p1_elem [LANES];
  logic lane_stats_valid [LANES];
  lane_stats_t [LANES-1:0] lane_stats;
  logic reduced_valid;
  lane_stats_t reduced_stats;
  logic scalar_layernorm;
  logic [11:0] scalar_length;
  logic [15:0] scalar_epsilon;
  logic scalar_valid;
  scalar_set_t scalar_set;

  // pass two
  logic set_valid;
  logic set_tag;
  scalar_set_t set_data;
  logic p2_valid;
  logic p2_first;
  logic p2_last;
  logic p2_tag;
  logic [LANES-1:0] p2_elem_valid;
  logic [15:0] p2_elem [LANES];
  logic [15:0] p2_gamma [LANES];
  logic [15:0] p2_beta [LANES];
  logic lane_out_valid [LANES];
  logic lane_out_last [LANES];
  logic [15:0] lane_out_elem [LANES];
  logic lane_check_valid [LANES];
  lane_check_t [LANES-1:0] lane_check;

  // egress and checker
  logic credit_available;
  logic read_issue;
  logic check_row_valid;
  row_check_t check_row;
  logic last_beat_sent;
  logic row_sent;
  logic fault_pulse;

  // resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n_pin(reg_rst_n),
    .scan_mode(scan_mode),
    .reset(reg_reset)
  );

  // register port and crossings
  tynset_regs #(
    .LANES(LANES)
  ) u_regs (
    .reg_clk(reg_clk),
    .reset(reg_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_data(cfg_data),
    .cfg_pull(cfg_pull),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_data(stat_data),
    .core_reset(reset)
  );

  tynset_core_link u_core_link (
    .clk(clk),
    .reset(reset),
    .reg_reset(reg_reset),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_data(cfg_data),
    .cfg_pull(cfg_pull),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_data(stat_data),
    .busy(busy),
    .row_pulse(row_sent),
    .fault_pulse(fault_pulse),
    .illegal_pulse(illegal_pulse),
    .applied_config(applied_config),
    .config_apply(config_apply),
    .config_ready(config_ready)
  );

  // input stream
  tynset_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .config_ready(config_ready),
    .config_apply(config_apply),
    .applied_config(applied_config),
    .row_ready(row_ready),
    .param_ready(param_ready),
    .row_index(row_index),
    .row_accept(row_accept),
    .row_layernorm(row_layernorm),
    .row_length(row_length),
    .row_config(row_config),
    .illegal_pulse(illegal_pulse),
    .read_row(read_row),
    .read_count(read_count),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_pair(buffer_write_pair),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_write_grant(buffer_write_grant),
    .param_write_valid(param_write_valid),
    .param_write_beta(param_write_beta),
    .param_write_address(param_write_address),
    .param_write_data(param_write_data),
    .p1_valid(p1_valid),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_layernorm(p1_layernorm),
    .p1_elem_valid(p1_elem_valid),
    .p1_elem(p1_elem),
    .busy(ingress_busy)
  );

  tynset_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .reset(reset),
    .row_ready(row_ready),
    .param_ready(param_ready),
    .row_index(row_index),
    .row_accept(row_accept),
    .row_layernorm(row_layernorm),
    .row_length(row_length),
    .row_config(row_config),
    .read_row(read_row),
    .read_count(read_count),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_pair(buffer_write_pair),
    .buffer_write_address(buffer_write_address),
    .buffer_write_grant(buffer_write_grant),
    .param_write_valid(param_write_valid),
    .param_write_beta(param_write_beta),
    .param_write_address(param_write_address),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data),
    .gamma_enable(gamma_enable),
    .gamma_write(gamma_write),
    .gamma_address(gamma_address),
    .gamma_read_data(gamma_read_data),
    .beta_enable(beta_enable),
    .beta_write(beta_write),
    .beta_address(beta_address),
    .beta_read_data(beta_read_data),
    .param_clock_enable(param_clock_enable),
    .stats_valid(reduced_valid),
    .scalar_layernorm(scalar_layernorm),
    .scalar_length(scalar_length),
    .scalar_epsilon(scalar_epsilon),
    .scalar_valid(scalar_valid),
    .scalar_set(scalar_set),
    .set_valid(set_valid),
    .set_tag(set_tag),
    .set_data(set_data),
    .p2_valid(p2_valid),
    .p2_first(p2_first),
    .p2_last(p2_last),
    .p2_tag(p2_tag),
    .p2_elem_valid(p2_elem_valid),
    .p2_elem(p2_elem),
    .p2_gamma(p2_gamma),
    .p2_beta(p2_beta),
    .lane_done(lane_check_valid[0]),
    .credit_available(credit_available),
    .read_issue(read_issue),
    .check_row_valid(check_row_valid),
    .check_row(check_row),
    .ingress_busy(ingress_busy),
    .egress_busy(egress_busy),
    .busy(busy)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tynset_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .p1_valid(p1_valid),
      .p1_first(p1_first),
      .p1_last(p1_last),
      .p1_layernorm(p1_layernorm),
      .p1_elem_valid(p1_elem_valid[lane]),
      .p1_elem(p1_elem[lane]),
      .stats_valid(lane_stats_valid[lane]),
      .stats(lane_stats[lane]),
      .set_valid(set_valid),
      .set_tag(set_tag),
      .set_data(set_data),
      .p2_valid(p2_valid),
      .p2_first(p2_first),
      .p2_last(p2_last),
      .p2_tag(p2_tag),
      .p2_elem_valid(p2_elem_valid[lane]),
      .p2_elem(p2_elem[lane]),
      .p2_gamma(p2_gamma[lane]),
      .p2_beta(p2_beta[lane]),
      .out_valid(lane_out_valid[lane]),
      .out_first(),
      .out_last(lane_out_last[lane]),
      .out_elem_valid(),
      .out_elem(lane_out_elem[lane]),
      .check_valid(lane_check_valid[lane]),
      .check(lane_check[lane])
    );
  end

  tynset_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk(clk),
    .reset(reset),
    .in_valid(lane_stats_valid[0]),
    .in_stats(lane_stats),
    .out_valid(reduced_valid),
    .out_stats(reduced_stats)
  );

  tynset_scalar u_scalar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(reduced_valid),
    .in_layernorm(scalar_layernorm),
    .in_length(scalar_length),
    .in_epsilon(scalar_epsilon),
    .in_stats(reduced_stats),
    .out_valid(scalar_valid),
    .out_set(scalar_set)
  );

  // output stream
  tynset_egress #(
    .LANES(LANES)
  ) u_egress (
    .clk(clk),
    .reset(reset),
    .lane_valid(lane_out_valid[0]),
    .lane_last(lane_out_last[0]),
    .lane_elem(lane_out_elem),
    .read_issue(read_issue),
    .credit_available(credit_available),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .last_beat_sent(last_beat_sent),
    .row_sent(row_sent),
    .busy(egress_busy)
  );

  tynset_checker #(
    .LANES(LANES)
  ) u_checker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .check_valid(lane_check_valid),
    .check(lane_check),
    .check_row_valid(check_row_valid),
    .row_check(check_row),
    .last_beat_sent(last_beat_sent),
    .fault_valid(fault_valid),
    .fault_error(fault_error),
    .fault_pulse(fault_pulse)
  );

  // row buffer, beat j in pair j mod 2 with the low half in the even macro
  sram_256x64 u_rb0 (
    .clk(clk),
    .enable(buffer_enable[0]),
    .write(buffer_write[0]),
    .address(buffer_address[0]),
    .write_data(buffer_write_data[63:0]),
    .read_data(buffer_macro_data[0])
  );

  sram_256x64 u_rb1 (
    .clk(clk),
    .enable(buffer_enable[0]),
    .write(buffer_write[0]),
    .address(buffer_address[0]),
    .write_data(buffer_write_data[127:64]),
    .read_data(buffer_macro_data[1])
  );

  sram_256x64 u_rb2 (
    .clk(clk),
    .enable(buffer_enable[1]),
    .write(buffer_write[1]),
    .address(buffer_address[1]),
    .write_data(buffer_write_data[63:0]),
    .read_data(buffer_macro_data[2])
  );

  sram_256x64 u_rb3 (
    .clk(clk),
    .enable(buffer_enable[1]),
    .write(buffer_write[1]),
    .address(buffer_address[1]),
    .write_data(buffer_write_data[127:64]),
    .read_data(buffer_macro_data[3])
  );

  assign buffer_read_data[0] = {buffer_macro_data[1], buffer_macro_data[0]};
  assign buffer_read_data[1] = {buffer_macro_data[3], buffer_macro_data[2]};

  // gamma and beta, clocked only around their accesses
  clock_gate u_param_gate (
    .clk(clk),
    .enable(param_clock_enable),
    .test_enable(scan_en),
    .gated_clk(param_clk)
  );

  sram_256x64 u_pg0 (
    .clk(param_clk),
    .enable(gamma_enable),
    .write(gamma_write),
    .address(gamma_address),
    .write_data(param_write_data[63:0]),
    .read_data(gamma_read_data[63:0])
  );

  sram_256x64 u_pg1 (
    .clk(param_clk),
    .enable(gamma_enable),
    .write(gamma_write),
    .address(gamma_address),
    .write_data(param_write_data[127:64]),
    .read_data(gamma_read_data[127:64])
  );

  sram_256x64 u_pb0 (
    .clk(param_clk),
    .enable(beta_enable),
    .write(beta_write),
    .address(beta_address),
    .write_data(param_write_data[63:0]),
    .read_data(beta_read_data[63:0])
  );

  sram_256x64 u_pb1 (
    .clk(param_clk),
    .enable(beta_enable),
    .write(beta_write),
    .address(beta_address),
    .write_data(param_write_data[127:64]),
    .read_data(beta_read_data[127:64])
  );

  // the scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
