# heron_gru scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's fakeram7_256x256 Liberty is one typical table that is used at
# every corner, so its arcs carry 10 % in place of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# scan_en is left free in this mode, so that the tester's shift cycles
# (scan_en high), its capture cycles (scan_en low) and the paths of
# scan_en itself, to every scan flop's SE pin and every clock gate's test
# enable, are all timed at the 10 ns shift clock. The tester switches
# scan_en between shift and capture at this clock, so none of them is a
# false path.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional ports keep their budgets in this mode, because the logic
# outside does not slow down with the shift clock.

# Weight broadcast, north edge
set wt_inputs [get_ports {wt_data[*] wt_valid}]
set_input_delay {*}$outside -max 650 $wt_inputs
set_input_delay {*}$outside -min 0 $wt_inputs
set_output_delay {*}$outside -max 650 [get_ports wt_credit]
set_output_delay {*}$outside -min 0 [get_ports wt_credit]

# Correlation and flow, west edge
set corr_inputs [get_ports {corr_data[*] corr_valid}]
set_input_delay {*}$outside -max 450 $corr_inputs
set_input_delay {*}$outside -min 0 $corr_inputs
set_output_delay {*}$outside -max 450 [get_ports corr_ready]
set_output_delay {*}$outside -min 0 [get_ports corr_ready]

# Halo, east edge
set halo_inputs [get_ports {halo_in_data[*] halo_in_valid halo_out_ready}]
set halo_outputs [get_ports {halo_in_ready halo_out_data[*] halo_out_valid}]
set_input_delay {*}$outside -max 500 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 500 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs

# Features in, hidden state out, south edge
set south_inputs [get_ports {feat_data[*] feat_valid hid_ready}]
set south_outputs [get_ports {feat_ready hid_data[*] hid_valid}]
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 400 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Reset and scan, south edge
# rst_n and scan_en keep their functional budgets. The tester drives and
# samples the chains at 100 MHz, and 4 ns of the 10 ns shift cycle is left
# to it on each side.
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
