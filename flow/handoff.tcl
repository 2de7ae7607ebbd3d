# Hand-off views

# HANDOFF_STEP names what this session writes:
#   slow, fast  the timing model of that corner, one session a corner, because with several corners loaded the fast
#               view gets the slow clock-to-output; the slow session also writes the abstract, the netlist, the GDS
#               and the parasitics of both corners
#   func, shift the constraints of that mode, as OpenSTA reads them
# HANDOFF_IN is the routed database, HANDOFF_OUT the views' folder, HANDOFF_SPEF the folder of sign-off's
# parasitics (SS.spef and FF.spef), SDC_FILE the revision's constraints.
foreach name {HANDOFF_STEP HANDOFF_IN HANDOFF_OUT HANDOFF_SPEF SDC_FILE} {
    if {![info exists ::env($name)]} {
        error "handoff: $name is not set"
    }
}
set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_OUT)
set results [file dirname $::env(HANDOFF_IN)]
set spef_files [dict create slow $::env(HANDOFF_SPEF)/SS.spef fast $::env(HANDOFF_SPEF)/FF.spef]
dict for {corner file} $spef_files {
    if {![file exists $file]} {
        error "handoff: no $corner parasitics at $file: run the sign-off of this revision first"
    }
}
file mkdir $views
set ::clock_tree_built 1
set ::env(STAGE_IN) $::env(HANDOFF_IN)

if {$step in {func shift}} {
    # Write the constraints of one mode
    set ::env(MODE) $step
    set corners {slow}
    source $::env(ROOT)/flow/setup.tcl
    write_sdc -no_timestamp $views/[file rootname [file tail $::env(SDC_FILE)]]_$step.sdc
    exit
}
if {$step ni {slow fast}} {
    error "handoff: unknown step '$step'"
}

# Read the constraints of the functional mode without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, so that a top would read the block's hold
# about 25 ps better than flat timing does. The command is made a no-op while the constraints are read.
set ::env(MODE) func
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
    puts "handoff: set_driving_cell on [llength [lindex $args end]] ports left out of the views"
}
set corner $step
set corners [list $corner]
source $::env(ROOT)/flow/setup.tcl
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell

# Time the block on sign-off's parasitics of this corner and write its timing model
read_spef [dict get $spef_files $corner]
write_timing_model -scene $corner -library_name [file rootname [file tail $::env(SDC_FILE)]]_$corner \
    $views/tsunami_sre_$corner.lib

# Write the abstract, the netlist, the parasitics of both corners and the GDS once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tsunami_sre.lef
    file copy -force $results/final.v $views/tsunami_sre.v
    file copy -force [dict get $spef_files slow] $views/tsunami_sre_slow.spef
    file copy -force [dict get $spef_files fast] $views/tsunami_sre_fast.spef
    file copy -force $results/final.gds $views/tsunami_sre.gds

    # Write the pin order: each signal pin's edge, center and layer, by edge and position along it, then the supply
    # pins' shapes
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    set edge supply
                }
                set along [expr {$edge in {north south} ? $x : $y}]
                lappend pins [list $edge $along [$bterm getName] $x $y [[$box getTechLayer] getName]]
            }
        }
    }
    set file [open $views/tsunami_sre_pins.csv w]
    puts $file "pin,edge,x_um,y_um,layer"
    foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
        lassign $pin edge along name x y layer
        puts $file [format "%s,%s,%.3f,%.3f,%s" $name $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer]
    }
    close $file
}
