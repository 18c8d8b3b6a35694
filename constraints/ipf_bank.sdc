# times in ps, capacitance in fF (asap7 libraries)

# mode: flow (layout, scan_en free), func or shift
set ipf_mode flow
if {[info exists ::env(IPF_MODE)]} {
  set ipf_mode $::env(IPF_MODE)
}
if {$ipf_mode ni {flow func shift}} {
  error "IPF_MODE must be flow, func or shift, not $ipf_mode"
}

# the bank's timing views are written without drivers, since the arcs would count them
set ipf_drivers 1
if {[info exists ::env(IPF_NO_DRIVERS)] && $::env(IPF_NO_DRIVERS)} {
  set ipf_drivers 0
}

# core clock
if {$ipf_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 851 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# test mode
if {$ipf_mode eq "func"} {
  # functional mode holds scan shift off, so scan multiplexers and clock gate test enables are static
  set_case_analysis 0 [get_ports scan_en]
}

# interface groups
set slot_inputs [get_ports {slot_valid slot_kind* slot_port* slot_wave*}]
set slot_line_inputs [get_ports slot_line*]
set offer_outputs [get_ports {offer_fill offer_replay*}]
set response_outputs [get_ports {rsp_valid rsp_retry rsp_port* rsp_wave* rsp_line*}]
set prefetch_inputs [get_ports {prefetch_valid prefetch_line*}]
set invalidate_input [get_ports inval_req]
set fill_control_inputs [get_ports {fill_valid fill_beat miss_credit}]
set fill_entry_inputs [get_ports fill_entry*]
set fill_data_inputs [get_ports fill_data*]
set registered_outputs [get_ports {entry_freed walking inval_done miss_valid miss_line* miss_entry* miss_prefetch event_*}]
set reset_input [get_ports rst_n]
set scan_outputs [get_ports scan_out*]

# drivers and loads
# every input comes from a repeater of the top's strip wiring, and every output drives one
if {$ipf_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# a repeater input (about 0.6 fF) and the 20 um stub to it on M4 or M5
set_load 4.5 [all_outputs]
# the top's repeater at each pin needs a sharp edge, so the output buffers stand near their pins
set_max_transition 80 [all_outputs]

# port budgets count from the mean clock arrival at the bank registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# until the tree is built, synthesis and placement see ideal clocks, so in the layout mode every port
# budget also carries what its clock path will cost: the derates at both ends and the port registers'
# offset from the mean
set tree_charge_in 0
set tree_charge_out 0
if {$ipf_mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set tree_charge_in 30
  set tree_charge_out 20
}

# slot grant, combinational from the strip's slot arbiter straight into the input register
# the earliest grant comes after a skid register and at least 60 um of strip wiring, hence the 40 ps floor
set_input_delay {*}$outside -max [expr {660 + $tree_charge_in}] $slot_inputs
set_input_delay {*}$outside -min 40 $slot_inputs

# the line address takes no part in the grant decode, so it may come later through the request crossbar
set_input_delay {*}$outside -max [expr {700 + $tree_charge_in}] $slot_line_inputs
set_input_delay {*}$outside -min 40 $slot_line_inputs

# offers, from registers at the north pins to the slot arbiter, which closes the loop back to slot_*
set_output_delay {*}$outside -max [expr {700 + $tree_charge_out}] $offer_outputs
set_output_delay {*}$outside -min 0 $offer_outputs

# responses, from the output register to the return crossbar of the farthest fetch port; registered at
# the pin like the offers, they leave the bank the same 126 ps (Port Budgets, Responses). The layout mode
# aims 30 ps inside that, at the 670 ps that the bank's layout was closed against: a bank laid out against
# 700 ps gave the top another timing view, and the top's global routing then overflowed in the strip's
# middle (Runs, Response budget).
set response_budget 700
if {$ipf_mode eq "flow"} {
  set response_budget 670
}
set_output_delay {*}$outside -max [expr {$response_budget + $tree_charge_out}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# prefetch, invalidate, fill and credit, registered at both ends across the strip
# each budget is the latest flat arrival at the farthest copy with 30 to 50 ps to spare
set_input_delay {*}$outside -max [expr {560 + $tree_charge_in}] $prefetch_inputs
set_input_delay {*}$outside -min 0 $prefetch_inputs
set_input_delay {*}$outside -max [expr {600 + $tree_charge_in}] $invalidate_input
set_input_delay {*}$outside -min 0 $invalidate_input
set_input_delay {*}$outside -max [expr {530 + $tree_charge_in}] $fill_control_inputs
set_input_delay {*}$outside -min 0 $fill_control_inputs
set_input_delay {*}$outside -max [expr {600 + $tree_charge_in}] $fill_entry_inputs
set_input_delay {*}$outside -min 0 $fill_entry_inputs
set_input_delay {*}$outside -max [expr {630 + $tree_charge_in}] $fill_data_inputs
set_input_delay {*}$outside -min 0 $fill_data_inputs
set_output_delay {*}$outside -max [expr {650 + $tree_charge_out}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# reset, from the top's reset register near its west pins
set_input_delay {*}$outside -max [expr {450 + $tree_charge_in}] $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# scan
# scan_in and scan_out keep their delays in functional mode, where the stitched chain is still a timed path
set_input_delay {*}$outside -max [expr {320 + $tree_charge_in}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# the chain ends run across the strip to the next segment or the top's scan outputs
set_output_delay {*}$outside -max [expr {450 + $tree_charge_out}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$ipf_mode ne "func"} {
  set_input_delay {*}$outside -max [expr {200 + $tree_charge_in}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
