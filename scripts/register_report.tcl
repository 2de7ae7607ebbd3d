# Where each register stands and which registers fail setup, on a placed database
#
# Usage: ROOT=. PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FILE=sdc/tsunami_sre.sdc STAGE_IN=DB.odb \
#        openroad -exit -no_init scripts/register_report.tcl
# Prints, for every register (unit and name, bits merged), its flop count and the mean, least and greatest x of its
# flops in um, and then, worst first, every register with failing setup endpoints: its worst slack in ps and the
# number of failing endpoints, at the slow corner with placement parasitics (slack in the SDC's unit, ps). Run
# records quote it.

source $::env(ROOT)/flow/setup.tcl

proc register_of {name} {
    if {[regexp {^([A-Za-z_0-9]+)\.([A-Za-z_0-9]+)} $name -> unit register]} {
        return "$unit.$register"
    }
    regexp {^([A-Za-z_0-9]+)} $name -> register
    return $register
}

set count [dict create]
set sum [dict create]
set low [dict create]
set high [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set key [register_of [$inst getName]]
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    dict incr count $key
    dict set sum $key [expr {[dict exists $sum $key] ? [dict get $sum $key] + $x : $x}]
    dict set low $key [expr {[dict exists $low $key] ? min([dict get $low $key], $x) : $x}]
    dict set high $key [expr {[dict exists $high $key] ? max([dict get $high $key], $x) : $x}]
}
if {[dict size $count] == 0} {
    error "no scan flop found in $::env(STAGE_IN)"
}
puts "register positions: register, flops, mean x, least x, greatest x (um)"
foreach key [lsort [dict keys $count]] {
    set n [dict get $count $key]
    puts [format "  %-48s %6d %7.1f %7.1f %7.1f" $key $n [expr {[dict get $sum $key] / $n}] [dict get $low $key] \
        [dict get $high $key]]
}

estimate_parasitics -placement
set worst [dict create]
set failing [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set key [register_of $name]
    if {[get_ports -quiet $name] ne ""} {
        set key "port $name"
    } elseif {[regexp {^(g_bank)} $name]} {
        set key "bank inputs"
    }
    set slack [get_property $path slack]
    dict incr failing $key
    dict set worst $key [expr {[dict exists $worst $key] ? min([dict get $worst $key], $slack) : $slack}]
    incr endpoints
}
puts "failing setup endpoints: $endpoints"
set rows {}
dict for {key slack} $worst {
    lappend rows [list $key $slack [dict get $failing $key]]
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack n
    puts [format "  %9.1f ps %6d  %s" $slack $n $key]
}
