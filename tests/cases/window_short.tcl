# A wire on M5 laid across a supply strap over bank 0 way 0's SRAM, for the window rule check to reject

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M5]
set sram [$block findInst {u_bank0.g_way\[0\].u_sram.u_macro}]
set macro [$sram getBBox]

# Strap over the macro
set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
set strap ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMin] > [$macro xMin] &&
          [$shape xMax] < [$macro xMax] && [$shape yMin] <= $y && [$shape yMax] >= $y} {
        set strap $shape
        break
      }
    }
    if {$strap ne ""} break
  }
  if {$strap ne ""} break
}
if {$strap eq ""} {
  error "window short case: no upright M5 strap over [$sram getName]"
}

set net [odb::dbNet_create $block case_window_short]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$x - 1000}] $y
$encoder addPoint [expr {$x + 1000}] $y
$encoder end
puts "window short case: M5 wire across a supply strap at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
write_db $::env(FLOW_DIR)/case_window_short.odb
