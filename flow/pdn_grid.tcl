# Power grid definitions, which the grid stage (flow/pdn.tcl) and the drop estimate (scripts/grid_drop.tcl) share.
# CORE_GRID chooses the core grid.

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the block at its M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Lay M1 and M2 rails on the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Lay M9 straps, which are the block's supply pins. Straps of a net stand 8 um apart, so that every row between two
# banks and every macro meets both nets.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 2

if {$::env(CORE_GRID) eq "stacks"} {
    # Up to r23: a via stack from every rail to the M9 strap above it. The cut pitch keeps V6 and V8 cuts at the
    # deck's spacing, and four columns of cuts keep each stack narrow on the vertical signal layers. The stacks'
    # pads on M3 to M7 stand at every rail every 4 um, so a long wire on M4 or M6 meets one on about every other
    # track (scripts/pdn_tracks.tcl counts them).
    add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
} else {
    # Mesh (r25 on): straps on every layer from M5 to M9, each joined to the next where they cross, so that the
    # grid above M4 is continuous straps that the global router sees whole, and not pads that it sees as a small
    # share of a gcell. The rails rise only to M5 straps under the M9 straps, as in the kit's own grid. With the
    # stacks, 56% of the M6 tracks met a pad every 4 um, and 12% of the M7 tracks one every 4.5 um; here M5, M6
    # and M7 lose 12 to 16% of their tracks to straps, M6 and M8 straps stand every 2.7 um (5.4 um a net), and
    # M3 and M4 keep the stacks' pads at every rail (scripts/pdn_tracks.tcl). The widths hold the drop near the
    # stacks' on r25's placement (scripts/grid_drop.tcl, OpenROAD's estimate: VDD 2.02% and VSS 2.25% of 0.7 V
    # at the worst standard cell, against 1.83% and 2.16%; with M5 at 0.216 um, M6 at 0.16 um and stacks from
    # M6 to M9, 1.97% and 2.81%). The M6 to M7 cuts keep the deck's V6 spacing with a pitch of 0.34 by 0.08 um.
    add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 3.592 -pitch 8 -offset 2.596
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.206
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8 -offset 2.528
    add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.75
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Reach the macros' M4 supply pins with M5 straps, and join those to M9 through M8 straps over each macro.
# The core grid's straps leave the macros and their halos to this grid.
# The macros block M2 to M4, so M6 is the only horizontal layer across a bank, and the stacks from M5 to M8 cross
# it. With M5 straps every 0.96 um and cuts over the whole width of the M8 straps, they closed 40% of the M6 tracks
# over each bank, and the trial route of r18 overflowed by 2,611. Straps every 2.88 um with two rows of cuts carry
# a bank's 2 mW as well and closed about 5%: 1,277 on the same placement.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.36 -pitch 2.88 -offset 0.36
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 2.4 -pitch 8 -offset 2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
