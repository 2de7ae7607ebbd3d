# Global placement

source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Give every constant pin a tie cell of its own, so that no constant net spans the die
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Place the datapath registers in their bit slices
# The datapath is bit-major like the stream pins: slice s holds bit s of every halfword lane of every stage, so
# halfword moves stay inside a slice and only control and bank data cross it. The placer does not find this order
# by itself: left free, it lays the units out west to east and the center cut needs more tracks than it has. The
# registers of each slice are therefore placed down a column in its middle, by stage from north to south, and held
# while the logic between them is placed. The placer's fences are not usable here: with regions smaller than the
# fixed area it diverges (GPL-0305).
set bands {
    north {
        {^u_ingress_unpack\.g_slot\\\[[0-9]+\\\]\.data$} 0
        {^u_ingress_unpack\.rec_data$} 0
        {^u_expand\.values$} 0
    }
    middle {
        {^u_column_read\.(read_data|forward_chunk)$} 0
        {^u_corner_turn\..*value$} 0
        {^u_corner_turn\.column_data$} 0
    }
    south {
        {^u_egress_pack\.head_data$} 0
        {^u_egress_pack\.g_spare.*data$} 0
        {^u_egress_pack\.acc$} 0
        {^u_egress_pack\.g_queue\\\[[0-9]\\\]\.beat$} 45
    }
}

# Split the core at the banks' keep-outs
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set macro_boxes {}
set bank_bottom [$core yMax]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set bank_bottom [expr {min($bank_bottom, [$box yMin] - $halo)}]
        set bank_top [expr {max($bank_top, [$box yMax] + $halo)}]
    }
}
set band_range [dict create north [list $bank_top [$core yMax]] middle [list $bank_bottom $bank_top] \
    south [list [$core yMin] $bank_bottom]]

# Sort the datapath flops by band, slice and stage
set slice_width [expr {[$core dx] / 16}]
set flops [dict create]
set found 0
set matched [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.+)\\\[([0-9]+)\\\]\$} [$inst getName] -> register bit]} continue
    foreach {band patterns} $bands {
        set stage 0
        foreach {pattern offset} $patterns {
            if {[regexp $pattern $register] && $bit >= $offset} {
                dict lappend flops [list $band [expr {($bit - $offset) % 16}]] [list $stage $register $bit $inst]
                dict incr matched $pattern
                incr found
                break
            }
            incr stage
        }
    }
}
puts "found $found datapath flops"

# Fail on a register pattern that holds no flop, since its registers would be left to the placer unseen
foreach {band patterns} $bands {
    foreach {pattern offset} $patterns {
        if {![dict exists $matched $pattern]} {
            error "no flop matches the $band band's register pattern $pattern"
        }
        puts "$band band: [dict get $matched $pattern] flops match $pattern"
    }
}
if {$found < 10000} {
    error "only $found datapath flops found for the bit slices"
}

# Lay each slice's flops on a grid of five columns about the middle of the slice, spread evenly over the band's free
# sites, first stage on top
# SLICE_COLUMN_SHARE is the share of the slice's width, in percent, that the five columns span: 33 (the middle third,
# every run up to r18) packs the flops nearly side by side, and 100 gives each column a fifth of the slice.
set column_share [expr {[info exists ::env(SLICE_COLUMN_SHARE)] ? $::env(SLICE_COLUMN_SHARE) : 33}]
if {![string is integer -strict $column_share] || $column_share < 20 || $column_share > 100} {
    error "SLICE_COLUMN_SHARE must be a percentage from 20 to 100, not '$column_share'"
}
set flop_width [expr {round(1.35 * $dbu)}]
set column_span [expr {$column_share == 33 ? $slice_width / 3 : $slice_width * $column_share / 100}]
set column_pitch [expr {(int($column_span / 5) / $site_width) * $site_width}]
set column_offset [expr {$column_share == 33 ? $slice_width / 3 : ($slice_width - $column_span) / 2}]
set base_columns {}
for {set slice 0} {$slice < 16} {incr slice} {
    set x0 [expr {[$core xMin] + $slice * $slice_width + $column_offset}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    lappend base_columns [lmap column {0 1 2 3 4} {expr {$x0 + $column * $column_pitch}}]
}
# Keep the columns off the banks' pin edges
# The banks face west, and the wires into a bank's pins turn there, run down or up along the edge and pass under or
# over the bank. In r21b and r22a the global route overflowed in a 5 um strip of the south band at the pin edges of
# banks 3 and 4 (x 185 to 190 and 235 to 240), where register columns of slices 7 and 9 stood at the edges. In the
# north and south bands, a slice whose columns would overlap the stretch from SLICE_COLUMN_KEEPOUT um west of a bank's
# halo to SLICE_COLUMN_CLEAR_EAST um east of its pin edge lays its five columns evenly over what is left of its width.
# The middle band, where the pins are, keeps its columns, which the halo already holds off the edge. A keep-out of 0
# moves no column (up to r22a).
# Up to r28 a column in the stretch moved alone to its nearer end, next to a column of its own slice: east of bank 3
# three columns then stood within 3.5 um (223 flops), east of bank 4 two, and the packer's logic between them filled
# 72 to 79% of the area. The detailed route's markers gathered on exactly those strips (record r25).
set keepout [expr {[info exists ::env(SLICE_COLUMN_KEEPOUT)] ? $::env(SLICE_COLUMN_KEEPOUT) : 0}]
if {![string is double -strict $keepout] || $keepout < 0 || $keepout > 10} {
    error "SLICE_COLUMN_KEEPOUT must be a width from 0 to 10 um, not '$keepout'"
}
set clear_east [expr {[info exists ::env(SLICE_COLUMN_CLEAR_EAST)] ? $::env(SLICE_COLUMN_CLEAR_EAST) : 2}]
if {![string is double -strict $clear_east] || $clear_east < 2 || $clear_east > 6} {
    error "SLICE_COLUMN_CLEAR_EAST must be a width from 2 to 6 um, not '$clear_east'"
}
set edge_windows {}
if {$keepout > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        if {[$inst getOrient] ne "R0"} {
            error "bank [$inst getName] is [$inst getOrient]: the column keep-out knows only west-facing banks"
        }
        set edge [[$inst getBBox] xMin]
        lappend edge_windows [list [expr {$edge - round((2.0 + $keepout) * $dbu)}] \
            [expr {$edge + round($clear_east * $dbu)}]]
    }
}
set slice_columns {}
set columns_moved 0
foreach base $base_columns {
    # The stretches of the slice where a column's left edge may stand, clear of every window
    # from the slice's first column to half a pitch short of the next slice's first column
    set low [lindex $base 0]
    set high [expr {$low + 5 * $column_pitch - $column_pitch / 2 - $flop_width}]
    set high [expr {(($high - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set spans [list [list $low $high]]
    foreach window $edge_windows {
        lassign $window w0 w1
        set cut {}
        foreach span $spans {
            lassign $span a b
            # A column at x overlaps the window when x + flop_width > w0 and x < w1
            set west_end [expr {min($b, $w0 - $flop_width - $site_width)}]
            set east_start [expr {max($a, $w1 + $site_width)}]
            if {$west_end < $a && $east_start > $b} continue
            if {$b < $w0 - $flop_width || $a >= $w1} {
                lappend cut $span
                continue
            }
            if {$west_end >= $a} { lappend cut [list $a $west_end] }
            if {$east_start <= $b} { lappend cut [list $east_start $b] }
        }
        set spans $cut
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list $low $high]} {
        # No window in the slice: the base columns
        lappend slice_columns $base
        continue
    }
    # Five columns evenly along the clear stretches, on the site grid
    set length 0
    foreach span $spans { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }
    set columns {}
    for {set column 0} {$column < 5} {incr column} {
        set along [expr {$length * $column / 4.0}]
        foreach span $spans {
            lassign $span a b
            if {$along <= $b - $a + 0.5} {
                set x [expr {min($b, $a + round($along))}]
                break
            }
            set along [expr {$along - ($b - $a)}]
        }
        set x [expr {(($x - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
        if {$x < $a} { set x [expr {$x + $site_width}] }
        lappend columns $x
    }
    incr columns_moved [llength [lmap x $columns { expr {$x in $base ? [continue] : $x} }]]
    set columns [lsort -integer $columns]
    for {set column 1} {$column < 5} {incr column} {
        if {[lindex $columns $column] - [lindex $columns [expr {$column - 1}]] < $flop_width + $site_width} {
            error "respread register columns at x [lindex $columns [expr {$column - 1}]] and [lindex $columns $column] overlap"
        }
    }
    foreach x $columns {
        foreach window $edge_windows {
            lassign $window w0 w1
            if {$x + $flop_width > $w0 && $x < $w1} {
                error "respread register column at x $x overlaps the keep-out from $w0 to $w1"
            }
        }
    }
    lappend slice_columns $columns
}
puts "respread the register columns of the slices at the banks' pin edges: $columns_moved columns moved (keep-out $keepout um, $clear_east um east)"

# The columns' extent in x, a site to either side, which the loop island and the control spine keep clear of
set column_spans {}
foreach x [lsort -unique -integer [concat {*}$base_columns {*}$slice_columns]] {
    lappend column_spans [list [expr {$x - $site_width}] [expr {$x + $flop_width + $site_width}]]
}

# Whether a flop at x y stays off the given spans in x and boxes
proc site_clear {x y spans boxes} {
    global flop_width row_height
    foreach span $spans {
        if {$x + $flop_width > [lindex $span 0] && $x < [lindex $span 1]} {
            return 0
        }
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $flop_width > $bx0 && $y < $by1 && $y + $row_height > $by0} {
            return 0
        }
    }
    return 1
}

# Order instances by name, so that the bits of a register stand together
proc by_name {insts} {
    return [lmap item [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $item 1 }]
}

# Spread instances evenly over a list of sites in their order, and hold them there
proc hold_on_sites {insts points} {
    set spacing [expr {double([llength $points]) / [llength $insts]}]
    set index 0
    foreach inst $insts {
        lassign [lindex $points [expr {int($index * $spacing)}]] x y
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
}

dict for {key members} $flops {
    lassign $key band slice
    lassign [dict get $band_range $band] low high
    set columns [lindex [expr {$band eq "middle" ? $base_columns : $slice_columns}] $slice]
    set points {}
    set first_row [expr {($high - [$core yMin]) / $row_height - 1}]
    for {set row $first_row} {[$core yMin] + $row * $row_height >= $low} {incr row -1} {
        set y [expr {[$core yMin] + $row * $row_height}]
        foreach x $columns {
            if {[site_clear $x $y {} $macro_boxes]} {
                lappend points [list $x $y]
            }
        }
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 0 $members]
    if {[llength $members] > [llength $points]} {
        error "slice $slice of the $band band has [llength $members] flops for [llength $points] sites"
    }
    hold_on_sites [lmap member $members { lindex $member 3 }] $points
}

# Place the unpacker's alignment loop and its length tables together in the middle of the north band
# The loop runs from its state registers through the tables' row and entry multiplexers back to its state in one
# cycle. Left free, the placer spreads these registers over the band, and in r07 the loop's wires and buffers took
# more than half of its 1.4 ns. They are laid here on the free sites between the slice columns of a box of about a
# quarter of the core width, and held while the rest is placed.
# Off by default: in r09 the loop paths left the worst list, but the logic they drew to the middle of the die raised the
# trial route's overflow from 6,991 to 53,398. LOOP_ISLAND=1 repeats that run, and LOOP_ISLAND=2 holds only the loop's
# state registers, in a box of a sixteenth of the core width, and leaves the length tables with their writers.
set loop_flops {}
if {[info exists ::env(LOOP_ISLAND)] && $::env(LOOP_ISLAND)} {
    set loop_pattern {^u_ingress_unpack\.(offset|offset_hot|record_index|record_hot|rows_after|tile_half|own_groups|discard|defer_valid|defer_half|defer_rows|read_slot|step_hot|step_hot_high_n|beat_count|slot_freed|slot_held|slot_written|write_slot|entered_1|entered_2|newest_zero_q|table_[a-z_]+|g_slot\\\[[0-9]+\\\]\.(last|format)|rec_(valid|row|half|keep|empty|format|offset|zero)|err_tlast_(early|late))(\\\[[0-9]+\\\])*\$}
    set island_share 8
    set loop_least 500
    if {$::env(LOOP_ISLAND) == 2} {
        set loop_pattern [string map {{|table_[a-z_]+} {}} $loop_pattern]
        set island_share 32
        set loop_least 200
    }
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [regexp $loop_pattern [$inst getName]]} {
            lappend loop_flops $inst
        }
    }
    if {[llength $loop_flops] < $loop_least} {
        error "only [llength $loop_flops] alignment loop registers found"
    }
    lassign [dict get $band_range north] low high
    set center [expr {([$core xMin] + [$core xMax]) / 2}]
    set island_x0 [expr {$center - [$core dx] / $island_share}]
    set island_x1 [expr {$center + [$core dx] / $island_share}]
    set island_pitch [expr {(round(2.0 * $dbu) / $site_width) * $site_width}]
    set points {}
    set first_row [expr {($high - [$core yMin]) / $row_height - 4}]
    for {set row $first_row} {[$core yMin] + $row * $row_height >= $low + $row_height} {incr row -1} {
        set y [expr {[$core yMin] + $row * $row_height}]
        set x [expr {[$core xMin] + (($island_x0 - [$core xMin]) / $site_width) * $site_width}]
        for {} {$x + $flop_width < $island_x1} {incr x $island_pitch} {
            if {[site_clear $x $y $column_spans {}]} {
                lappend points [list $x $y]
            }
        }
    }
    if {[llength $loop_flops] > [llength $points]} {
        error "[llength $loop_flops] alignment loop registers for [llength $points] sites"
    }
    set loop_flops [by_name $loop_flops]
    hold_on_sites $loop_flops $points
    puts "held [llength $loop_flops] alignment loop registers on [llength $points] sites"
}

# Hold the control registers of the core units on a spine down the middle of the die
# Control fans out to all 16 bit slices, so its shortest wires start from the middle, where the stream control
# pins also stand (s_axis_tvalid, s_axis_tready and s_axis_tlast at x 198-200 um, the m_axis control pins at
# 183-215 um). Left free, the placer splits it between the ends: in r13's placement the corner turn, packer and
# descriptor control sat at x 20-125 um and the expansion, write and read control at 315-350 um, and the paths
# from one end to the data at the other failed (corner turn -172 ps, packer -155 ps). CONTROL_SPINE=1 holds the
# control of expansion, bank write, column read, corner turn, packer and tile control in the middle of their bands
# and leaves the unpacker free; CONTROL_SPINE=2 holds the unpacker's alignment loop, ring control and length
# tables there too (r14b: 48,019 trial overflow). 1 is the default (r16), and 0 repeats the runs up to r13. Tile
# control stands in the north band, because its admission outputs (pace_ok, the beat permits and closes) reach the
# ingress permit registers under s_axis_tready in the same cycle: in r14, with tile control on the south spine, that
# path ran south and back and missed by 236 ps.
set spine_flops {}
if {[info exists ::env(CONTROL_SPINE)] && $::env(CONTROL_SPINE)} {
    set spine_registers {
        north {
            u_expand {err_pair_order mask row_empty row_half row_index row_present row_step}
            u_stage_write {g_half wr_gen}
            u_tile_ctrl {bound busy closed fifo_count fifo_read fifo_write g_entry head_sent in_tile open_beats
                open_entry out pace_read pop_seen reads_owed tile_format}
        }
        middle {
            u_column_read {credit group half issued issued_forward issued_group issued_rows issued_step rd_gen
                read_group read_step read_valid step}
            u_corner_turn {column_distance column_index column_nonzero column_valid drain_active drain_column
                drain_group drain_turn fill_turn running_base running_zeros}
        }
        south {
            u_egress_pack {beat_sent claimed cur_dest cur_tag egress_tile_pop fill head_index head_length head_room
                head_valid next_offset old_dest old_tag queue_level queue_read queue_write record_popped spare_count
                spare_read spare_write tail tail_slots m_axis_tvalid tag_ready}
        }
    }
    if {$::env(CONTROL_SPINE) == 2} {
        dict set spine_registers north u_ingress_unpack {offset offset_hot record_index record_hot rows_after
            tile_half own_groups discard defer_valid defer_half defer_rows read_slot step_hot step_hot_high_n
            beat_count slot_freed slot_held slot_written write_slot entered_1 entered_2 newest_zero_q table_known
            table_go table_over table_exact table_zero table_end_last table_round table_beat table_offset rec_valid
            rec_row rec_half rec_keep rec_empty rec_format rec_offset rec_zero err_tlast_early err_tlast_late
            slot_tag}
    }
    # Keep only the units named in CONTROL_SPINE_UNITS, when it is set
    if {[info exists ::env(CONTROL_SPINE_UNITS)] && [string trim $::env(CONTROL_SPINE_UNITS)] ne ""} {
        set kept_units {}
        dict for {band units} $spine_registers {
            foreach unit [dict keys $units] {
                if {$unit ni $::env(CONTROL_SPINE_UNITS)} {
                    dict unset units $unit
                } else {
                    lappend kept_units $unit
                }
            }
            dict set spine_registers $band $units
        }
        foreach unit $::env(CONTROL_SPINE_UNITS) {
            if {$unit ni $kept_units} {
                error "CONTROL_SPINE_UNITS names $unit, which has no registers on the spine"
            }
        }
    }
    set spine_members [dict create north {} middle {} south {}]
    set spine_found [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
        set name [$inst getName]
        if {![regexp {^([a-z_]+)\.([A-Za-z_0-9]+)} $name -> unit register]} continue
        if {$unit eq "u_ingress_unpack" && [regexp {^u_ingress_unpack\.g_slot\\\[[0-9]+\\\]\.(last|format)} $name]} {
            set register slot_tag
        }
        dict for {band units} $spine_registers {
            if {[dict exists $units $unit] && $register in [dict get $units $unit]} {
                dict lappend spine_members $band $inst
                dict set spine_found $unit.$register 1
                break
            }
        }
    }

    # Fail on a listed register that the netlist no longer has
    dict for {band units} $spine_registers {
        dict for {unit registers} $units {
            foreach register $registers {
                if {![dict exists $spine_found $unit.$register]} {
                    error "no flop of $unit.$register found for the $band spine"
                }
            }
        }
    }
    # Sites at a pitch of 3 um on every row of the band, off the slice columns and the macros' halos, in a box
    # about the middle of the core, CONTROL_SPINE_WIDTH um wide at least (16 by default), that widens until it has
    # twice the sites that the band's registers need. The registers are spread evenly over the box's sites.
    # In r14 the 16 to 40 um spine drew the logic between control and data into the middle of the die, and the trial
    # route overflowed there (5,180 against 1,156 without the spine). At 96 um (r15) it overflowed 1,873 and the worst
    # path read -200 ps; with tile control in the north band at 16 um (r16), 1,768 and -154 ps.
    set spine_width [expr {[info exists ::env(CONTROL_SPINE_WIDTH)] ? $::env(CONTROL_SPINE_WIDTH) : 16}]
    if {![string is double -strict $spine_width] || $spine_width < 4 || $spine_width > [$core dx] / $dbu} {
        error "CONTROL_SPINE_WIDTH must be a width in um within the core, not '$spine_width'"
    }
    set spine_pitch [expr {(round(3.0 * $dbu) / $site_width) * $site_width}]
    set center [expr {([$core xMin] + [$core xMax]) / 2}]
    dict for {band members} $spine_members {
        if {[llength $members] == 0} continue
        lassign [dict get $band_range $band] low high
        set half_width [expr {round($spine_width / 2.0 * $dbu)}]
        while 1 {
            set points {}
            set first_row [expr {($high - [$core yMin]) / $row_height - 2}]
            for {set row $first_row} {[$core yMin] + $row * $row_height >= $low + $row_height} {incr row -1} {
                set y [expr {[$core yMin] + $row * $row_height}]
                set x [expr {[$core xMin] + (($center - $half_width - [$core xMin]) / $site_width) * $site_width}]
                for {} {$x + $flop_width < $center + $half_width} {incr x $spine_pitch} {
                    if {[site_clear $x $y $column_spans $macro_boxes]} {
                        lappend points [list $x $y]
                    }
                }
            }
            if {[llength $points] >= 2 * [llength $members] || 2 * $half_width > [$core dx]} break
            set half_width [expr {$half_width + round(4.0 * $dbu)}]
        }
        if {[llength $members] > [llength $points]} {
            error "[llength $members] $band spine registers for [llength $points] sites"
        }
        set members [by_name $members]
        hold_on_sites $members $points
        lappend spine_flops {*}$members
        puts [format "held %d %s control registers on a spine %.1f um wide" [llength $members] $band \
            [expr {2.0 * $half_width / $dbu}]]
    }
}

# Hold the gates between s_axis_tlast and s_axis_tready under the ready pin
# The port path from s_axis_tlast to s_axis_tready has about 100 ps. Left free, the placer pulls the multiplexer
# toward the other loads of s_axis_tlast, and the wire out and back costs twice that. The registers and gates that
# feed the multiplexer's other inputs stay free: the permits' paths start at registers and have the whole cycle
# less the output delay, and the withdrawal of bitmap beat 1's permit reads the landed beat's 16 slice flags,
# which stand in the bit slices.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set after_tlast [dict create]
foreach inst [get_fanout -from [get_ports s_axis_tlast] -flat -only_cells] {
    dict set after_tlast [get_full_name $inst] 1
}
set ready_pin [[$block findBTerm s_axis_tready] getBBox]
set pending [list [driver_of [[$block findBTerm s_axis_tready] getNet]]]
set port_cone {}
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$inst eq "" || $inst in $port_cone} continue
    if {[string match SDF* [[$inst getMaster] getName]] || ![dict exists $after_tlast [$inst getName]]} continue
    lappend port_cone $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [driver_of [$iterm getNet]]
        }
    }
}
if {[llength $port_cone] < 3 || [llength $port_cone] > 12} {
    error "the s_axis_tready cone has [llength $port_cone] cells"
}
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 1) * $row_height}]
set x [expr {[$core xMin] + (([$ready_pin xMin] - [$core xMin]) / $site_width - 4) * $site_width}]
set row 0
foreach inst $port_cone {
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {$top_row - $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr row
}
puts "held [llength $port_cone] cells under s_axis_tready"

# Cap the cell density in given boxes, "x0 y0 x1 y1 percent ..." in um, with partial placement blockages
# In r10 the global route overflowed next to the two middle banks in the south band, where repaired placement left
# 78-84% local density against 53-57% elsewhere. DENSITY_CAP is empty by default.
set caps [expr {[info exists ::env(DENSITY_CAP)] ? $::env(DENSITY_CAP) : ""}]
if {[llength $caps] % 5} {
    error "DENSITY_CAP needs five numbers a box: $caps"
}
set hard_blockages [$block getBlockages]
foreach {x0 y0 x1 y1 percent} $caps {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent
    puts "cell density capped at $percent% in $x0 $y0 $x1 $y1"
}

# Place for timing at a density a little above the cells' share of the free area (PLACE_DENSITY; the Makefile gives
# the reasons for its value). At 0.60 with the cells at 48% (0.65 once timing-driven buffering is counted) the cells
# used only about 70% of the free area, and the middle half of the die overflowed in the trial route (r06) while its
# ends stayed at 40 to 60%. At a target no higher than the cells' share they spread evenly and cluster nowhere.
# PLACE_TIMING_DRIVEN=0 leaves out the timing-driven mode, whose virtual repairs take most of the stage's hour. CI
# places so, since it judges constraints, macros, supplies and the floorplan, and not slack.
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
if {$timing_driven ni {0 1}} {
    error "PLACE_TIMING_DRIVEN must be 0 or 1, not '$timing_driven'"
}
set density $::env(PLACE_DENSITY)
if {![string is double -strict $density] || $density <= 0.0 || $density >= 1.0} {
    error "PLACE_DENSITY must be a number between 0 and 1, not '$density'"
}
set placement_args [list -density $density]
if {$timing_driven} {
    lappend placement_args -timing_driven
}

# Set the timing-driven repairs' overflows and the placer's reaction to divergence (the Makefile gives the reasons)
set reweight [expr {[info exists ::env(PLACE_REWEIGHT_OVERFLOW)] ? [string trim $::env(PLACE_REWEIGHT_OVERFLOW)] : ""}]
if {$reweight ne "" && $timing_driven} {
    foreach percent $reweight {
        if {![string is integer -strict $percent] || $percent <= 0 || $percent > 100} {
            error "PLACE_REWEIGHT_OVERFLOW must list percentages from 1 to 100, not '$reweight'"
        }
    }
    lappend placement_args -timing_driven_net_reweight_overflow $reweight
}
set revert [expr {[info exists ::env(PLACE_REVERT)] ? $::env(PLACE_REVERT) : 1}]
if {$revert ni {0 1}} {
    error "PLACE_REVERT must be 0 or 1, not '$revert'"
}
if {!$revert} {
    lappend placement_args -disable_revert_if_diverge
}
set max_phi [expr {[info exists ::env(PLACE_MAX_PHI)] ? [string trim $::env(PLACE_MAX_PHI)] : ""}]
if {$max_phi ne ""} {
    if {![string is double -strict $max_phi] || $max_phi <= 1.0 || $max_phi > 1.2} {
        error "PLACE_MAX_PHI must be a number above 1.0 and at most 1.2, not '$max_phi'"
    }
    lappend placement_args -max_phi_coef $max_phi
}
global_placement {*}$placement_args

# Take the density caps off again: the detailed placer's check counts a partial blockage as a hard one and fails
# the taps inside it (DPL-0004 in r12b)
foreach blockage [$block getBlockages] {
    if {$blockage ni $hard_blockages} {
        odb::dbBlockage_destroy $blockage
    }
}

# Release the held cells for repair and legalization
dict for {key members} $flops {
    foreach member $members {
        [lindex $member 3] setPlacementStatus PLACED
    }
}
foreach inst [concat $port_cone $loop_flops $spine_flops] {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the tie cells' supply pins
connect_supplies

write_db $::env(STAGE_OUT)
