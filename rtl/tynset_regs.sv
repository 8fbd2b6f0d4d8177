module tynset_regs #(
  parameter int LANES = 2
) (
  input  logic reg_clk,
  input  logic reset,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic cfg_req,
  input  logic cfg_ack,
  output tynset_pkg::core_config_t cfg_data,
  input  logic cfg_pull,
  output logic stat_req,
  input  logic stat_ack,
  input  tynset_pkg::core_status_t stat_data,
  input  logic core_reset
);

  import tynset_pkg::*;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_CONFIG,
    ACCESS_STATUS,
    ACCESS_CONFIRM,
    ACCESS_ACK,
    ACCESS_GAP
  } access_state_t;

  localparam logic [31:0] ID_VALUE = {16'h544E, 8'h01, 8'(LANES)};

  logic request_q;
  logic write_q;
  logic [5:0] address_q;
  // upper write bits are ignored by every register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */

  core_config_t reset_config;
  logic [2:0] mode_q;
  logic [15:0] epsilon_q;
  logic [23:0] softmax_tol_q;
  logic [23:0] layernorm_tol_q;

  logic cfg_ack_seen;
  logic cfg_pull_seen;
  logic stat_ack_seen;
  logic core_reset_seen;
  logic [1:0] settle_q;
  logic settled;

  access_state_t access_state;
  logic reg_ack_q;
  logic [31:0] reg_rdata_q;

  logic cfg_req_q;
  logic cfg_release_q;
  logic push_pending_q;
  logic write_carried_q;
  core_config_t cfg_data_q;

  logic stat_req_q;
  logic stat_release_q;

  logic config_address;
  logic core_address;
  logic status_address;
  logic [31:0] local_value;
  logic [31:0] reset_value;
  logic [31:0] core_value;
  logic config_pending;

  logic start_access;
  logic config_write;
  logic push_start;
  logic push_done;
  logic push_abandon;
  logic stat_start;

  // port inputs
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // crossings from clk
  sync_2ff u_cfg_ack_sync (
    .clk(reg_clk),
    .reset(reset),
    .d(cfg_ack),
    .q(cfg_ack_seen)
  );

  sync_2ff u_cfg_pull_sync (
    .clk(reg_clk),
    .reset(reset),
    .d(cfg_pull),
    .q(cfg_pull_seen)
  );

  sync_2ff u_stat_ack_sync (
    .clk(reg_clk),
    .reset(reset),
    .d(stat_ack),
    .q(stat_ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk(reg_clk),
    .reset(reset),
    .d(core_reset),
    .q(core_reset_seen)
  );

  // The synchronizers above read 0 for two edges after this side's reset, which would show the core
  // out of reset and idle, so no push and no access starts until they have refilled.
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // address decode
  always_comb begin
    config_address = 1'b0;
    core_address = 1'b0;
    local_value = '0;
    case (address_q)
      ADDR_ID: begin
        local_value = ID_VALUE;
      end
      ADDR_MODE: begin
        config_address = 1'b1;
        local_value = {29'd0, mode_q};
      end
      ADDR_EPSILON: begin
        config_address = 1'b1;
        local_value = {16'd0, epsilon_q};
      end
      ADDR_SOFTMAX_TOL: begin
        config_address = 1'b1;
        local_value = {8'd0, softmax_tol_q};
      end
      ADDR_LAYERNORM_TOL: begin
        config_address = 1'b1;
        local_value = {8'd0, layernorm_tol_q};
      end
      ADDR_STATUS, ADDR_ROW_COUNT, ADDR_FAULT_COUNT, ADDR_ILLEGAL_COUNT: begin
        core_address = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign status_address = (address_q == ADDR_STATUS);
  assign reset_value = {31'd0, status_address};

  always_comb begin
    case (address_q)
      ADDR_STATUS: core_value = {30'd0, stat_data.busy, 1'b0};
      ADDR_ROW_COUNT: core_value = stat_data.row_count;
      ADDR_FAULT_COUNT: core_value = stat_data.fault_count;
      default: core_value = stat_data.illegal_count;
    endcase
  end

  assign config_pending = push_pending_q | cfg_req_q | cfg_pull_seen;

  assign start_access = (access_state == ACCESS_IDLE) & request_q & settled;
  assign config_write = start_access & write_q & config_address;

  // configuration registers
  // Icarus can't select a member of a parameter, so the reset values are read through a net
  assign reset_config = CONFIG_RESET;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      mode_q <= {reset_config.fault_report, reset_config.check_enable, reset_config.enable};
      epsilon_q <= reset_config.epsilon;
      softmax_tol_q <= reset_config.softmax_tol;
      layernorm_tol_q <= reset_config.layernorm_tol;
    end else if (config_write) begin
      case (address_q)
        ADDR_MODE: mode_q <= wdata_q[2:0];
        ADDR_EPSILON: epsilon_q <= wdata_q[15:0];
        ADDR_SOFTMAX_TOL: softmax_tol_q <= wdata_q[23:0];
        default: layernorm_tol_q <= wdata_q[23:0];
      endcase
    end
  end

  // configuration push
  assign push_start = settled & ~cfg_req_q & ~cfg_release_q & ~cfg_ack_seen & ~core_reset_seen & (push_pending_q | cfg_pull_seen);
  assign push_done = cfg_req_q & cfg_ack_seen;
  assign push_abandon = cfg_req_q & ~cfg_ack_seen & core_reset_seen;

  // pending from reset, so the reset values are pushed as soon as the reset ends
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      cfg_req_q <= 1'b0;
      cfg_release_q <= 1'b0;
      push_pending_q <= 1'b1;
      write_carried_q <= 1'b0;
    end else begin
      if (push_start) begin
        cfg_req_q <= 1'b1;
      end else if (push_done | push_abandon) begin
        cfg_req_q <= 1'b0;
      end

      if (push_done | push_abandon) begin
        cfg_release_q <= 1'b1;
      end else if (~cfg_ack_seen) begin
        cfg_release_q <= 1'b0;
      end

      push_pending_q <= config_write | (push_pending_q & ~push_start);
      write_carried_q <= (access_state == ACCESS_CONFIG) & (write_carried_q | push_start);
    end
  end

  // held copy without reset, because a register reset must not change it while the core may be applying it
  always_ff @(posedge reg_clk) begin
    if (push_start) begin
      cfg_data_q.enable <= mode_q[0];
      cfg_data_q.check_enable <= mode_q[1];
      cfg_data_q.fault_report <= mode_q[2];
      cfg_data_q.epsilon <= epsilon_q;
      cfg_data_q.softmax_tol <= softmax_tol_q;
      cfg_data_q.layernorm_tol <= layernorm_tol_q;
    end
  end

  // status request
  assign stat_start = (access_state == ACCESS_STATUS) & ~stat_req_q & ~stat_release_q & ~stat_ack_seen & ~core_reset_seen;

  // access sequence
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      reg_ack_q <= 1'b0;
      stat_req_q <= 1'b0;
      stat_release_q <= 1'b0;
    end else begin
      reg_ack_q <= 1'b0;

      if (stat_release_q & ~stat_ack_seen) begin
        stat_release_q <= 1'b0;
      end

      if (stat_start) begin
        stat_req_q <= 1'b1;
      end

      case (access_state)
        ACCESS_IDLE: begin
          // a status read with the core in reset is answered at once from the reset values
          if (start_access) begin
            if (write_q) begin
              if (config_address) begin
                access_state <= ACCESS_CONFIG;
              end else begin
                reg_ack_q <= 1'b1;
                access_state <= ACCESS_ACK;
              end
            end else if (core_address & ~core_reset_seen) begin
              access_state <= ACCESS_STATUS;
            end else begin
              reg_ack_q <= 1'b1;
              access_state <= ACCESS_ACK;
            end
          end
        end

        // The view of the core's reset lags it by two edges, and a short core reset can be over and a
        // stale push applied before it shows, so only a push that started after the update completes a write.
        ACCESS_CONFIG: begin
          if (push_done & write_carried_q) begin
            reg_ack_q <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end

        ACCESS_STATUS: begin
          if (core_reset_seen) begin
            stat_req_q <= 1'b0;
            if (stat_req_q) begin
              stat_release_q <= 1'b1;
            end
            reg_ack_q <= 1'b1;
            access_state <= ACCESS_ACK;
          end else if (stat_req_q & stat_ack_seen) begin
            access_state <= ACCESS_CONFIRM;
          end
        end

        // complete only if the ack is still seen a cycle after the capture, because a short core reset can reload the status in between
        ACCESS_CONFIRM: begin
          if (core_reset_seen | stat_ack_seen) begin
            stat_req_q <= 1'b0;
            stat_release_q <= 1'b1;
            reg_ack_q <= 1'b1;
            access_state <= ACCESS_ACK;
          end else begin
            access_state <= ACCESS_STATUS;
          end
        end

        ACCESS_ACK: begin
          access_state <= ACCESS_GAP;
        end

        // the input register still holds the access just acknowledged, so skip a cycle
        ACCESS_GAP: begin
          access_state <= ACCESS_IDLE;
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      reg_rdata_q <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (start_access & ~write_q) begin
            reg_rdata_q <= (core_address & core_reset_seen) ? reset_value : local_value;
          end
        end

        ACCESS_STATUS: begin
          if (core_reset_seen) begin
            reg_rdata_q <= reset_value;
          end else if (stat_req_q & stat_ack_seen) begin
            reg_rdata_q <= core_value;
          end
        end

        ACCESS_CONFIRM: begin
          if (core_reset_seen) begin
            reg_rdata_q <= reset_value;
          end else if (status_address) begin
            reg_rdata_q[2] <= config_pending;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign reg_ack = reg_ack_q & ~reset;
  assign reg_rdata = reg_rdata_q;
  assign cfg_req = cfg_req_q;
  assign cfg_data = cfg_data_q;
  assign stat_req = stat_req_q;

endmodule
