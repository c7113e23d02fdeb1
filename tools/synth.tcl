# gatesyn script for ist_top: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries and wires
# The LEFs give the estimate the process's wires, so no wire load model of the Liberty is used.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)
flow_source $::env(WIRE_RC)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers
# Registers stay one to one with the RTL, constant or equal ones too, so that the sign-off's register comparison can follow them, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates
# Inferred gates come with SCE tied low, and the scan swap of the layout puts them on scan_enable.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_rtl -top ist_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# High effort and the best of eight draws: release 3.0's repairs took the scan-inserted area past the floorplan's
# 56.0% at the default effort (56.6%), and the draws alone move the area by about 1% either way
synthesize -effort high -tries 8 -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt

# Counts for the floorplan
set counts [dict create cells 0 buffers 0 registers 0 clock_gates 0 inferred_clock_gates 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property [get_lib_cells */$master] area]
    if {[string match RM_* $master]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match sg13g2_buf_* $master]} { dict incr counts buffers }
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_} $master]} { dict incr counts registers }
    if {[string match sg13g2_slgcp_* $master]} {
        dict incr counts clock_gates
        if {[string match {clockgate$*} [get_name $cell]]} { dict incr counts inferred_clock_gates }
    }
}
set summary [open $out_dir/summary.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
close $summary
