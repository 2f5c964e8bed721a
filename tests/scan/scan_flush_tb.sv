`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;   // bits compared at scan_out beyond the longest chain
  localparam int MIN_OVERLAP = 64;   // fewest bits compared when searching for a chain's delay
  localparam real SHIFT_PERIOD = 10.0;

  // PORTS
  logic dsp_clk = 1'b0;
  logic dsp_rst_n = 1'b1;
  logic data_valid = 1'b0;
  logic [127:0] data_in = '0;
  logic tone_clk = 1'b0;
  logic tone_rst_n = 1'b1;
  logic tone_valid = 1'b0;
  logic [127:0] tone_in = '0;
  wire fec_valid;
  wire [95:0] fec_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  wire [7:0] ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  shrx dut (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .data_valid  (data_valid),
    .data_in     (data_in),
    .tone_clk    (tone_clk),
    .tone_rst_n  (tone_rst_n),
    .tone_valid  (tone_valid),
    .tone_in     (tone_in),
    .fec_valid   (fec_valid),
    .fec_data    (fec_data),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // The controllers run on the functional clocks in test mode too, so both keep running.
  always #0.5 dsp_clk = !dsp_clk;

  initial begin
    #0.3;
    forever #0.5 tone_clk = !tone_clk;
  end

  always #2.5 cfg_clk = !cfg_clk;

  // EXPECTED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SCAN FLUSH FAIL: no +length%0d", i);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("SCAN FLUSH FAIL: no +invert%0d", i);
        $fatal(1);
      end
      invert[i] = value != 0;
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  end

  // SHIFT
  logic [CHAINS-1:0] pattern_in [$];
  logic [CHAINS-1:0] pattern_out [$];
  int cycles;

  initial begin
    #20;

    // The controllers' own flops settle in func mode, and test_mode rises while scan_en is high and
    // scan_clk is quiet.
    scan_en = 1'b1;
    #10;
    test_mode = 1'b1;
    #40;

    // scan_out is strobed before each rising edge, so bit t of the output is the chain's last flop
    // after t edges.
    cycles = longest + EXTRA_BITS;
    for (int t = 0; t < cycles; t++) begin
      scan_in = CHAINS'($urandom);
      #(SHIFT_PERIOD * 0.4);
      pattern_in.push_back(scan_in);
      pattern_out.push_back(scan_out);
      #(SHIFT_PERIOD * 0.1);
      scan_clk = 1'b1;
      #(SHIFT_PERIOD * 0.5);
      scan_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // CHECK
  // A chain of n flops shows at scan_out the bit applied n edges earlier, inverted by each flop's QN
  // and each inverter on the path. The delay is also searched, so a failure says what the chain did.
  function automatic bit shifted_as(int chain, int delay, bit inverted);
    for (int t = delay; t < cycles; t++) begin
      if (pattern_out[t][chain] !== (pattern_in[t - delay][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failed;
    int flops;
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string measured;
      bit passed;
      measured = "no delay matches";
      passed = 1'b0;
      for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
        if (shifted_as(i, delay, 1'b0) || shifted_as(i, delay, 1'b1)) begin
          measured = $sformatf("delay %0d, %0s", delay, shifted_as(i, delay, 1'b1) ? "inverted" : "direct");
          passed = delay == length[i] && shifted_as(i, delay, invert[i]);
          break;
        end
      end
      $display("chain %0d: expected %0d flops, %0s; shifted %0s: %0s", i, length[i],
               invert[i] ? "inverted" : "direct", measured, passed ? "ok" : "FAIL");
      if (!passed) begin
        failed++;
      end
      flops += length[i];
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains did not shift as traced", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
  endtask

endmodule
