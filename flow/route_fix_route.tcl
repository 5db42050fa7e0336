# Amiens-RMU routing session after the repair rounds on a routed database
#
# Puts the fill back, gives every net global-routing guides and lets the
# detailed router wire the nets that the rounds left without wires, next to
# the wires that stayed. With KIT_UPDATE_DIR set (the kit-update ECO) the
# session is timed afterwards with the updated kit.

set out_dir $::env(FIX_DIR)
set prefix $::env(FIX_PREFIX)
read_db $::env(FIX_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]
set start [clock seconds]

set unrouted [llength [unrouted_nets $block]]
puts "$prefix route: $unrouted nets without wires"

# Fill, as in the routing stage: every flavor in use is listed, since a gap
# takes fill of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

set markers 0
if {$unrouted} {
  # Global route with the routing stage's layer adjustments, for guides
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/route_congestion.rpt

  set drc_report $out_dir/route_drc.rpt
  file delete -force $drc_report
  detailed_route \
    -droute_end_iter 20 \
    -or_seed 7 \
    -output_drc $drc_report \
    -verbose 1
  global_connect
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
}
check_antennas
write_db $::env(FIX_OUT)
set left [llength [unrouted_nets $block]]
puts "$prefix route: $unrouted nets routed, $left still without wires, $markers router markers, [expr {[clock seconds] - $start}] s"
if {$left} {
  error "$prefix route: $left nets without wires"
}

# Timing on the new wires at this session's corner
load_parasitics $block $out_dir/route.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
timing_line $prefix "routed"
