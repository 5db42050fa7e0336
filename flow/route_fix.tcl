# Amiens-RMU repair round on a routed database, one corner a session
#
# Used by the frozen flow's fix stage (installed kit) and by the kit-update
# ECO (KIT_UPDATE_DIR set). A round swaps any banned cell for its allowed twin
# of the same footprint, times the block on extracted wires, repairs setup or
# hold with allowed cells only, legalizes only the new and resized cells and
# takes the wires off every net whose pins changed. The rounds route nothing:
# one routing session after the last round routes what they changed
# (flow/route_fix_route.tcl), since every detailed route of this block walks
# the whole die whatever the size of the change.

set out_dir $::env(FIX_DIR)
set round $::env(FIX_ROUND)
set step $::env(FIX_STEP)
set prefix $::env(FIX_PREFIX)
if {$step ni {setup hold}} {
  error "route fix: FIX_STEP must be setup or hold, not $step"
}
read_db $::env(FIX_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set round_start [clock seconds]

# Pin shapes by master
# Threshold-voltage twins have the same footprint and pins, so a wire that
# reaches one reaches the other. Masters with equal shapes share one class.
set pin_classes {}
set pin_class {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {![dict exists $pin_classes $shapes]} {
      dict set pin_classes $shapes [dict size $pin_classes]
    }
    dict set pin_class [$master getName] [dict get $pin_classes $shapes]
  }
}

# What a net's wire must reach: each pin with its cell's place and pin shapes
proc net_reach {net} {
  set reach {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend reach [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [dict get $::pin_class [[$inst getMaster] getName]]]
  }
  return [lsort $reach]
}

# State before the round
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set reach_before {}
foreach net [$block getNets] {
  if {[wired_net $net] && [$net getWire] ne "NULL"} {
    dict set reach_before [$net getName] [net_reach $net]
  }
}

# Banned cells to their twins
# Every cell that the kit update bans is an SLVT cell with an LVT and an RVT
# twin of the same footprint. LVT is the nearer in speed, so it goes first.
# The swap comes ahead of the parasitics, which would otherwise be left stale
# on the swapped cells' nets.
set swapped 0
foreach inst [banned_instances $block] {
  set name [[$inst getMaster] getName]
  set twin NULL
  foreach flavor {L R} {
    set candidate [$db findMaster [regsub {_SL$} $name _$flavor]]
    if {$candidate ne "NULL" && [$candidate getName] ni $banned_cells} {
      set twin $candidate
      break
    }
  }
  if {$twin eq "NULL"} {
    error "route fix: no allowed twin of $name for [$inst getName]"
  }
  puts "$prefix swap: [$inst getName] $name -> [$twin getName]"
  $inst swapMaster $twin
  incr swapped
}
puts "$prefix: $swapped banned instances swapped"

# Timing before
load_parasitics $block $out_dir/$round.spef
if {$step eq "setup"} {
  report_long_wires "$prefix $round"
}
timing_line $prefix "$round before"

# Repair
# Nets that repair changes get placement estimates, and the others keep their
# extracted parasitics. On a routed design repair_timing would take the
# changed nets to the global router, whose guides from the routed database
# miss some pins (RSZ-0074), so it is told that the design is not routed.
# Setup, slew and capacitance keep 10 ps and 10% over the extracted figures,
# and hold 5 ps, for the router's detours around the new cells.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_kit
proc design_is_routed {args} {
  return 0
}
if {$step eq "setup"} {
  # Setup repair leaves the hold buffers alone. It would otherwise remove
  # them and undo the hold repair of the other corners.
  set hold_buffers [get_cells -quiet {hold* *_hold_*}]
  if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  if {[llength $hold_buffers]} {
    unset_dont_touch $hold_buffers
  }
} else {
  # Hold repair at one corner cannot see setup at the slow corner, so it is
  # kept off the nets into endpoints that the last setup round left with
  # less than 20 ps of setup slack there.
  set critical {}
  if {[file exists $out_dir/setup_critical.txt]} {
    set handle [open $out_dir/setup_critical.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend critical $net
      }
    }
    close $handle
  }
  puts "$prefix: hold repair kept off [llength $critical] nets into setup-critical endpoints"
  repair_timing -hold -hold_margin 5
  foreach net $critical {
    $net setDoNotTouch 0
  }
}
rename design_is_routed ""
rename design_is_routed_kit design_is_routed

# Timing after, as the repair sees it: extracted wires, and placement
# estimates on the nets that it changed
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
timing_line $prefix "$round after"

# New and resized cells
# A cell swapped to a twin of another threshold voltage keeps its place and
# pins, and is not counted here.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]
      || [dict get $pin_class [lindex [dict get $cells_before $name] 0]] != [dict get $pin_class $master]} {
    dict set changed $name 1
  }
}
puts "$prefix: [dict size $changed] cells new or resized in $round"

# Only new and resized cells move
# Fill comes out first, to give them room. The routing session puts it back.
if {[dict size $changed]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires that no longer reach their pins are removed
set touched 0
foreach net [$block getNets] {
  if {![wired_net $net] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $reach_before $name] || [dict get $reach_before $name] ne [net_reach $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_connect
write_db $::env(FIX_OUT)
set unrouted [llength [unrouted_nets $block]]
puts "$prefix: $touched nets lost their wires in $round, $unrouted nets now without wires"

# Setup-critical endpoints for the hold rounds
if {$step eq "setup"} {
  set handle [open $out_dir/setup_critical.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max 20 -group_path_count 100000 -endpoint_path_count 1] {
    set net [get_nets -quiet -of_objects [get_property $path endpoint]]
    if {[llength $net]} {
      puts $handle [[sta::sta_to_db_net $net] getName]
      incr count
    }
  }
  close $handle
  puts "$prefix: $count endpoints with less than 20 ps of setup slack at the slow corner"
}
puts "$prefix $round: $swapped swapped, [dict size $changed] cells new or resized, $touched nets lost their wires, [expr {[clock seconds] - $round_start}] s"
