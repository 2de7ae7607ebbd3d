# Libraries, parasitics and constraints

# Read the slow corner in every flavor, LVT first, and the fast corner in the stages that repair hold
if {![info exists corners]} {
    set corners {slow}
}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The macros have a typical view only, which both corners read
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

# Read the design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
    read_verilog $::env(STAGE_IN)
    link_design tsunami_sre
} else {
    read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC_FILE)

# Set wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Bar the platform's weak cells and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the supply pin procedures
source [file join [file dirname [info script]] supplies.tcl]
