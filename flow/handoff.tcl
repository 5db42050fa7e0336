# Amiens-RMU hand-off views of one database, one step a session

set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_OUT)
set design amiens_rmu
if {$step ni {abstract corner mode}} {
  error "handoff: HANDOFF_STEP must be abstract, corner or mode, not $step"
}
file mkdir $out_dir/work

read_db $out_dir/$design.odb
set block [ord::get_db_block]

# Abstract and netlists
# The logic netlist leaves out fill, decap and tap cells, as the final stage
# does. The netlist with supplies keeps every instance of the layout.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
}

# Corners of this session
# A timing model session loads its own corner alone, a mode session all three.
set kit_names {SS slow TT typical FF fast}
if {$step eq "corner"} {
  set view_corner $::env(HANDOFF_CORNER)
  if {![dict exists $kit_names $view_corner]} {
    error "handoff: unknown corner $view_corner"
  }
  set view_corners [list $view_corner]
} else {
  set view_corners [dict keys $kit_names]
}

if {$step ne "abstract"} {
  set ::env(KIT_CORNERS) [lmap name $view_corners {dict get $kit_names $name}]
  if {![info exists ::env(DONT_USE_CELLS)]} {
    set ::env(DONT_USE_CELLS) ""
  }
  source flow/kit.tcl

  # Parasitics
  # A routed database is extracted with the rule set given, one SPEF a corner.
  # A placed one, used before routing, gets placement estimates.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$step eq "corner" && $routed} {
    set spef $out_dir/${design}_$view_corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $spef
    read_spef $spef
  } elseif {$step eq "corner"} {
    puts "handoff: $design.odb is not routed, so the parasitics are placement estimates"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out_dir/${design}_$view_corner.spef
  } elseif {$routed} {
    foreach name $view_corners {
      read_spef -corner [dict get $kit_names $name] $out_dir/${design}_$name.spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built $routed
}

# Mode constraints
# The register nearest the mean clock arrival at every corner becomes each
# port delay's reference pin, so all three corners are loaded. The SDC is read
# without the flow's check, because in shift OpenSTA passes no clock through a
# gate whose test enable is held at 1 and reports those registers unclocked.
if {$step eq "mode"} {
  read_sdc flow/amiens_rmu.sdc
  set mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  }
  write_sdc -no_timestamp -digits 3 $out_dir/${design}_$mode.sdc
}

# Timing model
# The model is written from a copy of the SDC with three changes.
# write_timing_model counts an input's driving cell into every arc, the clock
# port's included, so set_driving_cell goes and the top adds its own drivers.
# A model can refer only to clock input pins, and it drops every port timed
# against axil_clk or axil_aclk. So those two clocks go, clk reaches the
# AXI4-Lite registers through the divider's gate, and the AXI4-Lite ports are
# timed against clk. axil_aclk then gets an arc from clk.
proc edit_view_sdc {pattern replacement expected} {
  set count [regsub -all -line $pattern $::view_text $replacement ::view_text]
  if {$count != $expected} {
    error "handoff: expected $expected lines matching $pattern in flow/amiens_rmu.sdc, found $count"
  }
}

if {$step eq "corner"} {
  set handle [open flow/amiens_rmu.sdc]
  set view_text [read $handle]
  close $handle
  edit_view_sdc {^\s*set_driving_cell\s.*$} "" 1
  edit_view_sdc {^\s*create_generated_clock -name axil_a?clk\s.*$} "" 3
  edit_view_sdc {\[at_mean_arrival axil_aclk\]} {[at_mean_arrival clk]} 1
  set view_sdc $out_dir/work/views_$view_corner.sdc
  set handle [open $view_sdc w]
  puts -nonewline $handle $view_text
  close $handle
  read_sdc $view_sdc

  write_timing_model -library_name ${design}_$view_corner -cell_name $design $out_dir/${design}_$view_corner.lib
}
