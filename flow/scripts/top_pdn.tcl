# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails and straps to M6 where the top has rows, the mesh on M7 to M9
# over the whole die, with the supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# the merge draws about 6 W/mm2 from bumps 50 um apart. M8 and M9 carry straps at M8's widest
# (2 um) and closest for that width (1 um), a third of each layer a rail, and M7 a pair every
# 5.4 um, which leaves four fifths of its tracks to signals. In a trial drop analysis of the
# placed top, M7's offset moved the merge's drop on VSS from 15.4 mV (0.5 um) to 10.0 mV (2.7 um);
# the offset follows the partitions, which a west band of 31.5 um in place of 30 moved 1.5 um east
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 4.2
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# the stock via arrays put the V6 cuts too close, and those between M8 and M9
# fail the wire check of sign-off
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ssa_tile ssa_merge}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# activation banks, whose M4 rails meet the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
