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
if {![info exists ::env(FIX_SETUP_MARGIN)] || ![string is double -strict $::env(FIX_SETUP_MARGIN)]} {
  error "route fix: FIX_SETUP_MARGIN must give the setup round's aim in ps"
}
set setup_margin $::env(FIX_SETUP_MARGIN)
if {$step ni {setup hold clock slew}} {
  error "route fix: FIX_STEP must be setup, hold, clock or slew, not $step"
}
if {$step eq "clock" && [info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
  error "route fix: the clock round belongs to the frozen flow, and the ECO may not touch the tree"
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

# Wires that no longer reach their pins are removed
proc unwire_changed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![wired_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::reach_before $name] || [dict get $::reach_before $name] ne [net_reach $net]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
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
# Nets that repair changes, or changes and takes back, get placement
# estimates, and the others keep their extracted parasitics. On a routed
# design repair_timing would take the changed nets to the global router,
# whose guides from the routed database miss some pins (RSZ-0074), so it is
# told that the design is not routed.
# Setup, slew and capacitance keep 10 ps and 10% over the extracted figures,
# and hold 5 ps, for the router's detours around the new cells.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_kit
proc design_is_routed {args} {
  return 0
}
if {$step eq "clock"} {
  # Clock leaf slew
  # The kit update adds 10% to the capacitance of M2 to M5, which took one
  # leaf from 57.4 ps to 60.5 ps of clock pin slew at TT, over the 60 ps
  # limit, in the first build of release 1.1; the ECO may not touch the tree.
  # So the frozen block keeps its leaves at 54 ps or less at this round's
  # corner (TT): the driver of a leaf over that aim becomes the next larger
  # buffer, which keeps its pins and the tree's structure.
  set aim 54.0
  set larger {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set upsized 0
  foreach clock_net [$block getNets] {
    # Leaves of the tree builder only; the gated branches' feeds are landed
    # on their delays by flow/cts.tcl and keep their cells.
    if {![string match clknet_* [$clock_net getName]]} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      # Clock pins of registers and latches, as the sign-off's clock slew
      # counts them; clock gates and SRAMs are left to the electrical limits.
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $aim} {
      continue
    }
    set name [[$driver getMaster] getName]
    set flavor [string index $name end]
    set base [regsub {_[LRS]L?$} $name _R]
    set index [lsearch -exact $larger $base]
    if {$index < 0 || $index == [llength $larger] - 1} {
      puts "$prefix clock: [$clock_net getName] at [format %.1f $worst] ps, driver $name has no larger buffer here"
      continue
    }
    set bigger [$db findMaster [regsub {_R$} [lindex $larger $index+1] _$flavor]]
    if {$bigger eq "NULL" || [$bigger getName] in $banned_cells} {
      set bigger [$db findMaster [lindex $larger $index+1]]
    }
    puts "$prefix clock: [$clock_net getName] at [format %.1f $worst] ps, [$driver getName] $name -> [$bigger getName]"
    $driver swapMaster $bigger
    incr upsized
  }
  puts "$prefix clock: $upsized leaf drivers upsized for $aim ps at $kit_corners"
} elseif {$step eq "slew"} {
  # Data slew on extracted wires
  # This round comes first, while every net still has the wires that the
  # router gave it, so that the extracted resistance is seen; later rounds
  # see a net that they changed as a lumped load, with no wire resistance.
  # In the first build of release 1.1 one BUFx10 net of 54 pins in bank 0
  # reached 0.331 ns at FF (0.344 ns with the updated kit) against the
  # Liberty's 0.32 ns, while the fast round, which saw it without wires,
  # put it at 272 ps and left it. The FF Liberty gives input pins about a
  # fifth more capacitance than SS, so such a net is worst at FF.
  # A data net whose worst load pin is over the aim at this round's corner
  # is split: its loads farther from the driver than the median go to a new
  # buffer at their centroid, and the driver keeps the near half and the
  # buffer. The aim, 80% of the limit, leaves room for the router's new
  # wires on the split nets and for the updated kit's 10% more capacitance.
  set limit 320.0
  set aim [expr {0.8 * $limit}]
  set dbu [$block getDbUnitsPerMicron]
  set over {}
  foreach net [$block getNets] {
    if {![wired_net $net] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"
            || ([$master isSequential] && [[$iterm getMTerm] getName] in {CLK CLKN GCLK})} {
          set clocked 1
        }
        lappend loads $iterm
      }
    }
    if {$clocked || [llength $loads] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $aim} {
      lappend over [list $net $driver $loads $worst]
    }
  }
  puts "$prefix slew: [llength $over] data nets over [format %.0f $aim] ps at $kit_corners"
  set split 0
  foreach entry $over {
    lassign $entry net driver loads worst
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found dx dy
      if {!$found} {
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } else {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} {
        puts "$prefix slew: [$net getName] has no driver, left as it is"
        continue
      }
      set box [$bterm getBBox]
      set dx [$box xCenter]
      set dy [$box yCenter]
    }
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend placed [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set placed [lsort -real -index 0 $placed]
    set far [lrange $placed [expr {[llength $placed] / 2}] end]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach item $far {
      lassign $item distance iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $far] / $dbu}]
    set cy [expr {$sy / [llength $far] / $dbu}]
    set flavor L
    if {$driver ne ""} {
      set driver_master [[[$driver getInst] getMaster] getName]
      if {[regexp {_(R|L)$} $driver_master -> flavor_found]} {
        set flavor $flavor_found
      }
    }
    set cell BUFx6f_ASAP7_75t_$flavor
    if {$cell in $banned_cells} {
      set cell BUFx6f_ASAP7_75t_R
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name slew_split -net_name slew_split_net
    puts [format "%s slew: %s at %.1f ps, %d of %d loads from %.1f um on to %s at (%.1f, %.1f) um" \
      $prefix [$net getName] $worst [llength $far] [llength $loads] \
      [expr {[lindex $far 0 0] / double($dbu)}] $cell $cx $cy]
    incr split
  }
  puts "$prefix slew: $split nets split at $kit_corners"
} elseif {$step eq "setup"} {
  # Setup repair leaves the hold buffers alone. It would otherwise remove
  # them and undo the hold repair of the other corners. The slew round's
  # buffers are kept the same way. Its aim in ps, FIX_SETUP_MARGIN, is set
  # by the fix stage (Makefile) and the ECO (eco/eco.mk), with the reasons.
  set hold_buffers [get_cells -quiet {hold* *_hold_* slew_split*}]
  if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
  # Slew at FF
  # The FF Liberty gives input pins about a fifth more capacitance than SS,
  # so on a long, wire-dominated net the slew at FF exceeds the slow corner's,
  # which the setup round repairs. In the first build of release 1.1 one
  # BUFx10 net of 54 pins reached 331 ps at FF against 320 ps, while this
  # round, which saw it without wires and loaded by span, put it at 272 ps.
  # The fast round therefore repairs slew at its corner with a margin of 20%.
  if {$kit_corners eq "fast"} {
    repair_design -slew_margin 20 -cap_margin 10
  }
  repair_timing -hold -hold_margin 5

  # Input ports on clk
  # The SDC hangs their delays on the register nearest the mean clock
  # arrival. On the 1.1 block several hundred registers lie within 0.25 ps
  # of the mean, and their early arrivals at FF span 209.1 to 212.5 ps, so
  # the one that sign-off picks on the final wires is a matter of chance, and
  # with it 3 ps of these paths' hold. Their cones are repaired once more,
  # everything else held, with the margin raised by the distance from this
  # session's pick down to the earliest register within 0.25 ps of the mean.
  set mean [mean_clock_arrival clk]
  set picked [get_pins [sta::get_full_name [lindex [at_mean_arrival clk] end]]]
  set picked_early [get_property $picked arrival_min_rise]
  set earliest $picked_early
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs(($early + $late) / 2 - $mean) <= 0.25 && $early < $earliest} {
      set earliest $early
    }
  }
  set extra [expr {$picked_early - $earliest}]
  puts [format "%s: port reference %s early at %.2f ps, earliest near the mean %.2f ps, inputs aimed %.2f ps higher" \
    $prefix [get_full_name $picked] $picked_early $earliest $extra]
  if {$extra > 0.05} {
    set data_inputs [get_ports -filter "direction == input" {l2_* hbm_* link_* fill_* ce_* scan_in*}]
    set cone {}
    foreach pin [get_fanout -from $data_inputs -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set cone [[$iterm getNet] getName] 1
      }
    }
    set held {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] && ![dict exists $cone [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_timing -hold -hold_margin [expr {5 + $extra}]
    foreach net $held {
      $net setDoNotTouch 0
    }
  }

  # Hold again on a fresh extraction
  # A trial hold buffer that repair_timing takes back (its driver's slew rose
  # by more than 20%) leaves its net as it was, but the estimator has by then
  # put a placement estimate in place of the net's extraction for the rest of
  # the session. The flop's net on writeback_data[14] into the counter SRAM
  # read 9.6 fF against 6.8 fF extracted, and the path +8.7 ps against
  # +0.8 ps, so it was left. The changed nets therefore lose their wires now,
  # the block is extracted again, and hold is repaired once more.
  set unwired [unwire_changed_nets $block]
  load_parasitics $block $out_dir/$round.spef
  puts [format "%s: %d changed nets unwired, worst hold %.2f ps on a fresh extraction" \
    $prefix $unwired [sta::worst_slack -min]]
  # On a net with several loads the estimate stays heavier than the
  # extraction, and the same trial would be taken back again. These nets are
  # held on the paths still under the aim, so the buffer goes on a
  # single-load net further along.
  set path_held {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isDoNotTouch]
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        $net setDoNotTouch 1
        lappend path_held $net
      }
    }
  }
  puts "$prefix: [llength $path_held] nets with several loads held on the paths under the aim"
  repair_timing -hold -hold_margin 5
  foreach net $path_held {
    $net setDoNotTouch 0
  }
  puts [format "%s: worst hold %.2f ps after the second pass" $prefix [sta::worst_slack -min]]
  foreach net $critical {
    $net setDoNotTouch 0
  }
}
rename design_is_routed ""
rename design_is_routed_kit design_is_routed

# Timing after, as the repair sees it: extracted wires, and placement
# estimates on the nets that it changed or tried to change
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

# Changed nets lose their wires
set touched [unwire_changed_nets $block]
if {[info exists unwired]} {
  incr touched $unwired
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
