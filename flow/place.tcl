# Global placement

source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Give every constant pin a tie cell of its own, so that no constant net spans the die
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Place for timing at a density a little above the cells' share of the free area
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
