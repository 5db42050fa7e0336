# Hold census at the fast corner: every endpoint below the repair's aim, by class

set flow_dir $::env(FLOW_DIR)
set census_db $::env(CENSUS_DB)
set census_out $::env(CENSUS_OUT)
set margin 8.0
set ::census_limit 100000
if {[info exists ::env(CENSUS_LIMIT)]} {
  set ::census_limit $::env(CENSUS_LIMIT)
}
if {[info exists ::env(CENSUS_MARGIN)]} {
  set margin $::env(CENSUS_MARGIN)
}
if {![file readable $census_db]} {
  error "census: no database $census_db"
}
read_db $census_db

# The census reads the clock tree, so a database whose registers still sit on
# the clk port's net is refused.
set clock_sinks [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_sinks > 64} {
  error "census: no clock tree in $census_db, clk itself drives $clock_sinks pins"
}
set ::env(KIT_CORNERS) fast
source flow/kit.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Parasitics as the repair sessions see them
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock structure
# Each register's leaf is the net on its clock pin. A leaf is gated when a
# clock gate stands between it and clk.
proc leaf_gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc clock_pin_of {inst} {
  foreach name {CLK CLKN CE clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Endpoints below the aim
set path_ends [find_timing_paths -path_delay min -group_path_count $::census_limit -endpoint_path_count 1 \
  -slack_max [expr {$margin - 0.001}] -unique_paths_to_endpoint]
puts "census: [llength $path_ends] endpoints below $margin ps at the fast corner"
if {![llength $path_ends]} {
  error "census: no endpoint below the aim, so nothing was classified"
}

# Spare flops take D from a tie cell, so they are never data endpoints. Their
# SI is a real shift path, counted in its scan class like any other and
# tallied here as well, so that the spares' share of hold work is seen.
set spare_endpoints 0
set classes {scan_same_leaf scan_across lockup data_same_leaf data_across sram input_port other}
set csv [open $census_out.csv w]
puts $csv "class,endpoint,startpoint,slack,launch_clock,capture_clock,skew,data_delay,launch_leaf,capture_leaf,gated"
set rows {}
foreach path_end $path_ends {
  set slack [sta::time_sta_ui [$path_end slack]]
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  # Instance pins are named inst/pin and ports have no slash.
  set end_port [expr {[string first / $end_name] < 0}]
  set start_port [expr {[string first / $start_name] < 0}]
  set end_inst NULL
  if {!$end_port} {
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  }
  set pin_name [lindex [split $end_name /] end]
  if {[string match spare_* $end_name]} {
    incr spare_endpoints
  }

  # Clock arrivals and data delay
  set data_arrival [sta::time_sta_ui [[$path_end path] arrival]]
  set launch ""
  set launch_leaf ""
  if {!$start_port} {
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set clock_iterm [clock_pin_of $start_inst]
    if {$clock_iterm ne ""} {
      set launch [pin_arrival [$start_inst getName]/[[$clock_iterm getMTerm] getName]]
      set launch_leaf [$clock_iterm getNet]
    }
  } else {
    # An input port launches at its reference clock's arrival plus its input delay.
    set start_inst ""
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  set capture ""
  set capture_leaf ""
  if {$end_inst ne "NULL" && !$end_port} {
    set clock_iterm [clock_pin_of $end_inst]
    if {$clock_iterm ne ""} {
      set capture [pin_arrival [$end_inst getName]/[[$clock_iterm getMTerm] getName]]
      set capture_leaf [$clock_iterm getNet]
    }
  }
  set skew ""
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$capture - $launch}]
  }
  set data_delay ""
  if {$launch ne ""} {
    set data_delay [expr {$data_arrival - $launch}]
  }

  # Class
  set end_master ""
  if {$end_inst ne "NULL" && !$end_port} {
    set end_master [$end_inst getMaster]
  }
  set same_leaf [expr {$launch_leaf ne "" && $launch_leaf eq $capture_leaf}]
  if {$start_port} {
    set class input_port
  } elseif {$end_master ne "" && [$end_master isBlock]} {
    set class sram
  } elseif {($end_master ne "" && [string match DLL* [$end_master getName]])
            || ($start_inst ne "" && [string match DLL* [[$start_inst getMaster] getName]])} {
    set class lockup
  } elseif {$end_master ne "" && $pin_name eq "SI" && $start_inst ne ""} {
    set class [expr {$same_leaf ? "scan_same_leaf" : "scan_across"}]
  } elseif {$end_master ne "" && $pin_name eq "D" && $start_inst ne ""} {
    set class [expr {$same_leaf ? "data_same_leaf" : "data_across"}]
  } else {
    set class other
  }
  set leaf_names {}
  set gated {}
  foreach leaf [list $launch_leaf $capture_leaf] {
    if {$leaf eq "" || $leaf eq "NULL"} {
      lappend leaf_names -
      lappend gated -
    } else {
      lappend leaf_names [$leaf getName]
      lappend gated [leaf_gated $leaf]
    }
  }
  puts $csv [join [list $class $end_name $start_name [format %.2f $slack] $launch $capture $skew $data_delay {*}$leaf_names [join $gated /]] ,]
  lappend rows [list $class $slack $skew $data_delay]
}
close $csv

# Summary by class
# The typical path is the median by slack. Skew is capture minus launch clock
# arrival, so a positive skew eats hold margin.
set out [open $census_out.txt w]
set total_count 0
set total_below 0
set total_sum 0.0
set total_short 0.0
puts $out [format "%-16s %6s %6s %9s %9s %9s %10s %8s %8s" class count below0 0_to_aim worst_ps tns_ps short_ps skew_ps data_ps]
foreach class $classes {
  set members [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $class]]
  set count [llength $members]
  if {!$count} {
    puts $out [format "%-16s %6d %6d %9d %9s %9s %10s %8s %8s" $class 0 0 0 - - - - -]
    continue
  }
  set below 0
  set sum 0.0
  set short 0.0
  foreach row $members {
    lassign $row name slack
    set sum [expr {$sum + min($slack, 0.0)}]
    set short [expr {$short + $slack - $margin}]
    if {$slack < 0} {
      incr below
    }
  }
  lassign [lindex $members [expr {$count / 2}]] name median_slack skew data_delay
  set skew_text [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
  set data_text [expr {$data_delay eq "" ? "-" : [format %.1f $data_delay]}]
  puts $out [format "%-16s %6d %6d %9d %9.1f %9.1f %10.1f %8s %8s" $class $count $below [expr {$count - $below}] \
    [lindex $members 0 1] $sum $short $skew_text $data_text]
  incr total_count $count
  incr total_below $below
  set total_sum [expr {$total_sum + $sum}]
  set total_short [expr {$total_short + $short}]
}
puts $out [format "%-16s %6d %6d %9d %9s %9.1f %10.1f" all $total_count $total_below \
  [expr {$total_count - $total_below}] "" $total_sum $total_short]
puts $out "spare flops among the endpoints: $spare_endpoints"
close $out
puts [read [open $census_out.txt]]
