# Cell, utilization and clock metrics

set root [file normalize [file dirname [info script]]/..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures 0
set rows {}

# Record one figure, with its limit and result
proc figure {name value unit limit ok text} {
    lappend ::rows [list $name $value $unit $limit [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Stop at something that cannot be read or run
proc unreadable {text} {
    puts "FAIL $text"
    puts "metrics: FAIL: $text"
    exit 1
}

# Pick the database named, or else the latest stage present
if {[info exists ::env(METRICS_DB)]} {
    set db_file $::env(METRICS_DB)
} else {
    set db_file ""
    foreach stage {final 16_final 15_eco 14_droute 13_groute 12_shift 11_cts 10_detail} {
        if {[file exists $build/results/$stage.odb]} {
            set db_file $build/results/$stage.odb
            break
        }
    }
    if {$db_file eq ""} { unreadable "no database in $build/results" }
}
puts "reading $db_file"
if {![file exists $db_file] || [catch {read_db $db_file} message]} { unreadable "cannot read $db_file $message" }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[llength [$block getInsts]] == 0} { unreadable "$db_file holds no instances" }

# Sort the instances
set logic_count 0
set logic_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set tap_count 0
set tap_area 0.0
set fill_count 0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$inst isPlaced]} { incr unplaced }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        incr fill_count
    } elseif {[string match TAPCELL* $name]} {
        incr tap_count
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr logic_count
        set logic_area [expr {$logic_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt_count }
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
puts "$logic_count standard cells, $tap_count taps, $fill_count fill, $unplaced unplaced"
if {$logic_count == 0} { unreadable "$db_file holds no standard cells" }

# Count the buffers and inverters between each clock port and its sinks, to tell whether a tree is built
proc tree_buffers {port} {
    set block [ord::get_db_block]
    set buffers 0
    set direct 0
    set nets [list [[$block findBTerm $port] getNet]]
    set first 1
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                incr buffers
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {$first} {
                incr direct
            }
        }
        set first 0
    }
    return [list $buffers $direct]
}
set tree_built 1
foreach port {core_clk cfg_clk} {
    if {[$block findBTerm $port] eq "NULL"} { unreadable "$db_file has no port $port" }
    lassign [tree_buffers $port] buffers direct
    puts "$port: $buffers buffers in the clock network, $direct sinks on the port's own net"
    if {$buffers == 0} { set tree_built 0 }
}

# Count the cells
figure placed_cells $logic_count "" "" [expr {$unplaced == 0}] "standard cells without taps and fill[expr {$unplaced ? ", $unplaced unplaced" : ""}]"
figure placed_cells_all [expr {$logic_count + $tap_count + $fill_count}] "" "" 1 "with $tap_count taps and $fill_count fill"
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
figure slvt_share [format %.2f $slvt_share] % "<= 25" [expr {$slvt_share <= 25.0}] "$slvt_count SLVT of $logic_count cells"

# Measure the area share of hold repair, which names its buffers hold*
set hold_share [expr {100.0 * $hold_area / $logic_area}]
if {$tree_built} {
    figure hold_buffer_area [format %.2f $hold_share] % "< 8" [expr {$hold_share < 8.0}] \
        [format "%d hold buffers, %.1f of %.1f um2" $hold_count $hold_area $logic_area]
} else {
    figure hold_buffer_area "" % "< 8" 0 \
        "not measured: no clock tree, so hold repair has not run ($hold_count hold buffers)"
}

# Measure the utilization of the core outside the macros, taps included
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($logic_area + $tap_area) / ($core_area - $macro_area)}]
figure utilization [format %.2f $utilization] % "" 1 [format "%.1f um2 of cells in %.1f - %.1f um2" \
    [expr {$logic_area + $tap_area}] $core_area $macro_area]

# Time the clock arrival at the registers that capture across the domains
if {!$tree_built} {
    figure crossing_skew "" ps "" 0 "not measured: no clock tree is built in this database"
} else {
    puts "reading the slow corner"
    source $platform/liberty_suppressions.tcl
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_64x64.lib
    read_liberty $lib_dir/fakeregfile_32x46.lib
    set ::clock_tree_built 1
    set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/sdc/tsunami_sre.sdc"}]
    puts "reading $sdc_file"
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

    # Take parasitics from a SPEF, else from the global route, else from placement
    set routed 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(METRICS_SPEF)]} {
        puts "reading $::env(METRICS_SPEF)"
        read_spef $::env(METRICS_SPEF)
    } elseif {$routed} {
        puts "estimating parasitics from the global route"
        estimate_parasitics -global_routing
    } else {
        puts "estimating parasitics from placement, since the database has no global route"
        estimate_parasitics -placement
    }

    # Average the capture clock's arrival over each domain's registers that capture from the other domain
    set means {}
    foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
        set arrivals {}
        set seen {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {[get_property $start is_port] || [get_property $end is_port]} continue
            set register [get_property $end full_name]
            if {[dict exists $seen $register]} continue
            dict set seen $register 1
            lappend arrivals [expr {[$path target_clk_delay] * 1e12}]
        }
        if {[llength $arrivals] == 0} {
            figure ${capture}_crossing_arrival "" ps "" 0 "no register on $capture captures from $launch"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $capture $mean
        figure ${capture}_crossing_arrival [format %.1f $mean] ps "" 1 \
            "mean over [llength $arrivals] $capture registers that capture from $launch"
    }
    if {[dict size $means] == 2} {
        set skew [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
        figure crossing_skew [format %.1f $skew] ps "" 1 "cfg_clk less core_clk, at the crossing registers"
    } else {
        figure crossing_skew "" ps "" 0 "not measured: a side of the crossing has no register"
    }
}

# Print the table and one line a figure
puts ""
puts [format "%-28s %10s %-3s %-7s %-4s %s" figure value "" limit "" note]
foreach row $rows {
    lassign $row name value unit limit status text
    puts [format "%-28s %10s %-3s %-7s %-4s %s" $name [expr {$value eq "" ? "-" : $value}] $unit $limit $status $text]
}
puts ""
foreach row $rows {
    lassign $row name value unit limit status text
    puts [format {metric {"name": "%s", "value": %s, "unit": "%s", "limit": "%s", "result": "%s", "database": "%s"}} \
        $name [expr {$value eq "" ? "null" : $value}] $unit $limit [expr {$status eq "ok" ? "pass" : "fail"}] \
        [file tail $db_file]]
}
if {$failures} {
    puts "metrics: FAIL: $failures of [llength $rows] figures failed or could not be measured ([file tail $db_file])"
    exit 1
}
puts "metrics: PASS: [llength $rows] figures ([file tail $db_file])"
