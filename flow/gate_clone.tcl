# Clock gate clones
# Copies each clock gate that drives more than 48 sinks, one copy per group of sinks in a slice column, each with
# its own enable buffer chain. The detailed placement stage sources this script ahead of the scan enable tree (from
# r22 on). In a trial on r08's database (run record r10) it cut the gap from a gate's clock pin to its flops from
# 205-310 ps to 83-103 ps, but 329 of the 614 copied enables still failed on the packer's deep enable logic, and the
# copies' test-enable pins, without a designed tree then, loaded scan_en to 11.7 ns. Without copies (r21b), 40 of
# the 59 gates each drove a tree of their own across the whole core from the middle of the die, and on the global
# route the gated branches' arrivals differed by up to 260 ps from each other and from the register tree.

# List the clock, enable and scan enable of the gate in front of every gated sink
proc gate_inputs {} {
    set inputs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        set nets {}
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]

            # Look through buffers to the net they repeat
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        foreach iterm [$gclk getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                dict set inputs [$iterm getName] $nets
            }
        }
    }
    return $inputs
}

# Tell whether sinks fit in one group
proc group_fits {sinks largest diameter} {
    if {[llength $sinks] > $largest} {
        return 0
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $diameter}]
}

# Carry an enable east and west of its driver on a chain of buffers, one for every stretch of the row
# repair_design strung a small buffer in front of every gate instead, which put up to 600 ps between the first and
# the last gate's enable.
proc chain_enable {name prefix reach master} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "enable $name has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set width [$master getWidth]
    set height [$master getHeight]

    # Buffer the enable at its driver
    set root [odb::dbInst_create $block $master ${prefix}_enable_0]
    set trunk [odb::dbNet_create $block ${prefix}_enable_0]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        $iterm disconnect
        $iterm connect $trunk
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $trunk
    $root setLocation $driver_x $driver_y
    $root setPlacementStatus PLACED

    # Sort the loads into stretches on either side of the driver
    set stretches [dict create]
    foreach iterm [$trunk getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        set side [expr {$x < $driver_x ? -1 : 1}]
        dict lappend stretches $side [list $iterm $x $y [expr {abs($x - $driver_x) / $reach}]]
    }

    # Hang each stretch on a buffer of its own, fed by the buffer of the stretch nearer the driver
    set number 1
    dict for {side loads} $stretches {
        set feed $trunk
        set y $driver_y
        set last [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]]
        for {set stretch 0} {$stretch <= $last} {incr stretch} {
            set members [lsearch -all -inline -index 3 -integer $loads $stretch]
            set x [expr {$driver_x + $side * ($stretch * $reach + $reach / 2)}]
            if {[llength $members]} {
                set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
            }
            set buffer [odb::dbInst_create $block $master ${prefix}_enable_$number]
            set output [odb::dbNet_create $block ${prefix}_enable_$number]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            foreach load $members {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            $buffer setPlacementStatus PLACED
            set feed $output
            incr number
        }
    }
    return $number
}

# Give every group of nearby sinks of a large gate a gate of its own
# Each gate drives one group, so the tree builder hangs it on the tree beside its flops. A gate with its sinks
# over the whole core width would otherwise sit several buffer levels above them, and its enable would be
# captured about 300 ps ahead of the flops behind it.
proc clone_gates {threshold smallest largest diameter reach buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set slice_width [expr {[$core dx] / 16}]
    set diameter [expr {round($diameter * $dbu)}]
    set before [gate_inputs]

    # Find the gates with more sinks than the threshold
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk ne "NULL" && [llength [$gclk getITerms]] - 1 > $threshold} {
            lappend gates $inst
        }
    }
    puts "[llength $gates] clock gates drive more than $threshold sinks"

    set clones 0
    set enables [dict create]
    foreach gate $gates {
        set gclk [[$gate findITerm GCLK] getNet]

        # Sort the sinks into the slice columns
        set columns [dict create]
        foreach iterm [$gclk getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set slice [expr {min(15, max(0, ($x - [$core xMin]) / $slice_width))}]
            dict lappend columns $slice [list $iterm $x $y]
        }

        # Cut crowded or tall columns into equal runs from south to north
        set runs {}
        foreach slice [lsort -integer [dict keys $columns]] {
            set sinks [lsort -integer -index 2 [dict get $columns $slice]]
            set count [llength $sinks]
            set height [expr {[lindex $sinks end 2] - [lindex $sinks 0 2]}]
            set parts [expr {max(($count + $largest - 1) / $largest, int(ceil(double($height) / $diameter)), 1)}]
            for {set part 0} {$part < $parts} {incr part} {
                lappend runs [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            }
        }

        # Join small runs to the next run while the group stays within the diameter
        set groups {}
        set group {}
        foreach run $runs {
            if {[llength $group] && ([llength $group] >= $smallest ||
                    ![group_fits [concat $group $run] $largest $diameter])} {
                lappend groups $group
                set group {}
            }
            set group [concat $group $run]
        }
        if {[llength $groups] && [llength $group] < $smallest &&
                [group_fits [concat [lindex $groups end] $group] $largest $diameter]} {
            lset groups end [concat [lindex $groups end] $group]
        } else {
            lappend groups $group
        }

        # Find each group's centroid, and leave the group nearest the gate on the gate
        set centroids {}
        foreach group $groups {
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            lappend centroids [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        lassign [$gate getLocation] gate_x gate_y
        set nearest 0
        for {set index 1} {$index < [llength $groups]} {incr index} {
            lassign [lindex $centroids $index] x y
            lassign [lindex $centroids $nearest] best_x best_y
            if {abs($x - $gate_x) + abs($y - $gate_y) < abs($best_x - $gate_x) + abs($best_y - $gate_y)} {
                set nearest $index
            }
        }
        set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]
        set centroids [linsert [lreplace $centroids $nearest $nearest] 0 [lindex $centroids $nearest]]

        # Connect each clone as the gate, except for its output, and move its group to the clone's output
        set enable [[[$gate findITerm ENA] getNet] getName]
        if {![dict exists $enables $enable]} {
            dict set enables $enable [$gate getName]
        }
        set master [$gate getMaster]
        set number 0
        set largest_group 0
        foreach group $groups centroid $centroids {
            lassign $centroid x y
            set largest_group [expr {max($largest_group, [llength $group])}]
            if {$number == 0} {
                set inst $gate
            } else {
                set inst [odb::dbInst_create $block $master [$gate getName]_clone_$number]
                set net [odb::dbNet_create $block [$gate getName]_gclk_$number]
                $net setSigType [$gclk getSigType]
                foreach iterm [$gate getITerms] {
                    set pin [$inst findITerm [[$iterm getMTerm] getName]]
                    if {[$iterm getNet] eq $gclk} {
                        $pin connect $net
                    } elseif {[$iterm getNet] ne "NULL"} {
                        $pin connect [$iterm getNet]
                    }
                }
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }

            # Place the gate at its group's centroid
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr number
        }
        puts [format "%s: %d sinks in %d groups, largest %d" [$gate getName] \
            [llength [concat {*}$groups]] [llength $groups] $largest_group]
    }
    puts "added $clones clock gate clones"

    # Chain the enables of the cloned gates
    set master [[ord::get_db] findMaster $buffer]
    set reach [expr {round($reach * $dbu)}]
    set buffers 0
    dict for {enable gate} $enables {
        incr buffers [chain_enable $enable $gate $reach $master]
    }
    puts "added $buffers enable buffers on [dict size $enables] enables"

    # Stop on a sink whose gate has another clock, enable or scan enable than before
    set after [gate_inputs]
    set wrong {}
    dict for {sink nets} $before {
        if {![dict exists $after $sink]} {
            lappend wrong "$sink lost its gate"
        } elseif {[dict get $after $sink] ne $nets} {
            lappend wrong "$sink has {[dict get $after $sink]} instead of {$nets}"
        }
    }
    if {[llength $wrong] || [dict size $after] != [dict size $before]} {
        puts [join [lrange $wrong 0 19] "\n"]
        error "cloning changed the gate inputs of [llength $wrong] sinks and left [dict size $after] of\
            [dict size $before] gated sinks"
    }
    puts "checked [dict size $after] gated sinks: every one keeps its gate's clock, enable and scan enable"
}

# Clone the gates of more than 48 sinks into groups of 16 to 48 sinks within 36 um, and chain their enables with a
# buffer every 48 um
# The gates of 44 sinks or fewer each sit within two slice columns, while those of 64 or more reach across the core.
# The copies and enable buffers stand at their groups' centroids; the stage legalizes them with every other cell.
clone_gates 48 16 48 36 48 BUFx12f_ASAP7_75t_L
