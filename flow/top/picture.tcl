read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
read_def $::env(PICTURE_DEF)

# cells and the upper grid; the rails would hide the spine
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_OUT)
