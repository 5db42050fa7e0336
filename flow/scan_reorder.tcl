# Scan chains reordered on the clock tree

set flow_dir $::env(FLOW_DIR)
set started [clock milliseconds]
read_db $flow_dir/4_1_tree.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Chain list of the stitch
# Each line: chain, position, flop or lockup, instance, clock
set chains {}
set file [open $flow_dir/3_scan_chains.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] chain position kind name clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: no instance $name from the chain list"
  }
  dict lappend chains $chain [list $kind $inst $clock]
}
close $file
if {[dict size $chains] != 8} {
  error "scan reorder: expected 8 chains in the list, found [dict size $chains]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Clock path of a leaf
# The nets from clk down to the leaf, through buffers and clock gates
set path_of_leaf {}
proc clock_path {leaf} {
  global path_of_leaf
  if {[dict exists $path_of_leaf $leaf]} {
    return [dict get $path_of_leaf $leaf]
  }
  set path [list $leaf]
  set net $leaf
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  dict set path_of_leaf $leaf $path
  return $path
}

# Stages below the last net that two leaves share
proc divergence {first second} {
  set first_path [clock_path $first]
  set second_path [clock_path $second]
  set common 0
  foreach a $first_path b $second_path {
    if {$a ne $b} {
      break
    }
    incr common
  }
  return [expr {[llength $first_path] + [llength $second_path] - 2 * $common}]
}

# Order of one run
# Flops of one leaf share their clock path down to the leaf buffer, so a
# step between them carries almost no skew or derate pessimism at hold. A
# step between leaves carries the early and late derates of both branches
# below their last common net, about 20 ps at FF when the branches part at
# the root. The run therefore takes each leaf's flops together, walked by
# nearest neighbour, and visits the leaves roughly where the stitch first met
# them: the next leaf is the one among the next few that parts latest from
# the current one. The run's first and last flops stay, so lockup latches,
# synchronizer stages and chain ends keep their places.
set leaf_window 12
proc reorder_run {run} {
  global leaf_window
  if {[llength $run] <= 3} {
    return $run
  }
  set first [lindex $run 0]
  set last [lindex $run end]

  set leaves {}
  foreach inst [lrange $run 1 end-1] {
    dict set leaves [[$inst findITerm CLK] getNet] $inst 1
  }
  set pending [dict keys $leaves]

  set order [list $first]
  set here [centre $first]
  set current [[$first findITerm CLK] getNet]
  while {[llength $pending]} {
    set best 0
    set best_cost 1e9
    set index 0
    foreach leaf [lrange $pending 0 $leaf_window-1] {
      set cost [divergence $current $leaf]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    set left [dict keys [dict get $leaves $current]]
    while {[llength $left]} {
      set nearest 0
      set nearest_distance 1e18
      set index 0
      foreach inst $left {
        set span [distance $here [centre $inst]]
        if {$span < $nearest_distance} {
          set nearest $index
          set nearest_distance $span
        }
        incr index
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      set here [centre $inst]
      set left [lreplace $left $nearest $nearest]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $run]} {
    error "scan reorder: a run of [llength $run] flops came back with [llength $order]"
  }
  return $order
}

# Steps between leaves, before and after
proc leaf_steps {order} {
  set count 0
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Restitching
# A step of more than 30 um gets a buffer beside the flop it leaves, as in the
# stitch. The stitch's hop buffers inside a run are taken out first.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set hop_limit [ord::microns_to_dbu 30.0]

proc place_near {inst x y} {
  global core row_height
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set hop_index 0
while {[$block findInst scan_reorder_hop_$hop_index] ne "NULL"} {
  incr hop_index
}
set removed_hops 0
set added_hops 0
set report {}
set list_file [open $flow_dir/4_scan_chains.txt w]
dict for {chain entries} $chains {
  # Runs between lockup latches
  set runs {}
  set run {}
  foreach entry $entries {
    lassign $entry kind inst clock
    if {$kind eq "lockup"} {
      lappend runs $run
      set run {}
    } else {
      lappend run $inst
    }
  }
  lappend runs $run

  set steps_before 0
  set steps_after 0
  set wire_before 0
  set wire_after 0
  set new_runs {}
  foreach run $runs {
    set order [reorder_run $run]
    incr steps_before [leaf_steps $run]
    incr steps_after [leaf_steps $order]
    for {set index 1} {$index < [llength $run]} {incr index} {
      incr wire_before [distance [centre [lindex $run $index-1]] [centre [lindex $run $index]]]
      incr wire_after [distance [centre [lindex $order $index-1]] [centre [lindex $order $index]]]
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
      set source [lindex $order $index-1]
      set target [lindex $order $index]
      set scan_input [$target findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      set driver [driver_of $old_net]
      if {$driver ne "" && [string match scan_hop_* [[$driver getInst] getName]]
          && [llength [$old_net getITerms]] == 1} {
        set hop [$driver getInst]
        odb::dbInst_destroy $hop
        odb::dbNet_destroy $old_net
        incr removed_hops
      }
      set net [[$source findITerm QN] getNet]
      set from [centre $source]
      if {[distance $from [centre $target]] > $hop_limit} {
        set name scan_reorder_hop_$hop_index
        set hop [odb::dbInst_create $block $buffer_master $name]
        place_near $hop {*}$from
        [$hop findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_output]
        [$hop findITerm Y] connect $net
        incr hop_index
        incr added_hops
      }
      $scan_input connect $net
    }
    lappend new_runs $order
  }

  # Chain list in the new order
  set position 0
  set lockup 0
  set run_index 0
  foreach entry $entries {
    lassign $entry kind inst clock
    if {$kind eq "lockup"} {
      puts $list_file "$chain $position lockup [$inst getName] $clock"
      incr run_index
      set lockup 0
    } else {
      set member [lindex $new_runs $run_index $lockup]
      set member_clock [lindex [lsearch -exact -inline -index 1 $entries $member] 2]
      puts $list_file "$chain $position flop [$member getName] $member_clock"
      incr lockup
      incr position
    }
  }
  lappend report [format "  chain %s: %d flops, steps between leaves %d -> %d, SI wire %.0f -> %.0f um" \
    $chain [llength [lsearch -all -index 0 $entries flop]] $steps_before $steps_after \
    [ord::dbu_to_microns $wire_before] [ord::dbu_to_microns $wire_after]]
}
close $list_file

# Legalization and supplies
detailed_placement -max_displacement {40 20}
check_placement -verbose
global_connect
write_db $flow_dir/4_1_scan.odb

puts "scan reorder: $removed_hops hop buffers removed, $added_hops added"
puts [join $report "\n"]
puts [format "scan reorder: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
