# Router rule check of the drc windows that hold no standard cell
#
# The sign-off drc check runs its deck on windows drawn by the weight of
# what they hold, so a window that holds only SRAM macros and the wires and
# straps above them is drawn seldom or never: over 37 seeds of 1.2's first
# GDS, 22 of its 91 windows without a logic cell were drawn, and 69 never.
# Here the router's own rule checker, with the technology LEF's rules, judges
# each such window of the die's 36 x 9 grid, and any item fails the check.

read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out $::env(WINDOW_OUT)
file mkdir $out
set columns 36
set rows 9
set width [expr {double([$die xMax] - [$die xMin]) / $columns}]
set height [expr {double([$die yMax] - [$die yMin]) / $rows}]

# Windows with a logic cell
# Taps, fill and decap cells are left out, since every row has them.
set with_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set c1 [expr {int(([$box xMin] - [$die xMin]) / $width)}]
  set c2 [expr {min($columns - 1, int(([$box xMax] - 1 - [$die xMin]) / $width))}]
  set r1 [expr {int(([$box yMin] - [$die yMin]) / $height)}]
  set r2 [expr {min($rows - 1, int(([$box yMax] - 1 - [$die yMin]) / $height))}]
  for {set c $c1} {$c <= $c2} {incr c} {
    for {set r $r1} {$r <= $r2} {incr r} {
      dict set with_cells "$c $r" 1
    }
  }
}

# Rule check
set checked 0
set items 0
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    if {[dict exists $with_cells "$c $r"]} {
      continue
    }
    set box [list [expr {int([$die xMin] + $c * $width)}] [expr {int([$die yMin] + $r * $height)}] \
      [expr {int([$die xMin] + ($c + 1) * $width)}] [expr {int([$die yMin] + ($r + 1) * $height)}]]
    set report $out/window_${c}_$r.rpt
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name window_${c}_$r
    if {![file exists $report]} {
      error "window rule check: the checker wrote no report for column $c, row $r"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found [regexp -all {violation type:} $text]
    if {$found} {
      foreach {- type} [regexp -all -inline {violation type: ([^\n]*)} $text] {
        puts "window rule check: column $c, row $r: $type"
      }
    }
    incr items $found
    incr checked
  }
}
if {$checked == 0} {
  error "window rule check: every window holds a logic cell, so none was checked"
}
if {$items} {
  puts "FAIL window rule check: $items items in the $checked windows without logic cells of $::env(WINDOW_DB)"
  exit 1
}
puts "window rule check: $checked windows without logic cells, 0 items, in $::env(WINDOW_DB)"
