# Static drop estimate of a supply grid on a placed database, with OpenROAD's own analysis
#
# Usage: DROP_DB=PLACED.odb DROP_OUT=FILE CORE_GRID=stacks|mesh openroad -exit -no_init scripts/grid_drop.tcl
# (ROOT, PLATFORM_DIR and SDC_FILE as the flow sets them; GRID_DB_OUT=FILE also writes the database with the new
# grid)
#
# The grid on the database is ripped up and built again from flow/pdn_grid.tcl with the CORE_GRID given, so that two
# grids are compared on one placement. The cells' power comes from the SDC's clocks at the slow corner and an
# activity of 0.1 on every input, the macros from their Liberty (a typical view only), and the supply enters over
# all M9 straps. The figures are estimates, for comparing grids; the drop that counts is signoff's, on the routed
# layout. The script fails on a database without placed cells or on a report line that it can't read.

foreach name {DROP_DB DROP_OUT CORE_GRID} {
    if {![info exists ::env($name)]} {
        puts stderr "grid_drop: $name is not set"
        exit 1
    }
}
set ::env(STAGE_IN) $::env(DROP_DB)
source $::env(ROOT)/flow/setup.tcl

set placed 0
set total 0
foreach inst [$block getInsts] {
    incr total
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < 0.9 * $total} {
    puts stderr "grid_drop: only $placed of $total instances placed in $::env(DROP_DB)"
    exit 1
}

# Build the grid again
pdngen -ripup
pdngen -reset
source $::env(ROOT)/flow/pdn_grid.tcl
pdngen

# With GRID_DB_OUT set, keep the database with the new grid, so that a later stage can be run on it
if {[info exists ::env(GRID_DB_OUT)]} {
    write_db $::env(GRID_DB_OUT)
}

# Analyse both nets
set_power_activity -input -activity 0.1
set out [open $::env(DROP_OUT) w]
puts $out "grid,net,worst_drop_mV,worst_drop_pct"
set voltage 0.7
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $voltage : 0.0}]
    set log [file rootname $::env(DROP_OUT)].$net.log
    set volts [file rootname $::env(DROP_OUT)].$net.voltage.csv
    tee -file $log [list analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $volts]
    set text [exec cat $log]
    if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*(m?V)} $text -> drop unit]} {
        puts stderr "grid_drop: no worst-case drop line for $net"
        exit 1
    }
    set mv [expr {$unit eq "V" ? 1000.0 * $drop : $drop}]
    puts $out [format "%s,%s,%.3f,%.3f" $::env(CORE_GRID) $net $mv [expr {$mv / (10.0 * $voltage)}]]
    puts [format "grid_drop: %s %s worst drop %.3f mV (%.3f%%)" $::env(CORE_GRID) $net $mv [expr {$mv / (10.0 * $voltage)}]]
}
close $out
