# Holds an ECO database to the kit update: no banned cell, SRAMs as frozen, SLVT share

set checked_path $::env(CHECK_DB)
set frozen_path $::env(FROZEN_DB)
set kit_dir $::env(KIT_UPDATE_DIR)
foreach file [list $checked_path $frozen_path $kit_dir/dont_use.txt] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}
read_db $checked_path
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

# Banned cells
set handle [open $kit_dir/dont_use.txt]
set banned_cells [read $handle]
close $handle
set banned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned_cells} {
    lappend banned "[$inst getName] ($master)"
  }
}
result [expr {[llength $banned_cells] > 0 && [llength $banned] == 0}] banned \
  "[llength $banned] instances of the [llength $banned_cells] banned cells [lrange $banned 0 4]"

# SRAMs against the frozen database
# Same instances, same place, orientation and placement status.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_path
set frozen {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
result [expr {[dict size $frozen] == 12 && [lsort [dict keys $frozen]] eq [lsort [dict keys $found]]}] macros \
  "[dict size $found] SRAMs, [dict size $frozen] in the frozen database"
dict for {name state} $frozen {
  if {![dict exists $found $name]} {
    continue
  }
  lassign $state master location orient status
  set now [dict get $found $name]
  result [expr {$now eq $state}] macros \
    "$name [lindex $now 2] at ([join [lmap value [lindex $now 1] {ord::dbu_to_microns $value}] {, }]) [lindex $now 3], frozen [lindex $state 2] at ([join [lmap value $location {ord::dbu_to_microns $value}] {, }]) $status"
}

# Spare cells against the frozen database
# The ECO must leave every spare gate and tie cell where it was frozen, as
# the same cell, so that the published list of spares holds for the ECO too.
# Spare flops are not dont_touch, so a repair round may resize one, which
# leaves it a spare scan flop on its leaf; it must still be there as one.
set frozen_spares {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set frozen_spares [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set moved {}
dict for {name state} $frozen_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[[$inst getMaster] isSequential]} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend moved "$name is a [[$inst getMaster] getName]"
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    lappend moved "$name changed"
  }
}
result [expr {[dict size $frozen_spares] > 0 && [llength $moved] == 0}] spares \
  "[dict size $frozen_spares] spare cells in the frozen database, [llength $moved] removed, resized or moved [lrange $moved 0 2]"

# SLVT share
# Fill, decap, tap and tie cells are left out, as in the floorplan check.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 28.0}] slvt [format "%.1f%% of %d cells are SLVT (28%% at most)" $share $cells]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
