`timescale 1ns/100fs

// Pulse counter and width checker for one controller output
module clock_pulse_checker #(
  parameter string NAME = "clock"
) (
  input logic pll_clock,
  input logic root_clock
);

  real    pll_period;
  real    sclk_period;
  int     expected;
  bit     checking;
  bit     test_phase;
  bit     window_open;
  int     window_pulses;
  int     errors;
  int     captures;
  int     func_pulses;
  real    last_rise;
  real    last_fall;
  real    last_func_rise;
  real    min_high;
  real    max_high;
  real    min_low;
  bit     seen_rise;
  bit     seen_fall;
  real    last_pll_rise;
  real    delay;             // PLL edge to root edge in func

  initial begin
    errors = 0;
    captures = 0;
    func_pulses = 0;
    checking = 0;
    test_phase = 0;
    window_open = 0;
    min_high = 1.0e9;
    max_high = 0.0;
    min_low = 1.0e9;
    delay = -1.0;
  end

  function automatic bit near(real value, real target);
    return value > 0.9 * target && value < 1.1 * target;
  endfunction

  task automatic restart();
    seen_rise = 0;
    seen_fall = 0;
    checking = 1;
  endtask

  task automatic open_window();
    window_open = 1;
    window_pulses = 0;
  endtask

  task automatic close_window();
    window_open = 0;
    captures++;
    if (window_pulses != expected) begin
      errors++;
      $display("ERROR %s capture %0d at %.3f ns: %0d pulses, expected %0d", NAME, captures, $realtime, window_pulses, expected);
    end
  endtask

  // PLL TO ROOT DELAY
  // Without delays both edges fall in one time step, and the PLL edge may
  // not be recorded yet. The whole period that this adds is taken off.
  always @(posedge pll_clock) last_pll_rise = $realtime;

  always @(posedge root_clock) begin
    if (checking && !test_phase && seen_rise) begin
      delay = $realtime - last_pll_rise;
      if (delay > 0.99 * pll_period) delay = delay - pll_period;
    end
  end

  always @(posedge root_clock) begin
    if (checking) begin
      if (seen_fall) begin
        if ($realtime - last_fall < 0.45 * pll_period) begin
          errors++;
          $display("ERROR %s runt low of %.4f ns at %.3f ns", NAME, $realtime - last_fall, $realtime);
        end
        if ($realtime - last_fall < min_low) min_low = $realtime - last_fall;
      end
      last_rise = $realtime;
      seen_rise = 1;
    end
  end

  always @(negedge root_clock) begin
    if (checking && seen_rise) begin
      real high;
      high = $realtime - last_rise;
      if (near(high, pll_period / 2.0)) begin
        if (high < min_high) min_high = high;
        if (high > max_high) max_high = high;
        if (window_open) begin
          window_pulses++;
          if (window_pulses > 1 && !near(last_rise - last_func_rise, pll_period)) begin
            errors++;
            $display("ERROR %s pulses %.4f ns apart at %.3f ns", NAME, last_rise - last_func_rise, $realtime);
          end
        end else if (test_phase) begin
          errors++;
          $display("ERROR %s functional pulse outside capture at %.3f ns", NAME, $realtime);
        end else begin
          func_pulses++;
        end
        last_func_rise = last_rise;
      end else if (near(high, sclk_period / 2.0)) begin
        if (window_open) begin
          errors++;
          $display("ERROR %s shift pulse inside capture at %.3f ns", NAME, $realtime);
        end
      end else begin
        errors++;
        $display("ERROR %s runt high of %.4f ns at %.3f ns", NAME, high, $realtime);
      end
    end
    last_fall = $realtime;
    seen_fall = 1;
  end

endmodule

module tb_clock_controller;

  real tclk_period;
  real pclk_period;
  real sclk_period;
  real se_low;
  int  capture_count;
  int  seed;
  int  failures;
  bit  settings_ready;

  logic tclk_pll;
  logic pclk_pll;
  logic sclk;
  logic test_mode;
  logic scan_enable;
  logic tclk_root;
  logic pclk_root;

  // DUT
`ifdef NETLIST
  chalet_dbc dut (
    .tclk         (tclk_pll),
    .pclk         (pclk_pll),
    .aclk         (1'b0),
    .sclk         (sclk),
    .tclk_reset_n (1'b0),
    .pclk_reset_n (1'b0),
    .aclk_reset_n (1'b0),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable)
  );

  assign tclk_root = `TCLK_ROOT;
  assign pclk_root = `PCLK_ROOT;

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif
`else
  dbc_clock_controller tclk_controller (
    .pll_clock   (tclk_pll),
    .scan_clock  (sclk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .root_clock  (tclk_root)
  );

  dbc_clock_controller pclk_controller (
    .pll_clock   (pclk_pll),
    .scan_clock  (sclk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .root_clock  (pclk_root)
  );
`endif

  clock_pulse_checker #(.NAME("tclk")) tclk_check (.pll_clock(tclk_pll), .root_clock(tclk_root));
  clock_pulse_checker #(.NAME("pclk")) pclk_check (.pll_clock(pclk_pll), .root_clock(pclk_root));

  // SETTINGS
  initial begin
    if (!$value$plusargs("tclk_period_ns=%f", tclk_period)) tclk_period = 0.8888;
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period)) pclk_period = 3.2;
    if (!$value$plusargs("sclk_period_ns=%f", sclk_period)) sclk_period = 10.0;
    if (!$value$plusargs("se_low_ns=%f", se_low)) se_low = 40.0;
    if (!$value$plusargs("captures=%d", capture_count)) capture_count = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // A window under four cycles clears the counter before the gate opens
    tclk_check.pll_period = tclk_period;
    tclk_check.sclk_period = sclk_period;
    tclk_check.expected = (se_low < 4.0 * tclk_period) ? 0 : 2;
    pclk_check.pll_period = pclk_period;
    pclk_check.sclk_period = sclk_period;
    pclk_check.expected = (se_low < 4.0 * pclk_period) ? 0 : 2;
    settings_ready = 1'b1;
  end

  function automatic real random_ns(real limit);
    return (limit * ({$random(seed)} % 10000)) / 10000.0;
  endfunction

  // PLL CLOCKS
  initial begin
    tclk_pll = 1'b0;
    wait (settings_ready);
    #(random_ns(tclk_period));
    forever #(tclk_period / 2.0) tclk_pll = ~tclk_pll;
  end

  initial begin
    pclk_pll = 1'b0;
    wait (settings_ready);
    #(random_ns(pclk_period));
    forever #(pclk_period / 2.0) pclk_pll = ~pclk_pll;
  end

  // TEST PROTOCOL
  task automatic shift_pulses(int count);
    repeat (count) begin
      #(sclk_period / 2.0) sclk = 1'b1;
      #(sclk_period / 2.0) sclk = 1'b0;
    end
  endtask

  initial begin
    sclk = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    failures = 0;
    wait (settings_ready);

    // Func: the root follows the PLL clock
    #20.0;
    tclk_check.restart();
    pclk_check.restart();
    #200.0;
    tclk_check.checking = 0;
    pclk_check.checking = 0;
    if (tclk_check.func_pulses < 220 || pclk_check.func_pulses < 61) begin
      failures++;
      $display("ERROR func pulses tclk %0d pclk %0d in 200 ns", tclk_check.func_pulses, pclk_check.func_pulses);
    end

    // Mode change is not checked, since it happens only in reset
    scan_enable = 1'b1;
    test_mode = 1'b1;
    #20.0;
    tclk_check.test_phase = 1;
    pclk_check.test_phase = 1;
    tclk_check.restart();
    pclk_check.restart();

    repeat (capture_count) begin
      shift_pulses(3);
      #(sclk_period / 2.0);
      #(random_ns(sclk_period));
      scan_enable = 1'b0;
      tclk_check.open_window();
      pclk_check.open_window();
      #(se_low);
      scan_enable = 1'b1;
      #(sclk_period / 2.0);
      tclk_check.close_window();
      pclk_check.close_window();
    end
    shift_pulses(3);

    failures += tclk_check.errors + pclk_check.errors;
    $display("RESULT tclk period %.4f ns, window %.1f ns, %0d captures of %0d pulses, high %.4f to %.4f ns, lowest low %.4f ns, delay %.4f ns",
             tclk_period, se_low, tclk_check.captures, tclk_check.expected, tclk_check.min_high, tclk_check.max_high, tclk_check.min_low,
             tclk_check.delay);
    $display("RESULT pclk period %.4f ns, window %.1f ns, %0d captures of %0d pulses, high %.4f to %.4f ns, lowest low %.4f ns, delay %.4f ns",
             pclk_period, se_low, pclk_check.captures, pclk_check.expected, pclk_check.min_high, pclk_check.max_high, pclk_check.min_low,
             pclk_check.delay);
    if (failures == 0 && tclk_check.captures == capture_count && pclk_check.captures == capture_count) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
