module collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime WINDOW = 0.1;    // the model's collision window
  localparam realtime SETUP = 1.0;     // inputs to write edge
  localparam int OFFSETS = 13;
  localparam int ADDRESSES = 3;

  // Read edge minus write edge, in ps. No offset lies on the window's edge, where the model
  // compares two real times and the outcome would rest on rounding.
  int         offset_ps [OFFSETS] = '{-600, -300, -150, -90, -50, -10, 0, 10, 50, 90, 150, 300, 600};
  logic [6:0] address_list [ADDRESSES] = '{7'd0, 7'd77, 7'd127};

  logic        write_clock;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_clock;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  int corrupted;
  int clean;
  int failures;

  fakeregfile_128x64 u_ram (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // CLOCK PULSES
  task automatic pulse_write_clock(input realtime delay);
    #(delay);
    write_clock = 1'b1;
    #0.5;
    write_clock = 1'b0;
  endtask

  task automatic pulse_read_clock(input realtime delay);
    #(delay);
    read_clock = 1'b1;
    #0.5;
    read_clock = 1'b0;
  endtask

  // PLAIN WRITE
  task automatic write_word(input logic [6:0] address, input logic [63:0] data);
    write_enable = 1'b1;
    write_address = address;
    write_data = data;
    pulse_write_clock(SETUP);
    write_enable = 1'b0;
    #2.0;
  endtask

  // WRITE AND READ AT AN OFFSET
  // The read address is the written one or its neighbour. The old word is written well ahead, so
  // only the write under test can meet the read.
  task automatic access(input logic [6:0] address, input logic same, input realtime offset,
                        input int index);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] other_word;
    logic [63:0] expected;
    logic [6:0]  read_from;
    logic        colliding;
    string       outcome;

    old_word = {32'h0DD0_0000 + index, 32'h5EED_0000 + index};
    new_word = {32'hA11C_E000 + index, 32'h0B0E_0000 + index};
    other_word = {32'h07E4_0000 + index, 32'h0CC0_0000 + index};
    read_from = same ? address : address ^ 7'd1;
    write_word(address, old_word);
    write_word(address ^ 7'd1, other_word);

    write_enable = 1'b1;
    write_address = address;
    write_data = new_word;
    read_enable = 1'b1;
    read_address = read_from;
    fork
      pulse_write_clock(SETUP);
      pulse_read_clock(SETUP + offset);
    join
    write_enable = 1'b0;
    read_enable = 1'b0;
    #1.0;

    colliding = offset > -WINDOW && offset < WINDOW;
    if (!same) begin
      expected = other_word;
      outcome = "clean, other address";
    end else if (colliding) begin
      expected = ~new_word;
      outcome = "inverted new word";
    end else if (offset < 0.0) begin
      expected = old_word;
      outcome = "clean, old word";
    end else begin
      expected = new_word;
      outcome = "clean, new word";
    end

    if (read_data !== expected) begin
      failures++;
      $display("FAIL write %0d read %0d offset %+4.0f ps: read %h, expected %h (%s)", address, read_from,
               offset * 1000.0, read_data, expected, outcome);
    end else begin
      if (same && colliding) begin
        corrupted++;
      end else begin
        clean++;
      end
      if (address == 7'd77) begin
        $display("write %0d read %0d offset %+4.0f ps: %s", address, read_from, offset * 1000.0, outcome);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    write_clock = 1'b0;
    read_clock = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
    write_address = '0;
    read_address = '0;
    write_data = '0;
    corrupted = 0;
    clean = 0;
    failures = 0;
    #5.0;

    for (int a = 0; a < ADDRESSES; a++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        access(address_list[a], 1'b1, offset_ps[o] / 1000.0, a * OFFSETS + o);
      end
      for (int o = 0; o < OFFSETS; o++) begin
        access(address_list[a], 1'b0, offset_ps[o] / 1000.0, a * OFFSETS + o);
      end
    end

    if (failures != 0 || corrupted == 0 || clean == 0) begin
      $display("FAIL macro collision: %0d reads off, %0d corrupted and %0d clean as expected",
               failures, corrupted, clean);
      $fatal(1, "macro collision test failed");
    end
    $display("PASS macro collision: %0d reads within %0.0f ps of a write to their address inverted, %0d other reads clean",
             corrupted, WINDOW * 1000.0, clean);
    $finish;
  end

endmodule
