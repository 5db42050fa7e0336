# Spare cells of a database by island, with their reach over the standard cells

set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$flow_dir/3_place.odb"}]
if {![file readable $database]} {
  puts "FAIL spare list: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input sits on its island's tie net and its
# output drives nothing but, for a flop, the next scan input. Hold repair
# on the scan path may put buffers (hold*) between a spare flop's QN and the
# next SI, so the loads are followed through such buffers.
proc only_scan_inputs {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      continue
    }
    if {$depth < 8 && [string match hold* [$load_inst getName]] && [string match BUF* [[$load_inst getMaster] getName]]} {
      foreach out [$load_inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![only_scan_inputs [$out getNet] [expr {$depth + 1}]]} {
          return 0
        }
      }
      continue
    }
    return 0
  }
  return 1
}

proc state_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return used
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {![only_scan_inputs $net 0]} {
        return used
      }
    }
  }
  return free
}

# Clock of a flop: axil_clk when its clock path passes the divider's gate,
# else clk, with the net on its clock pin
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set clock clk
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_divider.* [$driver getName]]} {
        set clock axil_clk
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return "$clock ($leaf)"
}

# Spares by island
set islands {}
set kinds {}
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^(spare_.*)_tie$} $name -> island]} {
    set kind tie
  } elseif {![regexp {^(spare_.*)_([a-z0-9]+)_([0-9]+)$} $name -> island kind index]} {
    puts "FAIL spare list: $name is not named as a spare"
    exit 1
  }
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  lappend rows [list $name $master [microns $x] [microns $y] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {[$inst isDoNotTouch] ? "dont_touch" : "-"}] [expr {$kind eq "tie" ? "tie" : [state_of $inst]}]]
  if {$kind ne "tie"} {
    dict lappend islands $island $inst
    dict incr kinds "$kind $master"
  }
}
if {![dict size $islands]} {
  puts "FAIL spare list: no spare cells in $database"
  exit 1
}

puts "spare cells of $database"
puts [format "%-28s %-22s %10s %10s %-3s %-6s %-10s %s" name cell x_um y_um orient status flag state]
foreach row [lsort -dictionary -index 0 $rows] {
  puts [format "%-28s %-22s %10s %10s %-3s %-6s %-10s %s" {*}$row]
}

# Islands with their centre, clock and free spares
set centres {}
puts ""
puts [format "%-22s %5s %5s %10s %10s  %s" island cells free x_um y_um clock]
foreach island [lsort -dictionary [dict keys $islands]] {
  set members [dict get $islands $island]
  set sum_x 0
  set sum_y 0
  set free 0
  set clock -
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    if {[state_of $inst] eq "free"} {
      incr free
    }
    if {[[$inst getMaster] isSequential]} {
      set clock [clock_of $inst]
    }
  }
  set count [llength $members]
  set island_x [expr {$sum_x / $count}]
  set island_y [expr {$sum_y / $count}]
  lappend centres [list $island_x $island_y $island]
  puts [format "%-22s %5d %5d %10s %10s  %s" $island $count $free [microns $island_x] [microns $island_y] $clock]
}

puts ""
set total 0
foreach kind [lsort [dict keys $kinds]] {
  set count [dict get $kinds $kind]
  puts [format "spare %-30s %5d" $kind $count]
  incr total $count
}

# Reach
# Manhattan distance from the centre of every standard cell to the centre of
# the nearest island, as a metal-only change would wire it
set worst 0
set worst_cell ""
set distances {}
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  lassign [centre $inst] x y
  set nearest 1e18
  foreach island $centres {
    set distance [expr {abs([lindex $island 0] - $x) + abs([lindex $island 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island [lindex $island 2]
    }
  }
  lappend distances $nearest
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell "[$inst getName], [microns $x], [microns $y] um, from $nearest_island"
  }
}
set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
set high [lindex $distances [expr {int(0.99 * [llength $distances])}]]
puts ""
puts "spare list: $total spare cells in [dict size $islands] islands against $cells standard cells ([format %.2f [expr {100.0 * $total / $cells}]]%)"
puts "spare list: distance from a standard cell to the nearest island centre: median [microns $median] um,\
  99th percentile [microns $high] um, largest [microns $worst] um ($worst_cell)"
