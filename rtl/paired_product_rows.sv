// Partial product rows of the sum of two signed products, one row for each multiplier bit.
module paired_product_rows #(
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int MULTIPLIER_WIDTH = 6,
  parameter int WIDTH = 20,
  localparam int TERM_WIDTH = MULTIPLICAND_WIDTH + 1
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] first,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] second,
  input  logic signed [TERM_WIDTH-1:0]         both,               // first + second
  input  logic signed [MULTIPLIER_WIDTH-1:0]   first_multiplier,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   second_multiplier,
  output logic [MULTIPLIER_WIDTH:0][WIDTH-1:0] rows
);

  // The rows add up, modulo 2^WIDTH, to first * first_multiplier + second * second_multiplier.
  // Each bit pair of the two multipliers picks nothing, first, second or both. Every row
  // carries its sign as an inverted top bit, the row of the sign bits is subtracted, and
  // the matching constants fill the last row.

  // SIGN CONSTANT
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = WIDTH'(1) << (MULTIPLIER_WIDTH - 1);
    for (int b = 0; b < MULTIPLIER_WIDTH; b++) begin
      value = value - (WIDTH'(1) << (TERM_WIDTH - 1 + b));
    end
    return value;
  endfunction

  // SELECTED TERMS
  logic [TERM_WIDTH-1:0] first_term;
  logic [TERM_WIDTH-1:0] second_term;

  assign first_term = TERM_WIDTH'(first);
  assign second_term = TERM_WIDTH'(second);

  for (genvar b = 0; b < MULTIPLIER_WIDTH; b++) begin : position
    logic                  first_bit;
    logic                  second_bit;
    logic [TERM_WIDTH-1:0] selected;
    logic [TERM_WIDTH-1:0] term;

    assign first_bit = first_multiplier[b];
    assign second_bit = second_multiplier[b];
    assign selected = ({TERM_WIDTH{first_bit && !second_bit}} & first_term)
                    | ({TERM_WIDTH{!first_bit && second_bit}} & second_term)
                    | ({TERM_WIDTH{first_bit && second_bit}} & both);

    if (b == MULTIPLIER_WIDTH - 1) begin : sign
      assign term = ~selected;
    end else begin : magnitude
      assign term = selected;
    end

    assign rows[b] = WIDTH'({~term[TERM_WIDTH-1], term[TERM_WIDTH-2:0]}) << b;
  end

  assign rows[MULTIPLIER_WIDTH] = sign_constant();

endmodule
