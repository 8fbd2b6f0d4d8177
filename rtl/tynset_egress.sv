module tynset_egress #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,

  // lane outputs
  input  logic lane_valid,
  input  logic lane_last,
  input  logic [15:0] lane_elem [LANES],

  // credits for pass-two reads
  input  logic read_issue,
  output logic credit_available,

  // east pins
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,
  output logic out_last,

  output logic last_beat_sent,
  output logic row_sent,
  output logic busy
);

  import tynset_pkg::*;

  localparam int GROUPS = 8 / LANES;
  localparam int BUFFER_BEATS = out_buffer_beats(LANES);
  localparam int POINTER_WIDTH = $clog2(BUFFER_BEATS);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  // lane outputs registered at the hub
  logic group_valid;
  logic group_last;
  logic [16*LANES-1:0] group_elements;

  // packer
  logic [1:0] pack_group;
  logic [127:0] pack_data;
  logic [127:0] pack_beat;
  logic pack_push;

  // output buffer
  logic [127:0] buffer_data [BUFFER_BEATS];
  logic buffer_last [BUFFER_BEATS];
  logic [POINTER_WIDTH-1:0] buffer_write_pointer;
  logic [POINTER_WIDTH-1:0] buffer_read_pointer;
  logic [COUNT_WIDTH-1:0] buffer_used;
  logic buffer_empty;

  // output register
  logic out_valid_q;
  logic out_last_q;
  logic [127:0] out_data_q;
  logic load;
  logic pop;
  logic pop_q;
  logic [COUNT_WIDTH-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= lane_valid;
      group_last <= lane_valid & lane_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      group_elements[16*i +: 16] <= lane_elem[i];
    end
  end

  // every beat arrives as GROUPS groups, the lanes give zero for elements past the row
  assign pack_push = group_valid & (pack_group == 2'(GROUPS - 1));

  always_comb begin
    pack_beat = pack_data;
    pack_beat[16*LANES*(GROUPS-1) +: 16*LANES] = group_elements;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_group <= '0;
    end else if (group_valid) begin
      pack_group <= pack_push ? 2'd0 : pack_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      if (group_valid & (pack_group == 2'(g))) begin
        pack_data[16*LANES*g +: 16*LANES] <= group_elements;
      end
    end
  end

  // output buffer
  assign buffer_empty = buffer_used == '0;

  always_ff @(posedge clk) begin
    if (pack_push) begin
      buffer_data[buffer_write_pointer] <= pack_beat;
      buffer_last[buffer_write_pointer] <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_used <= '0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + POINTER_WIDTH'(pack_push);
      buffer_read_pointer <= buffer_read_pointer + POINTER_WIDTH'(pop);
      buffer_used <= buffer_used + COUNT_WIDTH'(pack_push) - COUNT_WIDTH'(pop);
    end
  end

  // out_ready is the load enable itself, so a beat can leave on every cycle
  assign load = out_ready | ~out_valid_q;
  assign pop = load & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= ~buffer_empty;
      out_last_q <= ~buffer_empty & buffer_last[buffer_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= buffer_data[buffer_read_pointer];
    end
  end

  assign out_valid = out_valid_q & ~reset;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

  // the checker times its verdict from this edge, the row counter takes it a cycle later
  assign last_beat_sent = out_valid & out_ready & out_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= last_beat_sent;
    end
  end

  // credits, one for each buffer slot, taken at read issue and returned as a beat leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q <= 1'b0;
      credits <= COUNT_WIDTH'(BUFFER_BEATS);
    end else begin
      pop_q <= pop;
      credits <= credits - COUNT_WIDTH'(read_issue) + COUNT_WIDTH'(pop_q);
    end
  end

  assign credit_available = credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= out_valid_q | (credits != COUNT_WIDTH'(BUFFER_BEATS)) | pop_q;
    end
  end

  // buffer checks
  always_ff @(posedge clk) begin
    if (~reset) begin
      buffer_room: assert (~(pack_push & ~pop & (buffer_used == COUNT_WIDTH'(BUFFER_BEATS))));
      credits_bounded: assert (credits <= COUNT_WIDTH'(BUFFER_BEATS));
    end
  end

endmodule
