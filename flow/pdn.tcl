# Power grid

source $::env(ROOT)/flow/setup.tcl

# Define the grids, then build them
source $::env(ROOT)/flow/pdn_grid.tcl
pdngen

write_db $::env(STAGE_OUT)
