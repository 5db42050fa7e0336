# Amiens-RMU sessions on a routed database: one corner, the kit as installed
# or as updated, constraints, extraction and reports
#
# With KIT_UPDATE_DIR set, the session takes the kit update built by make
# kit-update: its cell ban on top of the flow's own, its scaled estimation
# values and its scaled extraction rules. Without it, the installed kit.

source flow/kit.tcl
if {[llength $kit_corners] != 1} {
  error "routed session: one corner a session, got $kit_corners"
}
set corner [lindex $kit_corners 0]

set banned_cells {}
set rcx_rules $platform_dir/rcx_patterns.rules
set kit_label installed
if {[info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
  set kit_dir $::env(KIT_UPDATE_DIR)
  foreach file [list $kit_dir/dont_use.txt $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules] {
    if {![file exists $file]} {
      error "routed session: $file is missing, run make kit-update"
    }
  }
  set handle [open $kit_dir/dont_use.txt]
  set banned_cells [read $handle]
  close $handle
  set banned_lib_cells 0
  foreach name $banned_cells {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
      set_dont_use $cells
      incr banned_lib_cells
    }
  }
  puts "kit update: $banned_lib_cells of [llength $banned_cells] banned cells are in the $corner Liberty and set dont_use"
  # kit.tcl has read the installed estimation values, and these overwrite them.
  source $kit_dir/setRC.tcl
  set rcx_rules $kit_dir/rcx_patterns.rules
  set kit_label updated
}

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# Nets that should carry wires: signal and clock nets with two pins or more
proc wired_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[wired_net $net] && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc design_has_wires {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Half-perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Parasitics
# Routed nets get the extraction rules' parasitics. A net that a repair round
# has changed has lost its wires until the routing session, so it is given its
# pins' half-perimeter times the signal wire capacitance of the estimation
# values as a lumped load. A database without any routed wires is timed on
# placement estimates, the clock on M5 as in the tree stage.
#
# The SDC is read again once the parasitics are in, because it hangs every
# input delay on the register nearest the mean clock arrival, picked by the
# arrivals of the moment. Read on bare clock wires only, it picked another
# register than sign-off does on its extraction, one whose early arrival at
# FF was 6.1 ps later, so the rounds read the input ports' hold 6.1 ps looser
# than sign-off and left the L2 inputs at +0.1 ps where they aimed at 5.
set signal_wire_cap 0.0
proc load_parasitics {block spef} {
  if {![design_has_wires $block]} {
    puts "routed session: no routed wires, placement estimates"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_constraints
    return
  }
  # The extractor orders every wire it reads and drops the detailed router's
  # patch rectangles on the way (124,595 on the second closure build), so
  # a database written after it would have lost them. Each wire is copied
  # first and put back after.
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend saved $net $copy
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach {net copy} $saved {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  read_spef $spef
  set count 0
  set cap_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e-6 / 1e-15}]
  foreach net [unrouted_nets $block] {
    set load [expr {[net_span $net] * $cap_per_um}]
    set_load $load [get_nets -quiet [$net getName]]
    incr count
  }
  puts [format "routed session: parasitics extracted with %s, %d nets without wires loaded by span at %.3f fF/um" \
    [file tail [file dirname $::rcx_rules]]/[file tail $::rcx_rules] $count $cap_per_um]
  read_constraints
}

proc banned_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} {
      lappend found $inst
    }
  }
  return $found
}

# Slack and electrical figures in one line, for the summary
proc timing_line {prefix label} {
  puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, TNS %.1f ps, %d endpoints; %d slew and %d capacitance violations" \
    $prefix $label $::corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Long wires
# The paths from the centre across the bank crossbar, and those into and out
# of the way macros (address at Issue, way select at Read), take most of the
# extra capacitance of the kit update, so they are printed ahead of anything
# else.
proc report_long_wires {prefix} {
  set centre [get_cells -quiet {u_ingress.* u_tracker.* u_fill.*}]
  set banks [get_cells -quiet {u_bank0.* u_bank1.*}]
  set ways [get_cells -quiet {u_bank*.g_way*u_macro}]
  set groups [list \
    "bank crossbar, centre to banks" [list -from $centre -to $banks] \
    "bank crossbar, banks to centre" [list -from $banks -to $centre] \
    "way macros, address and data in" [list -to $ways] \
    "way select, macro data out" [list -from $ways]]
  foreach {title range} $groups {
    set paths [find_timing_paths -path_delay max {*}$range]
    if {![llength $paths]} {
      puts "$prefix long wires, $title: no path"
      continue
    }
    set worst [lindex $paths 0]
    puts [format "%s long wires, %s: worst setup slack %.1f ps, %s to %s" $prefix $title \
      [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
