// Bench wrapper that records the block's activity over one window of a case.
`timescale 1ns / 1ps

module power_bench;

  shrx_tb bench ();

  // ACTIVITY WINDOW
  // The simulator keeps writing the dump after $dumpoff, so the run ends with the window. The verdict of
  // the case comes from a second run without +dump_file.
  string dump_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("power_bench: +dump_file needs +dump_from_ns and a later +dump_to_ns");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("power_bench: activity window %.3f ns to %.3f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
