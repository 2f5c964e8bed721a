// Tone read counter, synchronized from the tone write pointer, and the tone ring read address.
module tone_read_control (
  input  logic       clock,
  input  logic       reset,          // dsp domain
  input  logic [8:0] pointer_gray,   // tone domain
  input  logic       fill_done,      // tone domain
  input  logic [7:0] lookback_low,
  input  logic       lookback_high,
  output logic [8:0] read_address,
  output logic       read_enable,
  output logic       read_taken,     // the macro data of this cycle is a read
  output logic       select_early    // read register takes the early read
);

  // The Gray register and the two synchronizer flops put the synchronized pointer three words
  // behind the tone cycle in progress.
  localparam logic [8:0] POINTER_OFFSET = 9'd3;
  localparam logic [8:0] LOOKBACK_FLOOR = 9'd3;

  // SYNCHRONIZERS
  logic [8:0] gray_sync;
  logic       fill_sync;

  for (genvar i = 0; i < 9; i++) begin : gray_bit
    sync_bit u_sync (
      .clock    (clock),
      .data_in  (pointer_gray[i]),
      .data_out (gray_sync[i])
    );
  end

  sync_bit u_fill_sync (
    .clock    (clock),
    .data_in  (fill_done),
    .data_out (fill_sync)
  );

  // READ COUNTER
  logic [8:0] pointer_sync;
  logic [8:0] counter;
  logic       loaded;

  for (genvar i = 0; i < 9; i++) begin : gray_decode
    assign pointer_sync[i] = ^gray_sync[8:i];
  end

  always_ff @(posedge clock) begin
    if (!reset && fill_sync && !loaded) begin
      counter <= pointer_sync + POINTER_OFFSET;
    end else begin
      counter <= counter + 9'd1;
    end
  end

  always_ff @(posedge clock) begin
    loaded <= !reset && fill_sync;
  end

  // READ ISSUE
  // Lookbacks 256 to 511 read the same word one cycle early.
  logic [8:0] lookback;
  logic [8:0] clamped;
  logic       early;

  assign lookback = {lookback_high, lookback_low};
  assign clamped = lookback < LOOKBACK_FLOOR ? LOOKBACK_FLOOR : lookback;
  assign early = clamped[8];
  assign read_address = counter - clamped + {8'd0, early};
  assign read_enable = !reset && loaded;

  // PATH OF THE READ REGISTERS
  always_ff @(posedge clock) begin
    read_taken <= read_enable;
    select_early <= early;
  end

endmodule
