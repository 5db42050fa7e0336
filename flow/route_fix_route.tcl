# Amiens-RMU routing session after the repair rounds on a routed database
#
# Puts the fill back and routes, in passes, the nets that the rounds left
# without wires: global routing gives them guides, every wired net is held as
# a special net whose wire shapes are fixed shapes, the detailed router wires
# the rest, and the held nets get their own wires back unchanged. Nets that a
# router marker names after a pass lose their wires and are routed again in
# the next, and so do the nets that the rule check after each pass names
# (flow/route_fix_check.tcl), up to eight passes. With KIT_UPDATE_DIR set
# (the kit-update ECO) the session is timed afterwards with the updated kit.

# Holding and releasing wired nets around the detailed router. Each segment
# of a net's wire (with its end extensions, as drawn) becomes a special box of
# the same rectangle, with no extension of its own, and each via a special
# via at its origin.
proc hold_wired_nets {block} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      error "hold_wired_nets: [$net getName] already has special wires"
    }
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y IOWIRE
        } else {
          set x1 [$shape xMin]
          set y1 [$shape yMin]
          set x2 [$shape xMax]
          set y2 [$shape yMax]
          if {$x2 - $x1 >= $y2 - $y1} {
            set dir $::odb::dbSBox_HORIZONTAL
          } else {
            set dir $::odb::dbSBox_VERTICAL
          }
          odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 IOWIRE $dir
        }
      }
    }
    # The wire itself is set aside: the router's write-back takes the
    # regular wires off special nets, as a first run of this session showed.
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wired_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# Shapes of the wires of the given nets, to show that holding left them whole
proc wire_shape_count {nets} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        incr count
      }
    }
  }
  return $count
}

# Pin access: every instance's index into its master's access patterns is
# reset, the masters' patterns are cleared and the block's access points go.
# A wired net's wires do not depend on them.
proc wipe_pin_access {block} {
  set masters [dict create]
  set indexed 0
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 0} {
      incr indexed
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set idx 0} {$idx < 16} {incr idx} {
          $mpin clearPinAccess $idx
        }
        incr pins
      }
    }
  }
  set left 0
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
    incr left
  }
  puts "pin access wiped: $indexed instances indexed, [dict size $masters] masters, $pins pins, $left further block access points"
}

set out_dir $::env(FIX_DIR)
set prefix $::env(FIX_PREFIX)
read_db $::env(FIX_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]
set start [clock seconds]

set unrouted [llength [unrouted_nets $block]]
puts "$prefix route: $unrouted nets without wires"

# Fill, as in the routing stage: every flavor in use is listed, since a gap
# takes fill of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Nets named in a router marker report, supplies left out
proc marker_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$::prefix route: marker report names net $name, which is not in the block"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Wired nets whose M1, V1 or M2 shapes cross a cell that the rounds added or
# resized (a cell with no pin access yet). A held wire there can block the
# cell's pins for good, as 11 M2 shorts against held wires in a first run of
# this session showed, so these nets are routed again with the new ones.
proc nets_over_new_cells {block} {
  set bin 2000
  set halo 100
  set boxes [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 0} {
      continue
    }
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend boxes $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    # Clock nets stay as routed: rerouted after the hold round had timed
    # them, a clock leaf (entry_clk[4] of the fill unit) came back with
    # 15.7 ps more wire delay to one flop and left a 2.2 ps hold miss at FF.
    # A clock wire that does block a new cell shows up as a marker and is
    # routed again in the next pass.
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $boxes $bx,$by]} {
              continue
            }
            foreach box [dict get $boxes $bx,$by] {
              lassign $box x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  puts "$::prefix route: $count new or resized cells, [llength $nets] wired nets cross them"
  return $nets
}

# One pass a session. A pass that ends with router markers takes the wires
# off every net that the markers name and leaves the flag file route_again,
# and the next session routes them: a second global route in the same
# session left guides that missed their pins (DRT-0218).
set pass [expr {[info exists ::env(FIX_PASS)] ? $::env(FIX_PASS) : 1}]
set max_passes [expr {[info exists ::env(FIX_MAX_PASSES)] ? $::env(FIX_MAX_PASSES) : 1}]
set again_flag $out_dir/route_again
file delete -force $again_flag
set markers 0
if {[llength [unrouted_nets $block]] > 0} {
  foreach net [nets_over_new_cells $block] {
    odb::dbWire_destroy [$net getWire]
  }
  set to_route [llength [unrouted_nets $block]]
  # The nets that this session routes, in all and in this pass, for the rule
  # check after the pass (flow/route_fix_check.tcl)
  set handle [open $out_dir/route_routed.txt [expr {$pass == 1 ? "w" : "a"}]]
  set handle_now [open $out_dir/route_routed_$pass.txt w]
  foreach net [unrouted_nets $block] {
    puts $handle [$net getName]
    puts $handle_now [$net getName]
  }
  close $handle
  close $handle_now

  # Global route with the routing stage's layer adjustments, for guides
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/route_congestion.rpt

  # The wired nets are held as special nets while the detailed router runs.
  # Read back as routed nets, their wires came into the router broken: with
  # every net given new guides, and again with the guides of wired nets
  # cleared, the first iteration reported 1.3 million markers at 60% of the
  # die and ended in a connectivity check that found 8,795 nets broken, then
  # a crash. As special nets, each wire shape becomes a fixed shape of its
  # net, as the supply straps are, and the router wires only the nets that
  # the rounds left without wires. The wired nets' own wiring is not touched,
  # since the router reads no regular wire of a special net, and the holding
  # shapes are taken off again after it.
  # The routing stage's pin-access catalog is wiped, so that the router
  # finds access for every instance afresh. Left as it was, beside the new
  # cells that have none, the router ran to its end and then crashed writing
  # access points back (dbITerm::setAccessPoint).
  wipe_pin_access $block
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend wired $net
    }
  }
  set shapes_before [wire_shape_count $wired]
  set held [hold_wired_nets $block]
  puts "$prefix route: pass $pass, $to_route nets to route, [llength $held] wired nets held as special nets"

  set drc_report $out_dir/route_drc.rpt
  file delete -force $drc_report
  # A pass before the last stops early: what a held wire blocks cannot be
  # mended in it, and the next pass takes that wire off.
  set end_iter [expr {$pass < $max_passes ? 10 : 20}]
  detailed_route \
    -droute_end_iter $end_iter \
    -or_seed 7 \
    -output_drc $drc_report \
    -verbose 1
  release_wired_nets $held
  set shapes_after [wire_shape_count $wired]
  if {$shapes_after != $shapes_before} {
    error "$prefix route: the held nets had $shapes_before wire shapes before the router and $shapes_after after"
  }
  puts "$prefix route: pass $pass, the [llength $held] held nets keep their $shapes_before wire shapes"
  global_connect
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "$prefix route: pass $pass ends with $markers router markers"

  # A held wire cannot move, so a marker that the router left may sit on a
  # held wire. Every net in a marker, held or new, loses its wire and is
  # routed again in the next pass. The rule check that follows each pass
  # (flow/route_fix_check.tcl) adds the pairs that the router did not judge.
  if {$markers > 0 && $pass < $max_passes} {
    set rerouted 0
    set again_nets [marker_nets $block $drc_report]
    foreach net $again_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "$prefix route: pass $pass, $rerouted nets in markers lose their wires for the next pass"
    if {$rerouted > 0} {
      close [open $again_flag w]
    }
  }
}
check_antennas
write_db $::env(FIX_OUT)
set left [llength [unrouted_nets $block]]
puts "$prefix route: pass $pass, $left nets without wires, $markers router markers, [expr {[clock seconds] - $start}] s"
if {[file exists $again_flag]} {
  exit
}
if {$left} {
  error "$prefix route: $left nets without wires"
}

# Timing on the new wires at this session's corner
load_parasitics $block $out_dir/route.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
timing_line $prefix "routed"
