# Repair and detailed placement

source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer the ports, copy the wide clock gates beside their flops, build the scan enable tree over every flop and
# gate, repair slew, capacitance and wire length, build the port-to-port path beside its pins (flow/port_path.tcl),
# then repair setup at the slow corner with the gates' early clocks allowed for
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

# Time the clock gates' enables with the lead that the trees give the gates' clock pins
# A gate is clocked ahead of its flops by its own delay and the buffers below it, which ideal clocks leave out. On
# r42's trees each of the 736 gates led its flops by 77 to 148 ps (median 92 ps), and the packer's queue gates,
# -12.7 ps here, led the setup misses after the trees at -169.7 ps. Setup repair therefore sees every enable of a
# core_clk gate with a maximum delay of the period less GATE_CLOCK_LEAD ps, which keeps the clock's uncertainty
# and the gate's setup time; the reports below time the constraints alone. A clock uncertainty on the gates'
# clock pins would reach the flops below them as well.
if {![info exists ::env(GATE_CLOCK_LEAD)] || ![string is double -strict $::env(GATE_CLOCK_LEAD)]} {
    error "detail.tcl: GATE_CLOCK_LEAD is not set to a number of ps"
}
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[get_name [get_property $clock_pin clocks]] eq "core_clk"} {
        lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    }
}
if {[llength $gate_enables] == 0} {
    error "detail.tcl: no clock gate on core_clk"
}
if {$::env(GATE_CLOCK_LEAD) > 0} {
    set_max_delay [expr {[get_property [get_clocks core_clk] period] - $::env(GATE_CLOCK_LEAD)}] -to $gate_enables
    puts "setup repair allows for a lead of $::env(GATE_CLOCK_LEAD) ps at [llength $gate_enables] gate enables"
}
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal

# Take out setup repair's series buffers (flow/series_buffers.tcl)
source $::env(ROOT)/flow/series_buffers.tcl
remove_series_buffers
if {$::env(GATE_CLOCK_LEAD) > 0} {
    unset_path_exceptions -to $gate_enables
}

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
