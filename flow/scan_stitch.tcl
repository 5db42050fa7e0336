# Eight scan chains stitched by location, with lockup latches between clocks

set flow_dir $::env(FLOW_DIR)
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : $flow_dir}]
set started [clock milliseconds]
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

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

proc port_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Clock of a register
# The clock pin is followed back through gates and buffers to the port. A
# register behind the divider's gate is on axil_clk, any other on clk.
set divider_gate ""
foreach inst [$block getInsts] {
  if {[string match u_divider.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend divider_gate $inst
  }
}
if {[llength $divider_gate] != 1} {
  error "scan stitch: expected one clock gate under u_divider, found [llength $divider_gate]"
}
set clock_of_net {}
proc clock_of {inst} {
  global divider_gate clock_of_net
  set first [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_of_net $first]} {
    return [dict get $clock_of_net $first]
  }
  set net $first
  set clock clk
  while {[set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$source eq $divider_gate} {
      set clock axil_clk
    }
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "scan stitch: clock of [$inst getName] runs through a $master"
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} {
    error "scan stitch: clock of [$inst getName] does not start at port clk"
  }
  dict set clock_of_net $first $clock
  return $clock
}

# Scan flops
# A point is {x y instance clock}. Synchronizer stages are kept off chain ends
# and off the input of a lockup latch. There a stage would also drive scan_out
# or the latch in func, and the crossing check allows a stage before the last
# no load but the next stage.
set points {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend points [list {*}[centre $inst] $inst [clock_of $inst]]
  if {[string match u_*_reset.stage* [$inst getName]]} {
    dict set synchronizer $inst 1
  }
}
set flop_count [llength $points]
if {[dict size $synchronizer] != 6} {
  error "scan stitch: expected six synchronizer stages, found [dict size $synchronizer]"
}

# Column sweep
# Points are cut into columns of the given width, counted from one end, and
# each column is swept up or down in turn. Returns the order and its length
# from the point before it.
proc sweep {points width from_east upward before} {
  set keyed {}
  foreach point $points {
    set x [lindex $point 0]
    lappend keyed [list [expr {($from_east ? -$x : $x) / $width}] $point]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index {1 1} $keyed]]
  set order {}
  set column {}
  set current ""
  foreach item $keyed {
    lassign $item index point
    if {$index ne $current && [llength $column]} {
      lappend order {*}[expr {$upward ? $column : [lreverse $column]}]
      set upward [expr {!$upward}]
      set column {}
    }
    set current $index
    lappend column $point
  }
  lappend order {*}[expr {$upward ? $column : [lreverse $column]}]
  set length 0
  foreach point $order {
    incr length [distance $before $point]
    set before $point
  }
  return [list $order $length]
}

# Shortest sweep over a few column widths and both first directions
proc best_sweep {points from_east before} {
  set best ""
  foreach microns {1 1.5 2 3 4 6 8} {
    set width [ord::microns_to_dbu $microns]
    foreach upward {0 1} {
      set result [sweep $points $width $from_east $upward $before]
      if {$best eq "" || [lindex $result 1] < [lindex $best 1]} {
        set best $result
      }
    }
  }
  return [lindex $best 0]
}

# Gated groups
# Each gate's subtree lands a few ps off the others, so a chain that steps
# back and forth between the flops of neighbouring gates (the hot-page queue's
# entries sit side by side) puts a hold check across that error at every hop.
# Flops of one gate that lie close together are therefore taken in one run,
# where the sweep first meets them.
set gate_of_net {}
proc gate_of {inst} {
  global gate_of_net
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $gate_of_net $net]} {
    set driver [driver_of $net]
    set gate ""
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
    }
    dict set gate_of_net $net $gate
  }
  return [dict get $gate_of_net $net]
}

proc group_gates {order} {
  set members {}
  foreach point $order {
    set gate [gate_of [lindex $point 2]]
    if {$gate ne ""} {
      dict lappend members $gate $point
    }
  }
  set compact {}
  dict for {gate points} $members {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] > 1 && $span <= [ord::microns_to_dbu 20]} {
      dict set compact $gate 1
    }
  }
  set result {}
  set done {}
  foreach point $order {
    set gate [gate_of [lindex $point 2]]
    if {$gate eq "" || ![dict exists $compact $gate]} {
      lappend result $point
    } elseif {![dict exists $done $gate]} {
      lappend result {*}[dict get $members $gate]
      dict set done $gate 1
    }
  }
  return $result
}

# Moves synchronizer stages in from the ends of a run of one clock
proc keep_inside {run head} {
  global synchronizer
  set tail {}
  while {[llength $run] && [dict exists $synchronizer [lindex $run end 2]]} {
    set tail [linsert $tail 0 [lindex $run end]]
    set run [lrange $run 0 end-1]
  }
  if {[llength $tail]} {
    if {![llength $run]} {
      error "scan stitch: a run of synchronizer stages alone"
    }
    set run [concat [lrange $run 0 end-1] $tail [list [lindex $run end]]]
  }
  if {$head && [dict exists $synchronizer [lindex $run 0 2]]} {
    set first 0
    while {[dict exists $synchronizer [lindex $run $first 2]]} {
      incr first
    }
    set run [concat [list [lindex $run $first]] [lrange $run 0 $first-1] [lrange $run $first+1 end]]
  }
  return $run
}

# Bands
# The clk flops are cut by height into eight bands, one a chain. Each chain
# starts and ends at the east edge beside the scan pins: it runs west through
# the lower half of its band and back east through the upper half. The
# axil_clk registers sit together at the east end, so they open the chain
# whose band holds most of them, which then takes fewer clk flops. Only that
# chain changes clock, once.
set outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend outputs [list $index [lindex [port_centre scan_out\[$index\]] 1]]
}
set outputs [lsort -integer -index 1 $outputs]
set by_height [lsort -integer -index 1 $points]
set register_side [lmap point $by_height {expr {[lindex $point 3] eq "axil_clk" ? $point : [continue]}}]
set core_side [lmap point $by_height {expr {[lindex $point 3] eq "clk" ? $point : [continue]}}]

set sizes {}
set register_band 0
set most 0
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
  lappend sizes [expr {$last - $first + 1}]
  set held [llength [lsearch -all -index 3 [lrange $by_height $first $last] axil_clk]]
  if {$held > $most} {
    set most $held
    set register_band $band
  }
}
lset sizes $register_band [expr {[lindex $sizes $register_band] - [llength $register_side]}]

set chains {}
set first 0
set band 0
foreach output $outputs size $sizes {
  set index [lindex $output 0]
  set members [lrange $core_side $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]

  set before [port_centre scan_in\[$index\]]
  set runs {}
  if {$band == $register_band} {
    set order [group_gates [best_sweep $register_side 1 $before]]
    lappend runs [keep_inside $order 1]
    set before [lindex $order end]
  }
  set west [group_gates [best_sweep [lrange $members 0 $half-1] 1 $before]]
  set east [group_gates [best_sweep [lrange $members $half end] 0 [lindex $west end]]]
  lappend runs [keep_inside [concat $west $east] [expr {![llength $runs]}]]
  dict set chains $index $runs
  incr band
}

# Stitching
# SDFHx1 has QN only, so a chain inverts at every flop. Where a chain changes
# clock it passes a DLLx1, clocked by the register before it and open while
# that clock is low, so a bit launched at a rising edge moves on half a period
# later and the next register samples the old bit at that edge whichever
# clock comes first. In shift axil_clk comes through the divider's gate, after
# clk. A DHLx1 would be open at the launch edge and pass the race on.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

proc place_near {inst x y} {
  global core row_height
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Long hops
# A hop of more than 30 um, over a macro or out to a scan_out buffer, gets a
# buffer beside the flop it leaves, so that the flop's functional net carries
# one more pin and not the wire.
set hop_limit [ord::microns_to_dbu 30.0]
set hop_count 0
proc hop {net from to} {
  global block buffer_master hop_limit hop_count
  if {[distance $from $to] <= $hop_limit || ![string match SDFH* [[[lindex $from 2] getMaster] getName]]} {
    return $net
  }
  set name scan_hop_$hop_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  place_near $buffer [lindex $from 0] [lindex $from 1]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_output]
  [$buffer findITerm Y] connect $output
  incr hop_count
  return $output
}

set report {}
file mkdir $scan_dir
set list_file [open $scan_dir/3_scan_chains.txt w]
set lockup_total 0
set wire_total 0
set removed_ties 0
for {set index 0} {$index < $chain_count} {incr index} {
  set runs [dict get $chains $index]

  # Input buffer beside the port
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  lassign [port_centre scan_in\[$index\]] port_x port_y
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
  place_near $buffer $port_x $port_y
  set previous_net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous_net
  set previous_point [list {*}[centre $buffer] $buffer ""]

  set length 0
  set lockups 0
  set longest 0
  set wire 0
  set position 0
  foreach run $runs {
    if {$length} {
      set source [lindex $previous_point 2]
      set target [lindex $run 0]
      set name scan_lockup_${index}_$lockups
      set lockup [odb::dbInst_create $block $lockup_master $name]
      place_near $lockup [expr {([lindex $previous_point 0] + [lindex $target 0]) / 2}] \
        [expr {([lindex $previous_point 1] + [lindex $target 1]) / 2}]
      [$lockup findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_output]
      [$lockup findITerm Q] connect $previous_net
      puts $list_file "$index $position lockup $name [lindex $previous_point 3]"
      incr lockups
    }
    foreach point $run {
      lassign $point x y inst clock
      set step [distance $previous_point $point]
      incr wire $step
      set longest [expr {max($longest, $step)}]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect [hop $previous_net $previous_point $point]
      set previous_net [[$inst findITerm QN] getNet]
      puts $list_file "$index $position flop [$inst getName] $clock"
      set previous_point $point
      incr length
      incr position
    }
  }

  # Output buffer from synthesis, taken off its tie cell
  set buffer [[driver_of [[$block findBTerm scan_out\[$index\]] getNet]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan stitch: scan_out\[$index\] is driven by a [[$buffer getMaster] getName], not a buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [hop $previous_net $previous_point [centre $buffer]]
  incr wire [distance $previous_point [centre $buffer]]
  # The port buffer may sit behind another buffer of the tie
  set net $tie_net
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed_ties
      break
    } elseif {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    } else {
      break
    }
  }

  lappend report [format "  chain %d: %d flops, %d lockup, output %s, SI wire %.0f um, longest step %.1f um" \
    $index $length $lockups [expr {$length % 2 ? "inverted" : "true"}] \
    [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
  incr lockup_total $lockups
  incr wire_total $wire
}
close $list_file

# Nets named like an instance
# Verilog keeps instance and net names in one space, so a netlist with such a
# pair does not compile. The scan-enable root buffer and its net are one case.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    lappend renamed $name
  }
}

# Legalization and supplies
detailed_placement
check_placement -verbose
global_connect
write_db $scan_dir/3_scan.odb

puts "scan stitch: $flop_count flops in $chain_count chains, $lockup_total lockup latches, $hop_count hop buffers, $removed_ties tie cells removed"
puts "scan stitch: nets renamed: [expr {[llength $renamed] ? $renamed : "none"}]"
puts [join $report "\n"]
puts [format "scan stitch: %.0f um of scan wire between cell centres, %.1f s" \
  [ord::dbu_to_microns $wire_total] [expr {([clock milliseconds] - $started) / 1000.0}]]
