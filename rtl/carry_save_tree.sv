// Reduction of several rows to a sum and carry pair with levels of full adders.
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // ROW COUNTS
  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ADDER LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : inputs
      assign row = rows;
    end else begin : adders
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l - 1].row[3 * g];
        assign b = level[l - 1].row[3 * g + 1];
        assign c = level[l - 1].row[3 * g + 2];
        assign row[2 * g] = a ^ b ^ c;
        assign row[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : pass
        assign row[2 * GROUPS + r] = level[l - 1].row[3 * GROUPS + r];
      end
    end
  end

  // RESULT
  assign sum = level[LEVELS].row[0];

  if (rows_at(LEVELS) > 1) begin : pair
    assign carry = level[LEVELS].row[1];
  end else begin : single
    assign carry = '0;
  end

endmodule
