source [file join [file dirname [info script]] hooks supply.tcl]
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M8, and block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the kit's cut spacing, so the
# cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RETRY-LIST MACROS
# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro pick them up and join the M6 straps above.
define_pdn_grid -name retry_lists -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {0 0 0 0}
add_pdn_stripe -grid retry_lists -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid retry_lists -layers {M4 M5}
add_pdn_connect -grid retry_lists -layers {M5 M6}

# HEADER COLUMNS
# The slices draw the densest current of the block in every cycle, and the
# core's pitches gave most slices one M6 strap of each net. Each column gets
# M7 straps at a quarter of the core's pitch over the whole core height, so
# that every slice reaches M8 of both nets, and each slice three M6 straps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$box xMax]
  }
}

# M7 over each column
# Every fourth of these straps falls on a core strap of the same net.
set m7_pitch 2.7
dict for {left rights} $columns {
  set right [lindex [lsort -integer $rights] end]
  set first [expr {int(floor(($left - $core_left) / ($m7_pitch * $micron)))}]
  set last [expr {int(ceil(($right - $core_left) / ($m7_pitch * $micron)))}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset [expr {$first * $m7_pitch}] \
    -number_of_straps [expr {$last - $first + 1}]
}

# M5 and M6 over each slice
define_pdn_grid -name header_columns -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {0 0 0 0}
add_pdn_stripe -grid header_columns -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid header_columns -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid header_columns -layers {M4 M5}
add_pdn_connect -grid header_columns -layers {M5 M6}
add_pdn_connect -grid header_columns -layers {M6 M7} -cut_pitch 0.078
