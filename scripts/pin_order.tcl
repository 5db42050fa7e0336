# Pin order of a placed or routed database, for chip integration

set database $::env(PIN_ORDER_DB)
set pin_file $::env(PIN_ORDER_OUT)
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Signal pins by edge
# Every signal pin must touch exactly one die edge. North and south pins are
# numbered west to east, west and east pins south to north.
set rows {}
set supplies {}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend problems "$name has no placed pin"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$supply} {
      lappend supplies [list $name $direction $layer $x $y [$box getDX] [$box getDY]]
      continue
    }
    set edges {}
    if {[$box yMax] == $die_y1} { lappend edges north }
    if {[$box yMin] == $die_y0} { lappend edges south }
    if {[$box xMin] == $die_x0} { lappend edges west }
    if {[$box xMax] == $die_x1} { lappend edges east }
    if {[llength $edges] != 1} {
      lappend problems "$name on $layer at ([microns $x], [microns $y]) touches [llength $edges] die edges"
      continue
    }
    set edge [lindex $edges 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge $along $name $direction $layer $x $y]
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "pin_order: $problem"
  }
  error "pin_order: [llength $problems] pins are not on one die edge"
}

# Pin file
set handle [open $pin_file w]
puts $handle "# [$block getName] pins from [file tail $database], die [microns [$die dx]] x [microns [$die dy]] um"
puts $handle [format "%-6s %5s  %-22s %-6s %-5s %10s %10s" "#edge" order pin dir layer x_um y_um]
set counts {}
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $handle [format "%-6s %5d  %-22s %-6s %-5s %10s %10s" $edge [incr order] $name $direction $layer [microns $x] [microns $y]]
  }
  dict set counts $edge $order
}

# Supply pins
# The supplies are straps across the block, so they carry no edge and are
# listed west to east.
set order 0
foreach row [lsort -real -index 3 [lsort -real -index 4 $supplies]] {
  lassign $row name direction layer x y width height
  puts $handle [format "%-6s %5d  %-22s %-6s %-5s %10s %10s  %s x %s um" \
    strap [incr order] $name $direction $layer [microns $x] [microns $y] [microns $width] [microns $height]]
}
close $handle
puts "pin_order: [llength $rows] signal pins (north, east, south, west: [dict values $counts]) and $order supply straps in $pin_file"

# Port table
# One row for each group of a port's pins on an edge, with its span and bit
# order, as reStructuredText for the integration notes. A gap of more than
# 10 um between two pins of one port starts a new group, so the egress lanes
# come out apart.
if {[info exists ::env(PIN_ORDER_TABLE)]} {
  set gap [expr {10 * $units}]
  set groups {}
  foreach edge {north east south west} {
    set ports {}
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name
      set port $name
      set bit ""
      regexp {^(.*)\[([0-9]+)\]$} $name -> port bit
      dict lappend ports $port [list $along $bit]
    }
    set edge_groups {}
    dict for {port pins} $ports {
      set last ""
      foreach pin $pins {
        if {$last eq "" || [lindex $pin 0] - $last > $gap} {
          lappend edge_groups [list [lindex $pin 0] $port {}]
        }
        lset edge_groups end 2 [concat [lindex $edge_groups end 2] [list $pin]]
        set last [lindex $pin 0]
      }
    }
    foreach group [lsort -real -index 0 $edge_groups] {
      lappend groups [list $edge {*}[lrange $group 1 2]]
    }
  }

  set table {}
  foreach group $groups {
    lassign $group edge port pins
    set bits [lmap pin $pins {lindex $pin 1}]
    set label "``$port``"
    set order ""
    if {[lindex $bits 0] ne ""} {
      set label "``$port\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]``"
      if {[llength $bits] == 1} {
        set label "``$port\[[lindex $bits 0]\]``"
      } elseif {$bits eq [lsort -integer -increasing $bits]} {
        set order ascending
      } elseif {$bits eq [lsort -integer -decreasing $bits]} {
        set order descending
      } else {
        set order mixed
      }
    }
    lappend table [list $edge $label [llength $pins] [microns [lindex $pins 0 0]] [microns [lindex $pins end 0]] $order]
  }

  set widths {6 4 4 9 9 9}
  foreach line $table {
    set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
  }
  set format [join [lmap width $widths {string cat "%-" $width s}] "  "]
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set handle [open $::env(PIN_ORDER_TABLE) w]
  puts $handle $rule
  puts $handle [string trimright [format $format Edge Port Pins "From (um)" "To (um)" "Bit order"]]
  puts $handle $rule
  foreach line $table {
    puts $handle [string trimright [format $format {*}$line]]
  }
  puts $handle $rule
  close $handle
  puts "pin_order: [llength $groups] groups of port pins in $::env(PIN_ORDER_TABLE)"
}
