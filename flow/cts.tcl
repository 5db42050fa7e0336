# Amiens-RMU clock tree: registers, gated branches and SRAMs on one tree from clk

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_scan.odb
source flow/kit.tcl
read_constraints
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cells_before [llength [$block getInsts]]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Clock wire model
# The platform estimates clock wires at 51 ohm/um, the M4 value. The tree's
# long wires go on M5, with 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Gates and SRAMs off clk
# The builder would put the clock gates and SRAMs on a sparse tree of their own
# that is not balanced against the registers. They come off clk here and are
# hung on the register tree once it stands.
set gate_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  }
}
foreach iterm [concat $gate_pins $sram_pins] {
  $iterm disconnect
}
set gated_nets {}
foreach iterm $gate_pins {
  lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
puts "clock sinks taken off clk: [llength $gate_pins] gates, [llength $sram_pins] sram pins"

# Forwarded clock off for the build
# A second clock on the divider gate's output net stops the builder
# (CTS-0114). The SDC creates it again once the tree stands.
delete_generated_clock [get_clocks axil_aclk]

# Register tree and one subtree for each gated net
# LVT and RVT buffers only, because the kit update bans the strongest SLVT
# buffers. Dummy loads are off because the builder picks an inverter that the
# database has no master for (CTS-0118).
set tree_nets [list [$clock_net getName]]
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load

# Tree walk
# Returns the nets below a root through clock buffers, each with the buffer
# that drives it, and the clock pins of the registers and latches they reach.
proc clock_subtree {root} {
  set nets {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output $inst]
          lappend queue $output
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Rising arrival at an instance pin, in ps: the latest of the loaded corners
# (max, the slow corner) or the earliest (min, the fast corner)
proc clock_arrival {iterm {min_max max}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_arrival {iterms {min_max max}} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [clock_arrival $iterm $min_max]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$inst getLocation] x y
  return [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

proc pin_distance {first second} {
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [ord::dbu_to_microns [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]]
}

lassign [clock_subtree $clock_net] register_tree register_sinks
set leaves {}
foreach entry $register_tree {
  lassign $entry net driver
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $entry
      break
    }
  }
}
puts "register tree: [llength $register_tree] nets, [llength $leaves] leaves, [llength $register_sinks] sinks"

# Forwarded clock from a leaf
# The axil_aclk port sits on the divider gate's output, ahead of the subtree.
# It moves to a buffer of the leaves' own size, fed where the leaf buffers are
# fed, so the port sees the axil_clk registers' arrival.
set port [$block findBTerm axil_aclk]
set register_clock [$port getNet]
if {![$register_clock rename axil_clk]} {
  error "cts: cannot rename [$register_clock getName] to axil_clk"
}
lassign [clock_subtree $register_clock] register_clock_tree register_clock_sinks
set port_x [[$port getBBox] xCenter]
set port_y [[$port getBBox] yCenter]
set nearest ""
set nearest_distance 1e18
foreach entry $register_clock_tree {
  lassign $entry net driver
  lassign [$driver getLocation] x y
  set span [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$span < $nearest_distance} {
    set nearest $driver
    set nearest_distance $span
  }
}
set feed [[$nearest findITerm A] getNet]
set port_buffer [odb::dbInst_create $block [$nearest getMaster] axil_aclk_buffer]
$port_buffer setLocation [expr {$port_x - 2000}] [expr {$port_y - 270}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $feed
$port disconnect
set port_net [odb::dbNet_create $block axil_aclk]
$port_net setSigType CLOCK
$port connect $port_net
[$port_buffer findITerm Y] connect $port_net
puts "axil_aclk driven by [[$nearest getMaster] getName] from [$feed getName], beside leaf [$nearest getName]"

# Gates and SRAMs onto the nearest leaf, to measure their branches
foreach iterm [concat $gate_pins $sram_pins] {
  set best ""
  set best_distance 1e18
  foreach entry $leaves {
    lassign $entry net driver
    set span [distance $iterm $driver]
    if {$span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  $iterm connect $best
}

# Clock net repair
estimate_parasitics -placement
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Clock gates and SRAMs onto the register tree
# A gate's branch (the gate and its own subtree) takes 90 to 170 ps, so the
# gate must be clocked that much ahead of the registers. Each group of nearby
# gates with similar branches, and each SRAM, gets a feed: a buffer beside a
# register-tree buffer that taps that buffer's input net, padding buffers and
# a driver beside the loads. The tap and the padding follow measured
# arrivals, and the feed keeps the long wire off the register tree.
proc landing {members} {
  set branch 0.0
  set landing 0.0
  set landing_fast 0.0
  foreach iterm $members {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sinks [list $iterm]
    } else {
      lassign [clock_subtree [[[$iterm getInst] findITerm GCLK] getNet]] branch_nets sinks
    }
    set sink_mean [mean_arrival $sinks]
    set branch [expr {$branch + $sink_mean - [clock_arrival $iterm]}]
    set landing [expr {$landing + $sink_mean}]
    set landing_fast [expr {$landing_fast + [mean_arrival $sinks min]}]
  }
  set count [llength $members]
  return [list [expr {$branch / $count}] [expr {$landing / $count}] [expr {$landing_fast / $count}]]
}

set feed_groups {}
set branches {}
foreach iterm $gate_pins {
  dict set branches $iterm [lindex [landing [list $iterm]] 0]
}
set free $gate_pins
while {[llength $free]} {
  set seed [lindex $free 0]
  set members {}
  set rest {}
  foreach iterm $free {
    if {[llength $members] < 16 && [pin_distance $seed $iterm] < 10.0
        && abs([dict get $branches $iterm] - [dict get $branches $seed]) < 15.0} {
      lappend members $iterm
    } else {
      lappend rest $iterm
    }
  }
  lappend feed_groups $members
  set free $rest
}
set gate_feeds [llength $feed_groups]
set sram_groups {}
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
foreach {name members} $sram_groups {
  lappend feed_groups $members
}
puts "feeds: $gate_feeds for [llength $gate_pins] gates, [dict size $sram_groups] for SRAMs"

set taps {}
foreach entry $register_tree {
  lassign $entry net driver
  lappend taps [$driver findITerm A]
}

# Feed of one group: tap buffer, repeaters, padding, driver
# An SRAM clock pin loads 25 fF, so the SRAM drivers are BUFx12. A wire's
# delay does not shrink from the slow to the fast corner as a buffer's does,
# and a BUFx4 driving 180 um from the tap landed the hot-page queue's gates
# about 55 ps after the register tree at the fast corner, with the landing set
# at the slow one. So the wire from the tap gets a BUFx8 repeater every 60 um.
# A repeater every 20 um was tried first: each BUFx4 stage took about 18 ps
# at the slow corner, and the hot-page queue's feeds landed up to 208 ps late
# with no tap early enough to make up for it.
set feed_repeat_um 60.0

# A repeater that would land on an SRAM or its halo goes just below it, into
# the rows: the SRAMs stand flush with the north core edge, and a repeater
# left over one would be legalized tens of um away from its wire.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 6000}] [expr {[$box yMin] - 3000}] \
      [expr {[$box xMax] + 6000}] [expr {[$box yMax] + 3000}]]
  }
}
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set y [expr {$y0 - 1000}]
    }
  }
  return [list $x $y]
}

proc build_feed {index members tap pads} {
  set block [ord::get_db_block]
  foreach iterm $members {
    $iterm disconnect
  }
  for {set stage 0} {$stage < 60} {incr stage} {
    set inst [$block findInst clock_feed_${index}_$stage]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
    }
    set net [$block findNet clock_feed_${index}_net$stage]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  lassign [[$tap getInst] getLocation] tap_x tap_y
  set span [ord::dbu_to_microns [expr {abs($centre_x - $tap_x) + abs($centre_y - $tap_y)}]]
  set repeaters [expr {int($span / $::feed_repeat_um)}]
  set input [$tap getNet]
  set last [expr {$repeaters + $pads + 1}]
  set driver BUFx4_ASAP7_75t_L
  if {[[[[lindex $members 0] getInst] getMaster] isBlock]} {
    set driver BUFx12_ASAP7_75t_L
  }
  for {set stage 0} {$stage <= $last} {incr stage} {
    set master BUFx2_ASAP7_75t_L
    if {$stage == 0} {
      set master BUFx4_ASAP7_75t_L
    } elseif {$stage <= $repeaters} {
      set master BUFx8_ASAP7_75t_L
    } elseif {$stage == $last} {
      set master $driver
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_feed_${index}_$stage]
    if {$stage <= $repeaters} {
      set fraction [expr {double($stage) / ($repeaters + 1)}]
      $inst setLocation {*}[clear_of_macros [expr {round($tap_x + $fraction * ($centre_x - $tap_x))}] \
        [expr {round($tap_y + $fraction * ($centre_y - $tap_y))}]]
    } else {
      $inst setLocation $centre_x $centre_y
    }
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block clock_feed_${index}_net$stage]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  foreach iterm $members {
    $iterm connect $input
  }
  return $repeaters
}

# Expected delay of a feed from a tap to a group at the slow corner: the tap
# buffer and the driver, and a repeater with its wire every feed_repeat_um of
# the distance
proc feed_estimate {tap anchor} {
  return [expr {40.0 + 25.0 * int([pin_distance $anchor $tap] / $::feed_repeat_um)}]
}

# Tap whose expected landing comes closest to the wanted one without passing
# it, nearer taps first among equals. Where none is early enough, the tap of
# the earliest expected landing.
proc pick_tap {tap_arrivals anchor wanted} {
  set best ""
  set best_score 1e18
  set best_landing 0.0
  set earliest ""
  set earliest_landing 1e18
  foreach entry $tap_arrivals {
    lassign $entry tap time
    if {$time eq ""} {
      continue
    }
    set landing [expr {$time + [feed_estimate $tap $anchor]}]
    if {$landing < $earliest_landing} {
      set earliest $tap
      set earliest_landing $landing
    }
    if {$landing <= $wanted + 3.0} {
      set score [expr {$wanted - $landing + 0.1 * [pin_distance $anchor $tap]}]
      if {$score < $best_score} {
        set best $tap
        set best_score $score
        set best_landing $landing
      }
    }
  }
  if {$best eq ""} {
    return [list $earliest $earliest_landing]
  }
  return [list $best $best_landing]
}

# Tap choice and padding
# The first pass picks each feed's tap from the expected feed delay. Later
# passes measure each feed's landing at the slow and at the fast corner,
# against the register tree's mean at each, and move padding, or the tap if
# padding cannot absorb the error. The error acted on is the mean of the two,
# the fast one scaled to slow-corner delay by the register tree's own ratio.
set feeds {}
set pad_delay 12.0
for {set pass 1} {$pass <= 7} {incr pass} {
  set target [mean_arrival $register_sinks]
  set target_fast [mean_arrival $register_sinks min]
  set scale [expr {$target / $target_fast}]
  set tap_arrivals {}
  foreach tap $taps {
    lappend tap_arrivals [list $tap [clock_arrival $tap]]
  }
  set rebuilt 0
  set errors_slow {}
  set errors_fast {}
  set index 0
  set repeaters 0
  foreach members $feed_groups {
    lassign [landing $members] branch landing landing_fast
    set anchor [lindex $members 0]
    if {$pass == 1} {
      set wanted [expr {$target - $branch}]
      lassign [pick_tap $tap_arrivals $anchor $wanted] tap expected
      set pads [expr {max(0, round(($wanted - $expected) / $pad_delay))}]
    } else {
      set error_slow [expr {$landing - $target}]
      set error_fast [expr {$landing_fast - $target_fast}]
      set error [expr {($error_slow + $error_fast * $scale) / 2.0}]
      lappend errors_slow [format %.0f $error_slow]
      lappend errors_fast [format %.0f $error_fast]
      if {$pass == 7 || abs($error) <= 8.0} {
        incr index
        continue
      }
      lassign [dict get $feeds $index] tap pads
      set steps [expr {round($error / $pad_delay)}]
      if {$steps <= $pads} {
        set pads [expr {$pads - $steps}]
      } else {
        set expected [expr {[clock_arrival $tap] + [feed_estimate $tap $anchor] + $pads * $pad_delay}]
        set wanted [expr {$expected - $error}]
        lassign [pick_tap $tap_arrivals $anchor $wanted] tap expected
        set pads [expr {max(0, round(($wanted - $expected) / $pad_delay))}]
      }
    }
    incr repeaters [build_feed $index $members $tap $pads]
    dict set feeds $index [list $tap $pads]
    incr rebuilt
    incr index
  }
  if {$rebuilt} {
    # Legalized in every pass, so that the next pass measures the feeds
    # where they will stay. Legalizing only at the end moved the landings
    # of several feeds by 20 to 30 ps after their last measurement.
    detailed_placement -max_displacement {100 60}
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts "feed pass $pass: register mean [format %.1f $target] ps slow, [format %.1f $target_fast] ps fast, $rebuilt feeds built with $repeaters repeaters"
  puts "  landing errors, slow: [lsort -integer $errors_slow]"
  puts "  landing errors, fast: [lsort -integer $errors_fast]"
}

# Legalization
# The builder can drop a leaf buffer over an SRAM, beyond the legalizer's
# default reach from any row, so cells may move up to 100 um.
detailed_placement -max_displacement {100 60}

# Landing after legalization, measured as in the passes
estimate_parasitics -placement
sta::worst_slack_cmd max
set target [mean_arrival $register_sinks]
set target_fast [mean_arrival $register_sinks min]
set errors_slow {}
set errors_fast {}
foreach members $feed_groups {
  lassign [landing $members] branch landing landing_fast
  lappend errors_slow [format %.0f [expr {$landing - $target}]]
  lappend errors_fast [format %.0f [expr {$landing_fast - $target_fast}]]
}
puts "feeds after legalization: register mean [format %.1f $target] ps slow, [format %.1f $target_fast] ps fast"
puts "  landing errors, slow: [lsort -integer $errors_slow]"
puts "  landing errors, fast: [lsort -integer $errors_fast]"

# Propagated clocks
# The port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "tree before repair: worst slack max %.1f, tns max %.1f, worst slack min %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Timing repair follows in sessions of one corner each (flow/repair.tcl).
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/4_1_tree.odb

# Clock tree
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Clock pin slew, worst of both corners
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "worst clock pin slew [format %.1f $worst_slew] at $worst_pin"

# Timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Cells added
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|clock_feed|axil_aclk_buffer|hold|rebuffer|split|wire|place|delay|max_cap|max_length|buffer)} [$inst getName] -> prefix]} {
    dict incr counts $prefix
  }
}
puts "cells before $cells_before, after [llength [$block getInsts]]"
puts "cells by prefix: $counts"
