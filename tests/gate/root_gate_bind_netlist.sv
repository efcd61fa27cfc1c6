// The routed netlist is flat, and the gate cell keeps its RTL path as an escaped name.
bind tahr_trk root_gate_monitor u_root_gate_monitor (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .root_gclk       (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .smp_clk         (smp_clk),
  .ctl_standby_ack (ctl_standby_ack),
  .ctl_smp_valid   (ctl_smp_valid)
);
