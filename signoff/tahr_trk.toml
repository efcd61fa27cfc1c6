include = "signoff/tahr_trk.limits.toml"
design = "design.json"

[files]
synth = "build/tahr_trk/synth/tahr_trk.v"
def = "build/tahr_trk/final/tahr_trk.def"
gds = "build/tahr_trk/final/tahr_trk.gds"

[[mode]]
name = "func"
sdc = ["constraints/tahr_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tahr_trk_shift.sdc"]

# The tester drives and strobes every port on scan_clk, 20 ns on each side of its 50 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/addr1[*]", "u_*/u_macro/wmask0[*]"]
reason = "the memories' Liberty asks 0.04 ns at these pins, which no sky130hd driver meets at the slow corner; the constraints hold them to 0.5 ns, the limit of their other pins"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
