kind = "block"
kit = "sky130hd"
cells = 63400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_fft_cycles"
max = 2600

[[goal]]
figure = "bench_core_stop_cycles"
max = 4

[[goal]]
figure = "bench_smp_restart_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 5760000
