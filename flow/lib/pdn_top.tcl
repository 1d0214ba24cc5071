# Top grid: M1 and M2 rails and M5 straps for the top's own cells, M8 and M9
# straps over everything, and via stacks from M8 down to the partitions' M5
# straps. M6 and M7 carry no straps, so that M6 stays free over the
# partitions for the top's west-east signals.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0

# The two rails' M9 straps stand 12.5 um apart, so that a bump pad of about
# 16 um square over one rail's strap clears the other rail's. The grid is fed
# only at those pads, each rail's 50 um apart, and the sign-off
# configuration lists them as its power sources.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches that keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {sorter_slice wave_assembler}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
