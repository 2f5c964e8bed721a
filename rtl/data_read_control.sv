// Read address and path selection shared by the X and Y rings.
module data_read_control (
  input  logic       clock,
  input  logic       reset,
  input  logic [8:0] read_offset,    // from the lookback, in the register ring copy
  input  logic       early,
  input  logic       bypass,
  input  logic [8:0] write_pointer,
  output logic [8:0] read_address,
  output logic       read_enable,
  output logic       read_taken,     // the macro data of this cycle is a read
  output logic       select_early,   // read register takes the extension
  output logic       select_bypass   // read register takes the bypass
);

  // READ ISSUE
  assign read_address = write_pointer + read_offset;
  assign read_enable = !reset && !bypass;

  // PATH OF THE READ REGISTERS
  always_ff @(posedge clock) begin
    read_taken <= read_enable;
    select_early <= early;
    select_bypass <= bypass;
  end

endmodule
