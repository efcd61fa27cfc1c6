# Black boxes for the cells under the clock gate and clock mux, and for the memories.
read_verilog -sv -lib <<EOT
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__mux2_2 (input A0, input A1, input S, output X);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [7:0] addr1, output [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
endmodule
EOT

# The clock gates, clock muxes and reset synchronizers stay whole, so that a clock or reset is traced
# from pin to pin through them.
read_slang -f sources.f --blackboxed-module trk_clock_gate --blackboxed-module trk_clock_mux --blackboxed-module trk_reset_sync
hierarchy -auto-top
proc
flatten
opt_clean
tee -o cells.txt stat
write_json design.json
