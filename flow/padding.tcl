# Cell padding in detailed placement

# Keep DETAIL_PADDING sites free on either side of every standard cell in detailed placement. The placement stages
# from repair to the shift-mode hold pass source this before they legalize; the route ECOs legalize only their new and
# resized cells beside locked ones and leave it out.
# Up to r27 no cell was padded, and the detailed route's end-of-line and short markers on M2, the pin-access layer,
# led every route. One site of padding (r28, r29) spreads the cells apart; on r27's placement alone it raised the
# global route's overflow from 2,378 to 3,347 tracks and barely thinned the packed strips at the middle banks, whose
# cause was stacked register columns (record r27). The default stays 0 until a detailed route shows its worth.
set padding_sites [expr {[info exists ::env(DETAIL_PADDING)] ? $::env(DETAIL_PADDING) : 0}]
if {![string is integer -strict $padding_sites] || $padding_sites < 0 || $padding_sites > 4} {
    error "DETAIL_PADDING must be a count of sites from 0 to 4, not '$padding_sites'"
}
if {$padding_sites} {
    set_placement_padding -global -left $padding_sites -right $padding_sites
    puts "detailed placement keeps $padding_sites site(s) free on either side of every cell"
}
