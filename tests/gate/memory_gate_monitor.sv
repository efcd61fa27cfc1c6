// Clock pass check of one memory port gate, from the domain clock to the macro's own pins.
`timescale 1ps/1ps

// RESULTS OF ALL PORTS
package memory_gate_tally;
  int ports = 0;
  int reported = 0;
  int failed_ports = 0;
endpackage

module memory_gate_monitor #(
  parameter string  PORT = "",
  parameter longint SETTLE_PS = 1,          // wait after an input edge before the macro pin is read
  parameter int     MAX_MESSAGES = 10       // failures printed per port
) (
  input logic clock,                        // domain clock at the gate's input
  input logic macro_clock,                  // clock pin of the macro port
  input logic macro_select_n,               // chip select pin of the macro port
  input logic reset_n                       // domain reset of the port's user
);

  function automatic string ns(input longint picoseconds);
    return $sformatf("%0d.%03d", picoseconds / 1000, picoseconds % 1000);
  endfunction

  initial memory_gate_tally::ports++;

  // LEVELS AT THE START OF A TIME STEP
  // The chip select and the reset are taken as they stood before the time step of the clock edge.
  // In the netlist they can change in that same step, and the order of events inside it is free.
  logic   select_held;
  logic   select_before_step;
  longint select_changed = -1;
  logic   reset_held;
  logic   reset_before_step;
  longint reset_changed = -1;

  always @(macro_select_n) begin
    if ($time != select_changed)
      select_before_step = select_held;
    select_held = macro_select_n;
    select_changed = $time;
  end

  always @(reset_n) begin
    if ($time != reset_changed)
      reset_before_step = reset_held;
    reset_held = reset_n;
    reset_changed = $time;
  end

  function automatic logic select_at_step_start();
    return select_changed == $time ? select_before_step : select_held;
  endfunction

  function automatic logic reset_at_step_start();
    return reset_changed == $time ? reset_before_step : reset_held;
  endfunction

  // MACRO CLOCK RISES
  logic   macro_previous;
  longint macro_rise = -1;
  int     macro_rises = 0;

  always @(macro_clock) begin
    if (macro_clock === 1'b1 && macro_previous !== 1'b1) begin
      macro_rise = $time;
      macro_rises++;
    end
    macro_previous = macro_clock;
  end

  // COUNTS
  longint edges = 0;
  longint accesses = 0;
  longint unknown_selects = 0;
  longint reset_edges = 0;
  longint passed = 0;
  longint suppressed = 0;
  int     stops_after_access = 0;
  int     failures = 0;

  // INPUT CLOCK EDGES
  // Checking starts at the first falling input edge with a known reset, because the gate latch
  // is unknown until it has been transparent once.
  logic   clock_previous;
  bit     armed = 0;
  bit     previous_access = 0;
  longint previous_rise = -1;
  longint period = 0;
  int     rises_checked = 0;

  always @(clock) begin
    logic previous;
    previous = clock_previous;
    clock_previous = clock;
    if (!armed && previous === 1'b1 && clock === 1'b0 && !$isunknown(reset_at_step_start())) begin
      armed = 1;
      rises_checked = macro_rises;
    end else if (armed && previous === 1'b0 && clock === 1'b1)
      take_edge();
  end

  task automatic take_edge();
    longint edge_time, gap;
    logic   select, reset;
    bit     access, after_access, in_reset, stopped;
    string  reason;

    edge_time = $time;
    select = select_at_step_start();
    reset = reset_at_step_start();
    access = select !== 1'b1;
    after_access = previous_access;
    in_reset = reset !== 1'b1;
    edges++;
    if (select === 1'b0)
      accesses++;
    else if (access)
      unknown_selects++;
    if (in_reset)
      reset_edges++;

    // INPUT CLOCK STOP AFTER AN ACCESS
    gap = previous_rise >= 0 ? edge_time - previous_rise : 0;
    stopped = period > 0 && 2 * gap > 3 * period;
    if (after_access && stopped) begin
      stops_after_access++;
      $display("memory gate %s: input clock stopped after the access at %s ns, next edge at %s ns",
               PORT, ns(previous_rise), ns(edge_time));
    end
    if (previous_rise >= 0)
      period = gap;
    previous_rise = edge_time;
    previous_access = access;

    // MACRO CLOCK AFTER THE EDGE
    #(SETTLE_PS);

    if (access)
      reason = select === 1'b0 ? "access edge" : "edge with unknown chip select";
    else if (after_access)
      reason = "edge after an access";
    else if (in_reset)
      reason = "edge in reset";
    else
      reason = "";

    if (macro_clock !== 1'b1 && macro_clock !== 1'b0) begin
      report($sformatf("macro clock unknown after the input edge at %s ns", ns(edge_time)));
    end else if (macro_rise == edge_time) begin
      passed++;
    end else begin
      suppressed++;
      if (reason != "")
        report($sformatf("%s at %s ns did not reach the macro clock", reason, ns(edge_time)));
    end

    // A rise of the macro clock at any other time than an input edge is a glitch of the gate.
    if (macro_rises - rises_checked > (macro_rise == edge_time ? 1 : 0))
      report($sformatf("macro clock rose without an input edge, last at %s ns", ns(macro_rise)));
    rises_checked = macro_rises;
  endtask

  task automatic report(input string message);
    failures++;
    if (failures <= MAX_MESSAGES) begin
      $display("MEMORY GATE FAIL %s: %s", PORT, message);
      $error("memory gate %s failed", PORT);
    end
  endtask

  // SUMMARY
  final begin
    if (armed && previous_access && period > 0 && 2 * ($time - previous_rise) > 3 * period) begin
      stops_after_access++;
      $display("memory gate %s: input clock stopped after the access at %s ns until the end at %s ns",
               PORT, ns(previous_rise), ns($time));
    end
    if (edges == 0) begin
      failures++;
      $display("MEMORY GATE FAIL %s: no input clock edge was checked", PORT);
    end
    $write("memory gate %s: %0d edges, %0d accesses, %0d passed, %0d suppressed, ", PORT, edges, accesses,
           passed, suppressed);
    $display("%0d in reset, %0d unknown chip selects, %0d input stops after an access, %0d failures",
             reset_edges, unknown_selects, stops_after_access, failures);

    memory_gate_tally::reported++;
    if (failures > 0)
      memory_gate_tally::failed_ports++;
    if (memory_gate_tally::reported == memory_gate_tally::ports) begin
      $display("memory gate: %0d ports, %0d failed", memory_gate_tally::ports, memory_gate_tally::failed_ports);
      if (memory_gate_tally::failed_ports == 0) begin
        $display("MEMORY GATE PASS");
      end else begin
        $display("MEMORY GATE FAIL %0d ports", memory_gate_tally::failed_ports);
        $error("memory gate check failed");
      end
    end
  end

endmodule
