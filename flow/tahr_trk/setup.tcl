# PLATFORM
set design tahr_trk
# The build folder follows make's BUILD, so that a trial layout can be made beside the kept one.
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set views_dir $build_dir/views

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set corner_lib($slow_corner) $slow_lib
set corner_lib($fast_corner) $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$fast_corner.lib
set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set rc_rules(ss_100C_1v60) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(ff_n40C_1v95) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

set memory_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
# Run-time copies of the memory views. The LEF copies give each input pin a gate area, which the
# kit's LEF lacks, so that antenna repair protects the memory pins. The Liberty copies drop the
# 0.04 ns pin limit (see the SDC).
set memory_lefs [lmap master $memory_masters { string cat $views_dir/$master.lef }]
set memory_libs [lmap master $memory_masters { string cat $views_dir/${master}_TT_1p8V_25C.lib }]

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set power_net vccd1
set ground_net vssd1

# Probe cells carry metal on every layer, and the low-power cells need a second supply. The and2_0
# cell broke the npc.2 rule against its neighbours at all 39 places of the first routed layout.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# SYNTHESIS
# Plain flops only, so that each has a scan twin with the same pins plus SCD and SCE. Flops with an
# enable pin and with both set and clear are left out for the same reason.
set synth_dont_use [concat $dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}]

# Synthesis alone times the functional clocks with this setup uncertainty in ns, because its own
# estimate of the wires passed the wide CIC adders as near-ripple chains. It was 3.0 ns until the
# routed core and sample clocks kept 1.6 and 2.2 ns of slack at the slow corner (route-63), and the
# 0.5 ns given back holds the area within the utilization target after the point queue and result
# commit were added.
set synth_setup_margin 2.5

# Cell budget of each unit, with the instances that each row counts. The row without instances takes
# every cell that no other row claims.
set unit_budget {
  {CIC decimators and gain trim}             9500 {u_cic_*}
  {FFT}                                      5300 {u_fft}
  {Mixers}                                   2200 {u_mixer_*}
  {Ratio}                                    3200 {u_ratio}
  {Registers}                                2200 {u_registers}
  {Loop}                                     2300 {u_loop}
  {Spectrum}                                 2000 {u_spectrum_unit}
  {Sample FIFO and configuration crossing}   2900 {u_sample_fifo u_config_sync}
  {Sequencer, capture and result stream}     1200 {u_sequencer u_capture u_result_stream}
  {NCO and clock and reset controller}        500 {u_nco u_clock_reset}
  {Memory wrappers}                             0 {u_nco_table u_fft_bank* u_twiddle u_capture_* u_spectrum u_result_lo u_result_hi}
  {Top-level glue and port buffers}           400 {}
}
set cell_budget 31700

# FLOORPLAN
# The core holds the routed content of memories, cells and taps at the target utilization, 1.4 times
# as wide as high, and is snapped down to whole sites and rows. The content is route-24's.
set routed_content 2719000.0               ;# um2
set utilization_target 48.0                ;# percent
set utilization_tolerance 0.5
set aspect_ratio 1.4
set site_width 0.46
set row_height 2.72
set core_area [expr {100.0 * $routed_content / $utilization_target}]
set core_width [format %.2f [expr {floor(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]]
set core_height [format %.2f [expr {floor(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]]
set core_margin 10.0
set die_area_limit 5760000.0               ;# um2
set macro_halo 20.0
set tap_distance 14
set utilization_limit [expr {$utilization_target + $utilization_tolerance}]

# Memory sizes come from the kit's LEF, by query.
proc macro_size {master} {
  set lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { error "no SIZE in $master.lef" }
  return [list $width $height]
}
set memory_of_unit {
  u_capture_ref sky130_sram_2kbyte_1rw1r_32x512_8   u_capture_test sky130_sram_2kbyte_1rw1r_32x512_8
  u_nco_table sky130_sram_1kbyte_1rw1r_32x256_8     u_twiddle sky130_sram_1kbyte_1rw1r_32x256_8
  u_fft_bank1 sky130_sram_1kbyte_1rw1r_32x256_8     u_fft_bank0 sky130_sram_1kbyte_1rw1r_32x256_8
  u_result_hi sky130_sram_2kbyte_1rw1r_32x512_8     u_result_lo sky130_sram_2kbyte_1rw1r_32x512_8
  u_spectrum sky130_sram_2kbyte_1rw1r_32x512_8
}

# Strips, channels and gaps in um, from the routing demand and cell area in the specification. The east
# strip and the band above the memories take what the outline leaves.
set west_strip_width 340.0
set channel_width {250.0 220.0}            ;# channel A, channel B
set south_gap 150.0
set row_gap 160.0
set corner_height 200.0                    ;# smp and cfg clock corners under the north edge

# Memory columns from west to east, each with its memories from south to north.
set columns {
  {{u_capture_ref R0} {u_capture_test R0} {u_nco_table MY}}
  {{u_twiddle R0} {u_fft_bank1 R0} {u_fft_bank0 R0}}
  {{u_result_hi R0} {u_result_lo R0} {u_spectrum R0}}
}
set column_widths {}
set row_heights {0 0 0}
foreach column $columns {
  set widest 0
  foreach unit $column row {0 1 2} {
    lassign [macro_size [dict get $memory_of_unit [lindex $unit 0]]] width height
    set widest [expr {max($widest, $width)}]
    lset row_heights $row [expr {max([lindex $row_heights $row], $height)}]
  }
  lappend column_widths $widest
}

# Column x and row y from the widths to the west and the heights to the south.
set macro_columns {}
set column_x $west_strip_width
foreach column $columns width $column_widths gap [concat $channel_width 0] {
  lappend macro_columns $column_x $column
  lappend column_left $column_x
  lappend column_right [expr {$column_x + $width}]
  set column_x [expr {$column_x + $width + $gap}]
}
set macro_rows {}
set row_y $south_gap
foreach height $row_heights {
  lappend macro_rows $row_y
  lappend row_top [expr {$row_y + $height}]
  set row_y [expr {$row_y + $height + $row_gap}]
}
set east_strip_width [expr {$core_width - [lindex $column_right end]}]
set north_gap [expr {$core_height - [lindex $row_top end]}]
foreach {name value least} [list east_strip_width $east_strip_width 150.0 north_gap $north_gap 250.0] {
  if {$value < $least} { error "the outline leaves $name = $value um, under $least" }
}

# POWER GRID
set rail_width 0.48
set strap_width(met4) 1.6
set strap_pitch(met4) 54.28
set strap_width(met5) 3.2
set strap_pitch(met5) 54.4

# SIGNAL LAYERS
set signal_bottom met1
set signal_top met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# SCAN
# Chains are numbered in this order of domains: 0 to 2 on smp_clk, 3 to 6 on core_clk, 7 on cfg_clk.
set scan_chains {smp_clk 3 core_clk 4 cfg_clk 1}
set scan_flop_map {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
  sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
}
set sync_first_stage_patterns {*sync_stage1* *release_stage1*}

# PLACEMENT
# The west strip is the densest region of the core, and is kept under half full because the CIC
# adders are wide.
set place_density 0.50
set place_seed 1

# Regions, each with its boxes in um from the core's south-west corner, the cells it holds by name,
# and a clock whose registers it takes from further cells. A cell joins the first region that claims it.
# The sample FIFO sits whole at the east edge of the west strip, level with the gap between the capture
# memories, so that its read side reaches the channels through the gap. The core reset synchronizer
# sits in the gap above u_fft_bank1, 40 um from each memory.
lassign $column_left column1_x column2_x column3_x
lassign $column_right column1_right column2_right column3_right
lassign $row_top row1_top row2_top row3_top
lassign $macro_rows row1_y row2_y row3_y
set west_edge [expr {$west_strip_width - $macro_halo}]
set corner_y [expr {$core_height - $corner_height}]
set fifo_width 200.0
set fifo_y [expr {($row1_top + $row2_y) / 2.0 - 240.0}]
set fifo_top [expr {$fifo_y + 480.0}]
set fifo_x [expr {$west_edge - $fifo_width}]
set column2_middle [expr {($column2_x + $column2_right) / 2.0}]
set control_y [expr {$row3_top + 2 * $macro_halo}]
set placement_regions [list \
  smp_clock [list [list 0.0 $corner_y $west_edge $core_height]] \
    {u_clock_reset/u_smp_* u_clock_reset/u_fifo_write_reset/*} {} {} \
  cfg_clock [list [list [expr {$column3_right + $macro_halo}] $corner_y $core_width $core_height]] \
    {u_clock_reset/u_cfg_*} {} {} \
  core_reset [list [list [expr {$column2_middle - 115.0}] [expr {$row2_top + 2 * $macro_halo}] \
      [expr {$column2_middle + 115.0}] [expr {$row3_y - 2 * $macro_halo}]]] \
    {u_clock_reset/u_core_reset/* u_clock_reset/u_fifo_read_reset/*} {} {} \
  clock_control [list [list $column2_x $control_y $column2_right $core_height]] \
    {u_clock_reset/*} {} {} \
  sample_fifo [list [list $fifo_x $fifo_y $west_edge $fifo_top]] \
    {u_sample_fifo/*} {} {} \
  west_strip [list [list 0.0 0.0 $west_edge $fifo_y] [list 0.0 $fifo_y $fifo_x $fifo_top] \
      [list 0.0 $fifo_top $west_edge $corner_y]] \
    {u_nco/* u_mixer_* u_cic_* u_loop/*} smp_clk {u_config_sync/*} \
  channel_a [list [list [expr {$column1_right + $macro_halo}] 0.0 [expr {$column2_x - $macro_halo}] $core_height]] \
    {u_fft/* u_capture/*} {} {} \
  channel_b [list [list [expr {$column2_right + $macro_halo}] 0.0 [expr {$column3_x - $macro_halo}] $control_y]] \
    {u_spectrum_unit/* u_ratio/* u_sequencer/*} {} {} \
  east_strip [list [list [expr {$column3_right + $macro_halo}] 0.0 $core_width $corner_y]] \
    {u_registers/* u_result_stream/*} {} {} \
]

# CLOCK TREE
# The slew aim is 0.21 ns at the slow corner, which leaves the clock pins under 0.15 ns at typical
# once routed. Strong cells only keep the trees shallow.
set clock_skew_limit 0.4
set clock_slew_aim 0.21
set clock_tree_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__buf_16
}
# The muxes start the trees at the largest size: at the mux's load in the design, a rising clock
# passes mux2_8 in 0.38 ns at the slow corner against 0.44 ns through mux2_4.
set clock_mux_cell sky130_fd_sc_hd__mux2_8
set root_clock_gate u_clock_reset/u_core_clock_gate/u_cell
set clock_gate_tolerance 0.1               ;# ns from the free registers' mean at which gated sinks may end
set clock_gate_overshoot 0.3               ;# ns that they may end before it after a climb
set clock_gate_reach 250.0                 ;# um from a gate to the driver of a net it may move to
set clock_gate_fanout 6                    ;# gates that one tree cell drives besides its own loads
set clock_late_target 0.1                  ;# ns after the mean at which late branches are flattened
set clock_late_fanout 10                   ;# loads of a tree net that takes the loads of a late branch
set clock_guard_target 0.08                ;# ns after the mean from which the routed guard counts lateness
set clock_guard_edits 40                   ;# edits that the routed guard may keep on a clock
set clock_guard_trials 120                 ;# edits that the routed guard may try on a clock
set clock_leaf_tolerance 0.15              ;# ns before the mean at which a leaf cell is padded
set clock_leaf_limit 3.3                   ;# ns that a padded leaf's registers must stay under
# Delay cells ahead of an early gate or leaf, with their delay at the slow corner (ns, about).
set clock_gate_pad_cells {
  sky130_fd_sc_hd__clkbuf_2 0.15
  sky130_fd_sc_hd__clkbuf_1 0.25
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
}
set hold_margin 0.1

# The scan clock's feed: an inverter beside the port, the size that the tree builder put beside the
# smp_clk port, and a strong inverter beside the functional feed's last cell for core_clk, whose tree
# ends latest. cfg_clk takes an inverter beside the port, on
# the port inverter's output, and smp_clk a buffer beside the trunk, on its output: each tap is named
# with its cell, its source (port or trunk) and its share of the way from the source to its mux.
set scan_feed_cells(port) sky130_fd_sc_hd__inv_16
set scan_feed_trunk {core sky130_fd_sc_hd__clkinv_16}
set scan_feed_taps {cfg sky130_fd_sc_hd__clkinv_16 port 0.0 smp sky130_fd_sc_hd__clkbuf_16 trunk 0.0}

# Delay cells go ahead of a clock mux until the mean arrivals that should match are this close (ns):
# core_clk with cfg_clk, and the three muxes' domains in shift mode. At the slow corner the short
# cell adds about 0.15 ns, the medium one 0.8 and the long one over 1 ns, so the long cells are
# used only for gaps beyond 0.85 and 1.2 ns.
set clock_balance_tolerance 0.1
# The scan clock's domains need to agree only as far as the skew limit and hold between them ask, and
# each delay cell adds to the insertion delay of shift mode, so their means may lie further apart.
set scan_balance_tolerance 0.25
set balance_pad_cells(short) sky130_fd_sc_hd__clkbuf_2
set balance_pad_cells(medium) sky130_fd_sc_hd__clkdlybuf4s25_1
set balance_pad_cells(long) sky130_fd_sc_hd__clkdlybuf4s50_1

# ROUTING
# Clock nets that reach no register or memory clock pin: the feeds from the ports to the muxes and the
# trunks of the trees, on the two upper signal layers, whose wire has a fifth of met1's and met2's
# resistance.
set clock_bottom met3
set clock_top met4
set diode_master sky130_fd_sc_hd__diode_2
set antenna_buffer_master sky130_fd_sc_hd__buf_4  ;# ahead of a memory pin that the open antenna check refuses
set antenna_margin 30                      ;# percent below the antenna ratios
set eco_antenna_margin 20                  ;# the same on the routed layout
set slew_margin 20                         ;# percent below the slew limits in the routed repair
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# SLEW ECO
# A net whose slew is within the routed repair's margin of its limit gets a stronger driver, one size
# at a time, for at most this many steps.
set slew_eco_steps 3
