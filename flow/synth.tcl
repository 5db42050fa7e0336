# Amiens-RMU synthesis: the platform's synthesis script with register names kept
#
# The platform's script is read at run time and changed in two places, each of
# which must occur exactly once. Unpacked arrays become registers before the
# coarse passes, because opt_mem_widen joins a two-entry array written in one
# cycle into one word named after entry 0, which the sign-off comparison with
# the RTL cannot pair. Register buses are split into bits and the flip-flops
# named after their bits ahead of mapping.

set stock [file join $::env(SCRIPTS_DIR) synth.tcl]
set handle [open $stock]
set text [read $handle]
close $handle
set edits [list \
  "\nhierarchy -check -top \$::env(DESIGN_NAME)\n" \
  "\nhierarchy -check -top \$::env(DESIGN_NAME)\nyosys proc\nmemory_collect\nmemory_map\n" \
  "\nrenames -wire\n" \
  "\nsplitnets\nrenames -wire t:*DFF*\nrenames -wire\n"]
foreach {old new} $edits {
  set first [string first $old $text]
  if {$first < 0 || $first != [string last $old $text]} {
    error "synth.tcl: the platform's script does not hold '[string trim $old]' exactly once"
  }
}
set text [string map $edits $text]
uplevel #0 $text
