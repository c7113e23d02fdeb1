# Global-route congestion of a layout: OpenROAD's own global router on the DEF in IMAGE_DEF, drawn into IMAGE_PNG
# The router stops after two rounds of rip-up and reroute, which is enough for the picture and keeps the run to minutes.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -congestion_iterations 2 -allow_congestion

# Only gcells above 80% of their capacity are coloured
gui::set_heatmap Routing DisplayMin 80
gui::set_heatmap Routing ShowLegend 1
set options {}
lappend options -display_option {{Heat Maps/Routing Congestion} true}
lappend options -display_option {{Nets/*} false} -display_option {{Instances/StdCells/*} false}
lappend options -display_option {{Instances/Physical/*} false}
save_image -width 900 {*}$options $::env(IMAGE_PNG)
