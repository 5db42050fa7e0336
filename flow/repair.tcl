# Amiens-RMU timing repair after the clock tree, one corner a session

set flow_dir $::env(FLOW_DIR)
read_db $::env(REPAIR_IN)
source flow/kit.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set step $::env(REPAIR_STEP)
set corner [lindex $kit_corners 0]
if {[llength $kit_corners] != 1} {
  error "repair: one corner a session, got $kit_corners"
}
set cells_before [llength [$block getInsts]]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SDC picks the register that carries the port budgets by its clock
# arrival when it is read, so it is read again on the estimated clock wires.
read_constraints

# Before
puts "repair $step at $corner, before:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Margins
# Setup aims at 40 ps at the slow corner, the margin that the kit update is
# expected to take. Hold keeps 8 ps for the change from placement estimates
# to extracted wires.
if {$step eq "setup"} {
  repair_timing -setup -setup_margin 40 -repair_tns 100
} elseif {$step eq "hold"} {
  repair_timing -hold -hold_margin 8

  # Reset synchronizers in shift
  # In shift the reset pins reach the first stage of their synchronizers with a
  # hold check, which func leaves out. repair_timing leaves nets that a port
  # or its input buffer drives alone, so buffers go in one at a time until the
  # slack clears 10 ps, at most six a pin and session. The stage is found
  # behind the port's buffers, those of earlier sessions included.
  set ::env(SIGNOFF_MODE) shift
  read_sdc flow/amiens_rmu.sdc
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n axil_aresetn}]
  set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach {port stage} {rst_n u_core_reset.stage axil_aresetn u_axil_reset.stage} {
    set net [[$block findBTerm $port] getNet]
    set target ""
    for {set depth 0} {$depth < 10 && $target eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "${stage}*" [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
          set target $iterm
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next ne ""} {
        set net $next
      }
    }
    if {$target eq ""} {
      error "repair: no synchronizer stage behind $port"
    }
    set pin [get_pins [[$target getInst] getName]/D]
    lassign [[$target getInst] getLocation] x y
    set existing [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${port}_hold_*]]
    for {set count 0} {$count < 6} {incr count} {
      estimate_parasitics -placement
      set slack [get_property $pin slack_min]
      if {$slack >= 10.0} {
        break
      }
      set index [expr {$existing + $count}]
      set net [$target getNet]
      set buffer [odb::dbInst_create $block $hold_master ${port}_hold_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $target disconnect
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${port}_hold_net$index]
      [$buffer findITerm Y] connect $net
      $target connect $net
    }
    puts "synchronizer on $port: $count hold buffers added, last measured slack [format %.1f $slack] ps"
  }
  unset ::env(SIGNOFF_MODE)
  read_constraints
} else {
  error "repair: unknown step $step"
}

# Legalization
detailed_placement -max_displacement {100 60}
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(REPAIR_OUT)

# After
estimate_parasitics -placement
puts "repair $step at $corner, after:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|rebuffer|split|wire|place|delay|max_cap|max_length|buffer|rst_n_hold|axil_aresetn_hold)} [$inst getName] -> prefix]} {
    dict incr counts $prefix
  }
}
puts "repair $step at $corner: cells before $cells_before, after [llength [$block getInsts]]"
puts "cells by prefix: $counts"
