set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set through $input
        break
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
}

set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  lappend flops($port) $inst
}

# ORDER
# Flops are taken in bands of ten rows from south to north, west to east and back in turn, so each chain stays local.
proc snake_order {insts} {
  set band_height [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port.
proc first_stage {inst} {
  string match {*.sync_stage1*} [$inst getName]
}

# WIRING
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Each scan port gets its own buffer, placed at the pin, so that every switching port is buffered.
proc port_buffer {block master name input output location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc stitch {block buffer_master chain insts} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The chain starts behind the port buffer, or behind a new one if the port has none yet.
  set head ""
  foreach load [[$scan_in getNet] getITerms] {
    set inst [$load getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  if {$head eq ""} {
    set head [odb::dbNet_create $block "scan_chain${chain}_head"]
    port_buffer $block $buffer_master "scan_in${chain}_buffer" [$scan_in getNet] $head [pin_location $scan_in]
  }
  set previous $head
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The netlist ties the spine's scan outputs low until they are stitched. The last QN takes the place of the tie,
  # ahead of the port buffer if the port has one.
  set tail [$scan_out getNet]
  set driver [$tail getFirstOutput]
  set buffered [expr {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]}]
  set tied [expr {$buffered ? [[[$driver getInst] findITerm A] getNet] : $tail}]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match BUFx* [[$tie getMaster] getName]]} continue
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is tied through [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if {$buffered} {
    [$driver getInst] setDoNotTouch 0
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    odb::dbNet_destroy $tied
  } else {
    port_buffer $block $buffer_master "scan_out${chain}_buffer" $previous $tail [pin_location $scan_out]
  }
  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# CHAINS
# Chains 16 to 22 take the core-clock flops and chain 23 the register-clock flops, so no chain mixes clocks.
# Chains 0 to 15 run through the tiles and are wired in the netlist already.
set core_flops [snake_order $flops(clk)]
set core_chains 7
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
if {$length > 1600} {
  error "scan stitch: $length flops a chain is over the limit of 1,600"
}
for {set index 0} {$index < $core_chains} {incr index} {
  set members [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  if {[first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  stitch $block $buffer_master [expr {16 + $index}] $members
}

set register_flops [snake_order $flops(reg_clk)]
if {[llength $register_flops] > 1600} {
  error "scan stitch: [llength $register_flops] register-clock flops are over the limit of 1,600"
}
if {[first_stage [lindex $register_flops end]]} {
  set register_flops [linsert [lrange $register_flops 0 end-2] end [lindex $register_flops end] [lindex $register_flops end-1]]
}
stitch $block $buffer_master 23 $register_flops

# SUPPLIES
# The port buffers made here have their supply pins joined by the grid's rules.
global_connect
