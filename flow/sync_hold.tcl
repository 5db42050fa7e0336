# Amiens-RMU reset synchronizers in shift, on the routed database
#
# In shift the reset pins reach the first stage of their synchronizers with a
# hold check, which func leaves out, so none of the fix stage's rounds sees
# it. The tree stage buffers these paths to 10 ps on placement estimates, and
# on 6bd564b the routed tree then clocked rst_n's first stage 43 ps after the
# register that carries the port budgets: sign-off read -4.3 ps at FF. Here
# the paths are timed on extracted wires at FF and buffered in the same way,
# and the routing session after this script routes the changed nets. With
# SYNC_VERIFY set the script changes nothing and fails below 0 ps.

set out_dir $::env(FIX_DIR)
set prefix $::env(FIX_PREFIX)
set verify [expr {[info exists ::env(SYNC_VERIFY)] && $::env(SYNC_VERIFY) ne ""}]
read_db $::env(FIX_IN)
source flow/routed_kit.tcl
set block [ord::get_db_block]
if {$kit_corners ne "fast"} {
  error "sync hold: the paths are timed at the fast corner, not $kit_corners"
}

# The first stage's D pin, behind the port's buffers
proc stage_pin {block port stage} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "${stage}*" [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "sync hold: no synchronizer stage behind $port"
}

proc shift_slack {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/D] slack_min]
}

# Timing in shift, as sign-off reads it
# The SDC is read without the flow's check, because in shift OpenSTA passes
# no clock through a gate whose test enable is held at 1 and reports those
# registers unclocked. The synchronizers' clock is not gated. Read over the
# func constraints, it leaves their hold exception on the reset pins, which
# goes.
load_parasitics $block $out_dir/sync.spef
set ::env(SIGNOFF_MODE) shift
read_sdc flow/amiens_rmu.sdc
unset_path_exceptions -hold -from [get_ports {rst_n axil_aresetn}]
set aim 10.0
set ports {rst_n u_core_reset.stage axil_aresetn u_axil_reset.stage}

if {$verify} {
  set worst 1e9
  foreach {port stage} $ports {
    set slack [shift_slack [stage_pin $block $port $stage]]
    puts [format "%s verify: %s to its first stage, hold in shift at FF %.1f ps on extracted wires" $prefix $port $slack]
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst < 0} {
    error "sync hold: a reset synchronizer misses hold in shift after routing"
  }
  exit
}

# Buffers
# Each goes on the stage's D pin, at the stage's place, until the slack
# clears the aim, at most four a pin. Its nets have no wires until the
# routing session, so they are timed with pin loads only, a few tenths of a
# ps lighter than routed at that distance.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added {}
foreach {port stage} $ports {
  set target [stage_pin $block $port $stage]
  set slack [shift_slack $target]
  puts [format "%s: %s to its first stage, hold in shift at FF %.1f ps before" $prefix $port $slack]
  set existing [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${port}_hold_*]]
  lassign [[$target getInst] getLocation] x y
  for {set count 0} {$count < 4 && $slack < $aim} {incr count} {
    set index [expr {$existing + $count}]
    set net [$target getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set buffer [odb::dbInst_create $block $hold_master ${port}_hold_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $target disconnect
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block ${port}_hold_net$index]
    [$buffer findITerm Y] connect $new_net
    $target connect $new_net
    lappend added $buffer
    set slack [shift_slack $target]
  }
  puts [format "%s: %s, %d hold buffers added, %.1f ps after" $prefix $port $count $slack]
}

# Only the new buffers move
if {[llength $added]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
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
global_connect
write_db $::env(FIX_OUT)
set handle [open $out_dir/sync_added.txt w]
puts $handle [llength $added]
close $handle
puts "$prefix: [llength $added] buffers added, [llength [unrouted_nets $block]] nets without wires"
