module tynset_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  // binary tree, most significant node first
  logic [SIZE-1:0] padded;
  logic node_zero [LEVELS+1][SIZE];
  logic [LEVELS-1:0] node_count [LEVELS+1][SIZE];

  always_comb begin
    padded = '1;
    padded[SIZE-1 -: WIDTH] = value;
    for (int i = 0; i < SIZE; i++) begin
      node_zero[0][i] = ~padded[SIZE-1-i];
      node_count[0][i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < SIZE; i++) begin
        node_zero[level][i] = 1'b0;
        node_count[level][i] = '0;
      end
      for (int i = 0; i < (SIZE >> level); i++) begin
        node_zero[level][i] = node_zero[level-1][2*i] & node_zero[level-1][2*i+1];
        if (node_zero[level-1][2*i]) begin
          node_count[level][i] = node_count[level-1][2*i+1] | (LEVELS'(1) << (level - 1));
        end else begin
          node_count[level][i] = node_count[level-1][2*i];
        end
      end
    end
  end

  // an all-zero value counts its full width
  assign count = node_zero[LEVELS][0] ? COUNT_WIDTH'(WIDTH) : COUNT_WIDTH'(node_count[LEVELS][0]);

endmodule
