# Shift-mode hold

# The other stages time the functional mode with scan_en held low, where the scan inputs are not timed. Repair
# hold on the chains here, in the shift mode, where every flop takes its scan input.
set corners {slow fast}
set ::env(MODE) shift
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer scan_en, which the functional mode holds constant and so never repairs
# In r06 the net from the port to the chains' trunk buffers crossed the die unbuffered, with 3.4 ns of slew.
repair_design -slew_margin 35

# Repair hold on the chains
report_worst_slack -min
source $::env(ROOT)/flow/hold_cells.tcl
keep_dont_touch_nets
free_hold_cells
repair_timing -hold -hold_margin 10
bar_hold_cells
puts "hold cells: [hold_cell_counts]"
source $::env(ROOT)/flow/padding.tcl
detailed_placement
check_placement -verbose

# Report the shift mode
estimate_parasitics -placement
set report $::env(BUILD)/reports/12_shift
report_worst_slack -min > $report.timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast >> $report.timing.txt
puts [exec head -1 $report.timing.txt]

# Connect the hold buffers' supply pins
connect_supplies

write_db $::env(STAGE_OUT)
