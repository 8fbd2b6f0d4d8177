module tynset_ingress #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,

  // west pins
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,

  // applied configuration
  input  logic config_ready,
  input  logic config_apply,
  input  tynset_pkg::core_config_t applied_config,

  // row queue
  input  logic row_ready,
  input  logic param_ready,
  input  logic [1:0] row_index,
  output logic row_accept,
  output logic row_layernorm,
  output logic [11:0] row_length,
  output tynset_pkg::core_config_t row_config,
  output logic illegal_pulse,

  // pass-two progress, for the write permission
  input  logic [1:0] read_row,
  input  logic [7:0] read_count,

  // row-buffer write
  output logic buffer_write_valid,
  output logic buffer_write_pair,
  output logic [7:0] buffer_write_address,
  output logic [127:0] buffer_write_data,
  input  logic buffer_write_grant,

  // gamma and beta write
  output logic param_write_valid,
  output logic param_write_beta,
  output logic [7:0] param_write_address,
  output logic [127:0] param_write_data,

  // pass one to the lanes
  output logic p1_valid,
  output logic p1_first,
  output logic p1_last,
  output logic p1_layernorm,
  output logic [LANES-1:0] p1_elem_valid,
  output logic [15:0] p1_elem [LANES],

  output logic busy
);

  import tynset_pkg::*;

  localparam int GROUPS = 8 / LANES;

  // west register
  logic in_ready_q;
  logic transfer;
  logic beat_valid;
  logic beat_header;
  logic [127:0] beat_data;
  logic beat_leave;
  logic beat_hold;
  logic beat_push;

  // framing and the row being received
  logic [13:0] beats_expected;
  logic [13:0] beats_expected_next;
  logic row_discard;
  logic row_param;
  logic row_beta;
  logic row_is_layernorm;
  logic [1:0] row_slot;
  logic [7:0] row_beat;
  logic [7:0] row_last_beat;
  logic [3:0] row_last_count;

  // header decode
  logic [3:0] header_op;
  logic [15:0] header_length;
  logic [13:0] header_beats;
  logic [10:0] header_length_less;
  logic length_legal;
  logic header_row;
  logic header_param;
  logic header_illegal;
  logic header_decoded;
  logic decoded_row;
  logic decoded_param;
  logic decoded_illegal;
  logic header_accept;

  // hold
  logic [127:0] hold_data [2];
  logic hold_param [2];
  logic hold_beta [2];
  logic hold_layernorm [2];
  logic [1:0] hold_slot [2];
  logic [7:0] hold_beat [2];
  logic hold_last [2];
  logic [3:0] hold_count [2];
  logic hold_emitted [2];
  logic hold_written [2];
  logic hold_head;
  logic [1:0] hold_used;
  logic [1:0] hold_used_next;
  logic hold_tail;
  logic oldest_valid;
  logic second_valid;
  logic oldest;
  logic second;

  // gearbox
  logic gear_found;
  logic gear_entry;
  logic gear_allowed;
  logic emit;
  logic emit_last;
  logic [1:0] gear_group;
  logic [16*LANES-1:0] gear_elements;

  // writes
  logic write_found;
  logic write_entry;
  logic write_done;
  logic [15:0] param_element [8];

  logic oldest_done;
  logic second_done;
  logic pop_one;
  logic pop_two;

  logic beat_valid_next;
  logic beat_header_next;
  logic row_discard_next;
  logic room_next;

  // a row-buffer write of beat j may proceed once pass two of the row two slots earlier, which
  // used the same half, has read beat j or moved past that row
  function automatic logic write_allowed(input logic [1:0] slot, input logic [7:0] beat);
    logic [1:0] distance;
    distance = read_row - (slot ^ 2'b10);
    case (distance)
      2'd1, 2'd2: write_allowed = 1'b1;
      2'd0: write_allowed = beat < read_count;
      default: write_allowed = 1'b0;
    endcase
  endfunction

  assign transfer = in_valid & in_ready;

  // header decode
  assign header_op = beat_data[3:0];
  assign header_length = beat_data[31:16];
  assign header_beats = 14'((17'(header_length) + 17'd7) >> 3);
  assign header_length_less = 11'(header_length - 16'd1);
  assign length_legal = (header_length != 16'd0) & (header_length <= 16'(MAX_LENGTH));
  assign header_row = length_legal & ((header_op == OP_SOFTMAX) | (header_op == OP_LAYERNORM));
  assign header_param = length_legal & ((header_op == OP_GAMMA) | (header_op == OP_BETA));
  assign header_illegal = ~header_row & ~header_param;

  // A header spends one cycle in the west register being decoded, so the load enable of the
  // west register's data flops never waits for the length compare.
  always_ff @(posedge clk) begin
    decoded_row <= header_row;
    decoded_param <= header_param;
    decoded_illegal <= header_illegal;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_decoded <= 1'b0;
    end else begin
      header_decoded <= beat_valid & beat_header & ~beat_leave;
    end
  end

  assign header_accept = beat_valid & beat_header & header_decoded
                       & (decoded_illegal | (decoded_row & row_ready) | (decoded_param & param_ready));

  assign row_accept = header_accept & decoded_row;
  assign row_layernorm = header_op == OP_LAYERNORM;
  assign row_length = header_length[11:0];
  assign illegal_pulse = header_accept & decoded_illegal;

  // hold occupancy
  assign oldest = hold_head;
  assign second = ~hold_head;
  assign oldest_valid = hold_used != 2'd0;
  assign second_valid = hold_used == 2'd2;
  assign hold_tail = hold_used[0] ? second : oldest;

  assign beat_push = beat_valid & ~beat_header & ~row_discard & ~hold_used[1];
  assign beat_leave = beat_valid & (beat_header ? header_accept : (row_discard | ~hold_used[1]));

  // gearbox takes the oldest beat not yet sent to the lanes
  always_comb begin
    gear_found = 1'b0;
    gear_entry = oldest;
    if (oldest_valid & ~hold_param[oldest] & ~hold_emitted[oldest]) begin
      gear_found = 1'b1;
    end else if (second_valid & ~hold_param[second] & ~hold_emitted[second]) begin
      gear_found = 1'b1;
      gear_entry = second;
    end
  end

  assign gear_allowed = hold_written[gear_entry] | write_allowed(hold_slot[gear_entry], hold_beat[gear_entry]);
  assign emit = gear_found & gear_allowed;
  assign emit_last = emit & (gear_group == 2'(GROUPS - 1));

  // writes take the oldest beat not yet written
  always_comb begin
    write_found = 1'b0;
    write_entry = oldest;
    if (oldest_valid & ~hold_written[oldest]) begin
      write_found = 1'b1;
    end else if (second_valid & ~hold_written[second]) begin
      write_found = 1'b1;
      write_entry = second;
    end
  end

  assign buffer_write_valid = write_found & ~hold_param[write_entry]
                            & write_allowed(hold_slot[write_entry], hold_beat[write_entry]);
  assign buffer_write_pair = hold_beat[write_entry][0];
  assign buffer_write_address = {hold_slot[write_entry][0], hold_beat[write_entry][7:1]};
  assign buffer_write_data = hold_data[write_entry];

  // parameter rows zero the channels past their length up to the next multiple of eight
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      param_element[k] = hold_data[write_entry][16*k +: 16];
      if (4'(k) >= hold_count[write_entry]) begin
        param_element[k] = 16'd0;
      end
    end
  end

  assign param_write_valid = write_found & hold_param[write_entry];
  assign param_write_beta = hold_beta[write_entry];
  assign param_write_address = hold_beat[write_entry];
  assign param_write_data = {param_element[7], param_element[6], param_element[5], param_element[4],
                             param_element[3], param_element[2], param_element[1], param_element[0]};

  assign write_done = param_write_valid | (buffer_write_valid & buffer_write_grant);

  // release in order once sent to the lanes and written
  assign oldest_done = oldest_valid
                     & (hold_param[oldest] | hold_emitted[oldest] | (emit_last & (gear_entry == oldest)))
                     & (hold_written[oldest] | (write_done & (write_entry == oldest)));
  assign second_done = second_valid
                     & (hold_param[second] | hold_emitted[second] | (emit_last & (gear_entry == second)))
                     & (hold_written[second] | (write_done & (write_entry == second)));
  assign pop_one = oldest_done;
  assign pop_two = oldest_done & second_done;

  assign hold_used_next = hold_used + 2'(beat_push) - 2'(pop_one) - 2'(pop_two);

  // west register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
    end else if (transfer) begin
      beat_valid <= 1'b1;
      beat_header <= beats_expected == 14'd0;
    end else if (beat_leave) begin
      beat_valid <= 1'b0;
    end
  end

  // data and configuration follow the pins while the west register is free, so a waiting header
  // keeps the configuration in force at its transfer and in_valid loads only control flops
  assign beat_hold = beat_valid & ~beat_leave;

  always_ff @(posedge clk) begin
    if (~beat_hold) begin
      beat_data <= in_data;
      row_config <= applied_config;
    end
  end

  // framing
  always_comb begin
    beats_expected_next = beats_expected;
    if (header_accept) begin
      beats_expected_next = header_beats;
    end else if (transfer & (beats_expected != 14'd0)) begin
      beats_expected_next = beats_expected - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_expected <= '0;
      row_discard <= 1'b0;
      row_param <= 1'b0;
      row_beat <= '0;
    end else begin
      beats_expected <= beats_expected_next;
      if (header_accept) begin
        row_discard <= decoded_illegal;
        row_param <= decoded_param;
        row_beat <= '0;
      end else if (beat_push) begin
        row_beat <= row_beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      row_beta <= header_op == OP_BETA;
      row_is_layernorm <= header_op == OP_LAYERNORM;
      row_slot <= row_index;
      row_last_beat <= header_length_less[10:3];
      row_last_count <= {1'b0, header_length_less[2:0]} + 4'd1;
    end
  end

  // hold
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_head <= 1'b0;
      hold_used <= '0;
      for (int e = 0; e < 2; e++) begin
        hold_emitted[e] <= 1'b0;
        hold_written[e] <= 1'b0;
      end
    end else begin
      hold_head <= hold_head ^ pop_one ^ pop_two;
      hold_used <= hold_used_next;
      if (emit_last) begin
        hold_emitted[gear_entry] <= 1'b1;
      end
      if (write_done) begin
        hold_written[write_entry] <= 1'b1;
      end
      if (beat_push) begin
        hold_emitted[hold_tail] <= 1'b0;
        hold_written[hold_tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      hold_data[hold_tail] <= beat_data;
      hold_param[hold_tail] <= row_param;
      hold_beta[hold_tail] <= row_beta;
      hold_layernorm[hold_tail] <= row_is_layernorm;
      hold_slot[hold_tail] <= row_slot;
      hold_beat[hold_tail] <= row_beat;
      hold_last[hold_tail] <= row_beat == row_last_beat;
      hold_count[hold_tail] <= (row_beat == row_last_beat) ? row_last_count : 4'd8;
    end
  end

  // pass-one gearbox
  always_ff @(posedge clk) begin
    if (reset) begin
      gear_group <= '0;
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_layernorm <= 1'b0;
      p1_elem_valid <= '0;
    end else begin
      if (emit) begin
        gear_group <= emit_last ? 2'd0 : gear_group + 2'd1;
      end
      p1_valid <= emit;
      p1_first <= emit & (hold_beat[gear_entry] == 8'd0) & (gear_group == 2'd0);
      p1_last <= emit_last & hold_last[gear_entry];
      p1_layernorm <= emit & hold_layernorm[gear_entry];
      for (int i = 0; i < LANES; i++) begin
        p1_elem_valid[i] <= emit & ((4'(gear_group) * 4'(LANES) + 4'(i)) < hold_count[gear_entry]);
      end
    end
  end

  always_comb begin
    gear_elements = hold_data[gear_entry][16*LANES-1:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (gear_group == 2'(g)) begin
        gear_elements = hold_data[gear_entry][16*LANES*g +: 16*LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      p1_elem[i] <= gear_elements[16*i +: 16];
    end
  end

  // The next beat is taken only if the west register will be free or can pass its data beat on.
  // A header is taken only while enabled, and not in the cycle after a configuration is applied,
  // because in_ready is set before the new enable is seen.
  assign beat_valid_next = transfer | beat_hold;
  assign beat_header_next = transfer ? (beats_expected == 14'd0) : beat_header;
  assign row_discard_next = header_accept ? decoded_illegal : row_discard;
  assign room_next = ~beat_valid_next | (~beat_header_next & (row_discard_next | ~hold_used_next[1]));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= config_ready & room_next & ((beats_expected_next != 14'd0) | (applied_config.enable & ~config_apply));
    end
  end

  assign in_ready = in_ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= beat_valid | (hold_used != 2'd0) | (beats_expected != 14'd0);
    end
  end

endmodule
