# ECO procedures

# Report progress under the caller's ::eco_name, and reports under its ::eco_report
if {![info exists ::eco_started]} {
    set ::eco_started [clock seconds]
}
proc progress {text} {
    puts [format "%s: %5.1f min  %s" $::eco_name [expr {([clock seconds] - $::eco_started) / 60.0}] $text]
}
proc eco_fail {text} {
    puts "$::eco_name: FAIL: $text"
    exit 1
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Select the mode
# The SDC can be read only once a session, because OpenSTA can't replace the port delays that it sets against a
# reference pin. Of what sets the shift mode apart (scan_en high, the periods, the scan ports' setup budgets), only
# scan_en bears on hold and transition, so the mode is switched by it alone. Setup is judged in the functional mode.
# The shift mode holds the flops' scan enables high rather than the port. OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, which would leave every gated register untimed, while sign-off times them.
set ::scan_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend ::scan_enables $pin }
}
if {![llength $::scan_enables]} {
    eco_fail "no scan flop in $::env(STAGE_IN)"
}
set ::timed_mode func
proc use_mode {next} {
    if {$next eq $::timed_mode} return
    if {$next eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $::scan_enables
    } else {
        unset_case_analysis $::scan_enables
        set_case_analysis 0 [get_ports scan_en]
    }
    set ::timed_mode $next
}

# Count the failing hold endpoints and the pins over their transition limit in both modes at both corners, with the
# functional mode's setup at the slow corner, into $::eco_report.LABEL.txt
proc report_state {label} {
    set file [open $::eco_report.$label.txt w]
    foreach mode {func shift} {
        use_mode $mode
        foreach corner $::corners {
            set ends {}
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                if {[get_property $path slack] < 0} {
                    dict set ends [get_full_name [get_property $path endpoint]] 1
                }
            }
            report_check_types -max_slew -violators -scenes $corner > $::eco_report.$label.slew.txt
            set slew_pins [regexp -all {\(VIOLATED\)} [exec cat $::eco_report.$label.slew.txt]]
            set line [format "%-12s %-5s %-4s hold WNS %8.1f ps, %6d hold endpoints failing, %6d pins over the transition limit" \
                $label $mode $corner [sta::worst_slack -min -scene $corner] [dict size $ends] $slew_pins]
            if {$mode eq "func" && $corner eq "slow"} {
                append line [format ", setup WNS %8.1f ps, TNS %10.1f ps" [sta::worst_slack -max -scene $corner] \
                    [sta::total_negative_slack -max -scene $corner]]
            }
            puts $file $line
            puts $line
        }
    }
    file delete $::eco_report.$label.slew.txt
    close $file
    use_mode func
}

# The standard cells, without taps and fill, as a dict of instance name to master
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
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

# Keep the start: cells, their places and the pins of every signal net
proc snapshot_start {} {
    set ::start_cells [standard_cells]
    set ::start_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set ::start_pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set ::start_pins [$net getName] [net_pins $net]
    }
}

# Record what a repair step added and resized, with its reason
set ::reasons {}
proc note_changes {before reason} {
    set added 0
    set resized 0
    dict for {name master} [standard_cells] {
        if {![dict exists $before $name]} {
            dict lappend ::reasons $name $reason
            incr added
        } elseif {[dict get $before $name] ne $master} {
            dict lappend ::reasons $name $reason
            incr resized
        }
    }
    progress "$reason: $added cells added, $resized resized"
}

# Legalize the new and resized cells
# Every start cell that kept its master is locked, so that only the new and resized cells move, and placed again after.
proc legalize_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [[$inst getMaster] getName]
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
}

# Sort the changes against the start: sets ::changes (instance to kinds) and ::change_count
proc sort_changes {} {
    set block [ord::get_db_block]
    set end_cells [standard_cells]
    set ::changes {}
    set ::change_count [dict create added 0 resized 0 moved 0 removed 0]
    dict for {name master} $end_cells {
        set kinds {}
        if {![dict exists $::start_cells $name]} {
            lappend kinds added
        } else {
            if {[dict get $::start_cells $name] ne $master} { lappend kinds resized }
            set inst [$block findInst $name]
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::start_places $name]} {
                lappend kinds moved
            }
        }
        foreach kind $kinds { dict incr ::change_count $kind }
        if {[llength $kinds]} { dict set ::changes $name $kinds }
    }
    dict for {name master} $::start_cells {
        if {![dict exists $end_cells $name]} {
            dict incr ::change_count removed
            dict set ::changes $name removed
        }
    }
    return $end_cells
}

# Write the record of the changes: instance, change, cell, previous cell, location and reason
proc write_change_record {path} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set end_cells [standard_cells]
    set record [open $path w]
    puts $record "instance,change,cell,previous_cell,x_um,y_um,reason"
    foreach name [lsort [dict keys $::changes]] {
        set kinds [dict get $::changes $name]
        set cell [expr {[dict exists $end_cells $name] ? [dict get $end_cells $name] : ""}]
        set previous [expr {[dict exists $::start_cells $name] ? [dict get $::start_cells $name] : ""}]
        set x ""
        set y ""
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lassign [$inst getLocation] x y
            set x [format %.3f [expr {double($x) / $dbu}]]
            set y [format %.3f [expr {double($y) / $dbu}]]
        }
        if {[dict exists $::reasons $name]} {
            set reason [join [lsort -unique [dict get $::reasons $name]] "; "]
        } elseif {$kinds eq "moved"} {
            set reason "legalization"
        } else {
            set reason "repair"
        }
        puts $record [join [list $name [join $kinds " "] $cell $previous $x $y "\"$reason\""] ,]
    }
    close $record
}

# Hold buffers (hold repair names them hold*) and their share of the standard cells' area: {count area cell_area}
proc hold_share {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set end_cells [standard_cells]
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
    return [list $hold_count $hold_area $cell_area]
}

# Judge the hold buffers against the B0 margins' limit of under 8% of the cell area: {percent failure}, the failure
# empty when they stay under it. A share that can't be measured stops the ECO.
proc judge_hold_share {hold_area cell_area} {
    if {![string is double -strict $hold_area] || ![string is double -strict $cell_area] || $cell_area <= 0
            || $hold_area < 0} {
        eco_fail "the hold buffers' share can't be measured from $hold_area of $cell_area um2"
    }
    set percent [expr {100.0 * $hold_area / $cell_area}]
    set failure ""
    if {$percent >= 8.0} {
        set failure [format "hold buffers take %.2f%% of the cell area, at or over the limit of 8%%" $percent]
    }
    return [list $percent $failure]
}

# Destroy the wires of every net whose pins changed or whose cells changed or moved
proc destroy_touched_wires {} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name kinds} $::changes {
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
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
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
}

# Route the changed nets, and return the router's count of violations
# The router can stop with DRT-1231 (no access point for a pin) on a net that the ECO did not touch. The wires of the
# nets that it names are destroyed too and the route runs again, at most twice.
proc route_changed {drc_report end_iteration} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iteration \
                -drc_report_iter_step 8 -verbose 1} message options]} {
            break
        }
        if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
            return -options $options $message
        }
        set freed 0
        set named [concat [regexp -all -inline {No access point for ([^/ ]+)/([^ ]+)} $message] \
            [regexp -all -inline {([^/ ]+)/([^ ]+) does not have valid access points} $message]]
        foreach {- inst_name term_name} $named {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
        if {!$freed} {
            return -options $options "DRT-1231 named no net whose wires could be destroyed: $message"
        }
        progress "detailed route stopped with DRT-1231: wires of $freed more nets destroyed, routing again"
    }
    return [drt::detailed_route_num_drvs]
}

# Fill the empty sites with each flavor's own filler, connect every supply pin, and write the database, the netlist
# and the DEF for the GDS merge, before extraction drops the router's patches
proc fill_and_write {odb verilog def} {
    filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
    check_placement -verbose
    connect_supplies
    write_db $odb
    write_verilog -remove_cells {TAPCELL* FILLER*} $verilog
    write_def $def
}

# Extract the routed parasitics into a SPEF and read it at every corner
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
