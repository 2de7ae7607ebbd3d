# Cells for hold repair
#
# setup.tcl bars every *xp* cell, the weak ones, from every repair, and with them the platform's delay cells
# HB1xp67 to HB4xp67. Hold repair then builds its delay from BUFx2, about 13 to 15 ps a cell at FF, and r34 took
# 10,274 of them in the tree stage, about 800 tracks of the global route's overflow in the middle of the die. Of the
# 14,092 endpoints under the 10 ps margin on r34's tree (fast corner, placement estimate, before the cfg balance),
# 9,686 are scan inputs (Q to SI within a chain) and 4,406 functional inputs, nearly all within 50 ps of the margin.
# HB4xp67 delays 34 to 36 ps at FF in 1.4 times BUFx2's width, so one delay cell stands for two or three buffers.
# HOLD_DELAY_CELLS=1 frees the four delay cells for hold repair alone: free_hold_cells before repair_timing -hold,
# bar_hold_cells after it, so that setup repair and repair_design never pick a weak cell to drive a long net.
# HOLD_DELAY_CELLS=0 keeps them barred, as every run up to r38 did.

set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc hold_delay_cells_on {} {
    if {![info exists ::env(HOLD_DELAY_CELLS)]} {
        error "hold_cells.tcl: HOLD_DELAY_CELLS is not set"
    }
    if {$::env(HOLD_DELAY_CELLS) ni {0 1}} {
        error "hold_cells.tcl: HOLD_DELAY_CELLS is $::env(HOLD_DELAY_CELLS), not 0 or 1"
    }
    return $::env(HOLD_DELAY_CELLS)
}

proc free_hold_cells {} {
    global hold_delay_cells
    if {![hold_delay_cells_on]} return
    set cells [get_lib_cells $hold_delay_cells]
    if {[llength $cells] == 0} {
        error "hold_cells.tcl: no delay cell among the libraries read"
    }
    unset_dont_use $cells
    puts "hold repair may use [llength $cells] delay cells"
}

proc bar_hold_cells {} {
    global hold_delay_cells
    if {![hold_delay_cells_on]} return
    set_dont_use [get_lib_cells $hold_delay_cells]
}

# Count the cells that a hold repair inserted, by master
proc hold_cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    set text {}
    dict for {master count} $counts {
        lappend text "$master $count"
    }
    return [join [lsort $text] ", "]
}

# Keep the nets of dont_touch cells out of hold repair
# The detailed placement stage marks the cells of the port-to-port path dont_touch (flow/port_path.tcl). Hold repair
# in r42's shift-mode stage then tried to buffer the net of s_axis_tlast itself, whose only load is the port's input
# buffer, one of those cells, and stopped with RSZ-3009 ("insertBufferBeforeLoads: no loads specified"). Every
# signal net on a dont_touch cell is therefore marked dont_touch as well before a repair, which leaves the path whole.
proc keep_dont_touch_nets {} {
    set nets 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "kept $nets nets of $cells dont_touch cells"
}
