# SETTINGS
# The caller names SYNTH_TOP, SYNTH_RTL (files), SYNTH_SDC, SYNTH_TILE_LIB (the tile's slow view),
# SYNTH_NETLIST, SYNTH_REPORTS and SYNTH_STAGES (folders), and optionally SYNTH_PARAMETERS and SYNTH_THREADS.
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_TILE_LIB SYNTH_NETLIST SYNTH_REPORTS SYNTH_STAGES FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth_top.tcl: $name is not set"
  }
}
set top $::env(SYNTH_TOP)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 6}]
set_thread_count $threads
file mkdir $::env(SYNTH_REPORTS) $::env(SYNTH_STAGES)

# LIBRARIES
# LVT first, so that it sets the units and gives the flops, then SLVT, then the macros. The tile's view takes the
# place of its RTL, so each tile stays one instance.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(SYNTH_TILE_LIB)

# The reset synchronizers need the flop with asynchronous clear, which has no scan twin and stays out of the
# chains. Every other flop is a DFFHQN, which the scan swap after the floorplan turns into an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQNx1_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# DESIGN
# Registers keep their names and polarity, and none is dropped for being constant or equal to another.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach word $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $word
  }
}
read_rtl -top $top -blackbox lane_tile {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
write_register_record -flat $reports/registers.tsv
