# Route ECO

set ::eco_started [clock seconds]

# Read the detailed route
# The tree stage repairs on the placement estimate, and the route changes every wire. This stage repairs on the
# extracted route, legalizes only the new and resized cells and routes only the nets that changed.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
set ::eco_name route_eco
set ::eco_report $::env(BUILD)/reports/15_eco
source $::env(ROOT)/flow/eco_common.tcl
source $::env(ROOT)/flow/hold_cells.tcl
progress "read $::env(STAGE_IN)"

# Margins (the specification's B0 margins)
# Hold: 5 ps, which the B0 stepping's hold uncertainty (10 ps against A0's 5) takes up; the tree stage's further 5 ps
# for the placement estimate's error is not needed on extracted parasitics. Transition: a slew margin of 35%, as in
# the other stages, repairs to just under B0's 100 ps. Setup: none beyond the SDC's.
set hold_margin [setting ROUTE_ECO_HOLD_MARGIN 5]
set slew_margin 35
# The share of the failing setup endpoints that repair works on, in percent, and its passes
set setup_tns [setting ROUTE_ECO_SETUP_TNS 20]
set setup_passes [setting ROUTE_ECO_SETUP_PASSES 5]

# Extract the detailed route and time both corners on it
set results [file dirname $::env(STAGE_OUT)]
extract_and_read $results/14_droute.spef
progress "extracted the detailed route"
snapshot_start
report_state before

# Route as the global route stage did, and open an incremental global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 $::env(GROUTE_RESERVE_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.0
# A first pass routed on an overflowing global route (DROUTE_ON_OVERFLOW=1) would stop the router (GRT-0232).
set congestion [list -congestion_iterations $::env(GROUTE_ITERATIONS)]
if {[setting DROUTE_ON_OVERFLOW 0]} {
    lappend congestion -allow_congestion
}
global_route -start_incremental {*}$congestion
progress "incremental global route opened"

# Estimate the repaired nets from their placement; the other nets keep their extracted parasitics
est::set_parasitics_src placement

# Repair transition, then setup in the functional mode, then hold in both modes
set before [standard_cells]
repair_design -slew_margin $slew_margin
note_changes $before "transition, func"

set before [standard_cells]
repair_timing -setup -repair_tns $setup_tns -max_passes $setup_passes -skip_buffer_removal
note_changes $before "setup, func"

foreach mode {func shift} {
    use_mode $mode
    if {$mode eq "shift"} {
        set before [standard_cells]
        repair_design -slew_margin $slew_margin
        note_changes $before "transition, shift"
    }
    set before [standard_cells]
    keep_dont_touch_nets
    free_hold_cells
    repair_timing -hold -hold_margin $hold_margin
    bar_hold_cells
    note_changes $before "hold, $mode"
}
use_mode func

legalize_changed
sort_changes
write_change_record $::eco_report.csv
lassign [hold_share] hold_count hold_area cell_area
set summary [format "route ECO: %d added, %d resized, %d moved, %d removed of %d standard cells; hold buffers %d, %.2f%% of cell area" \
    [dict get $::change_count added] [dict get $::change_count resized] [dict get $::change_count moved] \
    [dict get $::change_count removed] [dict size $::start_cells] $hold_count [expr {100.0 * $hold_area / $cell_area}]]
report_state repaired

# Route the nets that changed
destroy_touched_wires
global_route -end_incremental {*}$congestion
progress "incremental global route closed"
set violations [route_changed $::eco_report.drc.rpt [setting ROUTE_ECO_END_ITER [setting DROUTE_END_ITER 64]]]
append summary "; detailed route violations: $violations"
set file [open $::eco_report.txt w]
puts $file $summary
close $file
puts $summary

# Connect the repair cells' supply pins
connect_supplies

write_db $::env(STAGE_OUT)
progress "done"
