# Tsunami-SRE constraints

# Sign-off names the mode (func or shift). The flow reads this file without one and times the functional mode.
set mode flow
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tsunami_sre.sdc: unknown mode $mode"
}

# Clocks
set core_period 889
set cfg_period 1778
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Port skew between the clocks
# Integration delivers core_clk and cfg_clk to their ports within 10 ps of each other. The block balances only its
# own trees, so paths between the clocks carry that skew on top of the uncertainty, in both directions.
set port_skew 10
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {25 + $port_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold [expr {5 + $port_skew}]
}

# Scan enable
if {$mode in {flow func}} {
    # Hold scan_en low in the functional mode: it selects the scan input of every flop and opens every clock gate.
    # The flow holds it too, because a free scan_en times its 18,000-pin net in one core period, and repair then
    # strings buffers along it instead of the functional paths. Shift-mode hold is repaired in a pass of its own.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high in the shift mode, so that every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Transitions
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 355 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Egress stream
set egress_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tdest[*]}]
set_output_delay {*}$core_outside -max 355 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AXI4-Lite
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 890 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 890 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Resets
set_input_delay {*}$core_outside -max 355 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 890 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Scan ports
# Chain 0 runs on cfg_clk and chains 1 to 15 on core_clk. The tester's budget is 40% of the shift period. In the
# functional mode the ports reach only the scan inputs at the chain ends, and they get the stream budget there.
set scan_budget 355
if {$mode eq "shift"} {
    set scan_budget 4000
}
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[0]}]
for {set chain 1} {$chain < 16} {incr chain} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

