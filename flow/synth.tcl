# Amiens-RMU synthesis: the platform's synthesis script, with flip-flop names kept
#
# The stock script names cells after the wires they drive (rename -wire) while
# register buses are still whole, so single bits of a bus keep generated names,
# and the sign-off comparison with the RTL cannot pair those registers by name.
# Here each bus is split into bits first and the flip-flops alone are named
# after their bit, ahead of the flip-flop mapping. The stock script is read at
# run time and changed at that one line, which must occur exactly once.

set stock [file join $::env(SCRIPTS_DIR) synth.tcl]
set handle [open $stock]
set text [read $handle]
close $handle
set old "\nrenames -wire\n"
set new "\nsplitnets\nrenames -wire t:*DFF*\nrenames -wire\n"
if {[regexp -all -- [string map {- \\-} $old] $text] != 1} {
  error "synth.tcl: the stock script no longer has exactly one 'renames -wire' line"
}
set text [string map [list $old $new] $text]
uplevel #0 $text
