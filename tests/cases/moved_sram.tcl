# Bad floorplan for the floorplan check: bank 0 way 2 moved 3 um east onto way 3

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_place.odb
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank0\.g_way\\?\[2\\?\]\.u_sram\.u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
    $inst setPlacementStatus LOCKED
    incr moved
  }
}
if {$moved != 1} {
  error "moved_sram: found $moved instances of bank 0 way 2"
}
write_db $flow_dir/case_moved_sram.odb
