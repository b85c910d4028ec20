# ============================================================================
# macros.tcl : engine macros and gain register regions
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set site_width 0.054
set row_height 0.27

proc snap { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set partitions [instances_of awb_stats]
set partition_width [expr { double([[$db findMaster awb_stats] getWidth]) / $dbu }]
set row_x0 [expr { double([[[$block findInst [lindex $partitions 0]] getBBox] xMin]) / $dbu }]
set row_y0 [expr { double([[[$block findInst [lindex $partitions 0]] getBBox] yMin]) / $dbu }]

# Engine macros
# The four FFT buffers and the filter spectrum stand in two stacks in the
# east column, around the butterfly and the complex multiplier, and the
# bias map closes the west stack beside the peak search (Aoraki-AWB
# Specification, section 10.2). The pins are on the west edge of the LEF,
# so the west stack is mirrored (MY) and both pin edges face the logic band
# between the stacks. The two buffers that share a write bus stand one
# above the other in the same stack: FFT buffers 0 and 2 (write data bits
# 63 to 0) in the west stack, 1 and 3 (bits 127 to 64) in the east stack.
# The west stack keeps the rows' halo from the partition row on both
# sides, so no row is left between them, and stands 25.92 um below the
# core's north edge, so that the north strip's wiring enters the band over
# it on M2 to M6. The east stack is flush with the core's north and east
# edges.
set ram_width     16.72
set ram_height    42.0
set filter_height 84.0
set halo_x        [expr { 2 * $::env(MACRO_ROWS_HALO_X) }]

proc macro_instance { name master_name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] ne $master_name } {
    utl::error FLW 951 "macros: no $master_name instance $name"
  }
  return $name
}

set row_x1 0.0
foreach name $partitions {
  set row_x1 [expr { max($row_x1, double([[[$block findInst $name] getBBox] xMax]) / $dbu) }]
}
set west_x [expr { $core_x0 + ceil(($row_x1 + $halo_x - $core_x0) / $site_width - 1e-6) * $site_width }]
set east_x [expr { $core_x0 + floor(($core_x1 - $ram_width - $core_x0) / $site_width + 1e-6) * $site_width }]
set top_y  [expr { $core_y0 + floor(($core_y1 - $ram_height - $core_y0) / $row_height + 1e-6) * $row_height }]
set entry_height [expr { 96 * $row_height }]
if { $east_x - $west_x - $ram_width < 20.0 } {
  utl::error FLW 954 [format "macros: logic band of %.2f um in the east column" [expr { $east_x - $west_x - $ram_width }]]
}

set west_stack [list \
  [macro_instance u_search.u_fft_buf0.u_mem fakeram_256x64] $ram_height \
  [macro_instance u_search.u_fft_buf2.u_mem fakeram_256x64] $ram_height \
  [macro_instance u_search.u_bias_ram.u_mem fakeram_256x64] $ram_height]
set east_stack [list \
  [macro_instance u_search.u_fft_buf1.u_mem fakeram_256x64] $ram_height \
  [macro_instance u_search.u_fft_buf3.u_mem fakeram_256x64] $ram_height \
  [macro_instance u_search.u_filter_ram.u_mem fakeram_256x128] $filter_height]

# Stacked macros stand four rows (1.08 um) apart. Abutted, the lowest
# pin of the upper macro lay 0.048 um above the lower macro, and detailed
# routing left an M4 spacing violation at each of the four abutments
# (runs/awb_top_fourth_pass.rst, section 9). Four rows keep the rows'
# orientation and the rails' order across the stack.
set stack_gap [expr { 4 * $row_height }]
foreach { stack x orientation drop } [list $west_stack $west_x MY $entry_height $east_stack $east_x R0 0.0] {
  set y [expr { $top_y + $ram_height - $drop + $stack_gap }]
  foreach { name height } $stack {
    set y [expr { $y - $height - $stack_gap }]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    utl::info FLW 956 [format "macros: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
  }
}

# Gain registers
# Each pipe's gain registers are held in the south margin under the east
# part of their partition, next to their own pins. They are found as the
# flops that drive a gain port, directly or through one inverter. The
# gate of gainN_valid with rst_n, buffered or not, is passed on its other
# input.
proc from_reset { net } {
  set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    if { $net == $reset_net } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![[$driver getMaster] isCore] } {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

proc port_register { port_name } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![from_reset [$iterm getNet]] } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] != 1 } {
      return "NULL"
    }
    set net [lindex $inputs 0]
  }
  return "NULL"
}

set margin_y0 $core_y0
set margin_y1 [snap [expr { $row_y0 - 1.08 }] $row_height]
foreach name $partitions {
  regexp {(\d+)$} $name -> pipe
  set box [[$block findInst $name] getBBox]
  # The box must sit on the site grid, or the legalizer and the placement
  # check disagree about cells on its edge.
  set x0 [expr { $core_x0 + ceil((double([$box xMin]) / $dbu + 0.5 * $partition_width - $core_x0) / $site_width) * $site_width }]
  set x1 [expr { $core_x0 + floor((double([$box xMax]) / $dbu - $core_x0) / $site_width) * $site_width }]

  set region [odb::dbRegion_create $block gain${pipe}_margin]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($margin_y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($margin_y1 * $dbu) }]
  set group [odb::dbGroup_create $region gain${pipe}_registers]

  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match gain${pipe}_* [$bterm getName]] } {
      continue
    }
    set register [port_register [$bterm getName]]
    if { $register == "NULL" } {
      utl::warn FLW 952 "macros: no register found behind [$bterm getName]"
      continue
    }
    $group addInst $register
    incr count
  }
  utl::info FLW 953 "macros: $count gain registers of pipe $pipe held in the south margin"
}
