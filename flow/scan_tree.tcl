# Scan enable tree

# Collect the scan_en loads behind the buffers on it
# The walk stops on an inverter rather than guess the polarity behind it.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads {}
set old_buffers {}
set old_nets {}
set nets [list $scan_en_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend old_buffers $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
                lappend old_nets $output
            }
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            error "scan_en reaches the inverter [$inst getName]"
        } else {
            lappend scan_en_loads $iterm
        }
    }
}
if {![llength $scan_en_loads]} {
    error "scan_en has no loads"
}

# Count the loads by kind
set load_names {}
set flop_loads 0
set gate_loads 0
foreach iterm $scan_en_loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
        incr flop_loads
    } elseif {[string match ICG* $master]} {
        incr gate_loads
    }
    lappend load_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts [format "scan_en: %d loads (%d scan flops, %d clock gates, %d other), %d buffers removed" \
    [llength $scan_en_loads] $flop_loads $gate_loads [expr {[llength $scan_en_loads] - $flop_loads - $gate_loads}] \
    [llength $old_buffers]]

# Remove the old buffers
foreach iterm $scan_en_loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# List the row segments
set row_spans {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set step [$row getSpacing]
    lappend row_spans [list $x0 [expr {$x0 + [$row getSiteCount] * $step}] $y0 [$row getOrient] $step]
}

# Create a buffer on the row site nearest x y, drive the pins from it, and return it
# The rows stop short of the macros and their halos. Overlaps with other cells are left to detailed placement.
proc add_buffer {name master x y pins} {
    global block row_spans
    set cell [[ord::get_db] findMaster $master]
    set width [$cell getWidth]
    set height [$cell getHeight]
    set best {}
    foreach span $row_spans {
        lassign $span x0 x1 row_y orient step
        set right [expr {$x1 - $width}]
        if {$right < $x0} continue
        set site_x [expr {min(max($x - $width / 2, $x0), $right)}]
        set site_x [expr {$x0 + ($site_x - $x0) / $step * $step}]
        set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x $row_y $orient]
        }
    }
    lassign $best distance site_x row_y orient
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setOrient $orient
    $buffer setLocation $site_x $row_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    return $buffer
}

# Halve points at the median of the longer side until each part has at most size points and a half-perimeter of at
# most extent
proc bisect {points size extent} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $size && $width + $height <= $extent)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $size $extent] [bisect [lrange $sorted $half end] $size $extent]]
}

# Return the center of an instance
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean of points
proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Build the leaves
# A BUFx8 leaf with at most 24 SE pins within 30 um drives about 30 fF, which it switches in about 60 ps at the
# slow corner.
if {![info exists scan_en_leaf_size]} {
    set scan_en_leaf_size 24
}
set leaf_cell BUFx8_ASAP7_75t_L
set points [lmap iterm $scan_en_loads { list {*}[center [$iterm getInst]] $iterm }]
set leaves {}
foreach group [bisect $points $scan_en_leaf_size [expr {30 * $dbu}]] {
    set pins [lmap point $group { lindex $point 2 }]
    lappend leaves [add_buffer scan_en_tree_leaf_[llength $leaves] $leaf_cell {*}[centroid $group] $pins]
}

# Sort the leaves into one section per datapath slice
set core [$block getCoreArea]
set sections 16
set section_width [expr {[$core dx] / $sections}]
set section_leaves [dict create]
foreach leaf $leaves {
    lassign [center $leaf] x y
    set section [expr {min(max(($x - [$core xMin]) / $section_width, 0), $sections - 1)}]
    dict lappend section_leaves $section [list $x $y $leaf]
}

# Build the taps
# At most 24 leaves within 60 um split a section into about four taps, which keeps the trunk nets light.
set tap_cell BUFx12f_ASAP7_75t_L
set section_taps [dict create]
set tap_count 0
dict for {section members} $section_leaves {
    foreach group [bisect $members 24 [expr {60 * $dbu}]] {
        set pins [lmap point $group { [lindex $point 2] findITerm A }]
        dict lappend section_taps $section [add_buffer scan_en_tree_tap_$tap_count $tap_cell {*}[centroid $group] $pins]
        incr tap_count
    }
}

# Build the trunk from the east end back toward the port
# Each stop drives the taps of its section and the next stop east. The trunk is chained because the signal wire
# resistance of the kit (about 32 ohm/um) gives a single net across the die several hundred ps of slew.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set east_stop ""
set trunk_count 0
for {set section [expr {$sections - 1}]} {$section >= 0} {incr section -1} {
    set pins {}
    if {[dict exists $section_taps $section]} {
        set pins [lmap tap [dict get $section_taps $section] { $tap findITerm A }]
    }
    if {$east_stop ne ""} {
        lappend pins [$east_stop findITerm A]
    }
    if {![llength $pins]} continue
    set x [expr {round([$core xMin] + ($section + 0.5) * $section_width)}]
    set east_stop [add_buffer scan_en_tree_trunk_$section $trunk_cell $x $trunk_y $pins]
    incr trunk_count
}

# Add the root at the port
set port_box [[$block findBTerm scan_en] getBBox]
set root [add_buffer scan_en_tree_root $trunk_cell [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}] [list [$east_stop findITerm A]]]
[$root findITerm A] connect $scan_en_net
puts [format "scan_en tree: 1 root, %d trunk stops, %d taps, %d leaves" $trunk_count $tap_count [llength $leaves]]

# Walk the tree from the port
set reached [dict create]
set tree_nets {}
set depths {}
set seen [dict create $scan_en_net 0]
set nets [list $scan_en_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set depth [dict get $seen $net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match scan_en_tree_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $seen $output]} {
                dict set seen $output [expr {$depth + 1}]
                lappend nets $output
            }
        } else {
            dict incr reached "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend depths $depth
        }
    }
}

# Check that every load is reached exactly once
set missing 0
set repeated 0
foreach name $load_names {
    if {![dict exists $reached $name]} {
        incr missing
    } elseif {[dict get $reached $name] != 1} {
        incr repeated
    }
}
set extra [expr {[dict size $reached] - ([llength $load_names] - $missing)}]
if {$missing || $repeated || $extra} {
    error "scan_en tree: $missing loads missed, $repeated reached more than once, $extra not scan_en loads"
}
puts [format "scan_en tree: %d loads reached once each, %d to %d buffers from the port" [dict size $reached] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

# Measure the tree nets
estimate_parasitics -placement
set scene [sta::cmd_scene]
set levels [dict create]
set worst_slew 0
set worst_pin ""
foreach net $tree_nets {
    set name [$net getName]
    set sta_net [get_nets $name]
    set pins [get_pins -of_objects $sta_net]
    if {$net eq $scan_en_net} {
        set level port
        lappend pins [get_ports scan_en]
    } else {
        regexp {^scan_en_tree_([a-z]+)} $name match level
    }
    set slew 0
    foreach pin $pins {
        set pin_slew [get_property $pin slew_max]
        set slew [expr {max($slew, $pin_slew)}]
        if {$pin_slew > $worst_slew} {
            set worst_slew $pin_slew
            set worst_pin [get_full_name $pin]
        }
    }
    set capacitance [expr {[$sta_net capacitance $scene max] * 1e15}]
    set fanout [expr {[llength [$net getITerms]] - ($net eq $scan_en_net ? 0 : 1)}]
    if {![dict exists $levels $level]} {
        dict set levels $level {0 0 0 0}
    }
    lassign [dict get $levels $level] count max_fanout max_slew max_capacitance
    dict set levels $level [list [incr count] [expr {max($max_fanout, $fanout)}] [expr {max($max_slew, $slew)}] \
        [expr {max($max_capacitance, $capacitance)}]]
}

# Report by level
set report [open $::env(BUILD)/reports/scan_en_tree.txt w]
puts $report [format "%-6s %-20s %5s %7s %9s %8s" level cell nets fanout "slew ps" "cap fF"]
foreach {level cell} [list port - root $trunk_cell trunk $trunk_cell tap $tap_cell leaf $leaf_cell] {
    lassign [dict get $levels $level] count max_fanout max_slew max_capacitance
    puts $report [format "%-6s %-20s %5d %7d %9.1f %8.1f" $level $cell $count $max_fanout $max_slew $max_capacitance]
}
puts $report [format "worst slew %.1f ps at %s" $worst_slew $worst_pin]
close $report
puts [exec cat $::env(BUILD)/reports/scan_en_tree.txt]

# Hold the tree to the next stepping's transition limit
if {![info exists scan_en_max_slew]} {
    set scan_en_max_slew 100
}
if {$worst_slew > $scan_en_max_slew} {
    error [format "scan_en tree: %.1f ps of slew at %s exceeds %g ps" $worst_slew $worst_pin $scan_en_max_slew]
}

# Check the constraint and library limits
set checks $::env(BUILD)/reports/scan_en_tree.checks.txt
file delete $checks
foreach net $tree_nets {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [$net getName] >> $checks
}
set violations [llength [regexp -all -inline {VIOLATED} [exec cat $checks]]]
if {$violations} {
    error "scan_en tree: $violations slew, capacitance or fanout violations, listed in $checks"
}
