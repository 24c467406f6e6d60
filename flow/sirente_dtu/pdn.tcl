add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel cells: rails, then M5 and M6 straps, which stop at the slices
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the slices' M6 supply pins, and M8 and M9 are a mesh over the whole die, fed at bumps on M9. M8
# runs at half the M9 pitch, which keeps the drop at the slices' pins between bumps within the top's share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.0

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 pins meet the M7 straps above them
define_pdn_grid -name slices -macro -cells $::env(SLICE_NAME) -voltage_domains CORE -orient {R0 MX}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
