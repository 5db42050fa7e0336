# Amiens-RMU final views: database, DEF, netlist, extracted timing and GDS

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_sync.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches.
global_connect
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Netlist without fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# Extraction
# ASAP7 has one rule set. The SPEF is read once for each corner, because a
# single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# Timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area

# KLayout technology
# KLayout finds the .lyt's LEFs relative to the DEF's folder and drops every
# via that it cannot resolve with only a warning, so the copy is written next
# to the DEF with paths relative to it.
set lef_dir $platform_dir/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $flow_dir/klayout.lyt \
  --reference-dir $flow_dir \
  --lef-files {*}$lefs

# GDS
# The SRAM abstracts have no layout in the kit and stay empty cells.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$flow_dir/6_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$flow_dir/6_final.gds \
  -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stdout

# Vias in the GDS
# Every signal via of the database must come out as at least one cut on its
# layer. The supply grid's cuts come on top.
set database_vias [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set bottom [[[$decoder getTechVia] getBottomLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set bottom [[[$decoder getVia] getBottomLayer] getName]
    } else {
      continue
    }
    dict incr database_vias V[string range $bottom 1 end]
  }
}
set gds_text [exec klayout -zz -rd gds=$flow_dir/6_final.gds -r flow/gds_cuts.py]
puts $gds_text
foreach {layer count} $gds_text {
  dict set gds_cuts $layer $count
}
dict for {layer count} $database_vias {
  puts "vias on $layer: $count in the database, [dict get $gds_cuts $layer] cuts in the GDS"
  if {[dict get $gds_cuts $layer] < $count} {
    error "final: $layer has [dict get $gds_cuts $layer] cuts in the GDS for $count vias in the database"
  }
}
