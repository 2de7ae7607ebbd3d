# Fill and final views

set corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl

# Fill the empty sites
# Filler cells only: decap cells carry metal that can break spacing to the routed wires. Each threshold voltage has its
# own implant, so a gap between cells of one flavor takes that flavor's filler (DPL-0050 with RVT fillers alone).
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose

# Connect every supply pin, fill included
global_connect

# Write the database, the netlist and the DEF for the GDS merge, before extraction drops the router's patches
set results [file dirname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
write_def $results/final.def

# Extract the routed parasitics and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}
set report $::env(BUILD)/reports/15_final
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
puts [exec head -3 $report.timing.txt]
