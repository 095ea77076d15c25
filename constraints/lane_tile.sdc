# MODE
# Sign-off names the mode. The layout flow runs with none: functional clocks, with test_mode and scan_en
# left free, so that shift paths get hold repair and scan_en gets its buffer tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func bist shift layout}} {
  error "lane_tile.sdc: unknown mode $mode"
}
set period [expr {$mode eq "shift" ? 10000.0 : 750.0}]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST PINS
# Scan shift holds test_mode and scan_en high, and the functional and BIST modes hold them low.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode ne "layout"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, since the parent's own cells drive these pins.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered on the tile side, and the far end is a register in the spine, so each side
# gets 40% of the period, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set scan_budget 2000.0

set window_inputs [get_ports {win_valid win_data[*]}]
set config_inputs [get_ports {rst_n cfg_enable cfg_threshold[*] cfg_ttl[*] cfg_epoch[*]}]
set test_inputs   [get_ports {mbist_start test_mode scan_en}]
set scan_inputs   [get_ports {scan_in[*]}]

set result_outputs [get_ports {res_valid res_hit res_insert}]
set test_outputs   [get_ports {mbist_busy mbist_done mbist_fail[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

foreach ports [list $window_inputs $config_inputs $test_inputs] {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $result_outputs $test_outputs] {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
} else {
  set_input_delay {*}$outside -max $budget $scan_inputs
  set_output_delay {*}$outside -max $budget $scan_outputs
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
