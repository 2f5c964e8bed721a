// Write pointer and marker fill of one ring-writing clock domain.
module write_sequencer (
  input  logic       clock,
  input  logic       reset_n,        // from the reset synchronizer
  input  logic       test_mode,
  output logic [8:0] write_pointer,
  output logic       accept,         // the input register takes the port at the coming edge
  output logic       reset,          // domain reset, held until the fill ends
  output logic       reset_release,  // the coming edge ends the domain reset
  output logic [8:0] pointer_gray,   // to the other domain's synchronizer
  output logic       fill_done       // to the other domain's synchronizer
);

  logic       filling;
  logic       last_slot;
  logic [8:0] gray;
  logic       fill_flag;

  // MARKER FILL
  // The pointer counts from 0 after the release and the input register holds markers until the
  // pointer reaches the last slot, so the fill writes all 512 slots before the first port word.
  assign last_slot = write_pointer == 9'd511;
  assign accept = reset_n && (!filling || last_slot);
  assign reset = !reset_n || filling;
  assign reset_release = accept && filling;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      filling <= 1'b1;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      if (last_slot) begin
        filling <= 1'b0;
      end
    end
  end

  // POINTER AND FILL FLAG FOR THE OTHER DOMAIN
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gray <= '0;
    end else begin
      gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  always_ff @(posedge clock) begin
    fill_flag <= accept;
  end

  // Both crossings are held at zero in test mode so that no capture crosses between clocks.
  assign pointer_gray = gray & {9{!test_mode}};
  assign fill_done = fill_flag && !test_mode;

endmodule
