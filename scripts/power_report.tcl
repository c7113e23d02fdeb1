# Power of one bench run's window on the placed or routed design

# Kit views, typical corner
read_lef $::env(POWER_TECH_LEF)
foreach lef $::env(POWER_CELL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

# Design and functional constraints
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc

# Parasitics: from SPEF where there is one, extracted from a routed layout, else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_RC_RULES) ne ""} {
  extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
  write_spef $::env(POWER_SPEF_OUT)
} else {
  source $::env(POWER_WIRE_RC)
  estimate_parasitics -placement
}

# Activity of the run's window
if {$::env(POWER_VCD) ne ""} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  report_activity_annotation
  report_power -digits 6
  if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
  }
}
