# Pin placement

source $::env(ROOT)/flow/setup.tcl

# List the ports that match a pattern, in bit order
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly along the core's span of an edge, each on the nearest track
proc place_edge {names edge} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set count [llength $names]
    if {$edge in {north south}} {
        set layer M5
        set pitch 0.048
        set offset 0.012
        set start [expr {double([$core xMin]) / $dbu}]
        set span [expr {double([$core dx]) / $dbu}]
        set fixed [expr {$edge eq "north" ? double([$die yMax]) / $dbu : 0.0}]
        set size {0.024 0.288}
    } else {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set start [expr {double([$core yMax]) / $dbu}]
        set span [expr {-double([$core dy]) / $dbu}]
        set fixed 0.0
        set size {0.288 0.024}
    }
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$start + ($i + 0.5) * $span / $count}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge in {north south}} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Order the stream buses bit-major: bit s of halfwords 0 to 31, slice by slice from west to east
proc bit_major {bus first last} {
    set names {}
    for {set slice $first} {$slice <= $last} {incr slice} {
        for {set halfword 0} {$halfword < 32} {incr halfword} {
            lappend names "$bus\[[expr {16 * $halfword + $slice}]\]"
        }
    }
    return $names
}

# Place ingress on the north edge, with its handshake at mid-edge
set north [concat [bit_major s_axis_tdata 0 7] {s_axis_tvalid s_axis_tready s_axis_tlast} [bit_major s_axis_tdata 8 15]]
place_edge $north north

# Place egress on the south edge, with m_axis_tready at mid-edge
set south [concat [bit_major m_axis_tdata 0 7] [ports m_axis_tid*] {m_axis_tvalid m_axis_tready m_axis_tlast} \
    [ports m_axis_tdest*] [bit_major m_axis_tdata 8 15]]
place_edge $south south

# Place AXI4-Lite, clocks, resets and scan on the west edge, from north to south
set west [concat [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
    {cfg_clk cfg_rst_n core_clk core_rst_n scan_en} \
    [ports s_axil_ar*] [ports s_axil_r*] [ports scan_in*] [ports scan_out*]]
place_edge $west west

# Stop on a port left out or named twice
set placed [concat $north $south $west]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "a port is placed twice"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
puts "placed [llength $north] pins north, [llength $south] south, [llength $west] west"

write_db $::env(STAGE_OUT)
