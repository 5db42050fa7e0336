# Amiens-RMU rule check after each pass of the repair's routing session
#
# Reads the pass's database, checks the routing rules with the router's own
# checker, and takes the wires off one net of every pair it finds (the one
# that the pass held), so that the next pass routes it again (flag file
# route_again). After the last pass it only reports what is left.

# Pairs of nets that the router's own rule check finds too close after a
# pass, over the whole die in strips that overlap by 2 um. The router
# does not judge corner spacing and end-of-line rules between the nets it
# routes and the held wires: the first full repair left 50 such pairs (39
# corner spacing on M2), all between a rerouted net and a held one. Items of
# one net alone are
# left out: the routing stage leaves some (end-of-line on M5 of one net) and
# they are not between the rerouted wires and the held ones. So are pairs of
# which neither net was routed in this session: the routing stage left them,
# and they are judged where that stage is.
proc rule_check_nets {block report routed} {
  set die [$block getDieArea]
  set overlap [expr {2 * [$block getDbUnitsPerMicron]}]
  # Strips about 30 um wide: the checker's memory follows the area it
  # checks (31 GB for a third of the die, 1.1 GB for a 1.5 x 2 um box), and
  # the next pass's router or a sign-off run may share the machine.
  set strips [expr {max(1, ([$die xMax] - [$die xMin]) / (30 * [$block getDbUnitsPerMicron]))}]
  set width [expr {([$die xMax] - [$die xMin] + $strips - 1) / $strips}]
  set text ""
  for {set i 0} {$i < $strips} {incr i} {
    set x1 [expr {max([$die xMin], [$die xMin] + $i * $width - $overlap)}]
    set x2 [expr {min([$die xMax], [$die xMin] + ($i + 1) * $width + $overlap)}]
    set file $report.$i
    file delete -force $file
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $file -marker_name fix_check_$i
    if {![file exists $file]} {
      error "$::prefix check: the rule check of strip $i wrote no report"
    }
    set handle [open $file]
    append text [read $handle]
    close $handle
  }
  set pairs [dict create]
  foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $item] { set name }]]
    if {[llength $names] < 2} {
      continue
    }
    set ours 0
    foreach name $names {
      if {[dict exists $routed [string map {\\ {}} $name]]} {
        set ours 1
      }
    }
    if {!$ours} {
      continue
    }
    regexp {^\s*([^\n]*\S)} $item - type
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $item - bx by
    regexp {on Layer (\S+)} $item - layer
    dict set pairs "$type $layer [join $names { and }] at $bx $by" $names
  }
  set found {}
  dict for {key names} $pairs {
    puts "$::prefix check: $key"
    set pair {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$::prefix check: the rule check names net $name, which is not in the block"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend pair $net
      }
    }
    lappend found $pair
  }
  return $found
}

proc read_names {file} {
  set names [dict create]
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set names [string map {\\ {}} $name] 1
  }
  close $handle
  return $names
}

set out_dir $::env(FIX_DIR)
set prefix $::env(FIX_PREFIX)
set pass $::env(FIX_PASS)
set max_passes $::env(FIX_MAX_PASSES)
set again_flag $out_dir/route_again
read_db $::env(FIX_IN)
set block [ord::get_db_block]
set start [clock seconds]

set routed [read_names $out_dir/route_routed.txt]
if {[dict size $routed] == 0} {
  error "$prefix check: $out_dir/route_routed.txt names no routed net"
}
set routed_now [read_names $out_dir/route_routed_$pass.txt]

set found [rule_check_nets $block $out_dir/route_check_$pass.rpt $routed]
set pairs [llength $found]
puts "$prefix check: pass $pass, $pairs items between two nets, one of them routed in this session, [expr {[clock seconds] - $start}] s"

# Of each pair, the net that this pass held is routed again, and both nets
# where the pass routed both. Routing both again, as a first form did, moved
# the net just routed onto another held neighbour (50, 15, 5, 1 and 1 items
# over five passes of the closure build, one net going back and forth
# between two neighbours), and routing every net named so far (87) left 6
# new items. The held neighbour is mostly a short local net.
set nets {}
foreach pair $found {
  set held {}
  foreach net $pair {
    if {![dict exists $routed_now [string map {\\ {}} [$net getName]]]} {
      lappend held $net
    }
  }
  if {[llength $held] == 0} {
    set held $pair
  }
  foreach net $held {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
if {$pairs > 0 && $pass < $max_passes} {
  set taken 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      puts "$prefix check: pass $pass, [$net getName] loses its wire"
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  write_db $::env(FIX_IN)
  close [open $again_flag w]
  puts "$prefix check: pass $pass, $taken nets lose their wires for the next pass"
} elseif {$pairs > 0} {
  puts "$prefix check: $pairs items are left after the last pass"
}
