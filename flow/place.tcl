# Amiens-RMU placement: scan flops, global placement, ties, repair and legalization

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_pdn.odb
source flow/kit.tcl
read_constraints
set block [ord::get_db_block]

# Routing layers for the placer's congestion estimate
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Scan flops
source flow/scan_swap.tcl

# Port buffers
# Every input and output gets a buffer of its own next to the pin, so that
# the outside sees one known load and driver. buffer_ports skips inputs under
# case analysis (test_mode), and the scan enable has its own tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# axil_aclk stays on the divider gate's net, where the clock tree stage finds
# it and moves it to a leaf of its own.
set aclk [$block findBTerm axil_aclk]
set aclk_net [$aclk getNet]
foreach iterm [$aclk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    $aclk disconnect
    odb::dbNet_destroy $aclk_net
    $aclk connect $source
    puts "port buffer taken off axil_aclk"
    break
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name input_buffer_$safe -net_name ${safe}_buffered
  puts "port buffer inserted on $name"
}

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Spare cells, before the scan enable tree so that their flops join it
source flow/spare_cells.tcl

# Scan enable tree
source flow/scan_enable_tree.tcl

# Tie cells go next to their loads once those are placed.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set lib_cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  repair_tie_fanout -separation 5 [get_name [get_property $lib_cell library]]/$tie
}

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalization
# Spare gates and their tie cells stay where they are legalized here, so
# that the list of spares written from any later database holds.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
  }
}
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Scan enable insertion
# The flow holds scan_en at 0, so the case analysis is lifted here to time
# the tree from the port to the last SE pin.
unset_case_analysis [get_ports scan_en]
report_checks -unconstrained -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1

write_db $flow_dir/3_place.odb
