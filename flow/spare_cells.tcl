# Spare cells for metal-only changes, in islands beside the logic they would mend

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mix of one island
# Each entry is a kind, its cell and how many of it. The cells are the RVT
# gates that synthesis already uses most, and the LVT scan flop of every
# register. ASAP7 has no multiplexer cell, so the AO22 serves as one with a
# spare inverter on the select.
set mix {
  inv      INVx1_ASAP7_75t_R   2
  buf      BUFx2_ASAP7_75t_R   1
  bufx6    BUFx6f_ASAP7_75t_R  1
  nand2    NAND2x1_ASAP7_75t_R 2
  nor2     NOR2x1_ASAP7_75t_R  2
  aoi21    AOI21x1_ASAP7_75t_R 1
  aoi22    AOI22x1_ASAP7_75t_R 1
  oai21    OAI21x1_ASAP7_75t_R 1
  oai22    OAI22x1_ASAP7_75t_R 1
  xor2     XOR2x2_ASAP7_75t_R  1
  mux      AO22x1_ASAP7_75t_R  1
  flop     SDFHx1_ASAP7_75t_L  2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# No spare may be a cell that the flow or the kit update bans, or the ECO
# would swap it. The flow's list bans SDF* only from synthesis, since the
# scan swap puts them in itself.
foreach {kind cell count} $mix {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare cells: no master $cell"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$kind eq "flop" && $pattern eq "SDF*"} {
      continue
    }
    if {[string match $pattern $cell]} {
      error "spare cells: $cell is banned by $pattern"
    }
  }
  if {[string match *_SL $cell]} {
    error "spare cells: $cell is SLVT, which the kit update bans in part"
  }
}

# Regions
# Each region is found from the names of its registers, the only cells that
# keep RTL names. A bank's control leaves out its copy of the tracker slots
# and its counters, which lie under other units.
set regions {
  tracker   u_tracker.*  {}
  bank0     u_bank0.*    {u_bank0.slot_copy* u_bank0.g_counter* u_bank0.*_count*}
  bank1     u_bank1.*    {u_bank1.slot_copy* u_bank1.g_counter* u_bank1.*_count*}
  ingress   u_ingress.*  {}
  egress0   u_egress0.*  {}
  egress1   u_egress1.*  {}
  registers u_csr.*      {}
}

# Every island lies within this Manhattan distance of the cells it serves.
# Legalization moves islands and their neighbours a little, so the aim is
# below the 30 um that a change is allowed to reach.
set reach [expr {26 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of a register: axil_clk when the divider's gate lies on its clock path
set divider_gate ""
foreach inst [$block getInsts] {
  if {[string match u_divider.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend divider_gate $inst
  }
}
if {[llength $divider_gate] != 1} {
  error "spare cells: expected one clock gate under u_divider, found [llength $divider_gate]"
}
set core_clock [[$block findBTerm clk] getNet]
set register_clock [[$divider_gate findITerm GCLK] getNet]
set clock_of_net [dict create $core_clock clk $register_clock axil_clk]
proc clock_of {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL" && ![dict exists $clock_of_net $net]} {
    lappend path $net
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    set net [expr {$gate eq "" ? "NULL" : [[$gate findITerm CLK] getNet]}]
  }
  set clock [expr {$net eq "NULL" ? "" : [dict get $clock_of_net $net]}]
  foreach visited $path {
    dict set clock_of_net $visited $clock
  }
  return $clock
}

# Cells, named registers and their clocks
# Global placement leaves some cells over the SRAMs and in their keep-outs,
# 5 um beside and 2 um below, where no row is. Each such cell is counted at
# the nearest edge of the keep-out, below or beside it, where legalization
# will take it, so that islands follow the rows and still reach it.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
set points {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $keep_outs {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        set edges [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
          [list [expr {$y - $y_min}] $x $y_min]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] shift x y
      }
    }
  }
  lappend points [list $x $y]
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [string match u_* [$inst getName]]} {
    lappend registers [list $x $y [$inst getName] [clock_of $inst]]
  }
}
if {![llength $points]} {
  error "spare cells: no placed standard cells"
}

proc within {items x y limit} {
  set near {}
  foreach item $items {
    if {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <= $limit} {
      lappend near $item
    }
  }
  return $near
}

proc mean_point {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Unit of a name, as the regions name it, else the top instance
proc unit_of {name} {
  foreach {label include exclude} $::regions {
    if {![string match $include $name]} {
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      return $label
    }
  }
  regexp {^u_([a-z_0-9]+)} $name -> unit
  return $unit
}

# Label and clock of an island: the unit with most registers near it, and
# the clock that most of that unit's near registers run on
proc island_owner {x y} {
  set near [within $::registers $x $y $::reach]
  if {![llength $near]} {
    set near $::registers
  }
  set units {}
  foreach item $near {
    dict lappend units [unit_of [lindex $item 2]] [lindex $item 3]
  }
  set best ""
  dict for {unit clocks} $units {
    if {$best eq "" || [llength $clocks] > [llength [dict get $units $best]]} {
      set best $unit
    }
  }
  set clocks [dict get $units $best]
  set clock [expr {[llength [lsearch -all $clocks axil_clk]] * 2 > [llength $clocks] ? "axil_clk" : "clk"}]
  return [list $best $clock]
}

# One island at the densest part of each region
set islands {}
foreach {label include exclude} $regions {
  set members {}
  foreach item $registers {
    if {[unit_of [lindex $item 2]] eq $label} {
      lappend members $item
    }
  }
  if {![llength $members]} {
    error "spare cells: no registers match region $label ($include)"
  }
  set step [expr {max(1, [llength $members] / 300)}]
  set best ""
  set best_count 0
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    lassign [lindex $members $index] x y
    set count [llength [within $members $x $y $reach]]
    if {$count > $best_count} {
      set best [list $x $y]
      set best_count $count
    }
  }
  lassign [mean_point [within $members {*}$best $reach]] x y
  set clocks [lmap item [within $members $x $y $reach] {lindex $item 3}]
  set clock [expr {[llength [lsearch -all $clocks axil_clk]] * 2 > [llength $clocks] ? "axil_clk" : "clk"}]
  lappend islands [list $x $y $label $clock]
}

# Further islands until every cell is within reach of one
# Cells are counted in bins of 2 um. Each new island goes to the bin whose
# reach holds the most cells that no island reaches yet. This took 35 islands
# on the placement of release 1.1, where starting each island from the cell
# farthest from all others took 39.
set bin [expr {2 * $dbu}]
set span [expr {$reach / $bin}]
set uncovered {}
foreach point $points {
  dict incr uncovered [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]]
}
proc bin_centre {key} {
  global bin
  return [list [expr {[lindex $key 0] * $bin + $bin / 2}] [expr {[lindex $key 1] * $bin + $bin / 2}]]
}
proc cover {x y} {
  global uncovered reach
  foreach key [dict keys $uncovered] {
    lassign [bin_centre $key] bin_x bin_y
    if {abs($bin_x - $x) + abs($bin_y - $y) <= $reach} {
      dict unset uncovered $key
    }
  }
}
proc coverage {key} {
  global uncovered span
  lassign $key column row
  set count 0
  for {set i -$span} {$i <= $span} {incr i} {
    set rest [expr {$span - abs($i)}]
    for {set j -$rest} {$j <= $rest} {incr j} {
      set other [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $uncovered $other]} {
        incr count [dict get $uncovered $other]
      }
    }
  }
  return $count
}
foreach island $islands {
  cover {*}[lrange $island 0 1]
}
set scores {}
foreach key [dict keys $uncovered] {
  dict set scores $key [coverage $key]
}
while {[dict size $uncovered]} {
  set best ""
  set best_score 0
  dict for {key score} $scores {
    if {$score > $best_score} {
      set best $key
      set best_score $score
    }
  }
  lassign [bin_centre $best] x y
  lappend islands [list $x $y {*}[island_owner $x $y]]
  cover $x $y
  dict for {key score} $scores {
    if {abs([lindex $key 0] - [lindex $best 0]) + abs([lindex $key 1] - [lindex $best 1]) <= 2 * $span} {
      dict set scores $key [coverage $key]
    }
  }
}

# Rows of each island
# The island takes the four nearest rows that span its width, which keeps it
# clear of the SRAMs and their keep-outs, and fills them in turn, so that the
# legalizer only has to shift neighbours.
set island_width [expr {3 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
proc island_rows {x y} {
  global rows island_width
  set fitting {}
  foreach row $rows {
    lassign $row row_y x_min x_max
    if {$x_max - $x_min < $island_width} {
      continue
    }
    set left [expr {max($x_min, min($x - $island_width / 2, $x_max - $island_width))}]
    set cost [expr {abs($row_y - $y) + abs($left + $island_width / 2 - $x)}]
    lappend fitting [list $cost $left {*}$row]
  }
  return [lrange [lsort -integer -index 0 $fitting] 0 3]
}

set tie_pins {}
proc place_in_row {inst slot} {
  lassign $slot cost left row_y x_min x_max orient step
  set width [[$inst getMaster] getWidth]
  set x [expr {$x_min + (($left - $x_min) / $step) * $step}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

set scan_enable [[$block findBTerm scan_en] getNet]
set created 0
set summary {}
set label_count {}
foreach island $islands {
  lassign $island x y label clock
  set ordinal [expr {[dict exists $label_count $label] ? [dict get $label_count $label] : 0}]
  dict set label_count $label [expr {$ordinal + 1}]
  set prefix spare_${label}_$ordinal
  set slots [island_rows $x $y]
  set fill [lrepeat [llength $slots] 0]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$index]
      lappend members $inst
      if {$kind eq "flop"} {
        # Scan flops join the chains like any register. Until the stitch
        # their SI is looped to their own QN, as the scan swap leaves others.
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect [expr {$clock eq "axil_clk" ? $register_clock : $core_clock}]
        [$inst findITerm SE] connect $scan_enable
        set output [odb::dbNet_create $block ${prefix}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
  }

  # Rows are filled in turn so that each gets about a quarter of the width.
  set row_index 0
  foreach inst $members {
    set slot [lindex $slots $row_index]
    set used [lindex $fill $row_index]
    lset slot 1 [expr {[lindex $slot 1] + $used}]
    place_in_row $inst $slot
    lset fill $row_index [expr {$used + [[$inst getMaster] getWidth]}]
    set row_index [expr {($row_index + 1) % [llength $slots]}]
  }

  # global_connect skips dont_touch cells, so their supplies are joined here
  # first. The flops stay free for the tree builder.
  foreach inst $members {
    foreach {pin net} {VDD VDD VSS VSS} {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr created [expr {[llength $members] - 1}]
  lappend summary [format "  %-14s %-9s at (%.1f, %.1f) um" $prefix $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set per_island 0
foreach {kind cell count} $mix {
  incr per_island $count
}
puts "spare cells: [llength $islands] islands of $per_island cells and a tie cell, $created spare cells in all"
puts [join $summary "\n"]
