# Tsunami-SRE B0 constraints

# Read the A0 constraints
source [file join [file dirname [info script]] tsunami_sre.sdc]

# Hold uncertainty
# B0 raises it to 10 ps at both corners. Paths between the clocks keep the 10 ps of port skew on top, as in A0.
set_clock_uncertainty -hold 10 [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -hold [expr {10 + $port_skew}]
}

# Transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 80 [all_clocks]
