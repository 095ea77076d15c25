# The flow sources this file inside a procedure, so the names that the procedures share are global.
global block db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {name master input output location} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK SINKS
set clock [[$block findBTerm clk] getNet]
set gates {}
set leaves {}
foreach iterm [$clock getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend leaves $iterm
  }
}
if {[llength $gates] == 0 || [llength $leaves] == 0} {
  error "clock_branches.tcl: expected clock gates and registers on clk"
}

# CLOCK GATES
# Each gate drives one register-file clock pin of 25 fF, which the x1 gate of the RTL takes to 310 ps of
# slew at SS, over the pin's limit of 227 ps, so it becomes the x5 gate (70 ps). It moves next to the pin
# it drives, in the channel that the macro faces.
set gap [expr {int(1.2 * $dbu)}]
foreach gate $gates {
  $gate swapMaster [$db findMaster [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx5_]]
  set pin NULL
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    error "clock_branches.tcl: [$gate getName] drives no register file"
  }
  lassign [centre [$pin getBBox]] x y
  set macro [[$pin getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {$x - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {$x + $gap}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# BRANCHES
# The port feeds two branches. The macro branch reaches the clock gates, and through them the register
# files, which must be clocked at least 30 ps ahead of the registers at FF so that the register files'
# 50 ps hold is mostly met by the clock. The register branch passes a chain of small buffers first, which
# gives that lead. The tree builder then balances each branch on its own.
set port_y [lindex [centre [[$block findBTerm clk] getBBox]] 1]
set root_x [expr {[[$block getCoreArea] xMin] + int(0.5 * $dbu)}]

set macro_net [odb::dbNet_create $block clock_macro]
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $macro_net
}
set branch_cells [list [new_buffer clock_macro_root BUFx16f_ASAP7_75t_L $clock $macro_net [list $root_x $port_y]]]

set register_net [odb::dbNet_create $block clock_register]
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $register_net
}
set delay_stages 5
set input $clock
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set output [odb::dbNet_create $block clock_register_delayed_$stage]
  lappend branch_cells [new_buffer clock_register_delay_$stage BUFx2_ASAP7_75t_L $input $output \
    [list $root_x [expr {$port_y + ($stage + 1) * int(0.27 * $dbu)}]]]
  set input $output
}
lappend branch_cells [new_buffer clock_register_root BUFx12_ASAP7_75t_L $input $register_net \
  [list $root_x [expr {$port_y - int(0.27 * $dbu)}]]]
detailed_placement

# Repairs would size or remove these cells, so they are kept as built.
foreach inst [concat $branch_cells $gates] {
  set_dont_touch [get_cells [$inst getName]]
}
puts "Clock branches: [llength $gates] clock gates on clock_macro, [llength $leaves] registers on clock_register\
  behind $delay_stages delay buffers"
