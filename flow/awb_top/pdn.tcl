# ============================================================================
# pdn.tcl : top power grid, M1 to M9
# ============================================================================

source $::env(AWB_FLOW_DIR)/channels.tcl

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Bump grid
# The bumps stand on a 50 um grid centred on the die, the same grid that
# scripts/top_ir_sources.tcl feeds. The M8 and M9 straps are placed from it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set bump_pitch  50.0
set strap_pitch 10.0
set die_width  [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set bump_x [expr { [$die xMin] / double($dbu) + ($die_width - (round($die_width / $bump_pitch) - 1) * $bump_pitch) / 2 }]
set bump_y [expr { [$die yMin] / double($dbu) + ($die_height - (round($die_height / $bump_pitch) - 1) * $bump_pitch) / 2 }]

# Each pad centre lies midway between a VSS strap and the VDD strap after
# it, so a 16 um pad covers two straps of each rail on both layers. The
# offset locates the first (VSS) strap's centre line from the core edge and
# is kept 1 um in, so the strap stays inside the core.
set m9_offset [expr { fmod($bump_x - $strap_pitch / 4 - [$core xMin] / double($dbu), $strap_pitch) }]
set m8_offset [expr { fmod($bump_y - $strap_pitch / 4 - [$core yMin] / double($dbu), $strap_pitch) }]
if { $m9_offset < 1.0 } {
  set m9_offset [expr { $m9_offset + $strap_pitch }]
}
if { $m8_offset < 1.0 } {
  set m8_offset [expr { $m8_offset + $strap_pitch }]
}

# Standard cell grid
# Rails and M5/M6 straps as in the partitions. M7 runs over the whole die,
# partitions included, at a pitch that leaves most M7 tracks to the gains.
# M8 and M9 carry five straps of each rail per 50 um bump pitch.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.64}  -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6}   -spacing {3.4}   -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid {core} -layer {M9} -width {1.6}   -spacing {3.4}   -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Vias above M6
# pdngen's default arrays break the cut spacing of V6 and V8, so the cut
# pitch is given.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Each partition's supply pins are its M6 straps. The M7 straps above land
# on every one of them. The core grid stays three rows (0.81 um) clear of a
# partition's north and south edges. At four rows its edge fell on the VSS
# rail of the first placed row, which then got no via stack to M5 across the
# whole partition width.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {awb_stats} \
  -halo {1.08 0.81 1.08 0.81}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
define_pdn_grid -name {rams} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid {rams} -layers {M4 M5}
