source /opt/signoff/sdc.tcl

# signoff names the mode. Without one, as in the implementation flow, timing is that of func with the test inputs
# left free, so that the scan enable tree and the shift paths are repaired as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mcr_top.sdc: unknown mode $mode"
}

# port groups
set ingress_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_end_dw[*] in_group[*] in_vc in_data_fc[*]}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports {eg_ready[*] cr_valid[*] cr_vc[*] cr_shared[*] cr_load[*] cr_hdr[*] cr_data[*] cr_seq[*]}]
set egress_outputs [get_ports {eg_valid[*] eg_data[*] cr_init[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set test_controls [get_ports {scan_en test_mode}]
set reset_inputs [get_ports {rst_n axi_rst_n}]

# clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name axi_clk -period 10000 [get_ports axi_clk]
} else {
    create_clock -name clk -period 941 [get_ports clk]
    # the clock generator divides clk by two and aligns the edges at the pins, so axi_clk is generated from clk on
    # its own port (OpenSTA warns STA-1062) and every path between the two domains is timed as synchronous
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
if {$mode eq "func"} {
    # scan and the reset bypass are held off in functional use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # every chain shifts, and the reset synchronizers are bypassed while the tester drives the chains
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    # the tester holds both resets released while it shifts
    set_case_analysis 1 $reset_inputs
} else {
    # test_mode is static in operation (0 in func, 1 in shift), so no path starts at it
    set_false_path -from [get_ports test_mode]
}

# drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The cells' own 320 ps limit covers neither the ports nor the partitions' pins, whose views carry no limit. Without
# this the flow left a 480 um wire to s_axi_rdata[24] unbuffered (2.54 ns) and rst_n reached u_port7 at 0.95 ns
# (mcr_top-11).
set_max_transition 320 [current_design]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# ports
if {$mode eq "shift"} {
    # every port at the tester budget
    set tester [at_mean_arrival clk]
    set inputs [concat $ingress_inputs $egress_inputs $scan_inputs $test_controls $reset_inputs]
    set_input_delay {*}$tester -max 4000 $inputs
    set_input_delay {*}$tester -min 0 $inputs
    set_output_delay {*}$tester -max 4000 [concat $ingress_outputs $egress_outputs $scan_outputs]
    set_output_delay {*}$tester -min 0 [concat $ingress_outputs $egress_outputs $scan_outputs]

    set tester [at_mean_arrival axi_clk]
    set_input_delay {*}$tester -max 4000 $axi_inputs
    set_input_delay {*}$tester -min 0 $axi_inputs
    set_output_delay {*}$tester -max 4000 $axi_outputs
    set_output_delay {*}$tester -min 0 $axi_outputs
} else {
    # ingress
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -max 380 $ingress_inputs
    set_input_delay {*}$core -min 0 $ingress_inputs
    set_output_delay {*}$core -max 380 $ingress_outputs
    set_output_delay {*}$core -min 0 $ingress_outputs

    # egress and link credits
    set_input_delay {*}$core -max 425 $egress_inputs
    set_input_delay {*}$core -min 0 $egress_inputs
    set_output_delay {*}$core -max 425 $egress_outputs
    set_output_delay {*}$core -min 0 $egress_outputs

    # scan ports, at the ingress budget because they sit on the same south edge
    set_input_delay {*}$core -max 380 $scan_inputs
    set_input_delay {*}$core -min 0 $scan_inputs
    set_output_delay {*}$core -max 380 $scan_outputs
    set_output_delay {*}$core -min 0 $scan_outputs

    # scan_en and test_mode are static in functional use and change 4 ns into a 10 ns shift cycle, so here they
    # count from the clock edge
    set_input_delay {*}$core -max 0 $test_controls
    set_input_delay {*}$core -min 0 $test_controls
    if {$mode eq "flow"} {
        # Both sign-off modes hold scan_en constant. It changes only between shift cycles, with 6 ns to its
        # registers, so the flow gives it those 6 ns instead of one core cycle, to which it was buffered for
        # nothing (mcr_top-08: -179.8 ps at u_port0/scan_en).
        set_max_delay 6000 -from [get_ports scan_en]
    }

    # axi4-lite slave
    set slave [at_mean_arrival axi_clk]
    set_input_delay {*}$slave -max 940 $axi_inputs
    set_input_delay {*}$slave -min 0 $axi_inputs
    set_output_delay {*}$slave -max 940 $axi_outputs
    set_output_delay {*}$slave -min 0 $axi_outputs

    # resets
    # the reset bounds below run from the pins, so the input delays count from the ideal edges and not from the
    # registers' clock arrival
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
    # rst_n and axi_rst_n change at any time and are taken only by the two-flop synchronizers (at the top and inside
    # every partition), so each keeps a bound of one core cycle from its pin instead of a clocked budget
    set_max_delay 941 -ignore_clock_latency -from $reset_inputs
    # the partitions synchronize rst_n themselves, so their reset pins are endpoints of the same bound
    set_max_delay 941 -ignore_clock_latency -to [get_pins u_port*/rst_n]
    # a synchronizer's first stage may go metastable by design, so the asynchronous resets have no hold requirement
    set_false_path -hold -from $reset_inputs
    if {$mode eq "flow"} {
        # with test_mode free, the reset bypass joins the resets to the slave's ready outputs. The bypass is open
        # only in test mode, where the resets are held, so these paths never carry a transition.
        set_false_path -from $reset_inputs -to [all_outputs]
    }
}
