# B0 ECO

set root [file normalize [file dirname [info script]]/..]
foreach name {ECO_IN ECO_OUT} {
    if {![info exists ::env($name)]} {
        puts "b0_eco: FAIL: $name is not set"
        exit 1
    }
}
set ::eco_started [clock seconds]
set out $::env(ECO_OUT)
set report $out/reports/b0_eco
file mkdir $out/reports

# Read the A0 database and the B0 constraints in the functional mode
set corners {slow fast}
set ::clock_tree_built 1
set ::env(MODE) func
set ::env(STAGE_IN) $::env(ECO_IN)
if {![info exists ::env(SDC_FILE)] || $::env(SDC_FILE) eq ""} {
    set ::env(SDC_FILE) $root/sdc/tsunami_sre_b0.sdc
}
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source $root/flow/setup.tcl

# The procedures that the ECOs share
set ::eco_name b0_eco
set ::eco_report $report
source $root/flow/eco_common.tcl
source $root/flow/hold_cells.tcl
progress "read $::env(ECO_IN) with $::env(SDC_FILE)"

# Read the A0 parasitics at each corner
foreach corner $corners {
    set spef [setting ECO_SPEF_[string toupper $corner] [file dirname $::env(ECO_IN)]/final.spef]
    if {![file exists $spef]} {
        puts "b0_eco: FAIL: no parasitics for the $corner corner at $spef"
        exit 1
    }
    read_spef -corner $corner $spef
    progress "read $spef for the $corner corner"
}

# Keep the A0 cells, their places and the pins of every net
snapshot_start
set budget [expr {int(0.05 * [dict size $start_cells])}]
progress "A0 has [dict size $start_cells] standard cells, so the ECO may add, resize and move $budget"

report_state before

# Route as the A0 global route did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 [setting GROUTE_RESERVE_LOW 0.25]
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.0

# Open the incremental global route
# ECO_ALLOW_CONGESTION=1 lets a trial go on over a global route that overflows, which would otherwise stop it (GRT-0232).
# The router's congestion iterations are those of the A0 global route (GROUTE_ITERATIONS).
set congestion [list -congestion_iterations [setting GROUTE_ITERATIONS 10]]
if {[setting ECO_ALLOW_CONGESTION 0]} {
    lappend congestion -allow_congestion
}
remove_fillers
global_route -start_incremental {*}$congestion
progress "incremental global route opened"

# Estimate the repaired nets from their placement
# The other nets keep their A0 parasitics. With no source named the resizer falls back to wire load models (EST-0027),
# and with the global route it stopped at a net whose guides miss a pin (RSZ-0074).
est::set_parasitics_src placement

# Repair transition and hold in both modes
# Setup repair does not run: hold repair keeps setup slack from going negative, and A0 meets setup at SS.
set slew_margin [setting ECO_SLEW_MARGIN 5]
set hold_margin [setting ECO_HOLD_MARGIN 2]
foreach mode {func shift} {
    use_mode $mode

    set before [standard_cells]
    repair_design -slew_margin $slew_margin
    note_changes $before "transition, $mode"

    # Cap hold buffers at the whole budget, so that a layout far from B0 stops at a count that shows it
    # The resizer stops with RSZ-0060 at the cap. The run goes on to the record and fails on the count.
    set before [standard_cells]
    keep_dont_touch_nets
    free_hold_cells
    if {[catch {repair_timing -hold -hold_margin $hold_margin \
            -max_buffer_percent [expr {100.0 * $budget / [llength [$block getInsts]]}]} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        progress "hold repair in the $mode mode stopped at the budget of $budget buffers"
    }
    bar_hold_cells
    note_changes $before "hold, $mode"
}
use_mode func

legalize_changed
sort_changes
set count $::change_count

# Write the record and measure the hold buffers' share of the cell area
write_change_record $out/b0_eco.csv
lassign [hold_share] hold_count hold_area cell_area
lassign [judge_hold_share $hold_area $cell_area] hold_percent hold_failure

# Count against the budget
# The run goes on to the final views on a count over the budget or a share over the limit, and fails at the end.
set total [expr {[dict get $count added] + [dict get $count resized] + [dict get $count moved]}]
set verdict [expr {$total <= $budget ? "within" : "over"}]
set summary [format "B0 ECO: %d added, %d resized, %d moved, %d removed: %d of %d standard cells (%.2f%%), %s the 5%% budget of %d; hold buffers %d, %.1f of %.1f um2 (%.2f%% of cell area, %s the limit of 8%%)" \
    [dict get $count added] [dict get $count resized] [dict get $count moved] [dict get $count removed] $total \
    [dict size $start_cells] [expr {100.0 * $total / [dict size $start_cells]}] $verdict $budget \
    $hold_count $hold_area $cell_area $hold_percent [expr {$hold_failure eq "" ? "under" : "at or over"}]]
set failures {}
if {$verdict ne "within"} {
    lappend failures "$total cells changed against a budget of $budget"
}
if {$hold_failure ne ""} {
    lappend failures $hold_failure
}
set file [open $out/b0_eco.txt w]
puts $file $summary
close $file
puts $summary

report_state repaired

destroy_touched_wires

# Close the incremental global route
global_route -end_incremental {*}$congestion
progress "incremental global route closed"

# Stop short of the detailed route where asked
# ECO_SKIP_DROUTE=1 serves a trial on a database whose detailed route would take hours. It writes the global route
# and the record only, under its own name, so that no later step can take it for the routed B0 database.
if {[setting ECO_SKIP_DROUTE 0]} {
    connect_supplies
    write_db $out/b0_groute.odb
    progress "detailed route skipped (ECO_SKIP_DROUTE=1): wrote $out/b0_groute.odb, and no final views"
    foreach failure $failures {
        puts "b0_eco: FAIL: $failure"
    }
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Route the changed nets
set violations [route_changed $report.drc.rpt [setting ECO_DROUTE_END_ITER 64]]
progress "detailed route left $violations violations"

# Fill, connect the supplies and write the database, the netlist and the DEF
fill_and_write $out/final.odb $out/final.v $out/final.def
progress "wrote final.odb, final.v and final.def"

# Extract the routed parasitics
extract_and_read $out/slow.spef
file copy -force $out/slow.spef $out/fast.spef
progress "extracted slow.spef and fast.spef"

report_state final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.timing.txt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $report.timing.txt

if {$violations > 0} {
    lappend failures "$violations detailed route violations"
}
foreach failure $failures {
    puts "b0_eco: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
progress "done"
