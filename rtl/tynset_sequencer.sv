module tynset_sequencer #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,

  // row queue
  output logic row_ready,
  output logic param_ready,
  output logic [1:0] row_index,
  input  logic row_accept,
  input  logic row_layernorm,
  input  logic [11:0] row_length,
  input  tynset_pkg::core_config_t row_config,

  // pass-two progress, for the write permission
  output logic [1:0] read_row,
  output logic [7:0] read_count,

  // writes from the ingress
  input  logic buffer_write_valid,
  input  logic buffer_write_pair,
  input  logic [7:0] buffer_write_address,
  output logic buffer_write_grant,
  input  logic param_write_valid,
  input  logic param_write_beta,
  input  logic [7:0] param_write_address,

  // row-buffer pairs
  output logic [1:0] buffer_enable,
  output logic [1:0] buffer_write,
  output logic [7:0] buffer_address [2],
  input  logic [127:0] buffer_read_data [2],

  // gamma and beta macros
  output logic gamma_enable,
  output logic gamma_write,
  output logic [7:0] gamma_address,
  input  logic [127:0] gamma_read_data,
  output logic beta_enable,
  output logic beta_write,
  output logic [7:0] beta_address,
  input  logic [127:0] beta_read_data,
  output logic param_clock_enable,

  // statistics into the scalar unit
  input  logic stats_valid,
  output logic scalar_layernorm,
  output logic [11:0] scalar_length,
  output logic [15:0] scalar_epsilon,
  input  logic scalar_valid,
  input  tynset_pkg::scalar_set_t scalar_set,

  // broadcast to the lanes
  output logic set_valid,
  output logic set_tag,
  output tynset_pkg::scalar_set_t set_data,

  // pass two to the lanes
  output logic p2_valid,
  output logic p2_first,
  output logic p2_last,
  output logic p2_tag,
  output logic [LANES-1:0] p2_elem_valid,
  output logic [15:0] p2_elem [LANES],
  output logic [15:0] p2_gamma [LANES],
  output logic [15:0] p2_beta [LANES],
  input  logic lane_done,

  // output buffer credits
  input  logic credit_available,
  output logic read_issue,

  // checker
  output logic check_row_valid,
  output tynset_pkg::row_check_t check_row,

  input  logic ingress_busy,
  input  logic egress_busy,
  output logic busy
);

  import tynset_pkg::*;

  localparam int GROUPS = 8 / LANES;

  // row queue, pointers carry one extra bit to tell full from empty
  logic [2:0] accept_pointer;
  logic [2:0] stats_pointer;
  logic [2:0] broadcast_pointer;
  logic [2:0] read_pointer;
  logic [2:0] leave_pointer;
  logic [2:0] rows_queued;

  logic [3:0] queue_layernorm;
  logic [3:0] queue_active;
  logic [3:0] queue_check_enable;
  logic [3:0] queue_fault_report;
  logic [11:0] queue_length [4];
  logic [7:0] queue_last_beat [4];
  logic [3:0] queue_last_count [4];
  logic [15:0] queue_epsilon [4];
  logic [23:0] queue_tolerance [4];
  logic [10:0] accept_length_less;

  // scalar results waiting for their set
  scalar_set_t result_data [2];
  logic result_head;
  logic [1:0] result_used;
  logic [1:0] set_busy;
  logic broadcast;
  logic lane_done_q;

  // read issue
  logic [1:0] read_slot;
  logic [1:0] read_wait;
  logic read_last;
  logic read_pair;
  logic [7:0] read_address;
  logic [1:0] read_here;
  logic [1:0] write_here;
  logic param_read;
  logic gamma_store;
  logic beta_store;
  logic [1:0] param_access_q;

  // reads in flight, two stages to the cycle their data is valid
  logic [1:0] fetch_valid;
  logic fetch_pair [2];
  logic fetch_first [2];
  logic fetch_last [2];
  logic fetch_tag [2];
  logic fetch_layernorm [2];
  logic [3:0] fetch_count [2];

  // pass-two gearbox
  logic emit_valid;
  logic emit_pair;
  logic emit_first;
  logic emit_last;
  logic emit_tag;
  logic emit_layernorm;
  logic [3:0] emit_count;
  logic [1:0] emit_group;
  logic emit_end;
  logic [127:0] emit_beat;
  logic [16*LANES-1:0] emit_elements;
  logic [16*LANES-1:0] emit_gammas;
  logic [16*LANES-1:0] emit_betas;

  assign read_slot = read_pointer[1:0];

  // queue admission
  assign rows_queued = accept_pointer - leave_pointer;
  assign row_ready = ~rows_queued[2];
  assign row_index = accept_pointer[1:0];
  assign param_ready = ~|(queue_layernorm & queue_active);
  assign accept_length_less = 11'(row_length - 12'd1);

  // an entry stays active until its row has left every lane
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_active <= '0;
    end else begin
      if (row_accept) begin
        queue_active[accept_pointer[1:0]] <= 1'b1;
      end
      if (lane_done_q) begin
        queue_active[leave_pointer[1:0]] <= 1'b0;
      end
    end
  end

  // row information and the configuration taken at its header
  always_ff @(posedge clk) begin
    if (row_accept) begin
      queue_layernorm[accept_pointer[1:0]] <= row_layernorm;
      queue_length[accept_pointer[1:0]] <= row_length;
      queue_last_beat[accept_pointer[1:0]] <= accept_length_less[10:3];
      queue_last_count[accept_pointer[1:0]] <= {1'b0, accept_length_less[2:0]} + 4'd1;
      queue_epsilon[accept_pointer[1:0]] <= row_config.epsilon;
      queue_tolerance[accept_pointer[1:0]] <= row_layernorm ? row_config.layernorm_tol : row_config.softmax_tol;
      queue_check_enable[accept_pointer[1:0]] <= row_config.check_enable;
      queue_fault_report[accept_pointer[1:0]] <= row_config.fault_report;
    end
  end

  // row information beside the reduced statistics
  assign scalar_layernorm = queue_layernorm[stats_pointer[1:0]];
  assign scalar_length = queue_length[stats_pointer[1:0]];
  assign scalar_epsilon = queue_epsilon[stats_pointer[1:0]];

  // a set is broadcast only once the row two earlier, which used it, has left every lane
  assign broadcast = (result_used != 2'd0) & ~set_busy[broadcast_pointer[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_head <= 1'b0;
      result_used <= '0;
      set_busy <= '0;
      lane_done_q <= 1'b0;
      set_valid <= 1'b0;
      set_tag <= 1'b0;
    end else begin
      lane_done_q <= lane_done;
      result_head <= result_head ^ broadcast;
      result_used <= result_used + 2'(scalar_valid) - 2'(broadcast);
      if (lane_done_q) begin
        set_busy[leave_pointer[0]] <= 1'b0;
      end
      if (broadcast) begin
        set_busy[broadcast_pointer[0]] <= 1'b1;
      end
      set_valid <= broadcast;
      set_tag <= broadcast_pointer[0];
    end
  end

  always_ff @(posedge clk) begin
    if (scalar_valid) begin
      result_data[result_head ^ result_used[0]] <= scalar_set;
    end
    if (broadcast) begin
      set_data <= result_data[result_head];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_pointer <= '0;
      stats_pointer <= '0;
      broadcast_pointer <= '0;
      read_pointer <= '0;
      leave_pointer <= '0;
    end else begin
      accept_pointer <= accept_pointer + 3'(row_accept);
      stats_pointer <= stats_pointer + 3'(stats_valid);
      broadcast_pointer <= broadcast_pointer + 3'(broadcast);
      read_pointer <= read_pointer + 3'(read_issue & read_last);
      leave_pointer <= leave_pointer + 3'(lane_done_q);
    end
  end

  // pass-two reads, in row order, one beat every GROUPS cycles and only against a free slot of
  // the output buffer
  assign read_issue = ~reset & (read_pointer != broadcast_pointer) & (read_wait == 2'd0) & credit_available;
  assign read_last = read_count == queue_last_beat[read_slot];
  assign read_pair = read_count[0];
  assign read_address = {read_slot[0], read_count[7:1]};
  assign read_row = read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      read_wait <= '0;
    end else begin
      if (read_issue) begin
        read_count <= read_last ? 8'd0 : read_count + 8'd1;
        read_wait <= 2'(GROUPS - 1);
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
    end
  end

  // a read wins its pair, the write waits in the ingress
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_here[p] = read_issue & (read_pair == p[0]);
      write_here[p] = ~reset & buffer_write_valid & (buffer_write_pair == p[0]) & ~read_here[p];
      buffer_enable[p] = read_here[p] | write_here[p];
      buffer_write[p] = write_here[p];
      buffer_address[p] = read_here[p] ? read_address : buffer_write_address;
    end
  end

  assign buffer_write_grant = buffer_write_valid & ~read_here[buffer_write_pair];

  // gamma and beta share the beat's address, parameter rows never meet a read
  assign param_read = read_issue & queue_layernorm[read_slot];
  assign gamma_store = ~reset & param_write_valid & ~param_write_beta;
  assign beta_store = ~reset & param_write_valid & param_write_beta;
  assign gamma_enable = param_read | gamma_store;
  assign gamma_write = gamma_store;
  assign gamma_address = gamma_store ? param_write_address : read_count;
  assign beta_enable = param_read | beta_store;
  assign beta_write = beta_store;
  assign beta_address = beta_store ? param_write_address : read_count;

  // the parameter macros' clock runs for the access and the two cycles behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      param_access_q <= '0;
    end else begin
      param_access_q <= {param_access_q[0], gamma_enable | beta_enable};
    end
  end

  assign param_clock_enable = reset | gamma_enable | beta_enable | (|param_access_q);

  // checker learns each row as its pass two starts
  always_ff @(posedge clk) begin
    if (reset) begin
      check_row_valid <= 1'b0;
    end else begin
      check_row_valid <= read_issue & (read_count == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue & (read_count == 8'd0)) begin
      check_row.layernorm <= queue_layernorm[read_slot];
      check_row.length <= queue_length[read_slot];
      check_row.check_enable <= queue_check_enable[read_slot];
      check_row.fault_report <= queue_fault_report[read_slot];
      check_row.tolerance <= queue_tolerance[read_slot];
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair[0] <= read_pair;
    fetch_first[0] <= read_count == 8'd0;
    fetch_last[0] <= read_last;
    fetch_tag[0] <= read_slot[0];
    fetch_layernorm[0] <= queue_layernorm[read_slot];
    fetch_count[0] <= read_last ? queue_last_count[read_slot] : 4'd8;
    fetch_pair[1] <= fetch_pair[0];
    fetch_first[1] <= fetch_first[0];
    fetch_last[1] <= fetch_last[0];
    fetch_tag[1] <= fetch_tag[0];
    fetch_layernorm[1] <= fetch_layernorm[0];
    fetch_count[1] <= fetch_count[0];
  end

  // pass-two gearbox, the read data is held by the wrappers until the pair is read again
  assign emit_end = emit_group == 2'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_group <= '0;
    end else if (fetch_valid[1]) begin
      emit_valid <= 1'b1;
      emit_group <= '0;
    end else if (emit_valid & ~emit_end) begin
      emit_group <= emit_group + 2'd1;
    end else begin
      emit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[1]) begin
      emit_pair <= fetch_pair[1];
      emit_first <= fetch_first[1];
      emit_last <= fetch_last[1];
      emit_tag <= fetch_tag[1];
      emit_layernorm <= fetch_layernorm[1];
      emit_count <= fetch_count[1];
    end
  end

  assign emit_beat = buffer_read_data[emit_pair];

  always_comb begin
    emit_elements = emit_beat[16*LANES-1:0];
    emit_gammas = gamma_read_data[16*LANES-1:0];
    emit_betas = beta_read_data[16*LANES-1:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (emit_group == 2'(g)) begin
        emit_elements = emit_beat[16*LANES*g +: 16*LANES];
        emit_gammas = gamma_read_data[16*LANES*g +: 16*LANES];
        emit_betas = beta_read_data[16*LANES*g +: 16*LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      p2_tag <= 1'b0;
      p2_elem_valid <= '0;
    end else begin
      p2_valid <= emit_valid;
      p2_first <= emit_valid & emit_first & (emit_group == 2'd0);
      p2_last <= emit_valid & emit_last & emit_end;
      p2_tag <= emit_valid & emit_tag;
      for (int i = 0; i < LANES; i++) begin
        p2_elem_valid[i] <= emit_valid & ((4'(emit_group) * 4'(LANES) + 4'(i)) < emit_count);
      end
    end
  end

  // softmax rows take zero gamma and beta
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      p2_elem[i] <= emit_elements[16*i +: 16];
      p2_gamma[i] <= emit_layernorm ? emit_gammas[16*i +: 16] : 16'd0;
      p2_beta[i] <= emit_layernorm ? emit_betas[16*i +: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (rows_queued != 3'd0) | ingress_busy | egress_busy;
    end
  end

  // ordering checks
  always_ff @(posedge clk) begin
    if (~reset) begin
      queue_room: assert (~(row_accept & rows_queued[2]));
      stats_row_known: assert (~(stats_valid & (stats_pointer == accept_pointer)));
      result_room: assert (~(scalar_valid & ~broadcast & (result_used == 2'd2)));
      leave_row_known: assert (~(lane_done_q & (leave_pointer == read_pointer)));
      parameters_apart: assert (~(param_read & param_write_valid));
    end
  end

endmodule
