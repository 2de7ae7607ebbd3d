# Macro placement

source $::env(ROOT)/flow/setup.tcl

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Find the banks and the queue, in bank order
set banks {}
set queue {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend banks [$inst getName] }
        fakeregfile_32x46 { lappend queue [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $queue] != 1} {
    error "expected 8 banks and 1 queue, found [llength $banks] and [llength $queue]"
}

# Keep-out around every macro, for pin access and the hold buffers at its inputs
set keepout 2.0

# Place the banks in one row at mid-height, one in each eighth of the core, against the east end of its eighth so
# that the pins on its west side face a channel. The y origin puts the pins on M4 tracks.
set pitch [expr {$core_width / 8}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_y [expr {$core_y + ($core_height - $bank_height) / 2}]
set bank_y [expr {0.012 + round(($bank_y - 0.012) / 0.048) * 0.048}]
for {set index 0} {$index < 8} {incr index} {
    set bank_x [expr {$core_x + ($index + 1) * $pitch - $bank_width - $keepout}]
    set bank_x [expr {floor($bank_x / 0.054) * 0.054}]
    place_macro -macro_name [lindex $banks $index] -location [list $bank_x $bank_y] -orientation R0
}

# Place the queue at the west end beside the AXI4-Lite pins, mirrored so that its pins face east into the core
set queue_master [[$block findInst $queue] getMaster]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_x [expr {ceil(($core_x + $keepout) / 0.054) * 0.054}]
set queue_y [expr {$core_y + ($core_height - $queue_height) / 2}]
set queue_y [expr {0.012 + round(($queue_y - 0.012) / 0.048) * 0.048}]
place_macro -macro_name $queue -location [list $queue_x $queue_y] -orientation MY

# Block placement in the keep-outs
foreach name [concat $banks $queue] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($keepout * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    puts [format "%-40s %-6s %8.3f %8.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $::env(STAGE_OUT)
