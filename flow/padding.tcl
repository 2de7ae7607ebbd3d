# Cell padding in detailed placement

# Keep DETAIL_PADDING sites free on either side of every standard cell in detailed placement. The placement stages
# from repair to the shift-mode hold pass source this before they legalize; the route ECOs legalize only their new and
# resized cells beside locked ones and leave it out.
# Up to r27 no cell was padded. The detailed route's markers then gathered in strips about 4 um wide south and north
# of the two middle banks, where repair had packed 72 to 78% of the area with 28 pins a square um, against 53 to 67%
# and 23 pins elsewhere in the same bands, and the router's last iterations ran on a few cores there (record r25).
set padding_sites [expr {[info exists ::env(DETAIL_PADDING)] ? $::env(DETAIL_PADDING) : 0}]
if {![string is integer -strict $padding_sites] || $padding_sites < 0 || $padding_sites > 4} {
    error "DETAIL_PADDING must be a count of sites from 0 to 4, not '$padding_sites'"
}
if {$padding_sites} {
    set_placement_padding -global -left $padding_sites -right $padding_sites
    puts "detailed placement keeps $padding_sites site(s) free on either side of every cell"
}
