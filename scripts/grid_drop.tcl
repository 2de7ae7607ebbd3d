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

# The worst and mean drop over the standard cells, from the voltages that analyze_power_grid wrote by instance
# (header: Instance,Terminal,Layer,X location,Y location,Voltage). The macros, which have a grid of their own, are
# left out, and each of them must be found in the file, so that a change in how names are written fails here.
proc cell_drop {file nominal} {
    # Each macro under its name as the database gives it, with its brackets escaped and unescaped
    set alias {}
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set name [$inst getName]
            set plain [string map {\\[ [ \\] ]} $name]
            foreach form [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
                dict set alias $form $name
            }
            dict set seen $name 0
        }
    }
    set fh [open $file]
    set header [gets $fh]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        puts stderr "grid_drop: unexpected header in $file: $header"
        exit 1
    }
    set worst -1.0
    set worst_cell ""
    set sum 0.0
    set count 0
    while {[gets $fh line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            puts stderr "grid_drop: unread line in $file: $line"
            exit 1
        }
        set name [lindex $fields 0]
        if {[dict exists $alias $name]} {
            dict set seen [dict get $alias $name] 1
            continue
        }
        set mv [expr {1000.0 * abs([lindex $fields 5] - $nominal)}]
        set sum [expr {$sum + $mv}]
        incr count
        if {$mv > $worst} {
            set worst $mv
            set worst_cell $name
        }
    }
    close $fh
    set missing {}
    dict for {name found} $seen {
        if {!$found} {
            lappend missing $name
        }
    }
    if {$count == 0 || [llength $missing]} {
        puts stderr "grid_drop: $file has $count standard cells, and no line for the macros $missing"
        exit 1
    }
    return [list $worst [expr {$sum / $count}] $worst_cell]
}

# Analyse both nets
set_power_activity -input -activity 0.1
set out [open $::env(DROP_OUT) w]
puts $out "grid,net,worst_drop_mV,worst_drop_pct,worst_cell_mV,worst_cell_pct,mean_cell_mV,worst_cell"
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
    lassign [cell_drop $volts [expr {$net eq "VDD" ? $voltage : 0.0}]] cell_mv mean_mv cell
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $::env(CORE_GRID) $net $mv [expr {$mv / (10.0 * $voltage)}] \
        $cell_mv [expr {$cell_mv / (10.0 * $voltage)}] $mean_mv $cell]
    puts [format "grid_drop: %s %s worst drop %.3f mV (%.3f%%), at a standard cell %.3f mV (%.3f%%, %s), mean %.3f mV" \
        $::env(CORE_GRID) $net $mv [expr {$mv / (10.0 * $voltage)}] $cell_mv [expr {$cell_mv / (10.0 * $voltage)}] $cell \
        $mean_mv]
}
close $out
