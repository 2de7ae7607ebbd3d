# Series repair buffers

# Take out setup repair's buffers that drive nothing but another buffer, and repair setup again without buffering
# Setup repair strings rebuffer cells in series, each driving the next alone. In r48's detailed placement 58 of its
# 125 rebuffer cells did, four and five in a row within a few um on the worst path (s_axis_tlast into the packer's
# tag flag), about 17 ps each; in r45 the tree stage's setup repair added 77 more. remove_buffers strips every buffer
# when it is given none, so it runs only on a list that is not empty.
proc remove_series_buffers {} {
    set block [ord::get_db_block]
    set series {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
        set loads {}
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 &&
            [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            lappend series [$inst getName]
        }
    }
    puts "setup repair left [llength $series] buffers that drive only another buffer"
    if {[llength $series] > 0} {
        remove_buffers {*}$series
        repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_buffering
    }
}
