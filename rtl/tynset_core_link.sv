module tynset_core_link (
  input  logic clk,
  input  logic reset,
  input  logic reg_reset,
  input  logic cfg_req,
  output logic cfg_ack,
  input  tynset_pkg::core_config_t cfg_data,
  output logic cfg_pull,
  input  logic stat_req,
  output logic stat_ack,
  output tynset_pkg::core_status_t stat_data,
  input  logic busy,
  input  logic row_pulse,
  input  logic fault_pulse,
  input  logic illegal_pulse,
  output tynset_pkg::core_config_t applied_config,
  output logic config_apply,
  output logic config_ready
);

  import tynset_pkg::*;

  logic reg_reset_seen;
  logic cfg_req_seen;
  logic stat_req_seen;

  logic cfg_ack_q;
  logic cfg_pull_q;
  logic stat_ack_q;
  logic config_ready_q;
  logic [1:0] settle_q;
  logic settled;
  logic armed_q;
  logic apply;
  logic discard;
  logic sample;

  core_config_t config_q;
  core_status_t stat_data_q;

  logic [31:0] row_count;
  logic [31:0] fault_count;
  logic [31:0] illegal_count;

  // crossings from reg_clk
  sync_2ff u_reg_reset_sync (
    .clk(clk),
    .reset(reset),
    .d(reg_reset),
    .q(reg_reset_seen)
  );

  sync_2ff u_cfg_req_sync (
    .clk(clk),
    .reset(reset),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  sync_2ff u_stat_req_sync (
    .clk(clk),
    .reset(reset),
    .d(stat_req),
    .q(stat_req_seen)
  );

  // synchronizers refilled after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // configuration handshake
  // A request already high at the first settled sample may be a push from before this reset, with
  // values older than a write that the register side has since acknowledged. It is acknowledged
  // without being applied, and only a request seen to rise afterwards is applied.
  assign apply = settled & armed_q & cfg_req_seen & ~cfg_ack_q & ~reg_reset_seen;
  assign discard = settled & ~armed_q & cfg_req_seen & ~cfg_ack_q & ~reg_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      cfg_pull_q <= 1'b0;
      config_ready_q <= 1'b0;
      config_q <= CONFIG_RESET;
    end else begin
      armed_q <= armed_q | (settled & ~cfg_req_seen);

      if (apply | discard) begin
        cfg_ack_q <= 1'b1;
      end else if (~cfg_req_seen | reg_reset_seen) begin
        cfg_ack_q <= 1'b0;
      end

      if (apply) begin
        config_q <= cfg_data;
      end

      config_ready_q <= config_ready_q | apply;
      cfg_pull_q <= ~(config_ready_q | apply);
    end
  end

  // status handshake
  assign sample = stat_req_seen & ~stat_ack_q & ~reg_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_ack_q <= 1'b0;
    end else if (sample) begin
      stat_ack_q <= 1'b1;
    end else if (~stat_req_seen | reg_reset_seen) begin
      stat_ack_q <= 1'b0;
    end
  end

  // no reset here, so a core reset never changes a value the register side may be capturing
  always_ff @(posedge clk) begin
    if (sample) begin
      stat_data_q.busy <= busy;
      stat_data_q.row_count <= row_count;
      stat_data_q.fault_count <= fault_count;
      stat_data_q.illegal_count <= illegal_count;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      fault_count <= '0;
      illegal_count <= '0;
    end else begin
      if (row_pulse) begin
        row_count <= row_count + 32'd1;
      end
      if (fault_pulse) begin
        fault_count <= fault_count + 32'd1;
      end
      if (illegal_pulse) begin
        illegal_count <= illegal_count + 32'd1;
      end
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_pull = cfg_pull_q;
  assign stat_ack = stat_ack_q;
  assign stat_data = stat_data_q;
  assign applied_config = config_q;
  assign config_apply = apply;
  assign config_ready = config_ready_q;

endmodule
