# Picture of a layout: the DEF in IMAGE_DEF, drawn into IMAGE_PNG, with the LEFs of LEF_FILES
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 600 $::env(IMAGE_PNG)
