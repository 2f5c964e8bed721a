// One 512-word ring of 64-bit halves in four banks, with its read register and read paths.
module ring_buffer #(
  parameter int EARLY_DEPTH = 3,  // registers between an early read and the read register
  parameter bit BYPASS = 1'b1     // age 0 taken from the write data
) (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        reset,          // read side
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_taken,
  input  logic        select_early,
  input  logic        select_bypass,
  output logic [63:0] read_word,
  output logic        next_valid      // the word entering the read register is not a marker
);

  localparam logic [63:0] MARKER = 64'h80;

  // BANKS
  logic [63:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    ring_ram u_bank (
      .write_clock   (write_clock),
      .write_enable  (write_enable && write_address[8:7] == 2'(b)),
      .write_address (write_address[6:0]),
      .write_data    (write_data),
      .read_clock    (read_clock),
      .read_enable   (read_enable && read_address[8:7] == 2'(b)),
      .read_address  (read_address[6:0]),
      .read_data     (bank_data[b])
    );
  end

  // BANK MUX
  logic [1:0]  read_bank;
  logic [63:0] macro_word;

  always_ff @(posedge read_clock) begin
    read_bank <= read_address[8:7];
  end

  assign macro_word = read_taken ? bank_data[read_bank] : MARKER;

  // EARLY READ DELAY
  logic [63:0] early_word [EARLY_DEPTH];

  always_ff @(posedge read_clock) begin
    if (reset) begin
      early_word[0] <= MARKER;
    end else begin
      early_word[0] <= macro_word;
    end
  end

  for (genvar i = 1; i < EARLY_DEPTH; i++) begin : early_stage
    always_ff @(posedge read_clock) begin
      if (reset) begin
        early_word[i] <= MARKER;
      end else begin
        early_word[i] <= early_word[i-1];
      end
    end
  end

  // BYPASS
  logic [63:0] bypass_word;

  if (BYPASS) begin : with_bypass
    always_ff @(posedge read_clock) begin
      if (reset) begin
        bypass_word <= MARKER;
      end else begin
        bypass_word <= write_data;
      end
    end
  end else begin : without_bypass
    assign bypass_word = MARKER;
  end

  // READ REGISTER
  logic [63:0] word_next;

  always_comb begin
    if (reset) begin
      word_next = MARKER;
    end else if (select_bypass) begin
      word_next = bypass_word;
    end else if (select_early) begin
      word_next = early_word[EARLY_DEPTH-1];
    end else begin
      word_next = macro_word;
    end
  end

  always_ff @(posedge read_clock) begin
    read_word <= word_next;
  end

  assign next_valid = word_next[7:0] != 8'h80;

endmodule
