# Flow constraints

# Take the functional constraints whole
source $::env(SCRX_FUNC_SDC)

# Free scan_en in the flow only, so that repair buffers its net and fixes hold on the shift paths and on scan_en's own
# paths. Setup from scan_en is cut here because scan_en changes only in the shift mode, where sign-off times its setup
# at 100 MHz with the scan ports' 3.0 ns budget (constraints/shift.sdc); its hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Ask 25 ps more hold of every path from an input port, in the flow only. Run c1 met hold at global route with the
# 15 ps margin and lost 21 ps by the routed extraction on scan_in[12], whose first flop is clocked 26 ps after the
# ports' reference register (runs/r18).
set_input_delay {*}$outside -min -25 [get_ports {cap_tdata[*] cap_tvalid cfg_tdata[*] cfg_tvalid cfg_tlast rst_n scan_in[*] scan_en}]

# Split nets of more than 32 loads. Run c1 left one buffer on 101 loads, whose far pins saw 324 ps of slew at FF.
set_max_fanout 32 [current_design]
