# Amiens-RMU timing with the updated kit at one corner, before or after the ECO

set label $::env(ECO_LABEL)
read_db $::env(ECO_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]

load_parasitics $block $::env(FIX_DIR)/${label}_$corner.spef
report_long_wires "eco $label"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
timing_line eco $label

set banned {}
foreach inst [banned_instances $block] {
  lappend banned "[$inst getName] [[$inst getMaster] getName]"
}
puts "eco $label $corner: [llength $banned] instances of banned cells [lrange $banned 0 9]"
