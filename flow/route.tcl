# Amiens-RMU routing: global route with repair, fill, detailed route

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Routing layers
# M1 is left to cell pins and M8/M9 to the power grid. The clock stays on
# M4 and up, as the tree was estimated.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# A flat 0.25 filled M2 to 40% and M3 to 33% and left M5 at 7%. Reserving
# more of the lower layers moves a quarter of the M2 demand up and keeps M2
# open for pin access in the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Global route
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $flow_dir/5_route_congestion.rpt

# Timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair at the slow corner
# The session loads the slow corner alone, so hold is left to the repair on
# the routed database. Slew and capacitance keep a margin, because extracted
# wires come out heavier than the global route's estimate, and setup keeps
# 20 ps, which with the usual gain after detailed routing aims at the 40 ps
# that the kit update is expected to take. A wire buffer can land over an
# SRAM, more than the legalizer's default reach from any row, so legalization
# may move cells up to 100 um.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {100 60}
global_route -end_incremental -congestion_report_file $flow_dir/5_route_congestion_repair.rpt

# Antennas
# The technology LEF has no antenna rules, so this finds nothing.
repair_antennas
check_antennas

# Timing after repair
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_placement -verbose

# Fill
# Filler and decap cells go in before the detailed router, so that it sees the
# decaps' M1 shapes. Placed after routing, they can land too close to the
# router's own M1 patches. A gap takes fill of its neighbours' threshold
# voltage (DPL-0050 otherwise), so every flavor in use is listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $flow_dir/5_1_grt.odb

# Detailed route
# The layers come from set_routing_layers above. A fixed seed and the thread
# count from the kit keep runs repeatable. A run that still has markers after
# 40 iterations will not converge by going on.
detailed_route \
  -droute_end_iter 40 \
  -or_seed 7 \
  -drc_report_iter_step 5 \
  -output_drc $flow_dir/5_route_drc.rpt \
  -verbose 1

check_antennas
global_connect
report_design_area
write_db $flow_dir/5_route.odb
