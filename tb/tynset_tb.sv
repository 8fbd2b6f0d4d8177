`timescale 1ns/1ps

module tynset_tb;

  // case file limits
  localparam int STIM_WORDS = 16384;
  localparam int OUT_WORDS = 16384;
  localparam int FAULT_WORDS = 1024;
  localparam int ROWS = 1024;

  localparam int VERDICT_DELAY = 4;
  localparam int ROW_LENGTH_MAX = 2048;
  localparam int ROWS_PAST_BUFFER = 17;

  // register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_MODE = 6'h01;
  localparam logic [5:0] ADDR_EPSILON = 6'h02;
  localparam logic [5:0] ADDR_SOFTMAX_TOL = 6'h03;
  localparam logic [5:0] ADDR_LAYERNORM_TOL = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_ROW_COUNT = 6'h09;
  localparam logic [5:0] ADDR_FAULT_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_ILLEGAL_COUNT = 6'h0B;
  localparam logic [23:0] ID_PREFIX = 24'h544E01;

  localparam logic [3:0] OP_SOFTMAX = 4'd0;
  localparam logic [3:0] OP_LAYERNORM = 4'd1;
  localparam logic [3:0] OP_BETA = 4'd3;

  // stimulus word kinds, and a fill value that no file uses
  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_DRAIN = 4'd3;
  localparam logic [3:0] KIND_END = 4'hF;
  localparam logic [3:0] KIND_UNSET = 4'hE;

  localparam byte ROLE_OTHER = 0;
  localparam byte ROLE_ROW_HEADER = 1;
  localparam byte ROLE_ROW_DATA = 2;
  localparam byte ROLE_PARAM_HEADER = 3;
  localparam byte ROLE_PARAM_DATA = 4;
  localparam byte ROLE_ILLEGAL_HEADER = 5;
  localparam byte ROLE_ILLEGAL_DATA = 6;

  // verdicts a row may show
  localparam int ALLOW_NONE = 1;
  localparam int ALLOW_GOOD = 2;
  localparam int ALLOW_ERROR = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int SEGMENT_EPSILON = 0;
  localparam int SEGMENT_TOLERANCE = 1;

  // waits
  localparam int INPUT_WAIT_LIMIT = 20000;
  localparam int DRAIN_IDLE_LIMIT = 8000;
  localparam int REG_WAIT_LIMIT = 400;
  localparam int READY_WAIT_LIMIT = 4000;

  typedef struct packed {
    logic [2:0] mode;
    logic [15:0] epsilon;
    logic [23:0] softmax_tol;
    logic [23:0] layernorm_tol;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    mode: 3'h7,
    epsilon: 16'h3728,
    softmax_tol: 24'h040000,
    layernorm_tol: 24'h000100
  };

  // ports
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

  // sign-off builds the design at its own LANES, so only a build that defines
  // BENCH_LANES (make bench-lanes8) sets the parameter
`ifdef BENCH_LANES
  tynset #(.LANES(`BENCH_LANES)) dut (
`else
  tynset dut (
`endif
    .clk,
    .rst_n,
    .reg_clk,
    .reg_rst_n,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_ready,
    .out_data,
    .out_last,
    .fault_valid,
    .fault_error,
    .reg_req,
    .reg_ack,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_rdata,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  string test_name = "softmax";
  int unsigned seed = 1;
  int unsigned watchdog_cycles = 150000;
  real clk_period_ns = 1.111;
  real reg_phase_ns = 1.37;
  real reg_slip_ns = 0.0;
  bit gap_mode = 1'b0;
  int ready_mode = READY_HIGH;
  logic [31:0] random_state = 32'h2545_F491;
  int lanes = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = real'($rtoi(clk_period_ns * 500.0)) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // a slip stretches one low phase, to move reg_clk against clk
  initial begin
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #(2.5 + reg_slip_ns);
      reg_slip_ns = 0.0;
    end
  end

  // bench processes act a quarter period after each edge, never at the edge
  // itself, because the order of a resumed process and the design's flops
  // within one time step is not defined
  task automatic clk_tick();
    @(posedge clk);
    #(clk_period_ns * 0.25);
  endtask

  task automatic reg_tick();
    @(posedge reg_clk);
    #1.0;
  endtask

  // failure
  int cycle = 0;
  bit failed = 1'b0;

  // $finish takes effect at the end of the time step, so the caller runs on
  // until its next wait and must not print a pass meanwhile
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (at %0.3f ns, clk cycle %0d)", test_name, reason, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endtask

  // cases
  logic [159:0] stim_mem [STIM_WORDS];
  logic [131:0] out_mem [OUT_WORDS];
  logic [3:0] fault_mem [FAULT_WORDS];
  logic [31:0] count_mem [3];

  string case_name = "";
  int stim_end;
  int case_rows;
  int case_illegal;
  int case_out_words;
  int case_fault_words;
  byte stim_role [STIM_WORDS];
  int stim_row [STIM_WORDS];
  config_t stim_config [STIM_WORDS];
  int param_headers [$];
  int param_beats [$];

  logic [3:0] row_op [ROWS];
  int row_length [ROWS];
  int row_beats [ROWS];
  int row_out_first [ROWS];
  int row_fault_index [ROWS];
  int row_header [ROWS];
  config_t row_config [ROWS];

  function automatic config_t config_written(input config_t base, input logic [5:0] address, input logic [31:0] data);
    config_t result = base;
    case (address)
      ADDR_MODE: result.mode = data[2:0];
      ADDR_EPSILON: result.epsilon = data[15:0];
      ADDR_SOFTMAX_TOL: result.softmax_tol = data[23:0];
      ADDR_LAYERNORM_TOL: result.layernorm_tol = data[23:0];
      default: ;
    endcase
    return result;
  endfunction

  function automatic bit read_write_register(input logic [5:0] address);
    return address inside {ADDR_MODE, ADDR_EPSILON, ADDR_SOFTMAX_TOL, ADDR_LAYERNORM_TOL};
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int row;
    int beats_left;
    int out_words;
    int fault_words;
    byte data_role;
    int data_row;
    config_t state;
    logic [159:0] word;

    prefix = {"tests/cases/", name};
    for (int i = 0; i < STIM_WORDS; i++) stim_mem[i] = {KIND_UNSET, 156'h0};
    for (int i = 0; i < OUT_WORDS; i++) out_mem[i] = {KIND_UNSET, 128'h0};
    for (int i = 0; i < FAULT_WORDS; i++) fault_mem[i] = KIND_UNSET;
    for (int i = 0; i < 3; i++) count_mem[i] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".stim.hex"}, stim_mem);
    $readmemh({prefix, ".out.hex"}, out_mem);
    $readmemh({prefix, ".fault.hex"}, fault_mem);
    $readmemh({prefix, ".count.hex"}, count_mem);
    case_name = name;

    // framing of the stimulus, with the case's own register values at every word
    state = CONFIG_RESET;
    case_rows = 0;
    case_illegal = 0;
    out_words = 0;
    fault_words = 0;
    beats_left = 0;
    data_role = ROLE_OTHER;
    data_row = -1;
    param_headers.delete();
    param_beats.delete();
    stim_end = -1;
    for (int i = 0; i < STIM_WORDS && stim_end < 0; i++) begin
      word = stim_mem[i];
      stim_config[i] = state;
      stim_row[i] = -1;
      stim_role[i] = ROLE_OTHER;
      case (word[159:156])
        KIND_BEAT: begin
          if (beats_left > 0) begin
            stim_role[i] = data_role;
            stim_row[i] = data_row;
            beats_left--;
          end else begin
            logic [3:0] op;
            int length;
            op = word[3:0];
            length = int'(word[31:16]);
            beats_left = (length + 7) / 8;
            if (!state.mode[0]) fail($sformatf("case %s sends a header at word %0d while MODE.enable is 0", name, i));
            if (op > OP_BETA || length == 0 || length > ROW_LENGTH_MAX) begin
              stim_role[i] = ROLE_ILLEGAL_HEADER;
              data_role = ROLE_ILLEGAL_DATA;
              data_row = -1;
              case_illegal++;
            end else if (op > OP_LAYERNORM) begin
              stim_role[i] = ROLE_PARAM_HEADER;
              data_role = ROLE_PARAM_DATA;
              data_row = -1;
              param_headers.push_back(i);
              param_beats.push_back(beats_left);
            end else begin
              if (case_rows >= ROWS) fail($sformatf("case %s has more than %0d rows", name, ROWS));
              row = case_rows++;
              stim_role[i] = ROLE_ROW_HEADER;
              stim_row[i] = row;
              data_role = ROLE_ROW_DATA;
              data_row = row;
              row_op[row] = op;
              row_length[row] = length;
              row_beats[row] = beats_left;
              row_out_first[row] = out_words;
              row_header[row] = i;
              row_config[row] = state;
              row_fault_index[row] = -1;
              if (state.mode[1] && state.mode[2]) row_fault_index[row] = fault_words++;
              out_words += beats_left;
            end
          end
        end
        KIND_WRITE: state = config_written(state, word[133:128], word[31:0]);
        KIND_READ, KIND_DRAIN: ;
        KIND_END: begin
          if (beats_left > 0) fail($sformatf("case %s ends inside a row", name));
          stim_end = i;
        end
        default: fail($sformatf("case %s stimulus word %0d has kind %0h (missing file or end marker?)", name, i, word[159:156]));
      endcase
    end
    if (stim_end < 0) fail($sformatf("case %s has no end marker within %0d words", name, STIM_WORDS));

    // the output and verdict files must agree with that framing
    case_out_words = 0;
    while (case_out_words < OUT_WORDS && out_mem[case_out_words][131:128] inside {4'd0, 4'd1}) case_out_words++;
    if (case_out_words >= OUT_WORDS || out_mem[case_out_words][131:128] != KIND_END)
      fail($sformatf("case %s output file has a bad word or no end marker at word %0d", name, case_out_words));
    if (case_out_words != out_words)
      fail($sformatf("case %s output file has %0d beats, its stimulus implies %0d", name, case_out_words, out_words));
    for (int r = 0; r < case_rows; r++)
      for (int b = 0; b < row_beats[r]; b++)
        if (out_mem[row_out_first[r] + b][128] != (b == row_beats[r] - 1))
          fail($sformatf("case %s row %0d beat %0d has the wrong last flag in the output file", name, r, b));
    case_fault_words = 0;
    while (case_fault_words < FAULT_WORDS && fault_mem[case_fault_words] inside {4'd0, 4'd1}) case_fault_words++;
    if (case_fault_words >= FAULT_WORDS || fault_mem[case_fault_words] != KIND_END)
      fail($sformatf("case %s verdict file has a bad word or no end marker at word %0d", name, case_fault_words));
    if (case_fault_words != fault_words)
      fail($sformatf("case %s verdict file has %0d verdicts, its stimulus implies %0d", name, case_fault_words, fault_words));
    if (count_mem[0] !== case_rows || count_mem[2] !== case_illegal || count_mem[1] > case_rows)
      fail($sformatf("case %s count file (%0d %0d %0d) disagrees with its stimulus (%0d rows, %0d illegal)",
                     name, count_mem[0], count_mem[1], count_mem[2], case_rows, case_illegal));
  endtask

  // segment for replay after a reset, ranked by how far its epsilon lies from
  // the default because a small change can leave every output as it was
  task automatic find_segment(input int kind, output int first, output int last, output config_t state);
    int best;
    first = -1;
    last = -1;
    best = -1;
    for (int i = 0; i < stim_end; i++) begin
      logic [159:0] word;
      logic [5:0] address;
      int score;
      int j;
      word = stim_mem[i];
      address = word[133:128];
      if (word[159:156] != KIND_WRITE || stim_role[i] != ROLE_OTHER || !stim_config[i + 1].mode[0]) continue;
      if (kind == SEGMENT_EPSILON && address != ADDR_EPSILON) continue;
      if (kind == SEGMENT_TOLERANCE && !(address inside {ADDR_SOFTMAX_TOL, ADDR_LAYERNORM_TOL})) continue;
      j = i + 1;
      while (j < stim_end && stim_mem[j][159:156] != KIND_WRITE) j++;
      score = -1;
      for (int k = i + 1; k < j; k++) begin
        int r;
        config_t c;
        int exponent;
        if (stim_role[k] != ROLE_ROW_HEADER) continue;
        r = stim_row[k];
        c = row_config[r];
        exponent = int'(c.epsilon[14:7]);
        if (kind == SEGMENT_EPSILON && row_op[r] == OP_LAYERNORM && c.epsilon != CONFIG_RESET.epsilon)
          score = exponent == 255 ? 1000 : exponent > int'(CONFIG_RESET.epsilon[14:7]) ? exponent - int'(CONFIG_RESET.epsilon[14:7]) : 0;
        if (kind == SEGMENT_TOLERANCE && c.mode == 3'h7 && row_op[r] == OP_SOFTMAX && c.softmax_tol != CONFIG_RESET.softmax_tol)
          score = 0;
        if (kind == SEGMENT_TOLERANCE && c.mode == 3'h7 && row_op[r] == OP_LAYERNORM && c.layernorm_tol != CONFIG_RESET.layernorm_tol)
          score = 0;
      end
      if (score > best) begin
        best = score;
        first = i + 1;
        last = j;
        state = stim_config[i + 1];
      end
    end
    if (first < 0) fail($sformatf("case %s has no rows after a %s write to replay", case_name,
                                  kind == SEGMENT_EPSILON ? "epsilon" : "tolerance"));
    $display("%s words %0d to %0d are replayed with MODE %0h, EPSILON %04h, SOFTMAX_TOL %06h, LAYERNORM_TOL %06h",
             case_name, first, last - 1, state.mode, state.epsilon, state.softmax_tol, state.layernorm_tol);
  endtask

  // reset models, two edges of the domain's clock after each pin change
  logic [1:0] core_sync;
  logic [1:0] reg_sync;
  initial begin
    core_sync = 2'b11;
    reg_sync = 2'b11;
  end
  always @(posedge clk) core_sync <= {core_sync[0], rst_n};
  always @(posedge reg_clk) reg_sync <= {reg_sync[0], reg_rst_n};
  wire core_in_reset = !core_sync[1];
  wire reg_in_reset = !reg_sync[1];
  wire core_leaving_reset = core_in_reset && core_sync[0];
  wire reg_leaving_reset = reg_in_reset && reg_sync[0];

  // configuration that a header accepted now takes, with a second choice
  // while a change is on its way to the core
  config_t reg_file = CONFIG_RESET;
  config_t core_config = CONFIG_RESET;
  config_t core_config_alt = CONFIG_RESET;
  bit config_two = 1'b0;
  int reg_writes = 0;

  // scoreboard
  int core_epoch = 0;
  bit core_seen_reset = 1'b0;
  bit reg_seen_reset = 1'b0;
  bit core_flushed = 1'b0;
  bit reg_flushed = 1'b0;
  bit quiet = 1'b1;
  int owed_beats = 0;
  int beats_accepted = 0;
  int beats_out = 0;
  int beat_in_row = 0;
  int rows_done = 0;
  int rows_before_flush = 0;
  int illegal_done = 0;
  int fault_low = 0;
  int fault_high = 0;
  int rows_off_case = 0;
  int last_row_done_cycle = 0;
  int verdicts_seen = 0;
  int verdict_delay_max = 0;
  bit hold_valid = 1'b0;
  logic [128:0] hold_beat;
  int offered_index = -1;
  bit offer_taken = 1'b0;
  int core_release_cycle = -1;
  int reg_edges = 0;
  int reg_release_edge = -1;
  int reg_transfers = 0;
  logic [31:0] reg_transfer_data;

  int row_end_cycle [ROWS];
  int header_cycle = 0;
  bit steady_output = 1'b0;
  int steady_breaks = 0;
  string steady_first = "";

  int row_q [$];
  int row_mask_q [$];
  int row_low_q [$];
  int row_high_q [$];
  int verdict_due [$];
  int verdict_mask [$];
  int verdict_start [$];
  int verdict_row [$];
  int finished_cycle [$];
  int finished_length [$];

  task automatic flush_core();
    rows_before_flush = rows_done;
    row_q.delete();
    row_mask_q.delete();
    row_low_q.delete();
    row_high_q.delete();
    verdict_due.delete();
    verdict_mask.delete();
    verdict_start.delete();
    verdict_row.delete();
    owed_beats = 0;
    beat_in_row = 0;
    quiet = 1'b1;
    rows_done = 0;
    illegal_done = 0;
    fault_low = 0;
    fault_high = 0;
    rows_off_case = 0;
    hold_valid = 1'b0;
    if (!reg_rst_n || reg_in_reset) core_config = CONFIG_RESET;
    else core_config = reg_file;
    config_two = 1'b0;
  endtask

  task automatic reg_reset_entered();
    reg_file = CONFIG_RESET;
    reg_writes = 0;
    if (!rst_n || core_in_reset) begin
      core_config = CONFIG_RESET;
      config_two = 1'b0;
    end else begin
      core_config_alt = CONFIG_RESET;
      config_two = 1'b1;
    end
  endtask

  // what a row shows under one configuration, against what the case assumed
  task automatic row_outcome(input int r, input config_t run, inout int mask, inout int low, inout int high, inout bit off_case);
    config_t own;
    logic [23:0] tolerance;
    logic [23:0] own_tolerance;
    bit known;
    bit value;
    own = row_config[r];
    tolerance = row_op[r] == OP_LAYERNORM ? run.layernorm_tol : run.softmax_tol;
    own_tolerance = row_op[r] == OP_LAYERNORM ? own.layernorm_tol : own.softmax_tol;
    if (row_op[r] == OP_LAYERNORM && run.epsilon != own.epsilon)
      fail($sformatf("bench sends layer-norm row %0d of %s under epsilon %04h, the case assumed %04h", r, case_name, run.epsilon, own.epsilon));
    known = own.mode[1] && own.mode[2] && tolerance == own_tolerance;
    value = known ? fault_mem[row_fault_index[r]][0] : 1'b0;
    if (run.mode[2:1] != own.mode[2:1] || tolerance != own_tolerance) off_case = 1'b1;
    if (!(run.mode[1] && run.mode[2])) mask |= ALLOW_NONE;
    else if (known) mask |= value ? ALLOW_ERROR : ALLOW_GOOD;
    else mask |= ALLOW_GOOD | ALLOW_ERROR;
    if (!run.mode[1]) begin
      low = 0;
    end else if (known) begin
      if (value) high = 1;
      else low = 0;
    end else begin
      low = 0;
      high = 1;
    end
  endtask

  task automatic beat_accepted(input int index);
    int r;
    int mask;
    int low;
    int high;
    bit off_case;
    bit old_enabled;
    bit new_enabled;
    beats_accepted++;

    // a header takes the acknowledged configuration, or the one being written, and only one with enable set
    old_enabled = core_config.mode[0];
    new_enabled = config_two && core_config_alt.mode[0];
    if (stim_role[index] inside {ROLE_ROW_HEADER, ROLE_PARAM_HEADER, ROLE_ILLEGAL_HEADER} && !old_enabled && !new_enabled)
      fail($sformatf("%s stimulus word %0d: header transferred while the core's MODE %0h%s has enable 0", case_name, index,
                     core_config.mode, config_two ? $sformatf(" (MODE %0h being written)", core_config_alt.mode) : ""));

    case (stim_role[index])
      ROLE_ROW_HEADER: begin
        r = stim_row[index];
        header_cycle = cycle;
        mask = 0;
        low = 1;
        high = 0;
        off_case = 1'b0;
        if (old_enabled) row_outcome(r, core_config, mask, low, high, off_case);
        if (new_enabled) row_outcome(r, core_config_alt, mask, low, high, off_case);
        row_q.push_back(r);
        row_mask_q.push_back(mask);
        row_low_q.push_back(low);
        row_high_q.push_back(high);
        if (off_case) rows_off_case++;
      end
      ROLE_ROW_DATA: begin
        owed_beats++;
        quiet = 1'b0;
      end
      ROLE_ILLEGAL_HEADER: illegal_done++;
      default: ;
    endcase
  endtask

  task automatic check_output_beat();
    int r;
    int index;
    logic [131:0] expected;
    if (row_q.size() == 0) fail($sformatf("output beat %032h with no row outstanding", out_data));
    r = row_q[0];
    index = row_out_first[r] + beat_in_row;
    expected = out_mem[index];
    if (out_data !== expected[127:0] || out_last !== expected[128])
      fail($sformatf("%s row %0d (op %0d, length %0d) beat %0d of %0d, output word %0d: expected last %0d data %032h, got last %0d data %032h",
                     case_name, r, row_op[r], row_length[r], beat_in_row, row_beats[r], index,
                     expected[128], expected[127:0], out_last, out_data));
    owed_beats--;
    beats_out++;
    beat_in_row++;
    if (beat_in_row == row_beats[r]) begin
      row_end_cycle[r] = cycle;
      verdict_due.push_back(cycle + VERDICT_DELAY);
      verdict_mask.push_back(row_mask_q[0]);
      verdict_start.push_back(cycle);
      verdict_row.push_back(r);
      fault_low += row_low_q[0];
      fault_high += row_high_q[0];
      rows_done++;
      last_row_done_cycle = cycle;
      finished_cycle.push_back(cycle);
      finished_length.push_back(row_length[r]);
      void'(row_q.pop_front());
      void'(row_mask_q.pop_front());
      void'(row_low_q.pop_front());
      void'(row_high_q.pop_front());
      beat_in_row = 0;
    end
  endtask

  function automatic string verdicts_allowed(input int allowed);
    string text;
    text = "";
    if ((allowed & ALLOW_NONE) != 0) text = "no verdict";
    if ((allowed & ALLOW_GOOD) != 0) text = {text, text == "" ? "" : " or ", "fault_error 0"};
    if ((allowed & ALLOW_ERROR) != 0) text = {text, text == "" ? "" : " or ", "fault_error 1"};
    return text;
  endfunction

  task automatic check_verdict();
    int allowed;
    bit settled;
    settled = rst_n && core_sync == 2'b11;
    if (verdict_due.size() != 0 && verdict_due[0] == cycle) begin
      allowed = verdict_mask[0];
      if (!settled) allowed |= ALLOW_NONE;
      if (fault_valid) begin
        if ((allowed & (fault_error ? ALLOW_ERROR : ALLOW_GOOD)) == 0)
          fail($sformatf("%s row %0d: fault_valid with fault_error %0d, expected %s", case_name, verdict_row[0], fault_error,
                         verdicts_allowed(allowed)));
        verdicts_seen++;
        if (cycle - verdict_start[0] > verdict_delay_max) verdict_delay_max = cycle - verdict_start[0];
      end else if ((allowed & ALLOW_NONE) == 0) begin
        fail($sformatf("%s row %0d: no fault_valid %0d cycles after its last beat", case_name, verdict_row[0], VERDICT_DELAY));
      end
      void'(verdict_due.pop_front());
      void'(verdict_mask.pop_front());
      void'(verdict_start.pop_front());
      void'(verdict_row.pop_front());
    end else if (fault_valid) begin
      fail(verdict_due.size() != 0 ?
           $sformatf("fault_valid with no verdict due (next due for %s row %0d in %0d cycles)", case_name, verdict_row[0], verdict_due[0] - cycle) :
           "fault_valid with no verdict due");
    end
  endtask

  // core-side monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
    if (core_in_reset) begin
      if (!core_flushed) begin
        core_epoch++;
        flush_core();
      end
      core_seen_reset = 1'b1;
      core_flushed = 1'b1;
      if (core_leaving_reset) core_release_cycle = cycle;
      if (in_ready || out_valid || fault_valid)
        fail($sformatf("in_ready %0d, out_valid %0d, fault_valid %0d while the core is in reset", in_ready, out_valid, fault_valid));
    end else begin
      core_flushed = 1'b0;
      if (in_valid && in_ready) begin
        if (offered_index < 0) fail("input transfer with no beat offered");
        beat_accepted(offered_index);
        offer_taken = 1'b1;
      end
      if (core_seen_reset) begin
        if (scan_out !== 8'h00) fail($sformatf("scan_out %02h in functional mode", scan_out));
        check_verdict();
        if (quiet && (out_valid || fault_valid))
          fail($sformatf("out_valid %0d or fault_valid %0d before the first row since reset", out_valid, fault_valid));
        if (hold_valid && rst_n && core_sync == 2'b11) begin
          if (!out_valid) fail("out_valid fell before its beat transferred");
          if ({out_last, out_data} !== hold_beat)
            fail($sformatf("out_data or out_last changed while out_ready was low: was %0d %032h, now %0d %032h",
                           hold_beat[128], hold_beat[127:0], out_last, out_data));
        end
        if (out_valid && owed_beats == 0) fail("out_valid with no output beat owed");
        if (steady_output && beat_in_row != 0 && !out_valid) begin
          if (steady_breaks == 0)
            steady_first = $sformatf("row %0d after %0d of %0d beats", row_q[0], beat_in_row, row_beats[row_q[0]]);
          steady_breaks++;
        end
        if (out_valid && out_ready) check_output_beat();
        hold_valid = out_valid && !out_ready;
        hold_beat = {out_last, out_data};
      end
    end
  end

  // register-side monitor
  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_in_reset) begin
      if (!reg_flushed) begin
        reg_reset_entered();
      end
      reg_seen_reset = 1'b1;
      reg_flushed = 1'b1;
      if (reg_leaving_reset) reg_release_edge = reg_edges;
      if (reg_ack) fail("reg_ack while the register port is in reset");
    end else begin
      reg_flushed = 1'b0;
      if (reg_seen_reset && reg_ack && !reg_req) fail("reg_ack without reg_req");
      if (reg_req && reg_ack) begin
        reg_transfers++;
        reg_transfer_data = reg_rdata;
      end
    end
  end

  // output stalls
  int stall_left = 0;
  always @(posedge clk) begin
    case (ready_mode)
      READY_LOW: out_ready <= 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if (random_below(400) == 0) begin
          stall_left = 100 + random_below(400);
          out_ready <= 1'b0;
        end else begin
          out_ready <= random_below(3) != 0;
        end
      end
      default: out_ready <= 1'b1;
    endcase
  end

  // register port
  bit reg_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data, input bit aligned,
                            output logic [31:0] read_data, output bit done);
    int waited;
    int transfers;
    wait (!reg_busy);
    reg_busy = 1'b1;
    if (!aligned) reg_tick();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    if (write && read_write_register(address)) begin
      core_config_alt = config_written(reg_file, address, data);
      config_two = 1'b1;
    end
    done = 1'b0;
    read_data = '0;
    waited = 0;
    transfers = reg_transfers;
    forever begin
      reg_tick();
      if (reg_transfers != transfers) begin
        read_data = reg_transfer_data;
        done = 1'b1;
        break;
      end
      if (reg_in_reset) break;
      if (++waited > REG_WAIT_LIMIT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of address %02h", REG_WAIT_LIMIT, write ? "write" : "read", address));
    end
    reg_req = 1'b0;
    if (write && read_write_register(address)) begin
      if (done) begin
        reg_file = config_written(reg_file, address, data);
        reg_writes++;
        core_config = reg_file;
      end
      config_two = 1'b0;
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_check(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, 1'b0, ignored, done);
    if (!done) fail($sformatf("write of %08h to address %02h was abandoned", data, address));
  endtask

  task automatic reg_read_value(input logic [5:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'h0, 1'b0, value, done);
    if (!done) fail($sformatf("read of address %02h was abandoned", address));
  endtask

  task automatic reg_read_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_value(address, value);
    if (value !== expected) fail($sformatf("%s: address %02h read %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic logic [31:0] register_value(input config_t registers, input logic [5:0] address);
    case (address)
      ADDR_ID: return {ID_PREFIX, 8'(lanes)};
      ADDR_MODE: return {29'h0, registers.mode};
      ADDR_EPSILON: return {16'h0, registers.epsilon};
      ADDR_SOFTMAX_TOL: return {8'h0, registers.softmax_tol};
      ADDR_LAYERNORM_TOL: return {8'h0, registers.layernorm_tol};
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_registers(input config_t expected, input string what);
    reg_read_expect(ADDR_MODE, register_value(expected, ADDR_MODE), what);
    reg_read_expect(ADDR_EPSILON, register_value(expected, ADDR_EPSILON), what);
    reg_read_expect(ADDR_SOFTMAX_TOL, register_value(expected, ADDR_SOFTMAX_TOL), what);
    reg_read_expect(ADDR_LAYERNORM_TOL, register_value(expected, ADDR_LAYERNORM_TOL), what);
  endtask

  // accesses with reg_req held high from one transfer to the next
  bit burst_write [$];
  logic [5:0] burst_address [$];
  logic [31:0] burst_data [$];

  task automatic burst_add(input bit write, input logic [5:0] address, input logic [31:0] data);
    burst_write.push_back(write);
    burst_address.push_back(address);
    burst_data.push_back(data);
  endtask

  task automatic burst_run();
    int k;
    int waited;
    int transfers;
    wait (!reg_busy);
    reg_busy = 1'b1;
    reg_tick();
    k = 0;
    reg_req = 1'b1;
    reg_write = burst_write[0];
    reg_addr = burst_address[0];
    reg_wdata = burst_write[0] ? burst_data[0] : 32'h0;
    waited = 0;
    transfers = reg_transfers;
    while (k < burst_write.size()) begin
      reg_tick();
      if (reg_transfers != transfers) begin
        transfers = reg_transfers;
        if (burst_write[k]) begin
          if (read_write_register(burst_address[k])) reg_writes++;
          reg_file = config_written(reg_file, burst_address[k], burst_data[k]);
          core_config = reg_file;
        end else if (reg_transfer_data !== burst_data[k]) begin
          fail($sformatf("back-to-back access %0d: address %02h read %08h, expected %08h", k, burst_address[k], reg_transfer_data, burst_data[k]));
        end
        k++;
        waited = 0;
        if (k < burst_write.size()) begin
          reg_write = burst_write[k];
          reg_addr = burst_address[k];
          reg_wdata = burst_write[k] ? burst_data[k] : 32'h0;
        end else begin
          reg_req = 1'b0;
        end
      end else if (++waited > REG_WAIT_LIMIT) begin
        fail($sformatf("no reg_ack for back-to-back access %0d", k));
      end
    end
    burst_write.delete();
    burst_address.delete();
    burst_data.delete();
    reg_busy = 1'b0;
  endtask

  // input stream
  int stream_epoch = 0;
  bit stream_running = 1'b0;

  task automatic send_beat(input int index, output bit aborted);
    int start;
    aborted = 1'b0;
    if (gap_mode) begin
      int roll;
      int gap;
      roll = random_below(100);
      gap = roll == 0 ? 50 + random_below(150) : roll < 30 ? 1 + random_below(4) : 0;
      if (gap > 0) begin
        in_valid = 1'b0;
        offered_index = -1;
        repeat (gap) clk_tick();
      end
    end
    in_valid = 1'b1;
    in_data = stim_mem[index][127:0];
    offered_index = index;
    offer_taken = 1'b0;
    start = cycle;
    forever begin
      clk_tick();
      if (offer_taken) break;
      if (core_epoch != stream_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (cycle - start > INPUT_WAIT_LIMIT)
        fail($sformatf("%s stimulus word %0d not accepted within %0d cycles", case_name, index, INPUT_WAIT_LIMIT));
    end
    in_valid = 1'b0;
    offered_index = -1;
  endtask

  task automatic drain();
    int idle;
    int seen;
    idle = 0;
    seen = beats_out;
    while (row_q.size() != 0 || verdict_due.size() != 0) begin
      clk_tick();
      if (beats_out != seen) begin
        seen = beats_out;
        idle = 0;
      end else if (++idle > DRAIN_IDLE_LIMIT) begin
        fail($sformatf("%s: drain stuck with %0d rows (%0d beats owed) and %0d verdicts outstanding",
                       case_name, row_q.size(), owed_beats, verdict_due.size()));
      end
    end
  endtask

  task automatic stim_register(input int index);
    logic [159:0] word;
    logic [31:0] value;
    word = stim_mem[index];
    if (word[159:156] == KIND_WRITE) begin
      reg_write_check(word[133:128], word[31:0]);
    end else begin
      reg_read_value(word[133:128], value);
      if (value !== word[31:0])
        fail($sformatf("%s stimulus word %0d: address %02h read %08h, expected %08h", case_name, index, word[133:128], value, word[31:0]));
    end
  endtask

  task automatic send_params(input int first, inout bit synced, inout bit aborted);
    for (int p = 0; p < param_headers.size() && !aborted; p++) begin
      int index;
      int beats;
      if (param_headers[p] >= first) break;
      index = param_headers[p];
      beats = param_beats[p] + 1;
      while (beats > 0 && !aborted) begin
        if (stim_mem[index][159:156] == KIND_BEAT) begin
          if (!synced) clk_tick();
          synced = 1'b1;
          send_beat(index, aborted);
          beats--;
        end
        index++;
      end
    end
  endtask

  // with_params replays the parameter rows that precede first ahead of the
  // first layer-norm row, because gamma and beta are undefined after a reset
  task automatic play(input int first, input int last, input bit with_params, input bit at_edge);
    bit aborted;
    bit synced;
    bit params_due;
    aborted = 1'b0;
    synced = at_edge;
    params_due = with_params;
    stream_epoch = core_epoch;
    stream_running = 1'b1;
    for (int i = first; i < last && !aborted; i++) begin
      if (params_due && stim_role[i] == ROLE_ROW_HEADER && row_op[stim_row[i]] == OP_LAYERNORM) begin
        send_params(first, synced, aborted);
        params_due = 1'b0;
        if (aborted) break;
      end
      case (stim_mem[i][159:156])
        KIND_BEAT: begin
          if (!synced) clk_tick();
          synced = 1'b1;
          send_beat(i, aborted);
        end
        KIND_WRITE, KIND_READ: begin
          stim_register(i);
          synced = 1'b0;
        end
        KIND_DRAIN: begin
          drain();
          synced = 1'b0;
        end
        default: break;
      endcase
      if (core_epoch != stream_epoch) aborted = 1'b1;
    end
    in_valid = 1'b0;
    offered_index = -1;
    stream_running = 1'b0;
  endtask

  task automatic check_counters(input bit whole_case, input string what);
    logic [31:0] rows;
    logic [31:0] faults;
    logic [31:0] illegal;
    reg_read_value(ADDR_ROW_COUNT, rows);
    reg_read_value(ADDR_FAULT_COUNT, faults);
    reg_read_value(ADDR_ILLEGAL_COUNT, illegal);
    if (rows !== rows_done) fail($sformatf("%s: ROW_COUNT %0d, expected %0d", what, rows, rows_done));
    if (illegal !== illegal_done) fail($sformatf("%s: ILLEGAL_COUNT %0d, expected %0d", what, illegal, illegal_done));
    if (faults < fault_low || faults > fault_high)
      fail($sformatf("%s: FAULT_COUNT %0d, expected %0d to %0d", what, faults, fault_low, fault_high));
    if (whole_case) begin
      if (rows !== count_mem[0] || illegal !== count_mem[2])
        fail($sformatf("%s: ROW_COUNT %0d and ILLEGAL_COUNT %0d, the case expects %0d and %0d", what, rows, illegal, count_mem[0], count_mem[2]));
      if (rows_off_case == 0 && faults !== count_mem[1])
        fail($sformatf("%s: FAULT_COUNT %0d, the case expects %0d", what, faults, count_mem[1]));
    end
  endtask

  // resets
  task automatic core_reset_pin(input bit level);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = level;
  endtask

  task automatic reg_reset_pin(input bit level);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = level;
  endtask

  // returns just after the last clk edge of the core's reset
  task automatic wait_core_release();
    do clk_tick(); while (core_release_cycle != cycle);
  endtask

  task automatic wait_reg_release();
    do reg_tick(); while (reg_release_edge != reg_edges);
  endtask

  task automatic wait_in_ready();
    int waited;
    waited = 0;
    do begin
      clk_tick();
      if (++waited > READY_WAIT_LIMIT) fail($sformatf("in_ready still low %0d cycles after reset", READY_WAIT_LIMIT));
    end while (!in_ready);
  endtask

  task automatic full_reset();
    in_valid = 1'b0;
    offered_index = -1;
    if (rst_n) core_reset_pin(1'b0);
    if (reg_rst_n) reg_reset_pin(1'b0);
    repeat (6) reg_tick();
    reg_reset_pin(1'b1);
    core_reset_pin(1'b1);
    while (core_in_reset || reg_in_reset || !core_seen_reset || !reg_seen_reset) clk_tick();
    finished_cycle.delete();
    finished_length.delete();
  endtask

  // waits for the core's copy of the register values after a register reset
  task automatic settle_config();
    logic [31:0] status;
    repeat (16) reg_tick();
    for (int tries = 0; ; tries++) begin
      reg_read_value(ADDR_STATUS, status);
      if (!status[2]) break;
      if (tries > 50) fail("STATUS still shows a configuration transfer pending long after the register reset");
    end
    core_config = reg_file;
    config_two = 1'b0;
  endtask

  task automatic write_registers(input config_t state, input int parity);
    reg_write_check(ADDR_MODE, register_value(state, ADDR_MODE));
    reg_write_check(ADDR_EPSILON, register_value(state, ADDR_EPSILON));
    reg_write_check(ADDR_SOFTMAX_TOL, register_value(state, ADDR_SOFTMAX_TOL));
    reg_write_check(ADDR_LAYERNORM_TOL, register_value(state, ADDR_LAYERNORM_TOL));
    if (reg_writes % 2 != parity) reg_write_check(ADDR_MODE, register_value(state, ADDR_MODE));
  endtask

  // runs
  task automatic run_case(input string name);
    full_reset();
    load_case(name);
    play(0, stim_end, 1'b0, 1'b0);
    drain();
    check_counters(1'b1, name);
  endtask

  task automatic run_workload();
    logic [31:0] id;
    int worst;
    int intervals;
    full_reset();
    reg_read_value(ADDR_ID, id);
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
    if (id[31:8] != ID_PREFIX || !(lanes inside {2, 4, 8})) fail($sformatf("ID reads %08h", id));
    load_case("workload");
    play(0, stim_end, 1'b0, 1'b0);
    drain();
    check_counters(1'b1, "workload");
    worst = 0;
    intervals = 0;
    for (int k = 3; k < finished_cycle.size(); k++) begin
      if (finished_length[k] != ROW_LENGTH_MAX || finished_length[k - 1] != ROW_LENGTH_MAX) continue;
      intervals++;
      if (finished_cycle[k] - finished_cycle[k - 1] > worst) worst = finished_cycle[k] - finished_cycle[k - 1];
    end
    if (intervals == 0) fail("workload has no steady-state pair of 2048-element rows");
    $display("FIGURE row_cycles %0d", worst);
    if (worst > ROW_LENGTH_MAX / lanes)
      fail($sformatf("2048-element rows leave every %0d cycles, more than %0d", worst, ROW_LENGTH_MAX / lanes));
  endtask

  task automatic run_stalls();
    int blocked;
    full_reset();
    load_case("mixed");
    gap_mode = 1'b1;
    ready_mode = READY_RANDOM;
    play(0, stim_end, 1'b0, 1'b0);
    drain();
    gap_mode = 1'b0;
    ready_mode = READY_HIGH;
    check_counters(1'b1, "mixed with stalls");

    // a full output buffer, its register and the verdict queue
    full_reset();
    load_case("short_rows");
    ready_mode = READY_LOW;
    fork
      play(0, stim_end, 1'b0, 1'b0);
    join_none
    blocked = 0;
    while (blocked < 300) begin
      clk_tick();
      if (!stream_running || (in_valid && !in_ready)) blocked++;
      else blocked = 0;
    end
    if (owed_beats < ROWS_PAST_BUFFER)
      fail($sformatf("only %0d one-beat rows were taken while out_ready was low, at least %0d are needed", owed_beats, ROWS_PAST_BUFFER));
    $display("stall held %0d one-beat rows", owed_beats);
    repeat (200) clk_tick();
    ready_mode = READY_HIGH;
    wait (!stream_running);
    drain();
    check_counters(1'b1, "short rows after a long stall");
  endtask

  // a core reset that falls delay_ns after a status read is requested
  int rows_at_request = 0;
  bit recent_row = 1'b0;

  task automatic core_reset_during_read(input logic [5:0] address, input real delay_ns, input int low_cycles, output logic [31:0] value);
    logic [31:0] result;
    fork
      reg_read_value(address, result);
      begin
        wait (reg_req === 1'b1);
        rows_at_request = rows_done;
        recent_row = rows_done > 0 && cycle - last_row_done_cycle < 8;
        #(delay_ns);
        core_reset_pin(1'b0);
      end
    join
    value = result;
    $display("address %02h read %08h through a core reset", address, value);
    while (!core_in_reset) clk_tick();
    repeat (low_cycles) clk_tick();
    wait (!stream_running);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    realtime read_start;
    real read_ns;
    int first;
    int last;
    int low;
    int start_beats;
    config_t state;

    // quiet core, counters read while the reset hits early, midway and late in the read
    full_reset();
    load_case("short_rows");
    read_start = $realtime;
    reg_read_value(ADDR_ROW_COUNT, value);
    read_ns = $realtime - read_start;
    for (int round = 0; round < 3; round++) begin
      play(0, stim_end, 1'b0, 1'b0);
      drain();
      check_counters(1'b1, "short rows");
      reg_slip_ns = 0.41 + round * 0.9;
      core_reset_during_read(ADDR_ROW_COUNT, read_ns * (0.1 + 0.35 * round), 6, value);
      if (value !== rows_at_request && value !== 0)
        fail($sformatf("ROW_COUNT read through a core reset gave %0d, expected %0d or 0", value, rows_at_request));
      core_reset_pin(1'b1);
      wait_core_release();
      wait_in_ready();
      check_counters(1'b0, "after a quiet core reset");
    end

    // odd number of writes with rows in flight, then an epsilon segment
    load_case("layernorm");
    find_segment(SEGMENT_EPSILON, first, last, state);
    load_case("workload");
    fork
      play(0, stim_end, 1'b0, 1'b0);
    join_none
    start_beats = beats_out;
    write_registers(state, 1);
    wait (beats_out >= start_beats + 600);
    if (!stream_running) fail("workload ended before the core reset");
    reg_slip_ns = 1.93;
    core_reset_during_read(ADDR_STATUS, 1.7, 7, value);
    if (value !== 32'h1 && (value[0] || value[31:3] != 0))
      fail($sformatf("STATUS read through a core reset gave %08h", value));
    load_case("layernorm");
    core_reset_pin(1'b1);
    wait_core_release();
    play(first, last, 1'b1, 1'b1);
    drain();
    check_counters(1'b0, "epsilon rows after a core reset");
    check_registers(state, "registers after a core reset");

    // even number of writes with rows in flight, then a tolerance segment
    load_case("mixed");
    find_segment(SEGMENT_TOLERANCE, first, last, state);
    load_case("workload");
    fork
      play(0, stim_end, 1'b0, 1'b0);
    join_none
    start_beats = beats_out;
    write_registers(state, 0);
    wait (beats_out >= start_beats + 900);
    if (!stream_running) fail("workload ended before the core reset");
    reg_slip_ns = 3.17;
    core_reset_during_read(ADDR_ROW_COUNT, 7.9, 9, value);
    low = recent_row ? rows_at_request - 1 : rows_at_request;
    if (value !== 0 && (value < low || value > rows_before_flush))
      fail($sformatf("ROW_COUNT read through a core reset gave %0d, expected 0 or %0d to %0d", value, low, rows_before_flush));
    load_case("mixed");
    core_reset_pin(1'b1);
    wait_core_release();
    play(first, last, 1'b1, 1'b1);
    drain();
    check_counters(1'b0, "tolerance rows after a core reset");
    check_registers(state, "registers after a core reset");
  endtask

  // register reset, then the first access in the first reg_clk cycle after it
  task automatic pulse_reg_reset(input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit done;
    reg_reset_pin(1'b0);
    while (!reg_in_reset) reg_tick();
    repeat (5) reg_tick();
    reg_reset_pin(1'b1);
    wait_reg_release();
    reg_access(1'b0, address, 32'h0, 1'b1, value, done);
    if (!done || value !== expected)
      fail($sformatf("first read after the register reset: address %02h read %08h, expected %08h", address, value, expected));
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    bit done;
    int first_ready;
    int reg_up;
    int accepted_before;

    // rows keep flowing through a register reset
    full_reset();
    reg_write_check(ADDR_MODE, 32'h1);
    reg_write_check(ADDR_SOFTMAX_TOL, 32'h0);
    reg_write_check(ADDR_LAYERNORM_TOL, 32'h0);
    load_case("workload");
    fork
      play(0, stim_end, 1'b0, 1'b0);
    join_none
    wait (rows_done >= 3);
    reg_slip_ns = 0.83;
    pulse_reg_reset(ADDR_MODE, 32'h7);
    check_registers(CONFIG_RESET, "registers after a register reset");
    settle_config();
    wait (!stream_running);
    drain();
    check_counters(1'b1, "workload through a register reset");

    // a tolerance written to 0 goes back to its default
    reg_write_check(ADDR_SOFTMAX_TOL, 32'h0);
    reg_write_check(ADDR_LAYERNORM_TOL, 32'h0);
    reg_slip_ns = 2.21;
    fork
      reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
      pulse_reg_reset(ADDR_SOFTMAX_TOL, register_value(CONFIG_RESET, ADDR_SOFTMAX_TOL));
    join
    if (done && value[31:3] != 0) fail($sformatf("STATUS read through a register reset gave %08h", value));
    check_registers(CONFIG_RESET, "registers after a register reset");
    settle_config();
    load_case("softmax");
    play(0, stim_end, 1'b0, 1'b0);
    drain();
    check_counters(1'b0, "softmax after a register reset");

    // both resets, the core released first
    reg_write_check(ADDR_MODE, 32'h3);
    reg_slip_ns = 1.49;
    core_reset_pin(1'b0);
    reg_reset_pin(1'b0);
    repeat (6) reg_tick();
    core_reset_pin(1'b1);
    load_case("short_rows");
    accepted_before = beats_accepted;
    wait_core_release();
    fork
      play(0, stim_end, 1'b0, 1'b1);
    join_none
    repeat (8) reg_tick();
    if (beats_accepted != accepted_before) fail("input accepted while the register port was still in reset");
    reg_reset_pin(1'b1);
    while (reg_in_reset) clk_tick();
    reg_up = cycle;
    while (beats_accepted == accepted_before) begin
      clk_tick();
      if (cycle - reg_up > 400) fail("in_ready did not rise after both resets ended");
    end
    first_ready = cycle - reg_up;
    $display("in_ready rose %0d cycles after the register port left reset", first_ready);
    wait (!stream_running);
    drain();
    check_counters(1'b1, "short rows after both resets");
    check_registers(CONFIG_RESET, "registers after both resets");
  endtask

  // resets in either order, or one alone, then a write in the first reg_clk
  // cycle after the last release and the rows behind it at once
  localparam int ORDER_REG_FIRST = 0;
  localparam int ORDER_CORE_FIRST = 1;
  localparam int ORDER_CORE_ALONE = 2;
  localparam int ORDER_REG_ALONE = 3;

  task automatic find_write(input logic [5:0] address, input int from, output int index, output int last);
    index = -1;
    for (int i = from; i < stim_end && index < 0; i++)
      if (stim_mem[i][159:156] == KIND_WRITE && stim_mem[i][133:128] == address) index = i;
    if (index < 0) fail($sformatf("case %s has no write to address %02h", case_name, address));
    last = index + 1;
    while (last < stim_end && stim_mem[last][159:156] != KIND_WRITE) last++;
  endtask

  task automatic write_after_reset(input int order, input logic [5:0] address, input int lead, input int low_cycles, input int gap);
    string orders [4] = '{"register port first", "core first", "core alone", "register port alone"};
    int index;
    int last;
    int fall_cycle;
    int second_fall;
    int first_rise;
    int second_rise;
    int request_cycle;
    int ack_cycle;
    logic [31:0] ignored;
    bit done;
    string name;

    name = address == ADDR_MODE ? "MODE" : "EPSILON";
    find_write(address, 0, index, last);
    if (reg_file.mode != CONFIG_RESET.mode) reg_write_check(ADDR_MODE, register_value(CONFIG_RESET, ADDR_MODE));
    if (reg_file.epsilon != CONFIG_RESET.epsilon) reg_write_check(ADDR_EPSILON, register_value(CONFIG_RESET, ADDR_EPSILON));
    repeat (3) reg_tick();

    // resets
    second_fall = -1;
    second_rise = -1;
    case (order)
      ORDER_CORE_ALONE: begin
        core_reset_pin(1'b0);
        fall_cycle = cycle;
        repeat (low_cycles) clk_tick();
        core_reset_pin(1'b1);
        first_rise = cycle;
      end
      ORDER_REG_ALONE: begin
        reg_reset_pin(1'b0);
        fall_cycle = cycle;
        repeat (low_cycles) clk_tick();
        reg_reset_pin(1'b1);
        first_rise = cycle;
        wait_reg_release();
      end
      default: begin
        core_reset_pin(1'b0);
        fall_cycle = cycle;
        repeat (lead) clk_tick();
        reg_reset_pin(1'b0);
        second_fall = cycle;
        repeat (low_cycles) clk_tick();
        if (order == ORDER_REG_FIRST) reg_reset_pin(1'b1);
        else core_reset_pin(1'b1);
        first_rise = cycle;
        repeat (gap - 1) clk_tick();
        if (order == ORDER_REG_FIRST) begin
          core_reset_pin(1'b1);
          second_rise = cycle;
        end else begin
          reg_reset_pin(1'b1);
          second_rise = cycle;
          wait_reg_release();
        end
      end
    endcase

    // the write, raised at the first reg_clk edge the port can take it
    if (order inside {ORDER_REG_FIRST, ORDER_CORE_ALONE}) reg_tick();
    if (reg_in_reset) fail("register port still in reset at the first write");
    request_cycle = cycle;
    reg_access(1'b1, address, stim_mem[index][31:0], 1'b1, ignored, done);
    if (!done) fail($sformatf("first write of %08h to address %02h after the reset was abandoned", stim_mem[index][31:0], address));
    ack_cycle = cycle;
    $display("%s, %s: resets fall %0d apart, rise %0d and %0d cycles after the first fall, %s write acknowledged %0d clk cycles after its request",
             test_name, orders[order], second_fall < 0 ? 0 : second_fall - fall_cycle, first_rise - fall_cycle,
             second_rise < 0 ? first_rise - fall_cycle : second_rise - fall_cycle, name, ack_cycle - request_cycle);

    play(index + 1, last, 1'b0, 1'b0);
    drain();
    check_counters(1'b0, $sformatf("rows after a %s write behind a reset (%s)", name, orders[order]));
  endtask

  // a short core reset behind a first core reset or a register reset, with an
  // epsilon write raised moment cycles after it falls
  localparam int SHAPE_CORE_TWICE = 0;
  localparam int SHAPE_REG_THEN_CORE = 1;

  int short_old_index;
  int short_new_index;
  int short_first_row;
  int short_ack_min = 1 << 30;
  int short_ack_max = 0;
  int short_take_min = 1 << 30;
  int short_take_max = 0;

  task automatic write_around_short_reset(input int shape, input int lead, input int pulse, input int moment, input int pair);
    logic [31:0] old_epsilon;
    logic [31:0] new_epsilon;
    int request_cycle;
    int ack_cycle;
    int accepted_before;
    int r;
    logic [31:0] ignored;
    bit done;

    old_epsilon = stim_mem[short_old_index][31:0];
    new_epsilon = stim_mem[short_new_index][31:0];
    if (shape == SHAPE_CORE_TWICE && reg_file.epsilon != old_epsilon[15:0]) reg_write_check(ADDR_EPSILON, old_epsilon);
    repeat (3) reg_tick();

    // first reset, then lead cycles with rst_n high
    if (shape == SHAPE_CORE_TWICE) begin
      core_reset_pin(1'b0);
      repeat (19) clk_tick();
      core_reset_pin(1'b1);
      repeat (lead) clk_tick();
    end else begin
      reg_reset_pin(1'b0);
      repeat (5) reg_tick();
      reg_reset_pin(1'b1);
      wait_reg_release();
      repeat (lead) clk_tick();
    end

    // short core reset and the write
    fork
      begin
        core_reset_pin(1'b0);
        repeat (pulse - 1) clk_tick();
        core_reset_pin(1'b1);
      end
      begin
        wait (!rst_n);
        repeat (moment) clk_tick();
        fork
          begin
            wait (reg_req === 1'b1);
            request_cycle = cycle;
          end
        join_none
        reg_access(1'b1, ADDR_EPSILON, new_epsilon, 1'b0, ignored, done);
        if (!done) fail($sformatf("write of EPSILON %04h around a short core reset was abandoned", new_epsilon[15:0]));
        ack_cycle = cycle;
      end
    join

    // A transfer left over from before the reset would be applied for only
    // about 8 ns, until the one of the write follows, so the rows are offered
    // at the acknowledge and not after a replay of gamma and beta.
    r = short_first_row + pair;
    accepted_before = beats_accepted;
    fork
      play(row_header[r], row_header[r + 1] + 1 + row_beats[r + 1], 1'b0, 1'b0);
    join_none
    wait (beats_accepted != accepted_before);
    if (cycle - ack_cycle < short_take_min) short_take_min = cycle - ack_cycle;
    if (cycle - ack_cycle > short_take_max) short_take_max = cycle - ack_cycle;
    if (ack_cycle - request_cycle < short_ack_min) short_ack_min = ack_cycle - request_cycle;
    if (ack_cycle - request_cycle > short_ack_max) short_ack_max = ack_cycle - request_cycle;
    wait (!stream_running);
    drain();
  endtask

  task automatic short_reset_summary(input string what);
    $display("%s, %s: %0d EPSILON writes acknowledged %0d to %0d clk cycles after the request, first header taken %0d to %0d cycles after reg_ack",
             test_name, what, 9 * 18, short_ack_min, short_ack_max, short_take_min, short_take_max);
    short_ack_min = 1 << 30;
    short_ack_max = 0;
    short_take_min = 1 << 30;
    short_take_max = 0;
  endtask

  task automatic run_short_resets();
    int index;
    int last;

    // segment of a large epsilon behind a smaller one, with gamma and beta
    // loaded once ahead of it because a core reset keeps them
    find_write(ADDR_EPSILON, 0, index, last);
    find_write(ADDR_EPSILON, last + 1, short_old_index, short_new_index);
    find_write(ADDR_EPSILON, short_new_index, short_new_index, last);
    short_first_row = stim_row[short_new_index + 1];
    if (short_first_row < 0 || stim_row[last - 1] != short_first_row + 7)
      fail($sformatf("case %s has no eight rows behind the write at word %0d", case_name, short_new_index));
    if (reg_file.mode != CONFIG_RESET.mode) reg_write_check(ADDR_MODE, register_value(CONFIG_RESET, ADDR_MODE));
    play(short_old_index, short_new_index, 1'b0, 1'b0);
    drain();

    // two core resets, rst_n high for 1 to 40 cycles between them
    for (int pulse = 4; pulse <= 12; pulse++)
      for (int moment = 0; moment < 18; moment++) begin
        reg_slip_ns = 0.3 + 1.23 * ((pulse + moment) % 3);
        write_around_short_reset(SHAPE_CORE_TWICE, (5 * pulse + 7 * moment) % 40, pulse, moment, (pulse + moment) % 7);
      end
    check_counters(1'b0, "short rows behind two core resets");
    short_reset_summary("two core resets");

    // register reset, then a core reset 0 to 15 cycles after the port leaves it
    for (int pulse = 4; pulse <= 12; pulse++)
      for (int moment = 0; moment < 18; moment++) begin
        reg_slip_ns = 0.3 + 1.23 * ((pulse + moment) % 3);
        write_around_short_reset(SHAPE_REG_THEN_CORE, (3 * pulse + 5 * moment) % 16, pulse, moment, (pulse + moment) % 7);
      end
    check_counters(1'b0, "short rows behind a register reset and a core reset");
    short_reset_summary("register reset then core reset");
  endtask

  task automatic run_reset_both();
    logic [5:0] addresses [2] = '{ADDR_MODE, ADDR_EPSILON};
    full_reset();
    load_case("first_write");

    // register port released first, over release gaps and reg_clk phases
    for (int gap = 8; gap <= 16; gap++)
      for (int phase = 0; phase < 4; phase++)
        foreach (addresses[k]) begin
          reg_slip_ns = 0.3 + 1.23 * phase;
          write_after_reset(ORDER_REG_FIRST, addresses[k], 10 + 7 * ((gap + phase) % 3), 40 + 7 * ((gap + k) % 3), gap);
        end

    // core released first, and each reset alone
    // reg_rst_n changes just after a reg_clk edge, so the mirror's gap comes
    // out one or two cycles longer than asked
    for (int gap = 7; gap <= 13; gap += 3)
      foreach (addresses[k]) begin
        reg_slip_ns = 0.7 + 0.9 * gap;
        write_after_reset(ORDER_CORE_FIRST, addresses[k], 26 - gap, 56 - gap, gap);
      end
    for (int phase = 0; phase < 2; phase++)
      foreach (addresses[k]) begin
        reg_slip_ns = 0.5 + 2.1 * phase;
        write_after_reset(ORDER_CORE_ALONE, addresses[k], 0, 40 + 20 * phase, 0);
        write_after_reset(ORDER_REG_ALONE, addresses[k], 0, 40 + 20 * phase, 0);
      end

    run_short_resets();
  endtask

  // a MODE write that clears enable, a header offered inside its window, then MODE written back
  task automatic mode_edge_row(input int r, input logic [2:0] from, input logic [2:0] to, input logic [2:0] back, input int offset);
    bit offered;
    int request_cycle;
    int ack_cycle;
    if (reg_file.mode != from) reg_write_check(ADDR_MODE, {29'h0, from});
    repeat (3) reg_tick();
    offered = 1'b0;
    fork
      begin
        reg_write_check(ADDR_MODE, {29'h0, to});
        ack_cycle = cycle;
        wait (offered);
        reg_write_check(ADDR_MODE, {29'h0, back});
      end
      begin
        wait (reg_req === 1'b1);
        request_cycle = cycle;
        repeat (offset) clk_tick();
        offered = 1'b1;
        play(row_header[r], row_header[r] + 1 + row_beats[r], 1'b0, 1'b1);
      end
    join
    $display("%s: MODE %0h to %0h and back to %0h, acknowledged %0d clk cycles after reg_req, header offered at %0d and taken at %0d",
             test_name, from, to, back, ack_cycle - request_cycle, offset, header_cycle - request_cycle);
    drain();
  endtask

  task automatic run_mode_edge();
    logic [2:0] modes [3][3] = '{'{3'h7, 3'h2, 3'h7}, '{3'h7, 3'h0, 3'h7}, '{3'h3, 3'h6, 3'h7}};
    int r;
    full_reset();
    wait_in_ready();
    load_case("short_rows");
    r = 0;
    while (row_op[r] != OP_SOFTMAX || row_beats[r] != 1) r++;
    foreach (modes[m])
      for (int offset = 6; offset <= 26; offset++)
        for (int phase = 0; phase < 2; phase++) begin
          reg_slip_ns = 0.4 + 2.3 * phase;
          mode_edge_row(r, modes[m][0], modes[m][1], modes[m][2], offset);
        end
    check_counters(1'b0, "one-beat rows around MODE writes");
  endtask

  // eight full rows back to back in each sequence, at full rate
  task automatic run_rate();
    logic [31:0] id;
    int interval;
    int pairs;
    int slow;
    bit adjacent;
    full_reset();
    reg_read_value(ADDR_ID, id);
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
    if (id[31:8] != ID_PREFIX || !(lanes inside {2, 4, 8})) fail($sformatf("ID reads %08h", id));

    // with eight lanes the input stream is full, so each header costs a cycle of its own
    interval = ROW_LENGTH_MAX / lanes > ROW_LENGTH_MAX / 8 ? ROW_LENGTH_MAX / lanes : ROW_LENGTH_MAX / 8 + 1;

    load_case("rate8");
    steady_output = 1'b1;
    steady_breaks = 0;
    play(0, stim_end, 1'b0, 1'b0);
    drain();
    steady_output = 1'b0;
    check_counters(1'b1, "rate8");

    pairs = 0;
    slow = -1;
    for (int r = 1; r < case_rows; r++) begin
      if (row_length[r] != ROW_LENGTH_MAX || row_length[r - 1] != ROW_LENGTH_MAX) continue;
      adjacent = 1'b1;
      for (int i = row_header[r - 1] + 1; i < row_header[r]; i++)
        if (stim_mem[i][159:156] != KIND_BEAT) adjacent = 1'b0;
      if (!adjacent) continue;
      pairs++;
      if (slow < 0 && row_end_cycle[r] - row_end_cycle[r - 1] != interval) slow = r;
    end
    if (pairs == 0)
      fail("rate8 has no pair of back-to-back 2048-element rows");
    else if (slow > 0)
      fail($sformatf("rows %0d and %0d leave %0d cycles apart, required %0d (out_valid low on %0d cycles inside rows, first in %s)",
                     slow - 1, slow, row_end_cycle[slow] - row_end_cycle[slow - 1], interval, steady_breaks, steady_first));
    else if (steady_breaks > 0)
      fail($sformatf("out_valid low on %0d cycles inside rows, first in %s", steady_breaks, steady_first));
    else
      $display("%0d pairs of back-to-back rows left %0d cycles apart", pairs, interval);
  endtask

  task automatic run_regs();
    logic [31:0] id;
    logic [31:0] patterns [6];
    logic [5:0] rw [4];
    logic [5:0] ignored [15];
    config_t expected;
    int accepted_before;

    full_reset();
    wait_in_ready();
    repeat (20) reg_tick();

    // identity and reset values over the whole map
    reg_read_value(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] != ID_PREFIX || !(lanes inside {2, 4, 8})) fail($sformatf("ID reads %08h", id));
    for (int a = 0; a < 64; a++) reg_read_expect(6'(a), register_value(CONFIG_RESET, 6'(a)), "reset value");

    // every read-write register
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word(), random_word()};
    rw = '{ADDR_MODE, ADDR_EPSILON, ADDR_SOFTMAX_TOL, ADDR_LAYERNORM_TOL};
    foreach (rw[k]) begin
      foreach (patterns[p]) begin
        reg_write_check(rw[k], patterns[p]);
        reg_read_expect(rw[k], register_value(reg_file, rw[k]), "read back");
      end
      reg_write_check(rw[k], register_value(CONFIG_RESET, rw[k]));
    end

    // writes to read-only and unmapped addresses
    reg_write_check(ADDR_EPSILON, 32'h0000_3F80);
    reg_write_check(ADDR_SOFTMAX_TOL, 32'h0012_3456);
    ignored = '{ADDR_ID, ADDR_STATUS, ADDR_ROW_COUNT, ADDR_FAULT_COUNT, ADDR_ILLEGAL_COUNT,
                6'h05, 6'h06, 6'h07, 6'h0C, 6'h0F, 6'h10, 6'h21, 6'h22, 6'h2B, 6'h3F};
    expected = reg_file;
    foreach (ignored[k]) reg_write_check(ignored[k], 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++) reg_read_expect(6'(a), register_value(expected, 6'(a)), "after writes to read-only and unmapped addresses");

    // back to back
    burst_add(1'b1, ADDR_MODE, 32'h3);
    burst_add(1'b0, ADDR_MODE, 32'h3);
    burst_add(1'b1, ADDR_EPSILON, 32'hFFFF_1234);
    burst_add(1'b0, ADDR_EPSILON, 32'h1234);
    burst_add(1'b0, ADDR_ID, id);
    burst_add(1'b1, ADDR_LAYERNORM_TOL, 32'hFF65_4321);
    burst_add(1'b1, 6'h05, 32'hFFFF_FFFF);
    burst_add(1'b0, ADDR_LAYERNORM_TOL, 32'h65_4321);
    burst_add(1'b0, 6'h3F, 32'h0);
    burst_add(1'b1, ADDR_MODE, 32'h7);
    burst_add(1'b1, ADDR_EPSILON, 32'h3728);
    burst_add(1'b1, ADDR_SOFTMAX_TOL, 32'h04_0000);
    burst_add(1'b1, ADDR_LAYERNORM_TOL, 32'h100);
    burst_add(1'b0, ADDR_ROW_COUNT, 32'h0);
    burst_add(1'b0, ADDR_SOFTMAX_TOL, 32'h04_0000);
    burst_add(1'b0, ADDR_MODE, 32'h7);
    burst_run();

    // no header while MODE.enable is low
    load_case("short_rows");
    reg_write_check(ADDR_MODE, 32'h6);
    accepted_before = beats_accepted;
    fork
      play(0, row_header[1], 1'b0, 1'b0);
      begin
        repeat (300) clk_tick();
        if (beats_accepted != accepted_before) fail("header accepted while MODE.enable was 0");
        reg_write_check(ADDR_MODE, 32'h7);
      end
    join
    drain();

    // rows in flight
    ready_mode = READY_LOW;
    play(row_header[1], row_header[2], 1'b0, 1'b0);
    repeat (50) clk_tick();
    reg_read_expect(ADDR_STATUS, 32'h2, "STATUS with a row held at the output");
    ready_mode = READY_HIGH;
    drain();
    reg_read_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    check_counters(1'b0, "first rows");
    reg_write_check(ADDR_ROW_COUNT, 32'h0);
    check_counters(1'b0, "after a write to ROW_COUNT");

    // status while the core is in reset
    core_reset_pin(1'b0);
    while (!core_in_reset) clk_tick();
    reg_read_expect(ADDR_STATUS, 32'h1, "STATUS in core reset");
    reg_read_expect(ADDR_ROW_COUNT, 32'h0, "ROW_COUNT in core reset");
    reg_read_expect(ADDR_FAULT_COUNT, 32'h0, "FAULT_COUNT in core reset");
    reg_read_expect(ADDR_ILLEGAL_COUNT, 32'h0, "ILLEGAL_COUNT in core reset");
    check_registers(reg_file, "registers in core reset");
    core_reset_pin(1'b1);
    wait_in_ready();
    repeat (20) reg_tick();
    reg_read_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    play(row_header[2], stim_end, 1'b1, 1'b0);
    drain();
    check_counters(1'b0, "short rows after a core reset");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    if (test_name == "softmax") run_case("softmax");
    else if (test_name == "layernorm") run_case("layernorm");
    else if (test_name == "params") begin
      run_case("params");
      run_case("three_rows");
    end
    else if (test_name == "illegal") run_case("illegal");
    else if (test_name == "mixed") run_case("mixed");
    else if (test_name == "config") run_case("config");
    else if (test_name == "stalls") run_stalls();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "reg_reset") run_reg_reset();
    else if (test_name == "reset_both") run_reset_both();
    else if (test_name == "regs") begin
      run_regs();
      run_mode_edge();
    end
    else if (test_name == "mode_edge") run_mode_edge();
    else if (test_name == "rate8") run_rate();
    else if (test_name == "workload") run_workload();
    else fail($sformatf("unknown test %s", test_name));

    if (verdicts_seen > 0) $display("FIGURE verdict_cycles %0d", verdict_delay_max);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
