# B0 ECO

set root [file normalize [file dirname [info script]]/..]
foreach name {ECO_IN ECO_OUT} {
    if {![info exists ::env($name)]} {
        puts "b0_eco: FAIL: $name is not set"
        exit 1
    }
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set out $::env(ECO_OUT)
set report $out/reports/b0_eco
file mkdir $out/reports
set started [clock seconds]
proc progress {text} {
    puts [format "b0_eco: %5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

# Read the A0 database and the B0 constraints in the functional mode
set corners {slow fast}
set ::clock_tree_built 1
set ::env(MODE) func
set ::env(STAGE_IN) $::env(ECO_IN)
set ::env(SDC_FILE) [setting SDC_FILE $root/sdc/tsunami_sre_b0.sdc]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source $root/flow/setup.tcl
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

# Select the mode
# The SDC can be read only once a session, because OpenSTA can't replace the port delays that it sets against a
# reference pin. Of what sets the shift mode apart (scan_en high, the periods, the scan ports' setup budgets), only
# scan_en bears on hold and transition, so the mode is switched by it alone.
# The shift mode holds the flops' scan enables high rather than the port. OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, which would leave every gated register untimed, while sign-off times them.
set scan_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend scan_enables $pin }
}
if {![llength $scan_enables]} {
    puts "b0_eco: FAIL: no scan flop in $::env(ECO_IN)"
    exit 1
}
set timed_mode func
proc use_mode {next} {
    global timed_mode scan_enables
    if {$next eq $timed_mode} return
    if {$next eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $scan_enables
    } else {
        unset_case_analysis $scan_enables
        set_case_analysis 0 [get_ports scan_en]
    }
    set timed_mode $next
}

# Count the failing hold endpoints and the pins over their transition limit
proc report_state {label} {
    global corners report
    set file [open $report.$label.txt w]
    foreach mode {func shift} {
        use_mode $mode
        foreach corner $corners {
            set ends {}
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                if {[get_property $path slack] < 0} {
                    dict set ends [get_full_name [get_property $path endpoint]] 1
                }
            }
            report_check_types -max_slew -violators -scenes $corner > $report.$label.slew.txt
            set slew_pins [regexp -all {\(VIOLATED\)} [exec cat $report.$label.slew.txt]]
            set line [format "%-12s %-5s %-4s hold WNS %8.1f ps, %6d hold endpoints failing, %6d pins over the transition limit" \
                $label $mode $corner [sta::worst_slack -min -scene $corner] [dict size $ends] $slew_pins]
            if {$mode eq "func" && $corner eq "slow"} {
                append line [format ", setup WNS %8.1f ps" [sta::worst_slack -max -scene $corner]]
            }
            puts $file $line
            puts $line
        }
    }
    file delete $report.$label.slew.txt
    close $file
    use_mode func
}

# Snapshot the standard cells, without taps and fill
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
}

# Record what a repair step added and resized
set reasons {}
proc note_changes {before reason} {
    global reasons
    set added 0
    set resized 0
    dict for {name master} [standard_cells] {
        if {![dict exists $before $name]} {
            dict lappend reasons $name $reason
            incr added
        } elseif {[dict get $before $name] ne $master} {
            dict lappend reasons $name $reason
            incr resized
        }
    }
    progress "$reason: $added cells added, $resized resized"
}

# Keep the A0 cells, their places and the pins of every net
set start_cells [standard_cells]
set start_places {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}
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
    if {[catch {repair_timing -hold -hold_margin $hold_margin \
            -max_buffer_percent [expr {100.0 * $budget / [llength [$block getInsts]]}]} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        progress "hold repair in the $mode mode stopped at the budget of $budget buffers"
    }
    note_changes $before "hold, $mode"
}
use_mode func

# Legalize the new and resized cells
# Every A0 cell that kept its master is locked, so that only the new and resized cells move, and placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
progress "[llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "new and resized cells legalized"

# Sort the changes against A0
set end_cells [standard_cells]
set changes {}
set count [dict create added 0 resized 0 moved 0 removed 0]
dict for {name master} $end_cells {
    set kinds {}
    if {![dict exists $start_cells $name]} {
        lappend kinds added
    } else {
        if {[dict get $start_cells $name] ne $master} { lappend kinds resized }
        set inst [$block findInst $name]
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} { lappend kinds moved }
    }
    foreach kind $kinds { dict incr count $kind }
    if {[llength $kinds]} { dict set changes $name $kinds }
}
dict for {name master} $start_cells {
    if {![dict exists $end_cells $name]} {
        dict incr count removed
        dict set changes $name removed
    }
}

# Write the record
set record [open $out/b0_eco.csv w]
puts $record "instance,change,cell,previous_cell,x_um,y_um,reason"
foreach name [lsort [dict keys $changes]] {
    set kinds [dict get $changes $name]
    set cell [expr {[dict exists $end_cells $name] ? [dict get $end_cells $name] : ""}]
    set previous [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : ""}]
    set x ""
    set y ""
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set x [format %.3f [expr {double($x) / $dbu}]]
        set y [format %.3f [expr {double($y) / $dbu}]]
    }
    if {[dict exists $reasons $name]} {
        set reason [join [lsort -unique [dict get $reasons $name]] "; "]
    } elseif {$kinds eq "moved"} {
        set reason "legalization"
    } else {
        set reason "repair"
    }
    puts $record [join [list $name [join $kinds " "] $cell $previous $x $y "\"$reason\""] ,]
}
close $record

# Measure the hold buffers' share of the cell area, hold repair naming its buffers hold*
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $end_cells [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

# Count against the budget
set total [expr {[dict get $count added] + [dict get $count resized] + [dict get $count moved]}]
set verdict [expr {$total <= $budget ? "within" : "over"}]
set summary [format "B0 ECO: %d added, %d resized, %d moved, %d removed: %d of %d standard cells (%.2f%%), %s the 5%% budget of %d; hold buffers %d, %.1f of %.1f um2 (%.2f%% of cell area)" \
    [dict get $count added] [dict get $count resized] [dict get $count moved] [dict get $count removed] $total \
    [dict size $start_cells] [expr {100.0 * $total / [dict size $start_cells]}] $verdict $budget \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
set file [open $out/b0_eco.txt w]
puts $file $summary
close $file
puts $summary

report_state repaired

# Destroy the wires of every net whose pins changed or moved
set touched {}
dict for {name kinds} $changes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
progress "[dict size $touched] nets changed, wires of $destroyed destroyed"

# Close the incremental global route
global_route -end_incremental {*}$congestion
progress "incremental global route closed"

# Stop short of the detailed route where asked
# ECO_SKIP_DROUTE=1 serves a trial on a database whose detailed route would take hours. It writes the global route
# and the record only, under its own name, so that no later step can take it for the routed B0 database.
if {[setting ECO_SKIP_DROUTE 0]} {
    write_db $out/b0_groute.odb
    progress "detailed route skipped (ECO_SKIP_DROUTE=1): wrote $out/b0_groute.odb, and no final views"
    exit [expr {$verdict eq "within" ? 0 : 1}]
}

# Route the changed nets
detailed_route -output_drc $report.drc.rpt -droute_end_iter [setting ECO_DROUTE_END_ITER 64] \
    -drc_report_iter_step 8 -verbose 1
set violations [drt::detailed_route_num_drvs]
progress "detailed route left $violations violations"

# Fill the empty sites, with each flavor's own filler
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose

# Connect every supply pin, fill included
global_connect

# Write the database, the netlist and the DEF before extraction drops the router's patches
write_db $out/final.odb
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v
write_def $out/final.def
progress "wrote final.odb, final.v and final.def"

# Extract the routed parasitics
# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/slow.spef
file copy -force $out/slow.spef $out/fast.spef
foreach corner $corners {
    read_spef -corner $corner $out/$corner.spef
}
progress "extracted slow.spef and fast.spef"

report_state final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.timing.txt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $report.timing.txt

if {$violations > 0} {
    puts "b0_eco: FAIL: $violations detailed route violations"
    exit 1
}
if {$verdict ne "within"} {
    puts "b0_eco: FAIL: $total cells changed against a budget of $budget"
    exit 1
}
progress "done"
