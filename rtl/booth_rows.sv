// Radix-4 Booth partial products of a signed product as rows free of sign extension.
module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 10,
  parameter int WIDTH = 32,
  parameter bit NEGATE = 1'b0,
  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [DIGITS:0][WIDTH-1:0]           rows
);

  // The rows add up, modulo 2^WIDTH, to the product, or to its negative when NEGATE is set.
  // Each row carries its sign as an inverted top bit. The matching constant and the
  // negation bit of the last digit share the final row.

  // SIGN CONSTANT
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * k));
    end
    return total;
  endfunction

  // DIGIT WINDOWS
  logic [2 * DIGITS:0]           window;
  logic [MULTIPLICAND_WIDTH:0]   extended;

  assign window = {(2 * DIGITS)'(multiplier), 1'b0};
  assign extended = (MULTIPLICAND_WIDTH + 1)'(multiplicand);

  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic                        one;
    logic                        two;
    logic                        negative;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] term;
    logic [WIDTH-1:0]            placed;

    assign one = window[2 * k + 1] ^ window[2 * k];
    assign two = (window[2 * k + 2] & ~window[2 * k + 1] & ~window[2 * k])
               | (~window[2 * k + 2] & window[2 * k + 1] & window[2 * k]);
    assign negative = window[2 * k + 2] ^ NEGATE;
    assign magnitude = ({(MULTIPLICAND_WIDTH + 1){one}} & extended)
                     | ({(MULTIPLICAND_WIDTH + 1){two}} & {extended[MULTIPLICAND_WIDTH-1:0], 1'b0});
    assign term = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative}};
    assign placed = WIDTH'({~term[MULTIPLICAND_WIDTH], term[MULTIPLICAND_WIDTH-1:0]}) << (2 * k);

    // The negation bit of a digit sits in the free low position of the next row.
    if (k == 0) begin : first
      assign rows[k] = placed;
    end else begin : later
      assign rows[k] = placed | (WIDTH'(digit[k - 1].negative) << (2 * k - 2));
    end
  end

  assign rows[DIGITS] = sign_constant() + (WIDTH'(digit[DIGITS - 1].negative) << (2 * DIGITS - 2));

endmodule
