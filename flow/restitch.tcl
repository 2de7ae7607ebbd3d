# Scan chains in clock-leaf order
#
# The stitching stage orders each chain's flops in a serpentine by location, before the clock trees exist, so most
# links join flops on different leaves, often of different clock gates. Such a link is a QN-to-SI wire with no logic,
# and its hold slack is the clock-to-output delay less the hold time, the uncertainty and the skew between the two
# leaves. In r39 hold repair put 8,900 of its 9,500 cells on scan inputs (9,000 of r34's 10,274 buffers were the
# same), about one for every two or three links. Between two flops of one leaf the common path covers the whole
# tree, and the link keeps about 19 ps at FF, over the 10 ps margin.
#
# Once the trees are built, this step keeps every chain's flops, its first flop and its last, and orders the flops in
# between leaf by leaf: it visits the leaves of the chain nearest first, from the flop that it last linked, and the
# flops of each leaf nearest first. Only the links between leaves then carry skew. Buffers that earlier repairs put
# on a scan input's net and that drive nothing once the chain is linked anew are taken out.

# Follow a scan input back through buffers to the QN pin or scan_in port that drives it
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop [$inst getName]]
        }
        if {![string match BUF* $master]} {
            error "restitch.tcl: the scan input [[$iterm getInst] getName]/SI is driven by $master [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Read every chain from its scan_in port, in order
proc read_chains {chain_count} {
    set block [ord::get_db_block]
    set next [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        incr flops
        set source [scan_source [$inst findITerm SI]]
        if {$source eq ""} {
            error "restitch.tcl: [$inst getName]/SI has no driver"
        }
        set key [join $source :]
        if {[dict exists $next $key]} {
            error "restitch.tcl: $key drives the scan inputs of [dict get $next $key] and [$inst getName]"
        }
        dict set next $key [$inst getName]
    }
    set chains {}
    set linked 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order {}
        set key "port:scan_in\[$chain\]"
        while {[dict exists $next $key]} {
            set name [dict get $next $key]
            lappend order $name
            set key "flop:$name"
            if {[llength $order] > $flops} {
                error "restitch.tcl: chain $chain loops"
            }
        }
        lappend chains $order
        incr linked [llength $order]
    }
    if {$linked != $flops} {
        error "restitch.tcl: the chains link $linked of $flops scan flops"
    }
    return $chains
}

# The flop's own QN net, made if the flop has none
proc qn_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

proc location {inst} {
    global restitch_locations
    set key [$inst getName]
    if {![info exists restitch_locations($key)]} {
        set box [$inst getBBox]
        set restitch_locations($key) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $restitch_locations($key)
}

# Order the flops between a chain's first and last leaf by leaf, nearest first
proc leaf_order {first middle} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach name $middle {
        set inst [$block findInst $name]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    lassign [location [$block findInst $first]] x y
    while {[dict size $leaves]} {
        # The leaf with the flop nearest the last one linked
        set best ""
        set best_distance 0
        dict for {leaf insts} $leaves {
            foreach inst $insts {
                lassign [location $inst] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set insts [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $insts]} {
            set pick -1
            set pick_distance 0
            for {set i 0} {$i < [llength $insts]} {incr i} {
                lassign [location [lindex $insts $i]] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$pick < 0 || $distance < $pick_distance} {
                    set pick $i
                    set pick_distance $distance
                }
            }
            set inst [lindex $insts $pick]
            set insts [lreplace $insts $pick $pick]
            lappend order [$inst getName]
            lassign [location $inst] x y
        }
    }
    return $order
}

# Count the links whose two flops hang on different clock nets
proc leaf_changes {order} {
    set block [ord::get_db_block]
    set changes 0
    set previous ""
    foreach name $order {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Wire length of a chain's links, center to center, in um
proc link_length {order} {
    set block [ord::get_db_block]
    set length 0
    set previous ""
    foreach name $order {
        lassign [location [$block findInst $name]] x y
        if {$previous ne ""} {
            lassign $previous px py
            incr length [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {double($length) / [[ord::get_db_block] getDefUnits]}]
}

proc restitch_chains {chain_count} {
    set block [ord::get_db_block]
    set chains [read_chains $chain_count]
    set before_changes 0
    set after_changes 0
    set before_length 0.0
    set after_length 0.0
    set touched_nets [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set old [lindex $chains $chain]
        if {[llength $old] < 3} continue
        set first [lindex $old 0]
        set last [lindex $old end]
        set new [concat [list $first] [leaf_order $first [lrange $old 1 end-1]] [list $last]]
        if {[lsort $new] ne [lsort $old]} {
            error "restitch.tcl: chain $chain lost or gained flops"
        }
        incr before_changes [leaf_changes $old]
        incr after_changes [leaf_changes $new]
        set before_length [expr {$before_length + [link_length $old]}]
        set after_length [expr {$after_length + [link_length $new]}]
        # Link each flop after the first to its new predecessor's QN
        set previous [$block findInst $first]
        foreach name [lrange $new 1 end] {
            set inst [$block findInst $name]
            set si [$inst findITerm SI]
            set old_net [$si getNet]
            dict set touched_nets [$old_net getName] 1
            $si disconnect
            $si connect [qn_net $previous]
            set previous $inst
        }
    }
    # Take out the buffers left driving nothing, and the nets left with no load, along the old links
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
            if {[$output getSigType] ne "SIGNAL"} continue
            if {![dict exists $touched_nets [$output getName]]} continue
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                dict set touched_nets [$input getName] 1
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
    # Check the result by reading the chains again
    set again [read_chains $chain_count]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[llength [lindex $again $chain]] != [llength [lindex $chains $chain]]} {
            error "restitch.tcl: chain $chain has [llength [lindex $again $chain]] flops, not [llength [lindex $chains $chain]]"
        }
        if {[lindex $again $chain 0] ne [lindex $chains $chain 0] || [lindex $again $chain end] ne [lindex $chains $chain end]} {
            error "restitch.tcl: chain $chain changed its first or last flop"
        }
    }
    puts [format "restitched %d chains: links between leaves %d, was %d; link length %.0f um, was %.0f um; %d buffers taken off old links" \
        $chain_count $after_changes $before_changes $after_length $before_length $removed]
}
