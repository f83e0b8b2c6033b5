if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if { $mode ni {func shift flow} } {
  error "mcr_port.sdc: unknown mode $mode"
}

# clk
if { $mode == "shift" } {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# The flow leaves scan_en and test_mode free, so that one run repairs both the functional and the shift paths.
if { $mode == "func" } {
  # functional operation: no shift, reset synchronizers in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif { $mode == "shift" } {
  # shift: every clock gate open and the reset synchronizer bypassed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs take 10% instead of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {fan_in_* ret_in_*}]
set lane_outputs [get_ports {fan_out_* ret_out_*}]
set link_inputs [get_ports {eg_ready cr_valid cr_vc cr_shared cr_load cr_hdr* cr_data* cr_seq*}]
set link_outputs [get_ports {eg_valid eg_data* cr_init}]
set test_inputs [get_ports {scan_in*}]
set test_outputs [get_ports {scan_out*}]

if { $mode == "shift" } {
  set shift_inputs [concat $lane_inputs $link_inputs $test_inputs [get_ports rst_n]]
  set shift_outputs [concat $lane_outputs $link_outputs $test_outputs]
  set_input_delay {*}$outside -max 4000 $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max 4000 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
} else {
  # The flow's mode takes the shift mode's minimum input delay of 0, so that one hold repair covers both modes
  # (mcr_port-07 missed shift hold at FF by 3.3 ps on five inputs repaired to the functional minimum of 10 ps).
  set input_min [expr { $mode == "flow" ? 0 : 10 }]

  # lane hops to the neighbouring partitions
  set_input_delay {*}$outside -max 470 $lane_inputs
  set_input_delay {*}$outside -min $input_min $lane_inputs
  set_output_delay {*}$outside -max 470 $lane_outputs
  set_output_delay {*}$outside -min -10 $lane_outputs

  # egress and credits, through the top to its north pins
  set_input_delay {*}$outside -max 460 $link_inputs
  set_input_delay {*}$outside -min $input_min $link_inputs
  set_output_delay {*}$outside -max 460 $link_outputs
  set_output_delay {*}$outside -min -10 $link_outputs

  # scan ports, timed at the functional clock
  set_input_delay {*}$outside -max 470 $test_inputs
  set_input_delay {*}$outside -min $input_min $test_inputs
  set_output_delay {*}$outside -max 470 $test_outputs
  set_output_delay {*}$outside -min -10 $test_outputs

  if { $mode == "func" } {
    # rst_n is asynchronous outside test mode, so only the synchronizer's first stage samples it. Its wire is bounded
    # from the pin, so the input delay counts from the ideal edge and not from the registers' clock arrival.
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_max_delay 470 -ignore_clock_latency -from [get_ports rst_n]
    # the synchronizer takes rst_n at any time, so the port has no hold requirement
    set_false_path -hold -from [get_ports rst_n]
  } else {
    set_input_delay {*}$outside 0 [get_ports rst_n]
    # The test controls are constant in both sign-off modes and change only between shift cycles, where they arrive
    # 4 ns into a 10 ns cycle. The flow gives them those 6 ns instead of one functional cycle, which made it buffer
    # the scan enable's 3,171 loads for 941 ps.
    set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
    set_max_delay 6000 -from [get_ports {scan_en test_mode}]
  }
}
