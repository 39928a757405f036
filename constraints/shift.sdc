# Scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Add 30 ps of setup uncertainty until the tree exists, for the planned skew and clock-path derate.
if {[info exists ::clock_tree_built] && $::clock_tree_built == 1} {
    set_clock_uncertainty -setup 30 [get_clocks clk]
} else {
    set_clock_uncertainty -setup 60 [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Widen their setup and hold checks by the same 10%, since those come from the typical view too.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Functional inputs and outputs
# Keep their functional budgets so that no path is left unconstrained while shifting.
set capture_inputs [get_ports {cap_tdata[*] cap_tvalid}]
set_input_delay {*}$outside -max 400 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs

set config_inputs [get_ports {cfg_tdata[*] cfg_tvalid cfg_tlast rst_n}]
set_input_delay {*}$outside -max 550 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 550 [get_ports cfg_tready]
set_output_delay {*}$outside -min 0 [get_ports cfg_tready]

set output_ports [get_ports {out_tdata[*] out_tvalid out_tlast out_tdest[*] out_tid[*] out_tuser}]
set_output_delay {*}$outside -max 450 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# Scan chains, south edge
# scan_en is left free, so its tree is timed with the scan ports' budget to every scan flop's SE, the clock gates' SE
# and the scan_out gates, and both the shift and the capture paths are timed at the shift period.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
