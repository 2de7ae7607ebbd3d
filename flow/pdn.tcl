# Power grid

source $::env(ROOT)/flow/setup.tcl

# Define the grids, then build them
source $::env(ROOT)/flow/pdn_grid.tcl
pdngen

# Check every supply pin against the grid's nets
connect_supplies

write_db $::env(STAGE_OUT)
