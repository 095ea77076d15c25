# SETTINGS
# The caller names the level: SYNTH_TOP, SYNTH_RTL (files), SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS and
# SYNTH_STAGES (folders). Optional: SYNTH_PARAMETERS (NAME=VALUE words), SYNTH_BLACKBOXES (modules kept
# as instances, such as a hardened block), SYNTH_EXTRA_LIBS (their views) and SYNTH_THREADS.
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS SYNTH_STAGES FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set_thread_count [setting SYNTH_THREADS 6]
file mkdir $::env(SYNTH_REPORTS) $::env(SYNTH_STAGES)

# LIBRARIES
# Slow corner. LVT comes first, so that it sets the units and gives the flops, then SLVT. The register
# files come last because their views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib [setting SYNTH_EXTRA_LIBS] {
  read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELLS
# The scan swap after the floorplan replaces each DFFHQN with the SDFH of the same strength. DFFHQx4 has
# no scan twin, so it is barred, and so are the scan flops themselves and the flops with other edges or
# asynchronous controls, which the swap does not handle.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# DESIGN
# Registers keep their names and polarity, and none is dropped for being constant or equal to another,
# so that equivalence and scan see every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set options {}
foreach word [setting SYNTH_PARAMETERS] {
  lappend options -parameter $word
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_RTL)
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
