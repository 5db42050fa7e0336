# Bad database for the ECO check: a copy of the frozen database with a banned cell in it

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(KIT_UPDATE_DIR)/dont_use.txt]
set banned_cells [read $handle]
close $handle

# A frozen database that already holds a banned cell is the case as it stands.
# Otherwise the first cell whose SLVT twin the update bans (a flop, as a rule)
# is swapped to that twin.
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    lappend present "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $present]} {
  puts "banned_cell: the frozen database holds [llength $present] banned instances [lrange $present 0 4]"
} else {
  set swapped ""
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_\[LR\] $name]} {
      set twin [$db findMaster [regsub {_[LR]$} $name _SL]]
      if {$twin ne "NULL" && [$twin getName] in $banned_cells} {
        $inst swapMaster $twin
        set swapped "[$inst getName] $name -> [$twin getName]"
        break
      }
    }
  }
  if {$swapped eq ""} {
    error "banned_cell: no cell with a banned SLVT twin"
  }
  puts "banned_cell: $swapped"
}
write_db $::env(CASE_OUT)
