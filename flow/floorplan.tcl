# Amiens-RMU floorplan: outline, SRAM rows, pins, rows and taps

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/1_synth.odb
source flow/kit.tcl
read_constraints
set block [ord::get_db_block]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Fixed at RTL freeze from the frozen netlist at 53% (doc/plan.rst, Outline),
# so that later changes move the utilization and never the die or the SRAM row.
set die_width 354.186
set die_height 88.560
set core_lx 2.808
set core_ly 2.160
set core_ux 351.378
set core_uy 86.400
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM instances by bank
source flow/srams.tcl
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set position [sram_position $inst]
  if {$position eq ""} {
    error "floorplan: macro [$inst getName] has no place in the SRAM row"
  }
  dict set srams {*}$position $inst
}
foreach bank {0 1} {
  if {![dict exists $srams $bank] || [dict size [dict get $srams $bank]] != 6} {
    error "floorplan: bank $bank does not have four ways and two counter macros"
  }
}

# SRAM row
# Regions from west to east: west end 20 um, bank 0, centre, bank 1, east end.
# The west end is 6 um wider than the plan's 14 so that its rows beside the
# counters stay 14 um wide and get taps. Spare width goes to the centre and
# the east end. Within a bank the counter column faces way 0 across a channel,
# ways 0 and 1 and ways 2 and 3 stand back to back, and way 3 faces the
# centre, so every pin edge (west in R0) faces a channel or the centre.
# Origins sit on the 0.048 um M4/M5 track grid and the tops on the last grid
# line below the core's north edge.
set way_width 16.72
set way_height 42.0
set counter_width 8.36
set counter_height 33.6
set channel 10.0
set bank_width 100.0
set west_end 20.0
set spare [expr {$core_width - $west_end - 2 * $bank_width - 40.0 - 30.0}]
if {$spare < 0} {
  error "floorplan: the core is [format %.1f [expr {-$spare}]] um too narrow for the SRAM row"
}
set centre [expr {40.0 + $spare / 2}]
set grid 0.048
set top [expr {floor($core_uy / $grid) * $grid}]
set way_y [expr {$top - $way_height}]
set read_counts_y [expr {$top - $counter_height}]
set write_counts_y [expr {$top - 2 * $counter_height}]

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# Snap up when walking east and down when walking west, so that macros that
# stand back to back never overlap (16.72 um is no whole number of grid steps).
proc grid_up {value} {
  global grid
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc grid_down {value} {
  global grid
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Bank 0 lies on the west side of its region and is laid out walking east.
set x [grid_up [expr {$core_lx + $west_end}]]
set bank0_x $x
place_sram [dict get $srams 0 read_counts] $x $read_counts_y MY
place_sram [dict get $srams 0 write_counts] $x $write_counts_y MY
set x [grid_up [expr {$x + $counter_width + $channel}]]
place_sram [dict get $srams 0 way0] $x $way_y R0
set x [grid_up [expr {$x + $way_width}]]
place_sram [dict get $srams 0 way1] $x $way_y MY
set x [grid_up [expr {$x + $way_width + $channel}]]
place_sram [dict get $srams 0 way2] $x $way_y R0
set x [grid_up [expr {$x + $way_width}]]
place_sram [dict get $srams 0 way3] $x $way_y MY
set centre_lx [expr {$x + $way_width}]

# Bank 1, the mirror image, lies on the east side of its region and is laid out walking west.
set x [grid_down [expr {$core_lx + $west_end + 2 * $bank_width + $centre - $counter_width}]]
set bank1_ux [expr {$x + $counter_width}]
place_sram [dict get $srams 1 read_counts] $x $read_counts_y R0
place_sram [dict get $srams 1 write_counts] $x $write_counts_y R0
set x [grid_down [expr {$x - $channel - $way_width}]]
place_sram [dict get $srams 1 way0] $x $way_y MY
set x [grid_down [expr {$x - $way_width}]]
place_sram [dict get $srams 1 way1] $x $way_y R0
set x [grid_down [expr {$x - $channel - $way_width}]]
place_sram [dict get $srams 1 way2] $x $way_y MY
set x [grid_down [expr {$x - $way_width}]]
place_sram [dict get $srams 1 way3] $x $way_y R0
set centre_ux $x

puts [format "floorplan: bank 0 from x %.3f to %.3f, centre to %.3f, bank 1 to %.3f, east end %.3f um" \
  $bank0_x $centre_lx $centre_ux $bank1_ux [expr {$core_ux - $bank1_ux}]]

# Pins
# L2 commands enter on the north edge over the centre, above the ingress.
# Each egress lane leaves on the south edge beneath its bank, and the fill
# ports sit on the south edge under the centre. The copy engine is on the
# west end. AXI4-Lite, clock, resets and scan are on the east end.
proc pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Lane of an egress port bit: addresses are 40 bits and tags 8 bits a lane.
proc lane_of {name} {
  if {![regexp {^[a-z]+_([a-z]+)\[([0-9]+)\]$} $name -> field bit]} {
    error "floorplan: egress port $name has no bit index"
  }
  switch $field {
    addr {return [expr {$bit / 40}]}
    tag {return [expr {$bit / 8}]}
    default {return $bit}
  }
}

set lane_pins {{} {}}
foreach name [concat [pins hbm_*] [pins link_*]] {
  set lane [lane_of $name]
  lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $name]]
}
set_io_pin_constraint -pin_names [lindex $lane_pins 0] -region [format "bottom:%.3f-%.3f" $bank0_x $centre_lx]
set_io_pin_constraint -pin_names [lindex $lane_pins 1] -region [format "bottom:%.3f-%.3f" $centre_ux $bank1_ux]
set_io_pin_constraint -pin_names [pins fill_*] -region [format "bottom:%.3f-%.3f" $centre_lx $centre_ux]
set_io_pin_constraint -pin_names [pins l2_*] -region [format "top:%.3f-%.3f" $centre_lx $centre_ux]
set_io_pin_constraint -pin_names [pins ce_*] -region left:*
set_io_pin_constraint -pin_names [concat [pins axil_*] [pins scan_*] rst_n test_mode] -region right:*

# The clock enters at the middle of the east edge, on an M4 track. It is drawn
# like every other M4 pin, as a wire of the layer's own width (0.024 um, in the
# M4 width table, M4.W.3) reaching 0.084 um into the die. A 0.216 um wide,
# 0.048 um long shape left the router three markers it could not clear
# (RECTONLY and an enclosure rule at the via onto the pin).
place_pin -pin_name clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] \
  -pin_size {0.084 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Rows and taps
# Rows end 5 um beside every SRAM and 2 um below it, which clears the 10 um
# channels of rows and leaves them to the SRAM pin wiring.
set halo_x 5.0
set halo_y 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

report_design_area
write_db $flow_dir/2_floorplan.odb
