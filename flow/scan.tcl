# Scan flop swap

source $::env(ROOT)/flow/setup.tcl

# Count the synthesized cells
set cells 0
set buffers 0
set flops 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} { incr buffers }
    if {[string match {DFF*} [$master getName]]} { incr flops }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set report [open $::env(BUILD)/reports/2_scan.txt w]
puts $report [format "synthesized: %d cells, %d without buffers, %d flops, %.1f um2" \
    $cells [expr {$cells - $buffers}] $flops [expr {double($area) / $dbu / $dbu}]]

# Swap every flop for its scan twin and tie its scan enable to scan_en
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
    }
    # The scan twin has two more pins, so odb can't swap the master in place
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $data
    if {$output ne "NULL"} {
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# Stop on any register left without scan
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        error "[$inst getName] ($name) cannot join a chain"
    }
}

# Count again
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts $report [format "scan: %d cells, %d scan flops, %.1f um2" $cells $swapped [expr {double($area) / $dbu / $dbu}]]
close $report
puts [exec cat $::env(BUILD)/reports/2_scan.txt]

# Connect the supply pins, the scan flops' among them
connect_supplies

write_db $::env(STAGE_OUT)
