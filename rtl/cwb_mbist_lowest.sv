module cwb_mbist_lowest #(
  parameter int WIDTH = 64,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0]       clear [INDEX_WIDTH+1];
  logic [INDEX_WIDTH-1:0] lowest [INDEX_WIDTH+1][WIDTH];

  // lowest set bit, halving the candidates at each level
  // A block whose lower half is clear takes the index of its upper half.
  always_comb begin
    for (int level = 0; level <= INDEX_WIDTH; level++) begin
      clear[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        lowest[level][node] = '0;
      end
    end
    clear[0] = ~bits;
    for (int level = 1; level <= INDEX_WIDTH; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        clear[level][node] = clear[level-1][2*node] && clear[level-1][2*node+1];
        if (clear[level-1][2*node]) begin
          lowest[level][node] = lowest[level-1][2*node+1];
          lowest[level][node][level-1] = 1'b1;
        end else begin
          lowest[level][node] = lowest[level-1][2*node];
        end
      end
    end
  end

  assign index = lowest[INDEX_WIDTH][0];

endmodule
