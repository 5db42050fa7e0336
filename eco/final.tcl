# Amiens-RMU ECO views: database, DEF, netlist, SPEF of the scaled rules and GDS

set eco_dir $::env(FIX_DIR)
read_db $::env(ECO_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches.
global_connect
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

# Netlist without fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v

# Extraction with the scaled rules
load_parasitics $block $eco_dir/6_final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
timing_line eco final

# Changes against the frozen database
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)
set frozen {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set added 0
set resized 0
set flavor 0
set moved 0
set moved_unchanged 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $frozen $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $frozen $name] old_master location orient
  if {$old_master ne $master} {
    if {[regsub {_(L|R|SL)$} $old_master ""] eq [regsub {_(L|R|SL)$} $master ""]} {
      incr flavor
    } else {
      incr resized
    }
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    if {$old_master eq $master} {
      incr moved_unchanged
    }
  }
}
set removed [expr {[dict size $frozen] - [dict size $kept]}]
puts "eco changes against the frozen database, fill left out: $added cells added, $removed removed, $resized resized, $flavor swapped to another threshold voltage, $moved moved ($moved_unchanged of them with their frozen master)"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "eco final: %d instances of banned cells, %d of %d cells SLVT (%.1f%%)" \
  [llength [banned_instances $block]] $slvt $cells [expr {100.0 * $slvt / $cells}]]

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
  --output $eco_dir/klayout.lyt \
  --reference-dir $eco_dir \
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
  -rd in_def=$eco_dir/6_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$eco_dir/6_final.gds \
  -rd tech_file=$eco_dir/klayout.lyt \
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
set gds_text [exec klayout -zz -rd gds=$eco_dir/6_final.gds -r flow/gds_cuts.py]
puts $gds_text
foreach {layer count} $gds_text {
  dict set gds_cuts $layer $count
}
dict for {layer count} $database_vias {
  puts "vias on $layer: $count in the database, [dict get $gds_cuts $layer] cuts in the GDS"
  if {[dict get $gds_cuts $layer] < $count} {
    error "eco final: $layer has [dict get $gds_cuts $layer] cuts in the GDS for $count vias in the database"
  }
}
