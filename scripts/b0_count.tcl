# B0 ECO count

set root [file normalize [file dirname [info script]]/..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set scratch [expr {[info exists ::env(B0_WORK)] ? $::env(B0_WORK) : "$root/build/b0_count"}]
set hold_uncertainty 10
set port_skew 10
set signal_transition 100
set budget_share 0.05

# Stop at something that cannot be read or run
proc unreadable {text} {
    puts "b0_count: FAIL: $text"
    exit 1
}

# Pick the database named, or else the first routed stage present
if {[info exists ::env(B0_DB)]} {
    set db_file $::env(B0_DB)
} else {
    set db_file ""
    foreach stage {13_groute 14_droute 15_eco 16_final 11_route} {
        if {[file exists $build/results/$stage.odb]} {
            set db_file $build/results/$stage.odb
            break
        }
    }
    if {$db_file eq ""} { unreadable "no routed database in $build/results" }
}
file mkdir $scratch

# Read both corners, each with the macros' only view
define_corners slow fast
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
    puts "reading the $corner corner ($process)"
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

puts "reading $db_file"
if {![file exists $db_file] || [catch {read_db $db_file} message]} { unreadable "cannot read $db_file $message" }
set block [ord::get_db_block]

# Count the standard cells, without taps and fill
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}
if {$cells == 0} { unreadable "$db_file holds no standard cells" }

# Collect the clock nets from each port through buffers, inverters and clock gates
set clock_nets {}
set tree_buffers 0
foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { unreadable "$db_file has no port $port" }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output NULL
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                incr tree_buffers
                set output [[$inst findITerm Y] getNet]
            }
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
}
puts "[dict size $clock_nets] clock nets, $tree_buffers clock buffers"

# Read the constraints, with propagated clocks once a tree is built
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/sdc/tsunami_sre.sdc"}]
set ::clock_tree_built [expr {$tree_buffers > 0}]
if {!$::clock_tree_built} {
    puts "note: no clock tree in $db_file, so the clocks stay ideal and hold is counted before the tree"
}
puts "reading $sdc_file"
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Apply the B0 limits
# Paths between the clocks keep the port skew on top of the new hold uncertainty, as in the SDC.
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -hold [expr {$hold_uncertainty + $port_skew}]
}
set_max_transition $signal_transition [current_design]

# Take parasitics from a SPEF, else from the global route
if {[info exists ::env(B0_SPEF)]} {
    puts "reading $::env(B0_SPEF)"
    if {[catch {read_spef $::env(B0_SPEF)} message]} { unreadable "cannot read $::env(B0_SPEF): $message" }
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set routed 1
            break
        }
    }
    if {!$routed} { unreadable "no global route in $db_file to estimate parasitics from, and no SPEF in B0_SPEF" }
    puts "estimating parasitics from the global route"
    estimate_parasitics -global_routing
}

# Count per corner the signal nets over the transition limit and the failing hold endpoints
set slow_nets {}
set hold_ends {}
foreach corner {slow fast} {
    set report_file $scratch/slew_$corner.txt
    report_check_types -max_slew -violators -scenes $corner > $report_file
    set nets {}
    set pins 0
    foreach line [split [exec cat $report_file] "\n"] {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            unreadable "unparsed line in $report_file: $line"
        }
        incr pins
        if {[string first / $pin] < 0} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            # The timer prints instance names without the escapes that the database keeps on brackets
            set slash [string last / $pin]
            set name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
            if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
                unreadable "pin $pin of $report_file is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        dict set nets [$net getName] 1
    }
    set slow_nets [dict merge $slow_nets $nets]
    dict set counts $corner nets [dict size $nets]
    dict set counts $corner pins $pins

    set ends {}
    set worst 0.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        dict set ends [get_full_name [get_property $path endpoint]] 1
        set worst [expr {min($worst, $slack)}]
    }
    set hold_ends [dict merge $hold_ends $ends]
    dict set counts $corner hold [dict size $ends]
    dict set counts $corner worst $worst
    puts [format "%-4s %6d signal nets over %d ps (%d pins), %5d hold endpoints failing with %d ps of uncertainty" \
        $corner [dict size $nets] $signal_transition $pins [dict size $ends] $hold_uncertainty]
}

# Compare one cell per failing hold endpoint and one per slow net, each counted once over both corners
set estimate [expr {[dict size $hold_ends] + [dict size $slow_nets]}]
set budget [expr {int($budget_share * $cells)}]
puts ""
puts [format "%-28s %8s %8s" "" slow fast]
puts [format "%-28s %8d %8d" "signal nets over 100 ps" [dict get $counts slow nets] [dict get $counts fast nets]]
puts [format "%-28s %8d %8d" "failing hold endpoints" [dict get $counts slow hold] [dict get $counts fast hold]]
puts [format "%-28s %8.1f %8.1f" "worst failing hold slack (ps)" [dict get $counts slow worst] [dict get $counts fast worst]]
puts ""
puts "ECO estimate: one cell for each of [dict size $hold_ends] failing hold endpoints and [dict size $slow_nets] slow nets\
    (each counted once over both corners) = $estimate cells"
puts "budget: 5% of $cells standard cells = $budget cells"
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, no tree"}]
puts [format {metric {"name": "b0_eco_cells", "value": %d, "limit": "<= %d", "hold_endpoints": %d, "slow_nets": %d, "clocks": "%s", "database": "%s"}} \
    $estimate $budget [dict size $hold_ends] [dict size $slow_nets] $clocks [file tail $db_file]]
if {$estimate > $budget} {
    puts "b0_count: FAIL: $estimate cells against a budget of $budget ([file tail $db_file], $clocks)"
    exit 1
}
puts "b0_count: PASS: $estimate cells against a budget of $budget ([file tail $db_file], $clocks)"
