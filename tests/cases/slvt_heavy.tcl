# Bad database for the floorplan check: combinational cells swapped to SLVT until 30% of cells are SLVT

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {![$master isSequential] && ![$inst isDoNotTouch]} {
    # Spare gates are dont_touch and keep their cells.
    lappend candidates $inst
  }
}

set wanted [expr {int(ceil(0.30 * $cells)) - $slvt}]
set swapped 0
foreach inst $candidates {
  if {$swapped >= $wanted} {
    break
  }
  set twin [$db findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {$swapped < $wanted} {
  error "slvt_heavy: swapped $swapped of the $wanted cells needed"
}
puts "slvt_heavy: $swapped cells swapped, [expr {$slvt + $swapped}] of $cells SLVT"
write_db $flow_dir/case_slvt.odb
