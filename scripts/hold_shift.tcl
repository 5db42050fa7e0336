# Per-endpoint hold slack at one corner, on placement estimates or on a SPEF

foreach name {SHIFT_DB SHIFT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold shift: $name is not set"
  }
}
set database $::env(SHIFT_DB)
if {![file readable $database]} {
  error "hold shift: no database $database"
}
set spef ""
if {[info exists ::env(SHIFT_SPEF)] && $::env(SHIFT_SPEF) ne ""} {
  set spef $::env(SHIFT_SPEF)
  if {![file readable $spef]} {
    error "hold shift: no SPEF $spef"
  }
}
read_db $database
source flow/kit.tcl
if {[llength $kit_corners] != 1} {
  error "hold shift: one corner a session, got $kit_corners"
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics
# Without a SPEF the block is timed as the tree stage's repair times it.
if {$spef eq ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source placement
} else {
  read_spef $spef
  set source [file tail $spef]
}

# Cells, for a later comparison of fan-in
set handle [open $::env(SHIFT_OUT).cells w]
foreach inst [$block getInsts] {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle

# Endpoints behind changed cells
# A cell that is new or has another master here than in the base list changes
# the timing of everything after it, and of everything after the driver of
# its inputs, whose load it changes. The walk goes forward through
# combinational cells and stops at registers, latches, clock gates and SRAMs.
proc stops_walk {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

set changed_ends {}
if {[info exists ::env(SHIFT_BASE_CELLS)] && $::env(SHIFT_BASE_CELLS) ne ""} {
  set base {}
  set handle [open $::env(SHIFT_BASE_CELLS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name master
    dict set base $name $master
  }
  close $handle
  if {![dict size $base]} {
    error "hold shift: $::env(SHIFT_BASE_CELLS) lists no cells"
  }
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  set removed 0
  dict for {name master} $base {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  if {$removed} {
    error "hold shift: $removed cells of the base list are gone, fan-in cannot be compared"
  }

  # Nets that the changed cells drive or load
  set queue {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [dict get $base $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend queue $net
      }
    }
  }

  # Forward walk
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set changed_ends [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops_walk [$inst getMaster]]} {
        dict set changed_ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "hold shift: $changed cells new or changed, [dict size $seen] nets after them, [dict size $changed_ends] endpoint pins behind them"
}

# Endpoint table
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold shift: no endpoint with a hold check in $database"
}
set handle [open $::env(SHIFT_OUT) w]
puts $handle [join {endpoint kind from_port startpoint slack data_arrival required launch_clock capture_clock changed} "\t"]
set written 0
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set port_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {$port_name eq "SI"} {
      set kind si
    } elseif {$port_name eq "D"} {
      set kind d
    } else {
      set kind other
    }
  }
  set start [get_property $end startpoint]
  set from_port [get_property $start is_port]
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  puts $handle [join [list $name $kind $from_port [get_full_name $start] \
    [format %.3f $slack] [format %.3f $arrival] [format %.3f $required] \
    [format %.3f $launch] [format %.3f $capture] [dict exists $changed_ends $name]] "\t"]
  incr written
}
close $handle
if {!$written} {
  error "hold shift: no endpoint with a finite hold slack in $database"
}
puts [format "hold shift: %d endpoints from %s with %s at %s, worst hold slack %.1f ps" \
  $written [file tail $database] $source $kit_corners [sta::worst_slack -min]]
