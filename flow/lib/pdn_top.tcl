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

# The top's own M5 straps are wider and stand at half the partitions'
# pitch. The inverters that drive the slices' west pins sit along the
# strip's east edge at about 11 W/mm2, and with 0.12 um straps at 5.4 um
# the drop there was 4.7%.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5

# Partitions and the middle of their supply pins
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($micron)}]
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sorter_slice {lappend slices $inst}
    wave_assembler {set assembler $inst}
  }
}
set slices [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $slices]

proc pin_middle {inst} {
  set box [[[$inst getMaster] findMTerm VDD] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2.0) / $micron}]
}

# M8 pairs centred on the partitions' middles. Sign-off's IR analysis draws
# a partition's whole current from the middle of each of its M5 pin straps,
# so a stack must land there. With the nearest stack 6 um away, the
# assembler read 7.7% on VDD and 9.7% on VSS, most of it along that stretch
# of 0.12 um strap. The pairs repeat at a fifth of the slice pitch, which
# centres one on every slice, and one more pair is centred on the
# assembler. The rails stand 1.0 um apart, the least spacing for M8 this
# wide, and 2.0 um is its widest strap. The assembler's pair has the supply
# on its south side, where its drop read 16.1 mV and the ground's 13.6 mV,
# against 14.6 and 18.1 mV the other way round.
set width 2.0
set spacing 1.0
set half [expr {($width + $spacing) / 2.0}]
set slice_pitch [expr {([lindex [[lindex $slices 1] getLocation] 1] - [lindex [[lindex $slices 0] getLocation] 1]) / double($micron)}]
set pitch [expr {$slice_pitch / 5.0}]
set first [expr {[pin_middle [lindex $slices 0]] - $half - $core_y}]
set offset [expr {$first - floor($first / $pitch) * $pitch}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset

set middle [expr {[pin_middle $assembler] - $core_y}]
set apart [expr {$middle - $half - $offset - round(($middle - $half - $offset) / $pitch) * $pitch}]
if {abs($apart) < 2 * ($width + $spacing)} {
  error [format "the assembler's M8 pair would stand %.2f um from a slice pair" $apart]
}
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$middle - $half}] -number_of_straps 1 -starts_with POWER

# The two rails' M9 straps stand 12.5 um apart, so that a bump pad of about
# 16 um square over one rail's strap clears the other rail's. The grid is fed
# only at those pads, each rail's 50 um apart, and the sign-off
# configuration lists them as its power sources. The straps are 6 um wide,
# which still leaves a pad 1.5 um clear of the other rail's. Each
# partition's current reaches its M8 pair through a few um of M9 from the
# nearest pads, and with 1.6 um straps the top read 3.9%.
add_pdn_stripe -grid core -layer M9 -width 6.0 -spacing 6.5 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches that keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {sorter_slice wave_assembler}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
