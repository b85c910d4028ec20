# ============================================================================
# outline.tcl : top die from the partition outline
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition [$db findMaster awb_stats]
if { $partition == "NULL" } {
  utl::error FLW 940 "outline: no awb_stats abstract loaded"
}
set partition_width  [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]

# Core height
# The south margin holds the pixel wiring and the gain registers, and the
# north strip the engine's wiring and logic. The width follows from the
# 1.6:1 outline.
set row_height    0.27
set site_width    0.054
set south_margin  6.0
set north_strip   60.0
set aspect        1.6
set core_height [expr { $south_margin + $partition_height + $north_strip }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

set margin 1.08
set die_height [expr { $core_height + 2 * $margin }]
set die_width  [expr { $aspect * $die_height }]
set core_width [expr { floor(($die_width - 2 * $margin) / $site_width) * $site_width }]
set die_width  [expr { $core_width + 2 * $margin }]

# Partition row
set channel 10.0
set row_width [expr { 4 * $partition_width + 3 * $channel }]
if { $row_width + 2 * 20.0 > $core_width } {
  utl::error FLW 941 "outline: partition row of $row_width um does not fit in $core_width um"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 942 [format "outline: partition %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
  $partition_width $partition_height $core_width $core_height $die_width $die_height \
  [expr { $die_width / $die_height }]]
