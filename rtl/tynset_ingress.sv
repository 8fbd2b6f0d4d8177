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

  // at eight lanes the input stream is full, so a write that waits behind a read needs a third entry
  localparam int HOLD_BEATS = (LANES == 8) ? 3 : 2;
  localparam int INDEX_WIDTH = $clog2(HOLD_BEATS);
  localparam int COUNT_WIDTH = $clog2(HOLD_BEATS + 1);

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
  logic [3:0] pin_op;
  logic [15:0] pin_length;
  logic pin_length_legal;
  logic pin_row;
  logic pin_param;
  logic pin_illegal;
  logic decoded_row;
  logic decoded_param;
  logic decoded_illegal;
  logic header_accept;
  logic [13:0] beats_now;

  // hold
  logic [127:0] hold_data [HOLD_BEATS];
  logic hold_param [HOLD_BEATS];
  logic hold_beta [HOLD_BEATS];
  logic hold_layernorm [HOLD_BEATS];
  logic [1:0] hold_slot [HOLD_BEATS];
  logic [7:0] hold_beat [HOLD_BEATS];
  logic hold_last [HOLD_BEATS];
  logic [3:0] hold_count [HOLD_BEATS];
  logic hold_emitted [HOLD_BEATS];
  logic hold_written [HOLD_BEATS];
  logic [INDEX_WIDTH-1:0] hold_head;
  logic [COUNT_WIDTH-1:0] hold_used;
  logic [COUNT_WIDTH-1:0] hold_used_next;
  logic [INDEX_WIDTH-1:0] hold_tail;
  logic hold_full;
  logic [INDEX_WIDTH-1:0] hold_index [HOLD_BEATS];
  logic hold_done [HOLD_BEATS];
  logic [COUNT_WIDTH-1:0] pop_count;

  // gearbox
  logic gear_found;
  logic [INDEX_WIDTH-1:0] gear_entry;
  logic gear_allowed;
  logic emit;
  logic emit_last;
  logic [1:0] gear_group;
  logic [16*LANES-1:0] gear_elements;

  // writes
  logic write_found;
  logic [INDEX_WIDTH-1:0] write_entry;
  logic write_done;
  logic [15:0] param_element [8];

  logic beat_valid_next;
  logic beat_header_next;
  logic row_discard_next;
  logic next_row;
  logic next_param;
  logic next_illegal;
  logic next_has_beats;
  logic header_leaves_next;
  logic data_follows;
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

  // header decode, at the pins for the kind and in the west register for the rest
  assign pin_op = in_data[3:0];
  assign pin_length = in_data[31:16];
  assign pin_length_legal = (pin_length != 16'd0) & (pin_length <= 16'(MAX_LENGTH));
  assign pin_row = pin_length_legal & ((pin_op == OP_SOFTMAX) | (pin_op == OP_LAYERNORM));
  assign pin_param = pin_length_legal & ((pin_op == OP_GAMMA) | (pin_op == OP_BETA));
  assign pin_illegal = ~pin_row & ~pin_param;

  assign header_op = beat_data[3:0];
  assign header_length = beat_data[31:16];
  assign header_beats = 14'((17'(header_length) + 17'd7) >> 3);
  assign header_length_less = 11'(header_length - 16'd1);

  assign header_accept = beat_valid & beat_header
                       & (decoded_illegal | (decoded_row & row_ready) | (decoded_param & param_ready));

  assign row_accept = header_accept & decoded_row;
  assign row_layernorm = header_op == OP_LAYERNORM;
  assign row_length = header_length[11:0];
  assign illegal_pulse = header_accept & decoded_illegal;

  // hold occupancy, entries listed from the oldest
  function automatic logic [INDEX_WIDTH-1:0] hold_wrap(input logic [INDEX_WIDTH:0] position);
    if (position >= (INDEX_WIDTH + 1)'(HOLD_BEATS)) begin
      hold_wrap = INDEX_WIDTH'(position - (INDEX_WIDTH + 1)'(HOLD_BEATS));
    end else begin
      hold_wrap = INDEX_WIDTH'(position);
    end
  endfunction

  always_comb begin
    for (int age = 0; age < HOLD_BEATS; age++) begin
      hold_index[age] = hold_wrap((INDEX_WIDTH + 1)'(hold_head) + (INDEX_WIDTH + 1)'(age));
    end
  end

  assign hold_full = hold_used == COUNT_WIDTH'(HOLD_BEATS);
  assign hold_tail = hold_wrap((INDEX_WIDTH + 1)'(hold_head) + (INDEX_WIDTH + 1)'(hold_used));

  assign beat_push = beat_valid & ~beat_header & ~row_discard & ~hold_full;
  assign beat_leave = beat_valid & (beat_header ? header_accept : (row_discard | ~hold_full));

  // gearbox takes the oldest beat not yet sent to the lanes
  always_comb begin
    gear_found = 1'b0;
    gear_entry = hold_head;
    for (int age = HOLD_BEATS - 1; age >= 0; age--) begin
      if ((COUNT_WIDTH'(age) < hold_used) & ~hold_param[hold_index[age]] & ~hold_emitted[hold_index[age]]) begin
        gear_found = 1'b1;
        gear_entry = hold_index[age];
      end
    end
  end

  assign gear_allowed = hold_written[gear_entry] | write_allowed(hold_slot[gear_entry], hold_beat[gear_entry]);
  assign emit = gear_found & gear_allowed;
  assign emit_last = emit & (gear_group == 2'(GROUPS - 1));

  // writes take the oldest beat not yet written
  always_comb begin
    write_found = 1'b0;
    write_entry = hold_head;
    for (int age = HOLD_BEATS - 1; age >= 0; age--) begin
      if ((COUNT_WIDTH'(age) < hold_used) & ~hold_written[hold_index[age]]) begin
        write_found = 1'b1;
        write_entry = hold_index[age];
      end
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
  always_comb begin
    for (int entry = 0; entry < HOLD_BEATS; entry++) begin
      hold_done[entry] = (hold_param[entry] | hold_emitted[entry] | (emit_last & (gear_entry == INDEX_WIDTH'(entry))))
                       & (hold_written[entry] | (write_done & (write_entry == INDEX_WIDTH'(entry))));
    end
  end

  always_comb begin
    pop_count = '0;
    for (int age = HOLD_BEATS - 1; age >= 0; age--) begin
      if ((COUNT_WIDTH'(age) < hold_used) & hold_done[hold_index[age]]) begin
        pop_count = pop_count + COUNT_WIDTH'(1);
      end else begin
        pop_count = '0;
      end
    end
  end

  assign hold_used_next = hold_used + COUNT_WIDTH'(beat_push) - pop_count;

  // west register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
    end else if (transfer) begin
      beat_valid <= 1'b1;
      beat_header <= beats_now == 14'd0;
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
      decoded_row <= pin_row;
      decoded_param <= pin_param;
      decoded_illegal <= pin_illegal;
    end
  end

  // framing, where a beat that transfers as its header is accepted is the row's first
  assign beats_now = header_accept ? header_beats : beats_expected;

  always_comb begin
    beats_expected_next = beats_now;
    if (transfer & (beats_now != 14'd0)) begin
      beats_expected_next = beats_now - 14'd1;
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
      hold_head <= '0;
      hold_used <= '0;
      for (int entry = 0; entry < HOLD_BEATS; entry++) begin
        hold_emitted[entry] <= 1'b0;
        hold_written[entry] <= 1'b0;
      end
    end else begin
      hold_head <= hold_wrap((INDEX_WIDTH + 1)'(hold_head) + (INDEX_WIDTH + 1)'(pop_count));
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

  // The next beat is taken only if the west register will be free, can pass its data beat on, or
  // holds a header that will be accepted. row_ready and param_ready can only rise while a header
  // waits, so their present values are safe for the next cycle.
  assign beat_valid_next = transfer | beat_hold;
  assign beat_header_next = transfer ? (beats_now == 14'd0) : beat_header;
  assign row_discard_next = header_accept ? decoded_illegal : row_discard;
  assign next_row = transfer ? pin_row : decoded_row;
  assign next_param = transfer ? pin_param : decoded_param;
  assign next_illegal = transfer ? pin_illegal : decoded_illegal;
  assign next_has_beats = transfer ? (pin_length != 16'd0) : (header_length != 16'd0);
  assign header_leaves_next = next_illegal | (next_row & row_ready) | (next_param & param_ready);
  assign room_next = ~beat_valid_next
                   | (beat_header_next ? header_leaves_next : (row_discard_next | (hold_used_next != COUNT_WIDTH'(HOLD_BEATS))));

  // A header is taken only while enabled, and not in the cycle after a configuration is applied,
  // because in_ready is set before the new enable is seen.
  assign data_follows = (beat_valid_next & beat_header_next) ? next_has_beats : (beats_expected_next != 14'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= config_ready & room_next & (data_follows | (applied_config.enable & ~config_apply));
    end
  end

  assign in_ready = in_ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= beat_valid | (hold_used != '0) | (beats_expected != 14'd0);
    end
  end

  // the west register is free or emptied at every transfer
  always_ff @(posedge clk) begin
    if (~reset) begin
      west_register_free: assert (~(transfer & beat_valid & ~beat_leave));
    end
  end

endmodule
