# Floorplan and scan check

set root [file normalize [file dirname [info script]]/..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
set results $build/results
set failures 0

# Print one result and count the failures
proc result {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Print a result whose miss may stand in signoff/pending under the project's own key. A listed miss is printed
# as open with its row and does not fail the check; an unlisted one fails.
set pending_file $root/signoff/pending
set pending {}
if {[file exists $pending_file] && ![catch {open $pending_file} pending_channel]} {
    foreach line [split [read $pending_channel] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $pending_channel
}
set open_items 0

proc result_or_listed {ok key text} {
    if {$ok || ![dict exists $::pending $key]} {
        result $ok $text
        return
    }
    puts [format "%-4s %s, listed as %s in signoff/pending" "open" $text $key]
    incr ::open_items
}

# Stop at something that cannot be read
proc unreadable {text} {
    puts "FAIL $text"
    exit 1
}

# Read the flow's settings
set config_file $root/flow/config.mk
puts "reading $config_file"
if {[catch {open $config_file} config]} { unreadable "cannot read $config_file" }
set settings {}
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config
foreach {key target} {CORE_UTILIZATION 48 CORE_ASPECT_RATIO 0.25 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 SCAN_CHAINS 16} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "missing"}]
    result [expr {$value eq $target}] "setting $key = $value (target $target)"
}

# Measure the starting utilization on the floorplan, which holds the scan netlist before taps and repair
set floorplan_file $results/3_floorplan.odb
puts "reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
if {![file exists $floorplan_file] || [catch {odb::read_db $floorplan_db $floorplan_file}]} {
    unreadable "cannot read $floorplan_file"
}
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDefUnits]
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
result_or_listed [expr {abs($utilization - 48.0) <= 1.0}] starting_utilization \
    [format "starting utilization %.2f%% (target 48 +- 1)" $utilization]

# Read the latest placed database
set placed_file ""
set stages [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : {10_detail 9_stitch 8_place}}]
foreach stage $stages {
    if {[file exists $results/$stage.odb]} {
        set placed_file $results/$stage.odb
        break
    }
}
if {$placed_file eq ""} { unreadable "no placed database in $results" }
puts "reading $placed_file"
if {[catch {read_db $placed_file}]} { unreadable "cannot read $placed_file" }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$block getInsts] eq ""} { unreadable "$placed_file holds no instances" }

# Check the outline
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
result [expr {$die_area <= 39705.0}] [format "die area %.1f um2 (goal at most 39705, the outline fixed at RTL freeze)" $die_area]
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    result [expr {abs($ratio - 4.0) <= 0.04}] [format "%s %.3f x %.3f um, ratio %.3f (target 4)" $name \
        [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $ratio]
}
set floorplan_core [$floorplan getCoreArea]
result [expr {[$core dx] == [$floorplan_core dx] && [$core dy] == [$floorplan_core dy]}] "core unchanged since the floorplan"

# Check the macros
set keepout [expr {round(2.0 * $dbu)}]
set banks {}
set queues {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} { lappend banks [list [[$inst getBBox] xMin] $inst] }
    if {$master eq "fakeregfile_32x46"} { lappend queues $inst }
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $banks] == 8}] "[llength $banks] staging banks (target 8)"
result [expr {[llength $queues] == 1}] "[llength $queues] descriptor queue (target 1)"
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
set pitch [expr {double([$core dx]) / 8}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set index 0
foreach inst $banks {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq "R0"}] "bank $name unrotated ([$inst getOrient])"
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    result [expr {abs($center_y - $middle) <= 0.5 * $dbu}] [format "bank %s at mid-height (%.3f um off)" $name \
        [expr {($center_y - $middle) / $dbu}]]
    set first [expr {[$core xMin] + $index * $pitch}]
    result [expr {[$box xMin] >= $first && [$box xMax] <= $first + $pitch}] "bank $name in eighth $index of the core"
    if {$index > 0} {
        set step [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMin]}]
        result [expr {abs($step - $pitch) <= 0.06 * $dbu}] [format "bank %s pitch %.3f um (target %.3f)" $name \
            [expr {$step / $dbu}] [expr {$pitch / $dbu}]]
    }
    incr index
}
if {[llength $banks] && [llength $queues] == 1} {
    result [expr {[[[lindex $queues 0] getBBox] xMax] < [[[lindex $banks 0] getBBox] xMin]}] "queue at the west end"
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] - $keepout >= [$core xMin] && [$box yMin] - $keepout >= [$core yMin]
        && [$box xMax] + $keepout <= [$core xMax] && [$box yMax] + $keepout <= [$core yMax]}]
    result $inside "macro [$inst getName] and its keep-out inside the core"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro [$inst getName] fixed ([$inst getPlacementStatus])"
}

# Check that no row reaches into a keep-out, so that legalization keeps cells out of it
proc in_keepout {box macros keepout} {
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout
                && [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout} {
            return 1
        }
    }
    return 0
}
set rows 0
foreach row [$block getRows] {
    incr rows [in_keepout [$row getBBox] $macros $keepout]
}
result [expr {$rows == 0}] "$rows rows in the macros' keep-outs"

# Check the cells once they are legalized
if {[file tail $placed_file] eq "10_detail.odb"} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { incr intruders [in_keepout [$inst getBBox] $macros $keepout] }
    }
    result [expr {$intruders == 0}] "$intruders cells in the macros' keep-outs"
} else {
    puts "     cells not legalized yet in $placed_file"
}

# Check that every cell's VDD and VSS pins are on their nets
source $root/flow/supplies.tcl
lassign [supply_faults] supply_pins off_net
foreach fault [lrange $off_net 0 9] {
    puts "     $fault"
}
result [expr {$supply_pins > 0 && [llength $off_net] == 0}] \
    "[llength $off_net] of $supply_pins supply pins off VDD and VSS"

# Check the pins: side, layer and the stream buses' bit-major order
set tech [[ord::get_db] getTech]
set min_level [[$tech findLayer M2] getRoutingLevel]
set max_level [[$tech findLayer M7] getRoutingLevel]
set sides {north {} south {} west {} east {}}
set misplaced 0
set off_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        incr misplaced
        puts "     [$bterm getName] has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $min_level || $level > $max_level} { incr off_layer }
    if {[$box yMax] >= [$die yMax]} {
        set side north
        set along [$box xMin]
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
        set along [$box xMin]
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
        set along [$box yMin]
    } else {
        set side east
        set along [$box yMin]
    }
    dict lappend sides $side [list $along [$bterm getName]]
    set name [$bterm getName]
    set wanted [expr {[string match s_axis_* $name] ? "north" : [string match m_axis_* $name] ? "south" : "west"}]
    if {$side ne $wanted} {
        incr misplaced
        puts "     $name on the $side edge, wanted $wanted"
    }
}
result [expr {$misplaced == 0}] "$misplaced ports off their edge (ingress north, egress south, the rest west)"
result [expr {$off_layer == 0}] "$off_layer pins outside M2 to M7"
foreach {side bus} {north s_axis_tdata south m_axis_tdata} {
    set order {}
    foreach item [lsort -integer -index 0 [dict get $sides $side]] {
        if {[string match "$bus\\\[*" [lindex $item 1]]} { lappend order [lindex $item 1] }
    }
    set expected {}
    for {set slice 0} {$slice < 16} {incr slice} {
        for {set halfword 0} {$halfword < 32} {incr halfword} {
            lappend expected "$bus\[[expr {16 * $halfword + $slice}]\]"
        }
    }
    result [expr {$order eq $expected}] "$bus bit-major from west to east ([llength $order] pins)"
}

# Check the routing layers of any routed nets
set off_layer 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        if {$level < $min_level || $level > $max_level} { incr off_layer }
    }
}
result [expr {$off_layer == 0}] "$off_layer route guides outside M2 to M7"

# Find the flops behind a clock port, through clock gates and buffers
proc clock_flops {port} {
    set block [ord::get_db_block]
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                lappend flops [$inst getName]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# Check every flop for scan
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain }
    if {[string match SDF* $master]} { lappend scan_flops [$inst getName] }
}
result [expr {$plain == 0}] "$plain registers without scan"
set domain {}
foreach name [clock_flops cfg_clk] { dict set domain $name cfg_clk }
foreach name [clock_flops core_clk] { dict set domain $name core_clk }
result [expr {[dict size $domain] == [llength $scan_flops]}] \
    "[dict size $domain] of [llength $scan_flops] scan flops traced to a clock port"

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $loads
}

# Trace the chains once they are stitched
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {!$stitched} {
    puts "     scan chains not stitched yet in $placed_file"
} else {
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set ended 0
        while {$length <= [llength $scan_flops]} {
            set loads [scan_loads $net]
            if {"scan_out\[$chain\]" in $loads} {
                set ended 1
                break
            }
            set next [lsearch -inline -not -regexp $loads {^scan_}]
            if {$next eq ""} break
            incr length
            dict set on_chain [$next getName] $chain
            set clock [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}]
            dict set clocks $clock 1
            set net [[$next findITerm QN] getNet]
        }
        set wanted [expr {$chain == 0 ? "cfg_clk" : "core_clk"}]
        result $ended "chain $chain runs from scan_in to scan_out ($length flops)"
        result [expr {[dict keys $clocks] eq $wanted}] "chain $chain on [join [dict keys $clocks] {, }] (target $wanted)"
        if {$chain > 0} { lappend lengths $length }
    }
    result [expr {[dict size $on_chain] == [llength $scan_flops]}] \
        "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result [expr {$longest - $shortest <= max(2, 0.05 * $longest)}] "core_clk chains $shortest to $longest flops long"
}

puts "$failures failed, $open_items open"
if {$failures} { exit 1 }
