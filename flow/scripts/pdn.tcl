# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid up to M6, where the top connects
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories, whose M4 rails meet the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# the drop analysis feeds a memory's 4 mW at one point near its centre, and the core straps
# 5.4 um apart left 2.3% of drop there on the column map; straps every 0.756 um over the
# column map and the register files bring it under 0.6%. the weight buffers, taller and
# under the north pins' routes, keep the core straps
define_pdn_grid -name dense_memories -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid dense_memories -layer M5 -width 0.216 -spacing 0.096 -pitch 0.756 -offset 0.3
add_pdn_connect -grid dense_memories -layers {M4 M5}
add_pdn_connect -grid dense_memories -layers {M5 M6}
