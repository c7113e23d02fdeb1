# Picture of a layout: the DEF in IMAGE_DEF, drawn into IMAGE_PNG, with the LEFs of LEF_FILES
# IMAGE_WIRES=0 leaves out every wire, so that the cells and macros show under the routing.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Display settings go with the picture, since the display controls need a window
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/* false}
if {[info exists ::env(IMAGE_WIRES)] && !$::env(IMAGE_WIRES)} {
    lappend options -display_option {Layers/* false} -display_option {Nets/* false}
}
save_image -width 800 {*}$options $::env(IMAGE_PNG)
