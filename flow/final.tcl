# Fill and final views

set corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
set ::eco_name final
set report $::env(BUILD)/reports/16_final
set ::eco_report $report
source $::env(ROOT)/flow/eco_common.tcl

# Fill the empty sites, connect every supply pin, and write the database, the netlist and the DEF
# Filler cells only: decap cells carry metal that can break spacing to the routed wires. Each threshold voltage has its
# own implant, so a gap between cells of one flavor takes that flavor's filler (DPL-0050 with RVT fillers alone).
set results [file dirname $::env(STAGE_OUT)]
fill_and_write $::env(STAGE_OUT) $results/final.v $results/final.def

# Extract the routed parasitics and time both corners on them
extract_and_read $results/final.spef
report_state final
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
puts [exec head -3 $report.timing.txt]
