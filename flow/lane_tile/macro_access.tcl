# MACRO PIN ACCESS
# The register files put a signal pin on every M4 track of their pin edge, 24 nm from the ends of their own
# M4 supply bars. A via dropped onto such a pin breaks the spacing to those bars, and a net with several pins
# along the edge (write data fanned out to four lanes) runs up and down the M5 track over the pin column.
# V4 and M5 are blocked along each pin edge, so the pins are reached along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers [lmap name {V4 M5} {[ord::get_db_tech] findLayer $name}]
set inside [expr {int(0.15 * $dbu)}]
set outside [expr {int(0.12 * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set left [expr {[$box xMin] - $outside}]
    set right [expr {[$box xMin] + $inside}]
  } else {
    set left [expr {[$box xMax] - $inside}]
    set right [expr {[$box xMax] + $outside}]
  }
  foreach layer $layers {
    odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]
  }

  incr blocked
}
puts "Macro pin access: V4 and M5 blocked along the pin edges of $blocked macros"
