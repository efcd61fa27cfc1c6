{
 "top": "tahr_trk",
 "files": [
  "rtl/trk_sync.sv",
  "rtl/trk_reset_sync.sv",
  "rtl/trk_clock_gate.sv",
  "rtl/trk_clock_mux.sv",
  "rtl/trk_sram_256x32.sv",
  "rtl/trk_sram_512x32.sv",
  "rtl/trk_clock_reset.sv",
  "rtl/trk_registers.sv",
  "rtl/trk_nco.sv",
  "rtl/trk_mixer.sv",
  "rtl/trk_cic.sv",
  "rtl/trk_cic_trim.sv",
  "rtl/trk_loop.sv",
  "rtl/trk_sample_fifo.sv",
  "rtl/trk_config_sync.sv",
  "rtl/trk_capture.sv",
  "rtl/trk_fft.sv",
  "rtl/trk_spectrum.sv",
  "rtl/trk_ratio.sv",
  "rtl/trk_result_stream.sv",
  "rtl/trk_sequencer.sv",
  "rtl/tahr_trk.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "cfg_clk",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "smp_clk",
   "period_ns": 16.666,
   "target_ns": 16.666
  },
  {
   "port": "scan_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tahr_trk_tb",
  "files": [
   "tb/tahr_trk_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=cic +ratio=16",
   "+test=cic +ratio=256",
   "+test=cic +ratio=odd",
   "+test=loop",
   "+test=axi",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=smp_reset",
   "+test=band",
   "+test=standby",
   "+test=backpressure"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/trk_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/tahr_trk/setup.tcl",
  "sdc": [
   "constraints/tahr_trk_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
