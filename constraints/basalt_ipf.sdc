# times in ps, loads in fF

# mode: flow (layout, func clocks with scan_en free), func or shift
set mode flow
if {[info exists ::env(IPF_MODE)]} {
  set mode $::env(IPF_MODE)
}
if {$mode ni {flow func shift}} {
  error "IPF_MODE must be flow, func or shift, not $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period 851
  set cfg_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the hint SRAM has a typical view only, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan enable
# scan_en is low in functional operation. Holding it at 0 takes the scan
# multiplexers and the clock-gate test enables out of the functional paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# port groups
set fetch_inputs [get_ports {fetch*_req_valid fetch*_req_addr* fetch*_req_wave*}]
set fetch_outputs [get_ports {fetch*_req_ready fetch*_rsp_*}]
set l2_inputs [get_ports {l2_req_credit l2_fill_*}]
set l2_outputs [get_ports {l2_req_valid l2_req_data*}]
set launch_inputs [get_ports {launch_valid launch_wave* launch_hint*}]
set launch_outputs [get_ports launch_ready]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set scan_cfg_input [get_ports {scan_in[4]}]
set scan_cfg_output [get_ports {scan_out[4]}]

# fetch ports face the adjacent instruction buffers, a short wire away
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fetch_inputs
set_load 4 $fetch_outputs

# the L2 ports cross the cluster, into and out of repeated wires
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $l2_inputs
set_load 10 $l2_outputs

# wave launch comes from the neighbouring wave dispatcher
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $launch_inputs
set_load 4 $launch_outputs

# the register port hangs on a slow shared configuration bus
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $cfg_inputs
set_load 15 $cfg_outputs

# resets from the cluster's reset registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n cfg_rst_n}]

# scan from the cluster's test controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
set_load 4 [get_ports scan_out*]

# clocks from the cluster's clock spine
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# fetch ports
set_input_delay {*}$core_outside -max 300 $fetch_inputs
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_output_delay {*}$core_outside -max 340 $fetch_outputs
set_output_delay {*}$core_outside -min 0 $fetch_outputs

# L2 request and fill
set_input_delay {*}$core_outside -max 465 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 465 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# wave launch
set_input_delay {*}$core_outside -max 380 $launch_inputs
set_input_delay {*}$core_outside -min 0 $launch_inputs
set_output_delay {*}$core_outside -max 380 $launch_outputs
set_output_delay {*}$core_outside -min 0 $launch_outputs

# register port
set_input_delay {*}$cfg_outside -max 2250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets are synchronous and land on one register next to the pin
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside -max 2250 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# scan shift at 100 MHz, chain 4 on the configuration clock
# The tester side takes a fifth of the shift period. In the functional mode
# and in the flow the stitched chains are still timed paths, so the scan ports
# keep the delay of a register beside the pins there, and the flow buffers
# their wires and repairs their hold. scan_en is timed except in func.
if {$mode eq "shift"} {
  set scan_delay 2000
} else {
  set scan_delay 200
}
if {$mode ne "func"} {
  set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
  # scan_en switches only between shift and capture, on the shift clock, and
  # the shift mode times it at 10 ns. In the flow it keeps that bound, not the
  # core period, and its hold check.
  set_max_delay 10000 -from [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $scan_delay $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$cfg_outside -max $scan_delay $scan_cfg_input
set_input_delay {*}$cfg_outside -min 0 $scan_cfg_input
set_output_delay {*}$cfg_outside -max $scan_delay $scan_cfg_output
set_output_delay {*}$cfg_outside -min 0 $scan_cfg_output

# clock domain crossings
# clk and cfg_clk are asynchronous. Every path between them ends on a
# synchronizer's first stage, or on a register that takes a word held steady
# by the four-phase handshake for at least two cycles of its own clock. One
# core period bounds them all, so the word always lands inside that window.
# scan_en, timed on clk, reaches the cfg_clk flops under the same bound.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# hold between unrelated clocks has no meaning, and the handshake keeps the words steady
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
