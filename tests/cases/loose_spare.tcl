# Bad database for the spare checks: one spare NAND2 freed and moved one row up

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_place.odb
set loosened ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.27]}]
    set loosened [$inst getName]
    break
  }
}
if {$loosened eq ""} {
  error "loose_spare: no spare NAND2 in the placed database"
}
puts "loose_spare: $loosened freed and moved"
write_db $flow_dir/case_loose_spare.odb
