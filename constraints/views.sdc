# Hand-off timing model constraints

# Time the built tree in functional mode, with clk undriven
set ::clock_tree_built 1
set ::clock_port_undriven 1
source $::env(SCRX_FUNC_SDC)
