# DESIGN
# PLACED_DB is a database after global placement, LIBERTY the slow-corner views, TILE_SDC the constraints,
# read in the mode that SIGNOFF_MODE names (the layout setting if none). CHECK_NETLIST, if set, gets the
# netlist for the equivalence proof, without the scan outputs, which the RTL ties low.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(TILE_SDC)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures mode
  puts "[expr {$ok ? "PASS" : "FAIL"}]: $mode: $text"
  if {!$ok} {
    incr failures
  }
}

# UNCONSTRAINED ENDPOINTS
# An endpoint that a constant holds is left out. In shift mode the register files sit behind clock
# gates whose test enable is held high, which the timer takes to stop the clock, so their pins are left
# out there too; the functional modes time them.
sta::find_logic_constants
set open {}
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set inst [$pin instance]
  if {$mode eq "shift" && $inst ne "NULL" && [get_property $inst is_macro]} {
    continue
  }
  if {[get_property $pin slack_max] > 1e20} {
    lappend open [get_full_name $pin]
  }
}
verdict [expr {[llength $open] == 0}] \
  "[llength $open] unconstrained endpoints of [llength [sta::endpoints]] [lrange $open 0 9]"

if {$mode eq "layout"} {

  # MACROS
  # Every macro is fixed, inside the core, on the manufacturing grid and clear of the others.
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  verdict [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 9]"

  # SUPPLIES
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] unconnected supply pins [lrange $unconnected 0 9]"
  foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net -floorplanning}]}] "the grid of $net is in one piece"
  }

  # NETLIST
  if {[info exists ::env(CHECK_NETLIST)]} {
    foreach bterm [$block getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
      }
    }
    write_verilog -remove_cells {TAPCELL*} $::env(CHECK_NETLIST)
  }
}

if {$failures} {
  exit 1
}
