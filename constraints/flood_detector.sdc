source /opt/signoff/sdc.tcl

# MODE
# The sign-off run names the mode, and the layout flow times func.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist shift}} {
  error "flood_detector.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set register_period 10000
} else {
  set core_period 750
  set register_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files ship a typical view only, so they get 10%. They sit inside the tiles, so this counts in flat
# timing across both levels.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# TEST CONTROL
# test_mode and scan_en are static in every mode, so they are held by case analysis. The scan flops check hold on
# SI whatever SE holds, so the layout flow in func repairs the hold of the shift paths too.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, or every arc would carry the driving cell of the clock port.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT GROUPS
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast}]
set through_inputs [get_ports {ptb_in_data[*] ptb_in_side[*]}]
set through_outputs [get_ports {ptb_out_data[*] ptb_out_side[*]}]
set verdict_outputs [get_ports {verdict_valid verdict_tag[*] verdict_drop verdict_lane_mask[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set register_scan_inputs [get_ports {scan_in[23]}]
set register_scan_outputs [get_ports {scan_out[23]}]

# CORE CLOCK PORTS
# In func and bist the scan ports carry nothing that is sampled, but the paths stay constrained without an exception.
# A scan port reaches a tile's first or last chain flop with no spine flop between, and the tile keeps 60% of the
# period inside its pin, so the port takes 20% outside and leaves the top's wire the other 20%.
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget [expr {0.2 * $core_period}]
}
set core_outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 2000 [concat $stream_inputs $through_inputs]
  set_output_delay {*}$core_outside -max 2000 [concat $through_outputs $verdict_outputs]
} else {
  set_input_delay {*}$core_outside -max 400 $stream_inputs
  set_input_delay {*}$core_outside -max 445 $through_inputs
  set_output_delay {*}$core_outside -max 445 $through_outputs
  set_output_delay {*}$core_outside -max 355 $verdict_outputs
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_input_delay {*}$core_outside -min 0 [concat $stream_inputs $through_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -min 0 [concat $through_outputs $verdict_outputs $core_scan_outputs]

# REGISTER CLOCK PORTS
set register_outside [at_mean_arrival reg_clk]
if {$mode eq "shift"} {
  set_input_delay {*}$register_outside -max 2000 $register_inputs
  set_output_delay {*}$register_outside -max 2000 $register_outputs
} else {
  set_input_delay {*}$register_outside -max 1600 $register_inputs
  set_output_delay {*}$register_outside -max 1600 $register_outputs
}
set_input_delay {*}$register_outside -max $scan_budget $register_scan_inputs
set_output_delay {*}$register_outside -max $scan_budget $register_scan_outputs
set_input_delay {*}$register_outside -min 0 [concat $register_inputs $register_scan_inputs]
set_output_delay {*}$register_outside -min 0 [concat $register_outputs $register_scan_outputs]

# RESETS
# Both resets assert asynchronously into their reset synchronizers, so only their release is bounded, by one period of
# their own clock. In shift mode test_mode carries them past the synchronizers to every register, held inactive while
# the chains shift.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The register bridge holds address, write data and read data steady while its request and acknowledge pass two-flop
# synchronizers. Every path between the clocks is bounded by one functional core period in every mode, and hold is not
# checked across them.
set crossing_bound 750
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
