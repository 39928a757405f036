# Flow constraints

# Take the functional constraints whole
source $::env(SCRX_FUNC_SDC)

# Free scan_en in the flow only, so that repair buffers its net and fixes hold on the shift paths. Its paths into
# the scan flops are cut here because sign-off times them in the shift mode at 100 MHz, not at 1 GHz.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
