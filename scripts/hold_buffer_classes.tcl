# Hold buffers of a database by class of the endpoint that they serve
#
# Every buffer that a hold repair inserted (named hold* by the resizer, or
# <port>_hold_* on the reset synchronizers' inputs) is traced forward through
# further buffers and gates to the register and SRAM pins that it feeds, and back through buffers to the
# pin or port that launches its path. It is counted in the class of what it
# serves, with the classes of scripts/hold_census.tcl: input_port when its
# path starts at a port, sram when it feeds an SRAM pin, scan_same_leaf or
# scan_across for a flop's SI fed from a flop on the same or another clock
# leaf, data_same_leaf or data_across for a D pin, lockup for a lockup latch,
# and other. Env: CLASS_DB, CLASS_OUT (a table is written to CLASS_OUT.txt and
# one line per buffer to CLASS_OUT.csv).

foreach name {CLASS_DB CLASS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold buffer classes: $name is not set"
  }
}
set database $::env(CLASS_DB)
set out_name $::env(CLASS_OUT)
if {![file readable $database]} {
  error "hold buffer classes: no database $database"
}
read_db $database
set block [ord::get_db_block]

# Spare buffers are never hold buffers, whatever a name pattern would match:
# they sit on a tie net and serve no path until a metal-only change uses them.
proc is_hold_buffer {inst} {
  set name [$inst getName]
  return [expr {![string match spare_* $name] && [regexp {^(hold[0-9]+|[a-z_]+_hold_[0-9]+)$} $name]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a path: back through buffers to a port or a cell's output
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sinks of a buffer: forward through buffers and other combinational cells
# to the pins of registers, latches, clock gates and SRAMs, and to output
# ports. The repair often puts the buffer before a gate that feeds the
# register, so the walk goes on through gates, up to 500 nets.
proc passes {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc sinks_of {inst} {
  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 500} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[passes $sink]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc clock_net {inst} {
  foreach name {CLK CLKN clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set classes {scan_same_leaf scan_across lockup data_same_leaf data_across sram input_port other}
set counts {}
foreach class $classes {
  dict set counts $class 0
}
set csv [open $out_name.csv w]
puts $csv "buffer,master,class,source,sink"
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst] || ![is_buffer $inst]} {
    continue
  }
  incr total
  set source [source_of [[$inst findITerm A] getNet]]
  set sinks [sinks_of $inst]
  set source_inst ""
  if {$source ne "" && ![string match *dbBTerm $source]} {
    set source_inst [$source getInst]
  }
  # The sink that decides the class: an SRAM pin first, then a register pin
  set sink ""
  foreach candidate $sinks {
    if {[string match *dbITerm $candidate] && [[[$candidate getInst] getMaster] isBlock]} {
      set sink $candidate
      break
    }
  }
  if {$sink eq "" && [llength $sinks]} {
    set sink [lindex $sinks 0]
  }
  if {$source ne "" && [string match *dbBTerm $source]} {
    set class input_port
  } elseif {$sink eq "" || [string match *dbBTerm $sink]} {
    set class other
  } else {
    set sink_inst [$sink getInst]
    set sink_master [[$sink_inst getMaster] getName]
    set pin [[$sink getMTerm] getName]
    if {[[$sink_inst getMaster] isBlock]} {
      set class sram
    } elseif {[string match DLL* $sink_master] || ($source_inst ne "" && [string match DLL* [[$source_inst getMaster] getName]])} {
      set class lockup
    } elseif {$source_inst ne "" && $pin in {SI D}} {
      set launch [clock_net $source_inst]
      set capture [clock_net $sink_inst]
      set same [expr {$launch ne "" && $launch ne "NULL" && $launch eq $capture}]
      set kind [expr {$pin eq "SI" ? "scan" : "data"}]
      set class [expr {$same ? "${kind}_same_leaf" : "${kind}_across"}]
    } else {
      set class other
    }
  }
  dict incr counts $class
  set source_name [expr {$source eq "" ? "-" : ([string match *dbBTerm $source] ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]")}]
  set sink_name [expr {$sink eq "" ? "-" : ([string match *dbBTerm $sink] ? [$sink getName] : "[[$sink getInst] getName]/[[$sink getMTerm] getName]")}]
  puts $csv [join [list [$inst getName] [[$inst getMaster] getName] $class $source_name $sink_name] ,]
}
close $csv
if {$total == 0} {
  error "hold buffer classes: no hold buffer in $database"
}
set out [open $out_name.txt w]
puts $out "hold buffers in $database by class"
foreach class $classes {
  puts $out [format "%-16s %6d" $class [dict get $counts $class]]
}
puts $out [format "%-16s %6d" all $total]
close $out
puts [read [open $out_name.txt]]
