# ----------------------------------------------------------------------------
# pdn.tcl : power grid from the rails to the M9 mesh
# ----------------------------------------------------------------------------

set build [expr {[info exists ::env(MTR_BUILD)] ? $::env(MTR_BUILD) : "build/flow"}]
read_db $build/2_floorplan.odb

source flow/pdn_grid.tcl
pdngen

# ============================================================================
# Checks
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells are not placed yet, so only fixed shapes are judged here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
