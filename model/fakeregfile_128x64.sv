// Simulation model of the two-clock 128x64 register file, with collisions made visible.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [128];
  realtime     written_at [128];
  realtime     read_at;
  logic [6:0]  read_address;

  initial begin
    for (int i = 0; i < 128; i++) begin
      written_at[i] = -1.0e9;
    end
    read_at = -1.0e9;
    read_address = '0;
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      written_at[waddr_in] = $realtime;
      if (read_address == waddr_in && $realtime - read_at <= 0.1) begin
        rdata_out <= ~memory[waddr_in];
      end
    end
  end

  // READ
  always @(posedge rclk) begin
    if (ren_in) begin
      read_address = raddr_in;
      read_at = $realtime;
      // A read within 100 ps of a write to its address, in either order, returns the inverted word.
      if ($realtime - written_at[raddr_in] <= 0.1) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
