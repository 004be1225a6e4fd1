# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan shift is timed in its own mode, so the scan enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# SCAN INPUTS IN FUNCTIONAL OPERATION
# The kit's scan flop (SDFH) has, beside its setup checks on SI under the conditions SE and D, one
# on SI with no condition, which the case value of scan_en cannot turn off: in release 1.2 the
# scan hop from u_lane4/scan_out[3] to u_config.upper_chain_valid/SI was the top's tightest
# setup path in this mode. With scan_en at 0 every top flop that this names has SE constant 0 and
# its next state is D, whatever SI holds (flow/scripts/check_scan_case.tcl proves both on the
# placed top at each build), so setup into SI times no path that the flop captures here. Hold
# into SI stays timed, and shift mode times both. The lanes' scan flops are inside their views.
# The flops become scan flops at the floorplan, so the synthesised netlist has no SI pin, and the
# exception is made only where the netlist has them.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
  # Setup into the top's scan inputs: not captured with scan_en at 0 (reason above).
  set_false_path -setup -to $scan_inputs
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays outside the block, counted from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# point input, reset and scan at the west end
set west_inputs [get_ports {rst_n pt_in_valid pt_in_cfg pt_in_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# feature input at the east end
set_input_delay {*}$outside -max 470 [get_ports {feat_in_valid feat_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feat_in_valid feat_in_data[*]}]

# tile request and result handshakes at the east end
set_input_delay {*}$outside -max 420 [get_ports {treq_ready res_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {treq_ready res_out_ready}]

# every output
set_output_delay {*}$outside -max 420 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
