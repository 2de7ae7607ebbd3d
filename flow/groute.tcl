# Global route

set corners {slow fast}
set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl

# Route signals on M2 to M7 and clocks on M4 to M7
# Hold back a share of M2 and M3 for pin access (GROUTE_RESERVE_LOW, a quarter by default), and nothing above, where
# the derated capacity already leaves out the supply via stacks and the macros. On r08's placement a reserve of 0.15 on M4 to M7 left 6,538 overflowing
# gcells after three congestion iterations and a reserve of 0 left 1,008, all on the horizontal layers.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set reserve $::env(GROUTE_RESERVE_LOW)
if {![string is double -strict $reserve] || $reserve < 0 || $reserve >= 1} {
    error "GROUTE_RESERVE_LOW must be a share from 0 to below 1, not '$reserve'"
}
set_global_routing_layer_adjustment M2-M3 $reserve
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.0
set report $::env(BUILD)/reports/13_groute

# Keep the non-default rule on the trunks from the clock ports only
# The tree builder also gives one to the root net below each clock gate. In r10 the router then relaxed those a net
# or two a round, with a full round of congestion iterations after each, and had not finished after 90 minutes.
proc below_clock_gate {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return 0 }
        set net $input
    }
}
set relaxed 0
set kept 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[below_clock_gate $net]} {
        $net setNonDefaultRule NULL
        incr relaxed
    } else {
        incr kept
    }
}
puts "non-default rule kept on $kept trunk nets and taken off $relaxed nets below clock gates"
if {$kept == 0} {
    error "no clock trunk keeps its non-default rule"
}

# Congestion iterations a round (GROUTE_ITERATIONS, recorded in the stage's stamp)
# The router relaxes the clock trunks' non-default rule a few nets at a time and then runs its iterations again. With
# 10 a round r12 ended at 1,135 overflowing gcells in 25.6 minutes; with 40, r08's placement without the tree reached
# 180 in 36 minutes.
set iterations $::env(GROUTE_ITERATIONS)
if {![string is integer -strict $iterations] || $iterations < 1} {
    error "GROUTE_ITERATIONS must be a positive integer, not '$iterations'"
}
# The layers are assigned with the wires' resistance in view (-resistance_aware, from r22c on). On r22a2's tree stage
# it read 10 ps better setup and 27 ps better hold on the route estimate than the default assignment, with the same
# overflow; giving the 10% most critical nets priority (-critical_nets_percentage 10) changed nothing.
file delete -force $report.congestion.rpt
global_route -allow_congestion -congestion_iterations $iterations -congestion_report_file $report.congestion.rpt -verbose \
    -resistance_aware

# Count the overflowing gcells in a congestion report
# The router writes the report only where gcells overflow; its own summary line says whether it did.
proc overflow {file} {
    set gcells 0
    set tracks 0
    if {[file exists $file]} {
        foreach line [split [exec cat $file] "\n"] {
            if {[regexp {overflow:([0-9]+)} $line -> amount]} {
                incr gcells
                incr tracks $amount
            }
        }
    }
    return "$gcells gcells, $tracks tracks"
}
set summary [open $report.txt w]
puts $summary "overflow: [overflow $report.congestion.rpt]"

# Timing on the routed estimate
# No repair runs here. In r12, repair_design, setup and hold repair inside an incremental route took two hours and
# the incremental route then stopped with GRT-0232 on the overflowing route, leaving no database. The misses left
# after the tree's repair go to the ECO on the routed database.
estimate_parasitics -global_routing
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt

# Count the signal nets that cross the vertical center line on each horizontal layer
set core [$block getCoreArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set horizontal {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2
            && [$layer getRoutingLevel] <= 7} {
        dict set horizontal [$layer getName] 0
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set name [[$guide getLayer] getName]
        if {[dict exists $horizontal $name] && [$box xMin] < $center && [$box xMax] > $center} {
            dict incr horizontal $name
        }
    }
}

# Count the tracks that cross the center line clear of supply wires and macros
set total_demand 0
set total_free 0
dict for {name demand} $horizontal {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] <= $center && [$wire xMax] >= $center} {
                    lappend blocked [list [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $center && [$box xMax] >= $center} {
            lappend blocked [list [$box yMin] [$box yMax]]
        }
    }
    set grid [$block findTrackGrid $layer]
    set tracks 0
    set free 0
    foreach y [$grid getGridY] {
        if {$y < [$core yMin] || $y > [$core yMax]} continue
        incr tracks
        set clear 1
        foreach span $blocked {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set clear 0; break }
        }
        incr free $clear
    }
    puts $summary [format "%-3s demand %5d  tracks %5d  clear %5d  use %5.1f%%" $name $demand $tracks $free \
        [expr {100.0 * $demand / max($free, 1)}]]
    incr total_demand $demand
    incr total_free $free
}
puts $summary [format "center cut: demand %d against %d clear tracks (%.1f%%)" $total_demand $total_free \
    [expr {100.0 * $total_demand / max($total_free, 1)}]]
close $summary
puts [exec cat $report.txt]

# Draw the congestion map over the macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [$block getDieArea]
save_image -width 2400 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $report.congestion.png

write_db $::env(STAGE_OUT)
exit
