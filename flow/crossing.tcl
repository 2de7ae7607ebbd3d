# Mean clock arrival at the crossing registers

# Read the mean clock arrival of each clock at the registers that cross between the clocks, at the slow corner
proc crossing_latency {} {
    set file [file join $::env(BUILD) reports crossing_paths.txt]
    set sum [dict create core_clk 0.0 cfg_clk 0.0]
    set count [dict create core_clk 0 cfg_clk 0]
    foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
        report_checks -from [get_clocks $launch] -to [get_clocks $capture] -corner slow -path_delay max \
            -group_path_count 2000 -endpoint_path_count 1 > $file
        set side $launch
        foreach line [split [exec cat $file] "\n"] {
            if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $line -> delay]} {
                dict set sum $side [expr {[dict get $sum $side] + $delay}]
                dict incr count $side
                set side [expr {$side eq $launch ? $capture : $launch}]
            }
        }
    }
    foreach clock {core_clk cfg_clk} {
        if {[dict get $count $clock] == 0} {
            error "no propagated clock delay read for $clock from the paths between the clocks"
        }
    }
    return [list [expr {[dict get $sum core_clk] / [dict get $count core_clk]}] \
        [expr {[dict get $sum cfg_clk] / [dict get $count cfg_clk]}] [dict get $count core_clk]]
}
