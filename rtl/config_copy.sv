// Dsp-side copy of the register ring, loaded from the shadow registers on each update.
module config_copy #(
  parameter int               WIDTH = 144,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic         clock,           // dsp free branch
  input  logic         reset,           // dsp domain
  input  logic         reset_release,   // the coming edge ends the dsp reset
  input  logic         update_flag,     // cfg domain
  input  logic [WIDTH-1:0] shadow,      // cfg domain, held while a load can be in progress
  output logic [WIDTH-1:0] settings
);

  // UPDATE DETECTION
  logic flag_sync;
  logic flag_previous;

  sync_bit u_flag_sync (
    .clock    (clock),
    .data_in  (update_flag),
    .data_out (flag_sync)
  );

  always_ff @(posedge clock) begin
    flag_previous <= flag_sync;
  end

  // COPY
  always_ff @(posedge clock) begin
    if (reset) begin
      if (reset_release) begin
        settings <= shadow;
      end else begin
        settings <= RESET_VALUE;
      end
    end else if (flag_sync != flag_previous) begin
      settings <= shadow;
    end
  end

endmodule
