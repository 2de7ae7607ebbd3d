# Reports of the tree stage

# The tree stage runs this in a session of its own on the database that it wrote (flow/cts.tcl gives the reason).
set corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/crossing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Report timing on the placement estimate
estimate_parasitics -placement
set report $::env(BUILD)/reports/11_cts
report_clock_latency -clocks {core_clk cfg_clk} -digits 1 > $report.clocks.txt
lassign [crossing_latency] core_latency cfg_latency paths
set clocks [open $report.clocks.txt a]
puts $clocks [format "crossing registers: core %.1f ps, cfg %.1f ps" $core_latency $cfg_latency]
close $clocks
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
puts [exec head -3 $report.timing.txt]

