# Detailed route

set ::clock_tree_built 1
source $::env(ROOT)/flow/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Refuse a global route that overflows
set global [exec cat $::env(BUILD)/reports/13_groute.txt]
if {![regexp {(?n)^overflow: ([0-9]+) gcells} $global -> gcells]} {
    error "no overflow line in 13_groute.txt"
}
# A first pass may route on regardless with DROUTE_ON_OVERFLOW=1, so that the later checks have a database
if {$gcells > 0} {
    if {[info exists ::env(DROUTE_ON_OVERFLOW)] && $::env(DROUTE_ON_OVERFLOW)} {
        puts "global route overflows in $gcells gcells: routing on as DROUTE_ON_OVERFLOW asks"
    } else {
        error "global route overflows in $gcells gcells: detailed routing would not converge"
    }
}

# Route on M2 to M7
# A first pass may stop the router's repair early with DROUTE_END_ITER, and keeps what is left as violations.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set report $::env(BUILD)/reports/14_droute
# The layers come from set_routing_layers above.
detailed_route -output_drc $report.drc.rpt -droute_end_iter $end_iteration -drc_report_iter_step 8 -verbose 1

# Count what is left
# The router's own count: its report lists at most 10,000 violations of each type.
set violations [drt::detailed_route_num_drvs]
set listed 0
if {[file exists $report.drc.rpt]} {
    set listed [regexp -all {violation type} [exec cat $report.drc.rpt]]
}
set summary [open $report.txt w]
puts $summary "detailed route violations: $violations ($listed listed in 14_droute.drc.rpt)"
close $summary
puts [exec cat $report.txt]

write_db $::env(STAGE_OUT)
