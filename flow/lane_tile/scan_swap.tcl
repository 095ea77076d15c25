# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same strength and threshold under the same name. The two cells
# have different pin sets, so swapMaster refuses them: the flop is destroyed and made again. SE goes to
# scan_en at once, and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> strength threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_$threshold] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
if {[llength $left]} {
  error "scan_swap.tcl: flops without a scan twin: [join $left {, }]"
}
puts "Scan swap: $swapped flops"
