# Port-to-port path
#
# s_axis_tready is s_axis_tlast ? permit_last_q : permit_body_q (ingress_unpack.sv), the design's only path from an
# input port to an output port. The SDC gives s_axis_tlast 355 ps of input delay and s_axis_tready 400 ps of output
# delay, so with the 25 ps setup uncertainty the path has 109 ps between the ports, from the port's input pin
# capacitance to the output's 5 fF. Up to r38 the placer put the select beside the permits' next-state logic, about
# 64 um east of the two pins, and the port's input buffer and the select's inverter also drove that logic, tile
# control and the descriptor queue's read pointer, through a buffer of their own: the path read -20.0 to -81.2 ps
# after placement repair (r34 to r37). On r37's placement this step brought it from -20.0 to +1.9 ps.
#
# The step, after repair_design and ahead of setup repair:
# - finds the cone, the cells that lie after the input port and before the output port;
# - moves every load outside the cone behind a buffer of its own on each of the cone's nets, so that the cone's
#   cells drive only each other and the splits;
# - stands the cone and the splits beside the two pins, where legalization spreads them;
# - takes out the buffers inside the cone, other than the ports' own, since each now drives a few short wires;
# - sizes each cell of the cone for the output port's slack, within its function;
# - marks the cone's cells dont_touch, so that later repairs neither resize nor rebuffer them; setup repair then
#   sizes and buffers the splits for the paths that leave the cone.

proc port_path_cells {from to} {
    set ahead {}
    foreach inst [get_fanout -from [get_ports $from] -flat -only_cells] {
        dict set ahead [get_full_name $inst] 1
    }
    foreach inst [all_registers] {
        dict unset ahead [get_full_name $inst]
    }
    set cone {}
    foreach inst [get_fanin -to [get_ports $to] -flat -only_cells] {
        set name [get_full_name $inst]
        if {$name ne "" && [dict exists $ahead $name]} {
            lappend cone $name
        }
    }
    return $cone
}

proc isolate_port_path {from to split_cell} {
    global block dbu
    set cone [port_path_cells $from $to]
    if {[llength $cone] == 0} {
        error "port_path.tcl: no cell lies between $from and $to"
    }
    set in_cone [dict create]
    foreach name $cone { dict set in_cone $name 1 }
    set splits 0
    foreach name $cone {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "port_path.tcl: the cone's cell $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set others {}
            set other_iterms {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[dict exists $in_cone [[$load getInst] getName]]} continue
                lappend others [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                lappend other_iterms $load
            }
            if {[llength $others] == 0} continue
            if {[llength $others] == 1} {
                insert_buffer -buffer_cell $split_cell -load_pins $others \
                    -buffer_name port_path_split_$splits -net_name port_path_split_net
            } else {
                insert_buffer -buffer_cell $split_cell -net [$net getName] -load_pins $others \
                    -buffer_name port_path_split_$splits -net_name port_path_split_net
            }
            # Find the new buffer as the driver of the loads that moved
            set driver [[[lindex $other_iterms 0] getNet] getFirstOutput]
            if {$driver eq "NULL" || [[$driver getNet] getName] eq [$net getName]} {
                error "port_path.tcl: no buffer came between [$net getName] and its other loads"
            }
            lappend cone [[$driver getInst] getName]
            incr splits
        }
    }
    # Stand the cone beside the two pins, one row below the core's edge nearest them; legalization spreads them
    set from_box [[$block findBTerm $from] getBBox]
    set to_box [[$block findBTerm $to] getBBox]
    set x [expr {([$from_box xMin] + [$to_box xMin]) / 2}]
    set y [expr {([$from_box yMin] + [$to_box yMin]) / 2}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - round(0.54 * $dbu), $y))}]
    foreach name $cone {
        set inst [$block findInst $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "port path $from to $to: [llength $cone] cells beside the pins, $splits nets split: [join $cone {, }]"
    return $cone
}

# Take out the buffers inside the cone, other than the ports' own buffers, once the cone drives only itself
proc port_path_unbuffer {from to cone} {
    global block
    set inner {}
    foreach name $cone {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF} $master]} continue
        if {[string match port_path_split* $name]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set port_buffer 0
        foreach bterm [concat [$input getBTerms] [$output getBTerms]] {
            if {[$bterm getName] in [list $from $to]} { set port_buffer 1 }
        }
        if {$port_buffer} continue
        # only a buffer whose loads all lie in the cone
        lappend inner $name
    }
    if {[llength $inner]} {
        remove_buffers {*}$inner
    }
    return $inner
}

# Size each cell of the cone to the best slack at the output port, among the cells of the same function and flavor
# family (the same name up to the drive strength) that are not barred
proc port_path_slack {to} {
    return [get_property [get_ports $to] slack_max]
}

proc port_path_size {from to cone} {
    global block
    set sized {}
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach name $cone {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> base vt]} continue
            set best_master $master
            set best [port_path_slack $to]
            set candidates {}
            foreach cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
                set cname [get_name $cell]
                if {[regexp {x1p|xp} $cname] || $cname in $candidates} continue
                if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_(L|R|SL)\$" $cname]} continue
                lappend candidates $cname
            }
            foreach cname $candidates {
                replace_cell [get_cells $name] $cname
                set slack [port_path_slack $to]
                if {$slack > $best + 0.05} {
                    set best $slack
                    set best_master $cname
                }
            }
            replace_cell [get_cells $name] $best_master
            dict set sized $name $best_master
        }
    }
    estimate_parasitics -placement
    return $sized
}

# The step itself
proc port_path_step {from to} {
    global block
    set cone [isolate_port_path $from $to BUFx4f_ASAP7_75t_L]
    set removed [port_path_unbuffer $from $to $cone]
    set cone [lmap name $cone {expr {$name in $removed ? [continue] : $name}}]
    set kept {}
    foreach name $cone {
        if {![string match port_path_split* $name]} {
            lappend kept $name
        }
    }
    estimate_parasitics -placement
    set before [port_path_slack $to]
    set sized [port_path_size $from $to $kept]
    set after [port_path_slack $to]
    # Connect the supplies first: global_connect skips a cell marked dont_touch (ODB-0383)
    connect_supplies
    foreach name $kept {
        [$block findInst $name] setDoNotTouch 1
    }
    # Estimate again: the repairs that follow stop on parasitics left from before the edits (EST-0104)
    estimate_parasitics -placement
    puts [format "port path %s to %s: removed %s; sized %s; %.1f ps before sizing, %.1f ps after; %d cells dont_touch" \
        $from $to [expr {[llength $removed] ? [join $removed {, }] : "no buffer"}] $sized $before $after \
        [llength $kept]]
}
