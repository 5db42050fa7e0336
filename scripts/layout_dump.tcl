# What chip integration plans against, from a database: outline, rows, SRAM
# places and the power grid
#
# Writes LAYOUT_DUMP_OUT with one line for the die, one for the core, one for
# the rows, one for each block (SRAM) instance with its master, place and
# orientation, and one for each supply net and layer with the number of its
# special shapes and a SHA-256 of their sorted list. Pins and their order are
# written by scripts/pin_order.tcl. Two databases with equal outline, macro
# places and grid give equal files whatever else differs, so the frozen block
# of one release is compared with another's by `make layout-compare`.

package require sha256

set database $::env(LAYOUT_DUMP_DB)
set out $::env(LAYOUT_DUMP_OUT)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "layout_dump: $database holds no block"
}
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
proc rect {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set lines {}
lappend lines "die [rect [$block getDieArea]]"
lappend lines "core [rect [$block getCoreArea]]"

set rows {}
foreach row [$block getRows] {
  lappend rows "[[$row getSite] getName] [rect [$row getBBox]] [$row getOrient]"
}
lappend lines "rows [llength $rows] [sha2::sha256 [join [lsort $rows] \n]]"

set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines "macro [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] [$inst getPlacementStatus]"
  incr macros
}
if {$macros == 0} {
  error "layout_dump: $database holds no macro"
}

set grid_shapes 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set by_layer {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer via
        set shape "[$via getName] [rect $sbox]"
      } else {
        set layer [[$sbox getTechLayer] getName]
        set shape "[rect $sbox] [$sbox getWireShapeType]"
      }
      dict lappend by_layer $layer $shape
    }
  }
  foreach layer [lsort [dict keys $by_layer]] {
    set shapes [lsort [dict get $by_layer $layer]]
    lappend lines "grid [$net getName] $layer [llength $shapes] [sha2::sha256 [join $shapes \n]]"
    incr grid_shapes [llength $shapes]
  }
}
if {$grid_shapes == 0} {
  error "layout_dump: $database holds no power grid"
}

set handle [open $out w]
puts $handle "# layout of [$block getName] from [file tail $database], written by scripts/layout_dump.tcl"
puts $handle [join $lines \n]
close $handle
puts "layout_dump: $macros macros and $grid_shapes grid shapes in $out"
