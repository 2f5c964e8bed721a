// Read address and path selection shared by the X and Y rings.
module data_read_control (
  input  logic       clock,
  input  logic       reset,
  input  logic [7:0] lookback_low,
  input  logic [1:0] lookback_high,
  input  logic [8:0] write_pointer,
  output logic [8:0] read_address,
  output logic       read_enable,
  output logic       read_taken,     // the macro data of this cycle is a read
  output logic       select_early,   // read register takes the extension
  output logic       select_bypass   // read register takes the bypass
);

  localparam logic [9:0] LOOKBACK_LIMIT = 10'd514;

  logic [9:0] lookback;
  logic [9:0] clamped;
  logic       bypass;
  logic       early;

  // LOOKBACK
  assign lookback = {lookback_high, lookback_low};
  assign clamped = lookback > LOOKBACK_LIMIT ? LOOKBACK_LIMIT : lookback;
  assign bypass = clamped == 10'd0;
  assign early = clamped[9];

  // READ ISSUE
  // Lookbacks 512 to 514 read the same word three cycles early, at age 509 to 511.
  assign read_address = write_pointer - clamped[8:0] + {7'd0, early, early};
  assign read_enable = !reset && !bypass;

  // PATH OF THE READ REGISTERS
  always_ff @(posedge clock) begin
    read_taken <= read_enable;
    select_early <= early;
    select_bypass <= bypass;
  end

endmodule
