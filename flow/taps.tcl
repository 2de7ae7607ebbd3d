# Well taps

source $::env(ROOT)/flow/setup.tcl

# Cut the rows under the macros and their keep-outs, then cap every row and tap it at most 25 um apart
set keepout 2.0
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $keepout -halo_width_y $keepout

# Connect the taps' supply pins
connect_supplies

write_db $::env(STAGE_OUT)
