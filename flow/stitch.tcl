# Scan stitching

source $::env(ROOT)/flow/setup.tcl

# Find the flops behind a clock port, through clock gates and clock buffers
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
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# Find the nets that a port drives through buffers
proc buffered_nets {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Order flops in rows of 1.08 um, alternately east and west
proc serpentine {flops} {
    set dbu [[ord::get_db_block] getDefUnits]
    set band [expr {round(1.08 * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set cfg_flops [clock_flops cfg_clk]
set core_flops [clock_flops core_clk]
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr all_flops }
}
if {[llength $cfg_flops] + [llength $core_flops] != $all_flops} {
    error "[expr {$all_flops - [llength $cfg_flops] - [llength $core_flops]}] scan flops are on neither clock"
}

# Put the cfg_clk flops on chain 0, and cut the core_clk flops into west-to-east strips of equal count for the rest
set chains [list [serpentine $cfg_flops]]
set strips [expr {$::env(SCAN_CHAINS) - 1}]
set keyed [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]
set core_flops [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set count [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}

# Take out the buffers that placement put on scan_en, which form long chains toward the far flops
set placed_buffers {}
foreach name [buffered_nets scan_en] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL"} { lappend placed_buffers [[$driver getInst] getName] }
}
if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
}
set scan_en_net [[$block findBTerm scan_en] getNet]

# Place a buffer at the centre of the given pins' cells, drive the pins from it, and return its input pin
proc buffer_pins {iterms master name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return [$buffer findITerm A]
}

# Rebuild scan_en as a tree by location: a leaf buffer for every 24 flops along a chain, and a trunk buffer
# for each chain
set leaf_size 24
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set leaves {}
    for {set first 0} {$first < [llength $flops]} {incr first $leaf_size} {
        set pins [lmap inst [lrange $flops $first [expr {$first + $leaf_size - 1}]] { $inst findITerm SE }]
        lappend leaves [buffer_pins $pins BUFx4f_ASAP7_75t_L scan_en_chain${chain}_[llength $leaves]]
    }
    set trunk [buffer_pins $leaves BUFx12f_ASAP7_75t_L scan_en_chain$chain]
    $trunk connect $scan_en_net
}

# Link each chain from scan_in to scan_out, each flop's QN to the next one's SI
set report [open $::env(BUILD)/reports/9_stitch.txt w]
set scan_en [buffered_nets scan_en]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        if {[[[$inst findITerm SE] getNet] getName] ni $scan_en} {
            error "[$inst getName] has its scan enable off scan_en"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # Move scan_out from its tie cell to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    set clock [expr {$chain == 0 ? "cfg_clk" : "core_clk"}]
    puts $report [format "chain %2d  %-8s %5d flops" $chain $clock [llength $flops]]
}
close $report
puts [exec cat $::env(BUILD)/reports/9_stitch.txt]

# Connect the scan enable buffers' supply pins
connect_supplies

write_db $::env(STAGE_OUT)
