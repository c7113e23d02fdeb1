# After the floorplan: signal pins, then the scan flops
source $::env(PROJECT_DIR)/flow/pins.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# The swap makes the flops anew, which drops the exceptions that named them, so these are read again, with the
# layout's grade.
set ::grade 133
read_sdc $::env(PROJECT_DIR)/constraints/grade.sdc
read_sdc $::env(PROJECT_DIR)/constraints/crossings.sdc
