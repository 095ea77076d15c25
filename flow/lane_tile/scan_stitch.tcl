# The flow sources this file inside a procedure, so the names that the procedures share are global.
global block db dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set max_chain 1600

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

proc output_net {inst} {
  global block
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_out"]
      }
      return [$iterm getNet]
    }
  }
  error "scan_stitch.tcl: [$inst getName] has no output"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net left without loads goes, with the repeaters and the tie-off that drove only it.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    set master [expr {$source eq "NULL" ? "" : [[[$source getInst] getMaster] getName]}]
    if {$master ne "" && ![regexp {^(BUFx|HB|INVx|CKINV|TIE)} $master]} {
      return
    }
    set next NULL
    if {[regexp {^(BUFx|HB|INVx|CKINV)} $master]} {
      set next [[[$source getInst] findITerm A] getNet]
    }
    if {$source ne "NULL"} {
      odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $net
    set net $next
  }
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}

# CHAINS
# The flops are cut into as many horizontal bands as there are chains, north to south, with equal
# counts. In its band a chain runs east through the upper half and back west through the lower half, in
# strips 4 um wide that it crosses in turn, so that it enters and leaves next to its pins on the spine edge.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports [list $chain [lindex [centre $bterm] 1]]
  }
}
set chains [lmap port [lsort -real -decreasing -index 1 $ports] {lindex $port 0}]
set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
if {$length > $max_chain} {
  error "scan_stitch.tcl: $length flops a chain, over the limit of $max_chain"
}

proc sweep {flops direction} {
  global dbu
  set strip [expr {int(4.0 * $dbu)}]
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $strip}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    list $column [expr {$column % 2 ? $y : -$y}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set flops [lsort -integer -decreasing -index 2 $flops]
set order {}
foreach chain $chains {
  set band [lrange $flops [expr {[lsearch -exact $chains $chain] * $length}] \
    [expr {([lsearch -exact $chains $chain] + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  dict set order $chain [concat [sweep [lrange $band 0 $half-1] east] [sweep [lrange $band $half end] west]]
}

# STITCHING
# SI of the first flop takes the scan_in net, behind its port buffer if there is one. Each QN feeds the
# next SI, so the chain inverts at every flop. The last QN drives scan_out through the port buffer, which
# until now carried the tie-off of the RTL, or through a new buffer.
set wire 0
dict for {chain insts} $order {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_loads [loads $net]
  if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
    set net [output_net [[lindex $port_loads 0] getInst]]
  }
  set previous [$block findBTerm "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lassign [centre $previous] x0 y0
    lassign [centre $inst] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [driver [$port getNet]]
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set input [[$source getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    new_buffer "scan_out_buffer_$chain" BUFx2_ASAP7_75t_L $net $port_net \
      [list [$core xMin] [lindex [centre $port] 1]]
  }
  drop_unloaded $old
  puts "Scan chain $chain: [llength $insts] flops"
}
puts [format "Scan chains: %d, %.0f um of chain wire by Manhattan distance" [llength $chains] [expr {double($wire) / $dbu}]]

# SCAN ENABLE TREE
# Whatever buffering placement gave scan_en goes, and the enable reaches the SE pins again through a
# root buffer at the port, trunk buffers that each gather at most 12 leaves, and leaf buffers that each
# serve at most 24 flops nearby.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]
}

proc build_level {items limit master prefix root} {
  global block
  set buffers {}
  set index 0
  foreach group [bisect $items $limit] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set net [odb::dbNet_create $block "${prefix}_$index"]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [new_buffer "${prefix}_buffer_$index" $master $root $net [list $x $y]]
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $buffers
}

set pins {}
set old_nets {}
foreach flop $flops {
  set iterm [[lindex $flop 0] findITerm SE]
  dict set old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  lappend pins [list $iterm [lindex $flop 1] [lindex $flop 2]]
}
foreach name [dict keys $old_nets] {
  drop_unloaded [$block findNet $name]
}

set port [$block findBTerm scan_en]
set scan_enable [odb::dbNet_create $block scan_enable_root]
set leaves [build_level $pins 24 BUFx4_ASAP7_75t_L scan_enable_leaf $scan_enable]
set trunks [build_level $leaves 12 BUFx8_ASAP7_75t_L scan_enable_trunk $scan_enable]
new_buffer scan_enable_root_buffer BUFx12_ASAP7_75t_L [$port getNet] $scan_enable \
  [list [$core xMin] [lindex [centre $port] 1]]
puts "Scan enable tree: one root, [llength $trunks] trunk and [llength $leaves] leaf buffers"

global_connect
