# Picture of the routed block for the README

read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set margin 2.0
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

# Cells, SRAMs, signal wires and pins
# The supply straps would hide the rows, so power and ground nets are left out.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area $area -width 1400 $::env(PICTURE)
exit
