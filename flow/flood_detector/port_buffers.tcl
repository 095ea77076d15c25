# BUFFERS
# Every switching port gets its buffer ahead of global placement, so that those of the pass-through bus can join the
# station region. The placer's own buffer removal would take them out again, so they are held until the resizer
# runs. The bus wires between the pins and these buffers cross a tile on M7, where no cell can stand, so they are
# never buffered.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set region [$block findRegion ptb_stations]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
    if {[string match ptb_* [$bterm getName]]} {
      $region addInst $inst
      $net setDoNotTouch 1
    }
  }
}
puts "Port buffers held through global placement: $held"
