// Pulse check of the core_clk root gate and record of the smp_clk stops.
`timescale 1ps/1ps

module root_gate_monitor #(
  parameter longint MIN_PULSE_PS = 6250     // half a core_clk period
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic root_gclk,                    // GCLK of the core_clk standby gate
  input logic smp_clk,
  input logic ctl_standby_ack,
  input logic ctl_smp_valid
);

  // ROOT GATE PULSES
  bit     armed = 0;
  longint last_edge = 0;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint high_pulses = 0;
  longint low_pulses = 0;
  longint core_period = 0;
  longint last_core_rise = -1;
  int     gate_off_intervals = 0;
  int     standby_entries = 0;
  int     errors = 0;

  function automatic string ns(input longint picoseconds);
    return $sformatf("%0d.%03d", picoseconds / 1000, picoseconds % 1000);
  endfunction

  always @(posedge core_clk) begin
    if (last_core_rise >= 0)
      core_period = $time - last_core_rise;
    last_core_rise = $time;
  end

  // Pulses are timed from the first root edge after core_rst_n rises, because the gate latch
  // starts unknown.
  always @(root_gclk) begin
    longint width;
    if (!armed) begin
      if (core_rst_n === 1'b1 && !$isunknown(root_gclk)) begin
        armed = 1;
        last_edge = $time;
      end
    end else if ($isunknown(root_gclk)) begin
      errors++;
      $display("ROOT GATE FAIL root clock unknown at %s ns", ns($time));
    end else begin
      width = $time - last_edge;
      last_edge = $time;
      if (root_gclk == 1'b0) begin
        high_pulses++;
        if (high_pulses == 1 || width < shortest_high)
          shortest_high = width;
      end else begin
        low_pulses++;
        if (low_pulses == 1 || width < shortest_low)
          shortest_low = width;
        if (core_period > 0 && 2 * width > 3 * core_period) begin
          gate_off_intervals++;
          $display("root gate off at %s ns for %s ns, %0d core_clk edges held back",
                   ns($time - width), ns(width), width / core_period);
        end
      end
      if (width < MIN_PULSE_PS) begin
        errors++;
        if (errors <= 20)
          $display("ROOT GATE FAIL %s pulse of %s ns ending at %s ns", root_gclk ? "low" : "high",
                   ns(width), ns($time));
      end
    end
  end

  always @(posedge ctl_standby_ack)
    if (core_rst_n === 1'b1)
      standby_entries++;

  // SMP_CLK STOPS
  // A stop is any gap between two edges of smp_clk longer than its last full period, and is
  // given in periods of the clock that ran before it.
  longint last_smp_edge = -1;
  longint last_smp_rise = -1;
  longint smp_period = 0;
  bit     stop_since_rise = 0;
  int     smp_stops = 0;

  always @(smp_clk) begin
    longint gap;
    if (!$isunknown(smp_clk)) begin
      gap = $time - last_smp_edge;
      if (last_smp_edge >= 0 && smp_period > 0 && gap > smp_period) begin
        smp_stops++;
        stop_since_rise = 1;
        $display("smp_clk stop %0d at %s ns for %s ns, %0d.%02d periods of %s ns, ctl_smp_valid %b at restart",
                 smp_stops, ns(last_smp_edge), ns(gap), gap / smp_period, (gap % smp_period) * 100 / smp_period,
                 ns(smp_period), ctl_smp_valid);
      end
      if (smp_clk == 1'b1) begin
        if (last_smp_rise >= 0 && !stop_since_rise)
          smp_period = $time - last_smp_rise;
        last_smp_rise = $time;
        stop_since_rise = 0;
      end
      last_smp_edge = $time;
    end
  end

  // SUMMARY
  final begin
    $display("root gate: shortest high pulse %s ns, shortest low pulse %s ns, limit %s ns",
             ns(shortest_high), ns(shortest_low), ns(MIN_PULSE_PS));
    $display("root gate: %0d high and %0d low pulses, %0d gate-off intervals, %0d standby entries",
             high_pulses, low_pulses, gate_off_intervals, standby_entries);
    $display("smp_clk stops: %0d", smp_stops);
    if (high_pulses == 0 || low_pulses == 0) begin
      errors++;
      $display("ROOT GATE FAIL no root clock pulse was timed");
    end
    if (gate_off_intervals == 0 || gate_off_intervals != standby_entries) begin
      errors++;
      $display("ROOT GATE FAIL %0d gate-off intervals for %0d standby entries", gate_off_intervals,
               standby_entries);
    end
    if (errors == 0) begin
      $display("ROOT GATE PASS");
    end else begin
      $display("ROOT GATE FAIL %0d errors", errors);
      $error("root gate check failed");
    end
  end

endmodule
