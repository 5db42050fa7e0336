# Holds a placed or routed database and the flow settings to the floorplan, scan and SLVT targets

set flow_dir $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
read_db $placed
set block [ord::get_db_block]
set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Outline and starting utilization
# The start counts the synthesized cells and the SRAMs against the core. The
# outline was fixed at RTL freeze from 53% of the frozen netlist (52.98%), and
# later netlists keep that die, so a netlist that grows may not start above
# 53.5%. One that shrinks, as 1.2's revision of the frozen RTL does, starts
# lower on the same die; that is reported and not failed.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $flow_dir/1_synth.odb
set synth_area 0.0
set synth_flops 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr synth_flops
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {100.0 * $synth_area / $core_area}]
result [expr {$start < 53.5}] utilization [format "%.2f%% of the frozen core at the start (52.98%% at freeze, at most 53.5%%)" $start]
set aspect [expr {double([$die dx]) / [$die dy]}]
set frozen [expr {abs([microns [$die dx]] - 354.186) < 0.001 && abs([microns [$die dy]] - 88.560) < 0.001}]
result [expr {$frozen && $aspect >= 3.98 && $aspect <= 4.02}] outline [format "die %.3f x %.3f um (354.186 x 88.560 frozen), %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

# SRAM positions and orientations
# Bank 0 from west to east: counters (MY), way 0 (R0), way 1 (MY), way 2 (R0),
# way 3 (MY). Bank 1 is its mirror image. Pins sit on the west edge in R0.
set expected {
  0 read_counts MY 0 write_counts MY 0 way0 R0 0 way1 MY 0 way2 R0 0 way3 MY
  1 way3 R0 1 way2 MY 1 way1 R0 1 way0 MY 1 read_counts R0 1 write_counts R0
}
source flow/srams.tcl
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set position [sram_position $inst]
  if {$position eq ""} {
    result 0 macros "[$inst getName] has no place in the SRAM row"
    continue
  }
  dict set srams {*}$position $inst
}
set grid 48
set top [expr {[$core yMax] - [$core yMax] % $grid}]
foreach {bank position orient} $expected {
  if {![dict exists $srams $bank $position]} {
    result 0 macros "bank $bank has no $position"
    continue
  }
  set inst [dict get $srams $bank $position]
  set box [$inst getBBox]
  set name [$inst getName]
  set placed_ok [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$placed_ok && $inside && $on_grid}] macros "$name [$inst getPlacementStatus] at ([microns [$box xMin]], [microns [$box yMin]]), inside the core and on the 0.048 um grid"
  result [expr {[$inst getOrient] eq $orient}] orientation "$name is [$inst getOrient], $orient wanted"
  if {$position ne "write_counts"} {
    result [expr {[$box yMax] == $top}] north_edge "$name top at [microns [$box yMax]] um, core edge at [microns [$core yMax]] um"
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
set overlapping {}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    lassign [lindex $macro_boxes $i] name_a a
    lassign [lindex $macro_boxes $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlapping "$name_a $name_b"
    }
  }
}
result [expr {[llength $overlapping] == 0}] macros "[llength $overlapping] pairs of SRAMs overlap [lrange $overlapping 0 1]"

# Order along the row, channels and facing pins
proc sram_box {bank position} {
  global srams
  return [[dict get $srams $bank $position] getBBox]
}
proc gap {bank west east} {
  return [microns [expr {[[sram_box $bank $east] xMin] - [[sram_box $bank $west] xMax]}]]
}
if {[dict size $srams] == 2 && [llength [dict get $srams 0]] == 12 && [llength [dict get $srams 1]] == 12} {
  foreach {bank west east width} {
    0 read_counts way0 10 0 way0 way1 0 0 way1 way2 10 0 way2 way3 0
    1 way3 way2 0 1 way2 way1 10 1 way1 way0 0 1 way0 read_counts 10
  } {
    set space [gap $bank $west $east]
    result [expr {abs($space - $width) < 0.1}] channels "bank $bank from $west to $east: [format %.3f $space] um ($width wanted)"
  }
  result [expr {[[sram_box 0 read_counts] xMin] == [[sram_box 0 write_counts] xMin] && [[sram_box 0 write_counts] yMax] == [[sram_box 0 read_counts] yMin]}] \
    macros "bank 0 counters stacked in one column"
  result [expr {[[sram_box 1 read_counts] xMin] == [[sram_box 1 write_counts] xMin] && [[sram_box 1 write_counts] yMax] == [[sram_box 1 read_counts] yMin]}] \
    macros "bank 1 counters stacked in one column"
  set centre_lx [[sram_box 0 way3] xMax]
  set centre_ux [[sram_box 1 way3] xMin]
  set bank0_lx [[sram_box 0 read_counts] xMin]
  set bank1_ux [[sram_box 1 read_counts] xMax]
  foreach bank {0 1} {
    set clk_pin [[[dict get $srams $bank way3] findITerm clk] getBBox]
    set faces_centre [expr {$bank == 0 ? [$clk_pin xMin] >= $centre_lx - 50 : [$clk_pin xMax] <= $centre_ux + 50}]
    result $faces_centre pins_facing "bank $bank way 3 pins at x [microns [$clk_pin xMin]] face the centre"
  }
} else {
  set centre_lx [$core xMin]
  set centre_ux [$core xMax]
  set bank0_lx [$core xMin]
  set bank1_ux [$core xMax]
}

# Keep-outs
# No row and no standard cell within 5 um beside an SRAM or 2 um below it.
set halo_x [ord::microns_to_dbu 5.0]
set halo_y [ord::microns_to_dbu 2.0]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
      [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
  }
}
proc overlaps {box keep_out} {
  lassign $keep_out name x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set row_hits 0
foreach row [$block getRows] {
  foreach keep_out $keep_outs {
    if {[overlaps [$row getBBox] $keep_out]} {
      incr row_hits
    }
  }
}
set cell_hits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps [$inst getBBox] $keep_out]} {
      lappend cell_hits "[$inst getName] in the keep-out of [lindex $keep_out 0]"
    }
  }
}
result [expr {$row_hits == 0}] keep_outs "$row_hits rows reach into an SRAM keep-out"
result [expr {[llength $cell_hits] == 0}] keep_outs "[llength $cell_hits] cells in an SRAM keep-out [lrange $cell_hits 0 2]"

# Pin sides
# L2 on the north edge over the centre, each egress lane under its bank,
# fill under the centre, copy engine west, AXI4-Lite, clock, resets and scan east.
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return none
}
proc lane_of {name} {
  regexp {^[a-z]+_([a-z]+)\[([0-9]+)\]$} $name -> field bit
  switch $field {
    addr {return [expr {$bit / 40}]}
    tag {return [expr {$bit / 8}]}
    default {return $bit}
  }
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set side [side_of $bterm]
  set box [$bterm getBBox]
  set x [$box xCenter]
  switch -glob $name {
    l2_* {set ok [expr {$side eq "north" && $x >= $centre_lx && $x <= $centre_ux}]}
    fill_* {set ok [expr {$side eq "south" && $x >= $centre_lx && $x <= $centre_ux}]}
    hbm_* - link_* {
      if {[lane_of $name] == 0} {
        set ok [expr {$side eq "south" && $x >= $bank0_lx && $x <= $centre_lx}]
      } else {
        set ok [expr {$side eq "south" && $x >= $centre_ux && $x <= $bank1_ux}]
      }
    }
    ce_* {set ok [expr {$side eq "west"}]}
    default {set ok [expr {$side eq "east"}]}
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($side, [$layer getName])"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] of $pin_count signal pins off their edge or above M7 [lrange $misplaced 0 4]"

# Driver of a net, looking through buffers
# An output port sits on the net of its own driver, so only an input port
# counts as a driver.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Chain list
# The stitch writes it beside its database, one line per chain member:
# chain, position, flop or lockup, instance, clock. The reorder on the clock
# tree writes 4_scan_chains.txt in the same form, which holds for its
# database and every later one.
set chain_file [file join [file dirname $placed] 3_scan_chains.txt]
if {[regexp {^(4_1_scan|4_[2-5]_|4_cts|5_|6_)} [file tail $placed]]} {
  set chain_file [file join [file dirname $placed] 4_scan_chains.txt]
}
set listed {}
set lockups {}
if {[file exists $chain_file]} {
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] == 5} {
      lassign $fields chain position kind name
      dict lappend listed $chain "$kind $name"
      if {$kind eq "lockup"} {
        dict set lockups $name 1
      }
    }
  }
  close $file
}

# Scan and threshold voltage
# Every register is an SDFH flop on LVT or RVT with SE on scan_en. Chains are
# stitched in a later stage. Until then each SI is looped to its own QN. A DLL
# latch is a register here unless the chain list names it as a lockup. Fill,
# decap, tap and tie cells are left out of the SLVT share. Spare cells count
# as cells in the share, since they leak like any other. Spare flops are
# scan flops on the chains like every register, but synthesis has none, so
# they are left out of the count held against it.
set flops 0
set spare_flops 0
set lockup_count 0
set plain {}
set slow_vt {}
set looped 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![$master isSequential]} {
    continue
  }
  if {[string match ICG* $name] || ([string match DLL* $name] && [dict exists $lockups [$inst getName]])} {
    if {[string match *_SL $name]} {
      lappend slow_vt [$inst getName]
    }
    if {[string match DLL* $name]} {
      incr lockup_count
    }
    continue
  }
  incr flops
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  }
  if {![string match SDFH* $name]} {
    lappend plain "[$inst getName] ($name)"
    continue
  }
  if {[string match *_SL $name]} {
    lappend slow_vt [$inst getName]
  }
  set source [source_of [[$inst findITerm SI] getNet]]
  if {$source ne "" && [string match *dbITerm $source] && [$source getInst] eq $inst} {
    incr looped
  }
}
result [expr {$flops - $spare_flops == $synth_flops && [llength $plain] == 0}] scan_flops \
  "$flops registers, of which $spare_flops spare, for $synth_flops in the synthesized netlist and $lockup_count lockup latches, [llength $plain] without scan [lrange $plain 0 2]"
result [expr {[llength $slow_vt] == 0}] register_vt "[llength $slow_vt] SLVT registers or clock gates [lrange $slow_vt 0 2]"
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
result [expr {$slvt_share <= 28.0}] slvt [format "%.1f%% of %d cells are SLVT (28%% at most)" $slvt_share $cells]

# Spare cells
# Every spare gate and its tie cell are dont_touch and fixed in place, so
# that no repair resizes, removes or moves them. Spare flops stay free for
# the tree builder, which cannot hang a dont_touch register on the tree, and
# must take their clock from clk, directly or through the divider's gate.
# A spare in use by a metal-only change keeps these properties, so the
# check holds after one too.
set spare_gates 0
set spare_islands {}
set loose {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match *_SL [$master getName]]} {
    lappend loose "$name is SLVT"
  }
  if {[$master isSequential]} {
    set source [source_of [[$inst findITerm CLK] getNet]]
    while {$source ne "" && [string match *dbITerm $source] && [string match ICG* [[[$source getInst] getMaster] getName]]} {
      set source [source_of [[[$source getInst] findITerm CLK] getNet]]
    }
    if {[$inst isDoNotTouch]} {
      lappend loose "$name is a dont_touch flop"
    }
    if {$source eq "" || ![string match *dbBTerm $source] || [$source getName] ne "clk"} {
      lappend loose "$name is not clocked from clk"
    }
    continue
  }
  if {![string match *_tie $name]} {
    incr spare_gates
    regexp {^(spare_.*)_[a-z0-9]+_[0-9]+$} $name -> island
    dict set spare_islands $island 1
  }
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
    lappend loose "$name is [expr {[$inst isDoNotTouch] ? "" : "not dont_touch, "}][$inst getPlacementStatus]"
  }
}
result [expr {$spare_gates > 0 && [llength $loose] == 0}] spares \
  "$spare_gates spare gates and $spare_flops spare flops in [dict size $spare_islands] islands, [llength $loose] not as placed [lrange $loose 0 2]"

# scan_en reaches every SE through buffers alone, and none straight from the port
set port_net [[$block findBTerm scan_en] getNet]
set enables {}
set direct 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq $port_net} {
      incr direct
    }
    if {$net ne "NULL"} {
      dict set enables [$net getName] $net
    } else {
      dict set enables "" ""
    }
  }
}
set stray 0
dict for {name net} $enables {
  set source [expr {$net eq "" ? "" : [source_of $net]}]
  if {$source eq "" || [$source getName] ne "scan_en"} {
    incr stray
  }
}
result [expr {$stray == 0}] scan_enable "SE of every scan flop and clock gate comes from scan_en ($stray nets do not)"
result [expr {$direct == 0}] scan_enable "$direct SE pins on the scan_en port net itself"

if {$looped == $flops} {
  puts "NOTE scan_chains: no chains stitched yet, every SI is looped to its own QN"
  set toml [read [open signoff/amiens_rmu.toml]]
  set declared [expr {[regexp {\[\[inserted\]\][^\[]*ports *= *\[[^\]]*scan_in[^\]]*scan_out} $toml] && [regexp {\[\[inserted\]\][^\[]*hold *= *\{[^\}]*scan_en *= *0} $toml]}]
  result $declared scan_chains "signoff/amiens_rmu.toml declares scan_in and scan_out under \[\[inserted\]\] and holds scan_en at 0"
} else {
  # Each chain is traced back from scan_out through the flops and lockup
  # latches. It must start at the scan_in of the same index and pass the
  # members of the chain list in their order.
  set on_chains 0
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![file exists $chain_file]} {
    result 0 scan_chains "no chain list $chain_file beside the database"
  }
  foreach port $ports {
    regexp {\[([0-9]+)\]} $port -> index
    set trace {}
    set visited {}
    set length 0
    set source [source_of [[$block findBTerm $port] getNet]]
    while {$source ne "" && [string match *dbITerm $source] && ![dict exists $visited [$source getInst]]} {
      set inst [$source getInst]
      set pin [[$source getMTerm] getName]
      set master [[$inst getMaster] getName]
      dict set visited $inst 1
      if {$pin eq "QN" && [string match SDFH* $master]} {
        set trace [linsert $trace 0 "flop [$inst getName]"]
        incr length
        set source [source_of [[$inst findITerm SI] getNet]]
      } elseif {$pin eq "Q" && [string match DLL* $master]} {
        set trace [linsert $trace 0 "lockup [$inst getName]"]
        set source [source_of [[$inst findITerm D] getNet]]
      } else {
        break
      }
    }
    if {$source eq ""} {
      set start nothing
    } elseif {[string match *dbBTerm $source]} {
      set start [$source getName]
    } else {
      set start "[[$source getInst] getName] [[$source getMTerm] getName]"
    }
    set expected [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
    set in_order [expr {$trace eq $expected}]
    incr on_chains $length
    result [expr {$start eq "scan_in\[$index\]" && $in_order}] scan_chains \
      "$port traced back over $length flops and [expr {[llength $trace] - $length}] lockups to $start, [expr {$in_order ? "in" : "not in"}] the order of the chain list"
  }
  result [expr {[llength $ports] == 8 && $on_chains == $flops}] scan_chains "[llength $ports] chains hold $on_chains of $flops scan flops, spares included"
}

# Scan enable tree
# Case analysis keeps repair off scan_en in the flow, so its tree is held here
# to Liberty's limits and, with the case analysis lifted, to the shift budget.
# Clocks are still ideal. The shift constraints are read without the flow's
# check_setup, which reports the unstitched chains' SI pins as unconstrained.
source flow/kit.tcl
set ::env(SIGNOFF_MODE) shift
read_sdc flow/amiens_rmu.sdc
estimate_parasitics -placement
set tree_nets {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set violations 0
foreach name $tree_nets {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name]
  incr violations [regexp -all {VIOLATED} [utl::redirectStringEnd]]
}
result [expr {$violations == 0}] scan_enable_tree "$violations slew, capacitance or fanout violations on the [llength $tree_nets] nets from scan_en"

unset_case_analysis [get_ports scan_en]
foreach {delay check} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    result 0 scan_enable_shift "no $check path from scan_en in shift"
    continue
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  result [expr {$slack >= 0}] scan_enable_shift [format "%s slack %.1f ps from scan_en in shift, at %s" $check $slack $endpoint]
}

# Routing layers in the flow settings
set config [read [open flow/config.mk]]
regexp {MIN_ROUTING_LAYER\s*=\s*M(\d)} $config -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*M(\d)} $config -> max_layer
result [expr {[info exists min_layer] && [info exists max_layer] && $min_layer >= 1 && $max_layer == 7}] routing_layers \
  "signals on M[expr {[info exists min_layer] ? $min_layer : "?"}] to M[expr {[info exists max_layer] ? $max_layer : "?"}] in flow/config.mk (M1 to M7 allowed, M7 the top)"
set place_script [read [open flow/place.tcl]]
result [regexp {set_routing_layers -signal M[1-7]-M7 -clock M[1-7]-M7} $place_script] routing_layers "flow/place.tcl estimates routing on M7 and below"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
