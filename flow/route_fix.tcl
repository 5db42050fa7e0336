# Amiens-RMU repair on the routed database, one corner a round

set flow_dir $::env(FLOW_DIR)
read_db $::env(FIX_IN)
source flow/kit.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set step $::env(FIX_STEP)
set corner [lindex $kit_corners 0]
if {[llength $kit_corners] != 1} {
  error "route fix: one corner a round, got $kit_corners"
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "route fix $step at $corner, before:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Cells before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edits
# Hold keeps 5 ps and setup 10 ps over the extracted figures, for the
# detailed router's detours around the new cells.
remove_fillers
global_route -start_incremental
if {$step eq "hold"} {
  repair_timing -hold -hold_margin 5
} elseif {$step eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
  error "route fix: unknown step $step"
}

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "route fix: [llength $changed] cells new or resized"
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a changed or moved cell are redone
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "route fix: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/5_fix_congestion_$step.rpt

# Fill and detailed route
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
if {[llength $changed]} {
  detailed_route \
    -droute_end_iter 20 \
    -or_seed 7 \
    -verbose 1
}
global_connect
write_db $::env(FIX_OUT)

# After, on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "route fix $step at $corner, after:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
