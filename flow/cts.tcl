# Clock trees

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Take the macros' clock pins off the tree
# The tree builder would put the nine macros on a tree of their own, clocked well ahead of the flops. They go back
# onto the register tree, at its nearest leaf, once the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {wclk rclk}} continue
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "disconnected [llength $macro_clock_pins] macro clock pins"

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Note the clock net of every gate before the tree is built
set gate_roots [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_roots [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}

# Build both trees from BUFx12f alone, in clusters of at most 10 flops within 25 um
# The builder stops splitting a branch once a region holds 15 clusters or fewer. With clusters of 20, the branch of
# each large clock gate (290 to 710 flops over half the core) stopped after one split and ended on 170 um nets,
# with clock slews up to 240 ps. With BUFx4, BUFx6f and BUFx8 as well (up to r22a), the builder drove the upper
# levels' nets of 100 to 140 um with BUFx8; on r22a's global route those nets were detoured to up to 350 um, and a
# leaf behind one read 133 ps, so that its flops launched 168 ps after the flops that they feed.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -apply_ndr root_only

# Hang every gate whose clock pin the tree left on no net on the nearest net that clocks other gates of its clock
# clock_tree_synthesis left the clock pins of 4 of r42's 737 gates on no net (r43 1, r44 3), so that their flops had
# no clock, which timing does not report as a violation. The scan shift simulation of r42's netlist failed on the 7
# chains through those flops. The tree builder clocks the gates from a tree of their own, balanced ahead of the
# flops' tree, so each such gate joins the nearest net of that tree.
proc nearest_driven_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set gate_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set gate_nets [$net getName] [dict get $gate_roots [$inst getName]]
    }
}
set rehung 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} continue
    set root [dict get $gate_roots [$inst getName]]
    set candidates {}
    dict for {name net_root} $gate_nets {
        if {$net_root eq $root} {
            lappend candidates [$block findNet $name]
        }
    }
    lassign [$inst getLocation] x y
    lassign [nearest_driven_net $candidates $x $y] best best_distance
    if {$best eq ""} {
        error "no net clocks another gate of $root for the gate [$inst getName]"
    }
    $clock_pin connect $best
    puts [format "%s: clock pin on no net, hung on %s, %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    incr rehung
}
puts "hung $rehung gates left off the tree"

# Find the leaf nets below a clock net that clock flops, so that a macro never lands on a delay chain
proc leaf_nets {net_name} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set below 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    set below 1
                }
            }
        }
        if {$below} continue
        foreach iterm [$net getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Hang every macro on the register tree beside the nearest leaf buffer of its own clock
# A macro clock pin loads its net with 25 fF, as much as about 40 flops. In r21b each macro was hung on the nearest
# leaf net itself, which then drove 50 fF more than its cluster: on the global route bank 0's leaf read 90 ps of
# buffer delay and 55 ps of wire, so that the bank was clocked about 200 ps after the column reader's flops that
# capture its read data. Each macro's pins of one clock now get a buffer of their own, fed by the net that feeds
# the nearest leaf buffer, so that the macro is clocked about when that leaf's flops are.
set macro_groups [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend macro_groups [list [[$iterm getInst] getName] $root] $iterm
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_number 0
dict for {key iterms} $macro_groups {
    lassign $key name root
    set macro [[lindex $iterms 0] getInst]
    set box [$macro getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_driven_net [leaf_nets $root] $x $y] best best_distance
    if {$best eq ""} {
        error "no leaf net of $root for $name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "the leaf [$best getName] is driven by [[$leaf_buffer getMaster] getName], not a buffer"
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$macro_number]
    set net [odb::dbNet_create $block clknet_macro_$macro_number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    # Stand the buffer west of the macro's pin edge, outside its 2 um halo; legalization moves it onto a site
    $buffer setLocation [expr {$x - round(2.5 * $dbu) - [$macro_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s on a buffer of its own beside %s, fed by %s, %.1f um from the leaf buffer" $name \
        [join [lmap iterm $iterms {[$iterm getMTerm] getName}] " and "] [$leaf_buffer getName] [$feed getName] \
        [expr {double($best_distance) / $dbu}]]
    incr macro_number
}

# Collect the clock pins of a clock's flops by the net that drives them
proc sink_groups {clock} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match SDF* [[[$pin instance] cell] name]]} {
            dict lappend groups [$pin net] $pin
        }
    }
    return $groups
}

# Read the mean late clock arrival of each group
proc group_arrivals {groups} {
    set arrivals {}
    dict for {net pins} $groups {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        dict set arrivals $net [expr {$sum / [llength $pins]}]
    }
    return $arrivals
}

# Delay the early leaves of the core tree
# The builder balances each gated branch as a whole, but inside the wide ones the leaves nearest the trunk still
# clock up to 130 ps ahead of the latest flops. Each round puts one more leaf buffer between such a leaf and its
# flops, until every leaf is within 75 ps of the latest. The macros stay on the leaf net where they hang.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [sink_groups [get_clocks core_clk]]
set arrivals [group_arrivals $groups]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest - 75.0}]
set skew_buffers 0
for {set round 1} {$round <= 8} {incr round} {
    set early 0
    dict for {net time} $arrivals {
        if {$time >= $floor} continue
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -load_pins [dict get $groups $net] \
            -buffer_name clk_skew_$skew_buffers -net_name clk_skew_net
        incr skew_buffers
        incr early
    }
    puts [format "round %d: delayed %d leaves under %.1f ps (latest %.1f ps)" $round $early $floor $latest]
    if {!$early} break
    estimate_parasitics -placement
    set groups [sink_groups [get_clocks core_clk]]
    set arrivals [group_arrivals $groups]
}
puts "delayed the early leaves with $skew_buffers buffers"

# Stop on a flop, gate or macro clock pin on no net or on a net without a driver
proc check_clock_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pins {wclk rclk}
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            set pins {CLK}
        } else {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
                lappend loose "[$inst getName]/$pin"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] clock pins on no net or on an undriven net: [join [lrange $loose 0 9] {, }]"
    }
    puts "every flop, gate and macro clock pin is on a driven net"
}
check_clock_pins

# Legalize the tree buffers, connect their supplies and keep the tree before balancing and repair, with the cells
# padded as DETAIL_PADDING asks (for this and the stage's later legalizations)
source $::env(ROOT)/flow/padding.tcl
detailed_placement
connect_supplies

# Link the scan chains leaf by leaf, now that the leaves are known (flow/restitch.tcl)
source $::env(ROOT)/flow/restitch.tcl
restitch_chains $::env(SCAN_CHAINS)
write_db [file rootname $::env(STAGE_OUT)]_tree.odb

# Time the built tree with the port budgets counted from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source $::env(ROOT)/flow/crossing.tcl

# Balance the cfg tree to the core tree at the crossing registers
# The cfg tree drives 144 flops and one macro port, so its insertion delay is far below the core tree's. Delay
# buffers at its root close the gap to within half a buffer.
set cfg_root [[$block findBTerm cfg_clk] getNet]
set delay_buffer BUFx4_ASAP7_75t_L
set cfg_port_box [[$block findBTerm cfg_clk] getBBox]
lassign [crossing_latency] core_latency cfg_latency paths
puts [format "crossing registers: core %.1f ps, cfg %.1f ps over %d paths" $core_latency $cfg_latency $paths]
set added 0
proc add_delay {count} {
    global added cfg_root delay_buffer cfg_port_box dbu
    for {set i 0} {$i < $count} {incr i} {
        set location [list [expr {double([$cfg_port_box xMax]) / $dbu + 2.0 + 0.5 * $added}] \
            [expr {double([$cfg_port_box yMin]) / $dbu}]]
        insert_buffer -buffer_cell $delay_buffer -net [$cfg_root getName] -location $location \
            -buffer_name cfg_balance_$added -net_name cfg_balance_net
        incr added
    }
    estimate_parasitics -placement
}

# Measure one buffer, then add seven tenths of the remaining gap at a time, and single buffers near the end
# The delay per buffer differs along the chain, so it is measured again after each round.
set start $cfg_latency
add_delay 1
lassign [crossing_latency] core_latency cfg_latency paths
set step [expr {$cfg_latency - $start}]
if {$step <= 0} {
    error "a delay buffer at the cfg_clk root added no delay"
}
while {$cfg_latency + $step / 2 < $core_latency && $added < 40} {
    set gap [expr {$core_latency - $cfg_latency}]
    add_delay [expr {$gap > 3 * $step ? int(0.7 * $gap / $step) : 1}]
    lassign [crossing_latency] core_latency cfg_latency paths
    set step [expr {($cfg_latency - $start) / $added}]
}
puts [format "balanced with %d buffers: core %.1f ps, cfg %.1f ps" $added $core_latency $cfg_latency]
detailed_placement

# Repair setup, then hold at both corners with a margin
# The hold margin of 10 ps holds 5 ps for the B0 stepping's hold uncertainty, 10 ps against A0's 5 ps, and 5 ps for
# the difference between the placement estimate and the extracted route.
# As in the placement stage, setup repair removes no buffer, since the banks' outputs would be left driving long wires
# again. Only its own buffers that drive nothing but another buffer are taken out after it.
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
source $::env(ROOT)/flow/series_buffers.tcl
remove_series_buffers
source $::env(ROOT)/flow/hold_cells.tcl
keep_dont_touch_nets
free_hold_cells
repair_timing -hold -hold_margin 10
bar_hold_cells
puts "hold cells: [hold_cell_counts]"
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the delay and repair buffers
connect_supplies

check_clock_pins

# Keep the repaired tree, then report in this session
# In r27 and r28 the reports stopped the stage after 25 minutes on a command that the script does not hold:
# report_check_types failed with STA-0562 on a flag '-mk_types' (r27), and the same line with 'invalid command name
# "reen"' (r28), both after setup and hold repair; r27's second run passed the same line. The checkpoint keeps the
# stage's work for such a case. The reports stay in this session: read afresh, the placement estimate times the core
# tree 32 to 95 ps later (r25: hold -81.8 against -35.3 ps here, and -36.3 ps on the global route estimate).
write_db [file rootname $::env(STAGE_OUT)]_repaired.odb

# Report timing on the placement estimate
estimate_parasitics -placement
set report $::env(BUILD)/reports/11_cts
report_clock_latency -clocks {core_clk cfg_clk} -digits 1 > $report.clocks.txt
lassign [crossing_latency] core_latency cfg_latency paths
set clocks [open $report.clocks.txt a]
puts $clocks [format "crossing registers: core %.1f ps, cfg %.1f ps" $core_latency $cfg_latency]
close $clocks
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report.timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
puts [exec head -3 $report.timing.txt]

write_db $::env(STAGE_OUT)
