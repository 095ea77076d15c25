set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUFx|HB|INVx)} [[$inst getMaster] getName]
}

# The flop whose SI a net reaches, through any repeaters that repair put on the hop.
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set reached {}
    foreach wire $frontier {
      foreach iterm [$wire getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend reached [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $reached
  }
  return ""
}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return [$iterm getNet]
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# A repeater left driving nothing goes, with any repeater that then drives nothing.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$loads > 0 || $source eq "NULL" || ![is_repeater $source]} {
      return
    }
    set next [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAINS AS STITCHED
# At the top, the chains whose scan_in leads into a tile are the tile's own, and are left alone.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set flops {}
  set inst [next_on_chain [$bterm getNet]]
  while {$inst ne ""} {
    if {[lsearch -exact $flops $inst] >= 0} {
      error "scan_reorder.tcl: chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set inst [next_on_chain [scan_output $inst]]
  }
  if {[llength $flops] == 0} continue
  if {[llength $flops] < 3} {
    error "scan_reorder.tcl: chain $chain has [llength $flops] flops"
  }
  dict set chains $chain $flops
}
if {[dict size $chains] == 0} {
  error "scan_reorder.tcl: no scan chain found"
}

# ORDER BY CLOCK LEAF
# A shift hop between two leaves of the tree needs hold padding for their skew and for the derates on their
# separate paths, while a hop inside one leaf needs almost none. Each chain keeps its flops, its first and its
# last flop, and takes the rest leaf by leaf, the leaves in the order that the stitch first reached them.
set hops_before 0
set hops_after 0
dict for {chain flops} $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set rank {}
  set previous ""
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  set keyed {}
  set index 0
  foreach inst [lrange $flops 1 end-1] {
    lappend keyed [list [dict get $rank [clock_leaf $inst]] [incr index] $inst]
  }
  set order [concat [list $first] [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] \
    [list $last]]

  set previous $first
  set old_nets {}
  foreach inst [lrange $order 1 end] {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect [scan_output $previous]
    if {[clock_leaf $inst] ne [clock_leaf $previous]} {
      incr hops_after
    }
    set previous $inst
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      drop_unloaded $net
    }
  }
}
puts "Scan order by clock leaf: [dict size $chains] chains, hops between leaves $hops_before before and $hops_after after"
