# Partition grid: M1 and M2 rails, M5 straps that are the supply pins, and
# the memories' M4 stripes joined to the M5 straps above them

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The level's setup may move the M5 straps off its macro edges
set strap_pitch [expr {[info exists ::strap_pitch] ? $::strap_pitch : 5.4}]
set strap_offset [expr {[info exists ::strap_offset] ? $::strap_offset : 1.5}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
