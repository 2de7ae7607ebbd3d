# Floorplan

source $::env(ROOT)/flow/setup.tcl

# Sum the scan netlist's cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the 4:1 outline fixed at RTL freeze, with four rows above and below the core
# At freeze it was sized from the scan netlist's cells and macros at the starting utilization, in whole rows and
# sites. The scan netlist is reported against it below.
set aspect $::env(CORE_ASPECT_RATIO)
set row_height 0.270
lassign $::env(DIE_OUTLINE) die_width die_height
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$margin_y / $aspect}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Report the outline
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set report [open $::env(BUILD)/reports/3_floorplan.txt w]
puts $report [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
puts $report [format "starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report
puts [exec cat $::env(BUILD)/reports/3_floorplan.txt]

write_db $::env(STAGE_OUT)
