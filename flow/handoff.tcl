# Hand-off views

# One session a corner, because with several corners loaded the fast view gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
set results [file dirname $::env(STAGE_IN)]
set views $::env(BUILD)/handoff
file mkdir $views

# Time the block on its routed parasitics with ideal drivers, so that the model holds no driving cell of its own
read_spef $results/final.spef
set_drive 0 [all_inputs]

# Write the timing model of this corner
write_timing_model -corner $corner -library_name tsunami_sre_$corner $views/tsunami_sre_$corner.lib

# Write the abstract, the netlist, the parasitics and the constraints once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tsunami_sre.lef
    file copy -force $results/final.v $views/tsunami_sre.v
    file copy -force $results/final.spef $views/tsunami_sre.spef
    file copy -force $results/final.gds $views/tsunami_sre.gds
    file copy -force $::env(SDC_FILE) $views/tsunami_sre.sdc
}
