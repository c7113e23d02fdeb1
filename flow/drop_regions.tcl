# Regions are dropped once the global placement has used them
# The buffers of repair and of the clock tree join no region and are kept out of all of them, so that inside the
# SRAM channels and unit bands they would be pushed hundreds of microns away.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Inferred clock gates copied by location, so that their test enables join the scan_enable tree
source $::env(PROJECT_DIR)/flow/gate_copies.tcl

# scan_enable tree, built on the placement without the regions
source $::env(PROJECT_DIR)/flow/scan_enable_tree.tcl

# Spare cell groups for metal-only changes
source $::env(PROJECT_DIR)/flow/spares.tcl
