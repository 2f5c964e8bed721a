`timescale 1ns / 1ps

`define KNOWN(signal) check_known(`"signal`", $isunknown(signal));

module four_state_tb;

  localparam real DSP_PERIOD = 1.0;
  localparam real TONE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int MINIMUM_RESET = 4;     // cycles of the domain's own clock
  localparam int FILL_EDGES = 514;      // dsp or tone edges from the pin's rise to the end of the reset
  localparam int RESTART_EDGES = 3;     // cfg edges from the pin's rise to the automatic update
  localparam int TRAFFIC_CYCLES = 800;
  localparam int SHOWN = 20;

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
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // CLOCKS
  always #(DSP_PERIOD / 2) dsp_clk = !dsp_clk;

  initial begin
    #0.37;
    forever #(TONE_PERIOD / 2) tone_clk = !tone_clk;
  end

  initial begin
    #1.1;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // TRAFFIC
  always @(negedge dsp_clk) begin
    data_valid <= $urandom_range(3) != 0;
    data_in <= {$urandom, $urandom, $urandom, $urandom};
  end

  always @(negedge tone_clk) begin
    tone_valid <= $urandom_range(3) != 0;
    tone_in <= {$urandom, $urandom, $urandom, $urandom};
  end

  // RESETS
  task automatic reset_dsp();
    dsp_rst_n = 1'b0;
    #(MINIMUM_RESET * DSP_PERIOD);
    dsp_rst_n = 1'b1;
    repeat (FILL_EDGES) @(posedge dsp_clk);
  endtask

  task automatic reset_tone();
    tone_rst_n = 1'b0;
    #(MINIMUM_RESET * TONE_PERIOD);
    tone_rst_n = 1'b1;
    repeat (FILL_EDGES) @(posedge tone_clk);
  endtask

  task automatic reset_cfg();
    cfg_rst_n = 1'b0;
    #(MINIMUM_RESET * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    repeat (RESTART_EDGES) @(posedge cfg_clk);
  endtask

  // CHECKS
  bit checking = 1'b0;
  string stage = "";
  int unknown_count = 0;
  int sample_count = 0;
  int valid_count = 0;
  bit listing = 1'b1;
  string checked [$];
  string unknown [$];

  task automatic check_known(string name, bit is_unknown);
    bit known_before;
    if (listing) begin
      checked.push_back(name);
    end
    if (is_unknown) begin
      unknown_count++;
      known_before = 1'b1;
      foreach (unknown[i]) begin
        if (unknown[i] == name) begin
          known_before = 1'b0;
        end
      end
      if (known_before) begin
        unknown.push_back(name);
        if (unknown.size() <= SHOWN) begin
          $display("X or Z at %0t ps %s: %s", $time, stage, name);
        end
      end
    end
  endtask

  task automatic check_all();
    // Outputs
    `KNOWN(dut.fec_valid)
    `KNOWN(dut.fec_data)
    `KNOWN(dut.ring_out)
    `KNOWN(dut.scan_out)

    // Clocks, branch gate enables and resets
    `KNOWN(dut.dsp_branch_clock)
    `KNOWN(dut.tone_clock)
    `KNOWN(dut.cfg_clock)
    `KNOWN(dut.gated_enable)
    `KNOWN(dut.u_dsp_clock_control.branch[0].u_clock_gate.enable)
    `KNOWN(dut.u_dsp_clock_control.branch[1].u_clock_gate.enable)
    `KNOWN(dut.u_dsp_clock_control.branch[2].u_clock_gate.enable)
    `KNOWN(dut.u_dsp_clock_control.branch[3].u_clock_gate.enable)
    `KNOWN(dut.u_dsp_clock_control.branch[4].u_clock_gate.enable)
    `KNOWN(dut.u_dsp_clock_control.branch[5].u_clock_gate.enable)
    `KNOWN(dut.u_tone_clock_control.branch[0].u_clock_gate.enable)
    `KNOWN(dut.dsp_reset_n)
    `KNOWN(dut.tone_reset_n)
    `KNOWN(dut.cfg_reset_n)
    `KNOWN(dut.dsp_reset)
    `KNOWN(dut.dsp_reset_release)

    // Clock controllers
    `KNOWN(dut.u_dsp_clock_control.scan_enable_sync)
    `KNOWN(dut.u_dsp_clock_control.shifting)
    `KNOWN(dut.u_dsp_clock_control.step)
    `KNOWN(dut.u_dsp_clock_control.select_function)
    `KNOWN(dut.u_dsp_clock_control.select_scan)
    `KNOWN(dut.u_dsp_clock_control.gate_open)
    `KNOWN(dut.u_tone_clock_control.scan_enable_sync)
    `KNOWN(dut.u_tone_clock_control.shifting)
    `KNOWN(dut.u_tone_clock_control.step)
    `KNOWN(dut.u_tone_clock_control.select_function)
    `KNOWN(dut.u_tone_clock_control.select_scan)
    `KNOWN(dut.u_tone_clock_control.gate_open)

    // Write sequencers
    `KNOWN(dut.u_dsp_sequencer.write_pointer)
    `KNOWN(dut.u_dsp_sequencer.filling)
    `KNOWN(dut.u_dsp_sequencer.accept)
    `KNOWN(dut.u_dsp_sequencer.reset)
    `KNOWN(dut.u_dsp_sequencer.reset_release)
    `KNOWN(dut.u_tone_sequencer.write_pointer)
    `KNOWN(dut.u_tone_sequencer.filling)
    `KNOWN(dut.u_tone_sequencer.accept)
    `KNOWN(dut.u_tone_sequencer.reset)
    `KNOWN(dut.u_tone_sequencer.pointer_gray)
    `KNOWN(dut.u_tone_sequencer.fill_done)

    // Register ring and its dsp copy
    `KNOWN(dut.u_config_ring.chain)
    `KNOWN(dut.u_config_ring.shadow)
    `KNOWN(dut.u_config_ring.update_flag)
    `KNOWN(dut.u_config_ring.restart)
    `KNOWN(dut.u_config_ring.u_config_copy.flag_sync)
    `KNOWN(dut.u_config_ring.u_config_copy.flag_previous)
    `KNOWN(dut.u_config_ring.u_config_copy.settings)

    // Ring read control
    `KNOWN(dut.u_data_read_control.read_address)
    `KNOWN(dut.u_data_read_control.read_enable)
    `KNOWN(dut.u_data_read_control.read_taken)
    `KNOWN(dut.u_data_read_control.select_early)
    `KNOWN(dut.u_data_read_control.select_bypass)
    `KNOWN(dut.u_tone_read_control.fill_sync)
    `KNOWN(dut.u_tone_read_control.loaded)
    `KNOWN(dut.u_tone_read_control.read_enable)
    `KNOWN(dut.u_tone_read_control.read_taken)
    `KNOWN(dut.u_tone_read_control.select_early)

    // The tone read counter has no reset and is undefined until its first load, which is allowed
    // because no read is issued while it is not loaded.
    if (dut.u_tone_read_control.loaded === 1'b1) begin
      `KNOWN(dut.u_tone_read_control.counter)
      `KNOWN(dut.u_tone_read_control.read_address)
    end

    // Valid pipelines and idle gating
    `KNOWN(dut.data_next_valid)
    `KNOWN(dut.tone_next_valid)
    `KNOWN(dut.u_input_stage.word_ok)
    `KNOWN(dut.u_input_stage.quiet)
    `KNOWN(dut.u_input_stage.open)
    `KNOWN(dut.u_tone_condition.ok_delay)
    `KNOWN(dut.u_tone_condition.tone_ok)
    `KNOWN(dut.u_tone_condition.tone_power)
    `KNOWN(dut.u_lo_loop.ok_delay)
    `KNOWN(dut.u_lo_loop.lo_ok)
    `KNOWN(dut.u_mixer.data_ok_delay)
    `KNOWN(dut.u_mixer.ok_delay)
    `KNOWN(dut.u_mixer.mix_ok)
    `KNOWN(dut.u_mimo_filter.ok_delay)
    `KNOWN(dut.u_mimo_filter.filter_ok)
    `KNOWN(dut.u_mimo_update.ok_delay)

    // Loop control state
    `KNOWN(dut.u_lo_loop.null_count)
    `KNOWN(dut.u_lo_loop.power)
    `KNOWN(dut.u_mimo_update.phase)
    `KNOWN(dut.u_mimo_update.phase_count)
    `KNOWN(dut.u_mimo_update.word_phase)
    `KNOWN(dut.u_mimo_update.window_count)
    `KNOWN(dut.u_mimo_update.window_last)
    `KNOWN(dut.u_mimo_update.window_allowed)
    `KNOWN(dut.u_mimo_update.all_equal)
    `KNOWN(dut.u_mimo_update.all_opposite)

    // Adaptive state
    `KNOWN(dut.u_tone_condition.gain)
    `KNOWN(dut.u_tone_condition.mean[0])
    `KNOWN(dut.u_tone_condition.mean[1])
    `KNOWN(dut.u_tone_condition.mean[2])
    `KNOWN(dut.u_tone_condition.mean[3])
    `KNOWN(dut.u_lo_loop.weight[0])
    `KNOWN(dut.u_lo_loop.weight[1])
    `KNOWN(dut.u_lo_loop.weight[2])
    `KNOWN(dut.u_lo_loop.weight[3])
    `KNOWN(dut.coefficients)
  endtask

  always @(negedge dsp_clk) begin
    if (checking) begin
      sample_count++;
      if (fec_valid === 1'b1) begin
        valid_count++;
      end
      check_all();
      listing = 1'b0;
    end
  end

  // SEQUENCE
  // Flops and memories start unknown. The three resets are applied together at their minimum length,
  // and every signal above is judged from the end of the last one on, through a lone reset of each
  // domain in traffic.
  int valid_before;

  initial begin
    #2.21;
    stage = "after the power-up resets";
    fork
      reset_dsp();
      reset_tone();
      reset_cfg();
    join
    checking = 1'b1;
    $display("power-up resets acted at %0t ps, checking from here", $time);

    repeat (TRAFFIC_CYCLES) @(posedge dsp_clk);
    valid_before = valid_count;

    stage = "through a lone dsp reset";
    reset_dsp();
    repeat (TRAFFIC_CYCLES) @(posedge dsp_clk);

    stage = "through a lone tone reset";
    reset_tone();
    repeat (TRAFFIC_CYCLES) @(posedge dsp_clk);

    stage = "through a lone cfg reset";
    reset_cfg();
    repeat (TRAFFIC_CYCLES) @(posedge dsp_clk);

    $display("checked %0d signals in %0d dsp cycles:", checked.size(), sample_count);
    foreach (checked[i]) begin
      $display("  %s", checked[i]);
    end
    $display("fec_valid high in %0d cycles, %0d of them before the lone resets", valid_count, valid_before);

    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d samples of %0d signals were X or Z", unknown_count, unknown.size());
      $fatal(1);
    end
    if (valid_before == 0 || valid_count == valid_before) begin
      $display("FOUR-STATE FAIL: no word reached fec_valid, so the pipelines were not exercised");
      $fatal(1);
    end
    $display("FOUR-STATE PASS: no X or Z on %0d signals from the end of the power-up resets on", checked.size());
    $finish;
  end

endmodule
