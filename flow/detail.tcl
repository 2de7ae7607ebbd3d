# Repair and detailed placement

source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer the ports, copy the wide clock gates beside their flops, build the scan enable tree over every flop and
# gate, repair slew, capacitance and wire length, build the port-to-port path beside its pins (flow/port_path.tcl),
# then repair setup at the slow corner
# The slew margin of 35% repairs to about 97 ps against the 150 ps limit, so that the B0 stepping's 100 ps limit
# leaves the ECO little to do. The gate copies come before the scan enable tree, so that the tree reaches their
# test enables as well.
# Wires longer than 150 um are buffered, and timing repair removes no buffer. The register files' Liberty gives their
# outputs a delay that does not depend on the load, so the resizer saw no cost in driving a long wire from a bank
# unbuffered: in r21b setup repair after the tree took the buffers off bank 0's read data, and the 290 um wires to
# the east slices then read 582 ps on the global route, the worst path of the design (-372.7 ps).
buffer_ports
source $::env(ROOT)/flow/gate_clone.tcl
source $::env(ROOT)/flow/scan_tree.tcl
repair_design -slew_margin 35 -max_wire_length 150
source $::env(ROOT)/flow/port_path.tcl
port_path_step s_axis_tlast s_axis_tready
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal

# Legalize, with the cells padded as DETAIL_PADDING asks
source $::env(ROOT)/flow/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the buffers, gate copies and repair cells
connect_supplies

# Stop on a supply pin that the grid does not reach, now that every cell sits on its rails
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner with derates and uncertainty
estimate_parasitics -placement
set report $::env(BUILD)/reports/10_detail
report_worst_slack -max > $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
report_checks -from [get_ports s_axis_tlast] -to [get_ports s_axis_tready] -format full -fields {slew cap fanout} \
    >> $report.timing.txt
report_design_area >> $report.timing.txt

# Count cells by threshold voltage
set cells 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match BUF* [$master getName]]} { incr buffers }
}
set summary [open $report.txt w]
puts $summary [format "placed: %d cells, %d buffers, SLVT %.1f%%" $cells $buffers [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $report.txt]
puts [exec head -4 $report.timing.txt]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
