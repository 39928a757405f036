# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 straps
# Straps are twice as dense as the platform's, because the drop estimate at 3 mW a macro read 4.5% at 5.4 um on M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# Widen the M8 and M9 straps to the deck's largest width (2.0 um) at its spacing for wide metal (1.0 um), since the
# straps carry only supply. On 1.6 um at a 10.8 um pitch, M9 carried 2.9 of run c1's 4.4% drop on VSS (runs/r20).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts 0.34 by 0.08 um, because the default arrays break the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M8 to M9 cuts 0.114 um, because the default arrays break the deck's V8 rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files, joined from their M4 supply bars to the M5 straps above
# M6 stripes five times as dense as the core's cross the M5 straps over each macro, because the six macros' own pins
# were the worst of run c1's drop once the upper grid was widened (1.9% against 0.9% for any cell, runs/r20).
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
