foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer has no window here, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible [info exists ::env(ROUTED)]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 $::env(PNG)
