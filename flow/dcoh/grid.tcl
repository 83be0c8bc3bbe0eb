# Top power grid: an M8 and M9 mesh over rails and straps like the partitions'

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# The M8 straps lie right over the M6 straps, here and in every partition, so the two meet
# through via stacks alone and M7 carries no supply wire.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.472 -pitch 5.52 -offset 1.236
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.16 -pitch 5.52 -offset 0.58
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Without a wider cut pitch the stacked V6 cuts stand 34 nm apart, and V6 spacing wants 45.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
# Without it the M8 to M9 vias break the GDS check of wide-metal cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, whose supply pins are M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {coherence_slice host_channel} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M8} -cut_pitch {0.34 0.08}
