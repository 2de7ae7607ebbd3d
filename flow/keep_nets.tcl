# Nets of dont_touch cells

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
