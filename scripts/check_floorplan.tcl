# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

set db [ord::get_db]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures {}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc fail { text } {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc pass { text } {
  puts "pass  $text"
}

proc note { text } {
  puts "note  $text"
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

proc side_rule { patterns side } {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        incr count
        if { [pin_side $bterm] != $side } {
          lappend wrong "$name on [pin_side $bterm]"
        }
      }
    }
  }
  if { $count == 0 } {
    fail "pins $patterns: none found"
  } elseif { [llength $wrong] > 0 } {
    fail "pins $patterns must be on the $side edge: [lrange $wrong 0 4]"
  } else {
    pass "$count pins $patterns on the $side edge"
  }
}

set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  if { [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    fail "macro [$inst getName] orientation [$inst getOrient], only R0 and MY face the pins to the logic"
  }
}

# Keep-outs
# No standard cell may sit in a macro's halo (rows are cut there).
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMin] < [$keep xMax] + $halo_x - 1 && [$box xMax] > [$keep xMin] - $halo_x + 1 \
           && [$box yMin] < [$keep yMax] + $halo_y - 1 && [$box yMax] > [$keep yMin] - $halo_y + 1 } {
      incr intruders
      if { $intruders <= 3 } {
        puts "      [$inst getName] in the halo of [$macro getName]"
      }
    }
  }
}
if { $intruders > 0 } {
  fail "$intruders cells inside macro halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
} else {
  pass "no cell inside the macro halos ($::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um)"
}

# Routing layers
set tech [$db getTech]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set expected_max [expr { $design == "awb_stats" ? "M6" : "M7" }]
if { $::env(MAX_ROUTING_LAYER) != $expected_max } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the level routes to $expected_max"
} else {
  pass "signal routing set up to $expected_max"
}
# The setting alone does not show where the router put the wires: a
# backend setting can raise the layer after placement. Every signal wire
# of a routed database is decoded, and a shape above the level's top layer
# fails. A database without wires says so.
set expected_level [[$tech findLayer $expected_max] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set wired_nets 0
set high_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr wired_nets
  $decoder begin $wire
  set op [$decoder next]
  while { $op != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $expected_level } {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
    set op [$decoder next]
  }
}
if { $wired_nets == 0 } {
  note "no signal wires in [file tail $::env(CHECK_DB)], so the routed layers are not checked"
} elseif { [llength $high_nets] > 0 } {
  fail "[llength $high_nets] of $wired_nets routed signal nets have wires above $expected_max, first [lrange $high_nets 0 2]"
} else {
  pass "$wired_nets routed signal nets, none above $expected_max"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $max_layer } {
        incr high_pins
      }
    }
  }
}
if { $high_pins > 0 } {
  fail "$high_pins signal pins above $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set expected_supply [expr { $design == "awb_stats" ? "M6" : "M9" }]
if { $supply_layers != $expected_supply } {
  fail "supply pins on {$supply_layers}, expected $expected_supply"
} else {
  pass "supply pins on $expected_supply"
}

# Scan
# Every plain flop left must be on the exclusion list of the scan swap.
set plain {}
set scan 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^DFFHQN} $master] } {
    set excluded 0
    foreach pattern {u_tap.* u_clock_div.* *u_reset_sync.* *first_stage* u_mbist_sync.status_* u_mbist_sync.u_done_sync.*} {
      if { [string match $pattern $name] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      lappend plain $name
    }
  } elseif { [regexp {^SDFH} $master] } {
    incr scan
    if { [[$inst findITerm SE] getNet] == "NULL" } {
      incr loose_enables
    }
  }
}
if { [llength $plain] > 0 } {
  fail "[llength $plain] scannable flops not swapped, first [lrange $plain 0 2]"
} elseif { $scan == 0 } {
  fail "no scan flops in the design"
} else {
  pass "$scan scan flops, no scannable flop left out"
}
if { $loose_enables > 0 } {
  fail "$loose_enables scan flops without a shift enable"
}

# Level targets
if { $design == "awb_stats" } {
  # Outline at 53% from the first synthesis
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr { $synth_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set utilization [expr { 100.0 * $synth_area / $core_area }]
  if { abs($utilization - 53.0) > 0.5 } {
    fail [format "outline gives %.1f%% utilization at synthesis, target 53%%" $utilization]
  } else {
    pass [format "outline gives %.1f%% utilization at synthesis" $utilization]
  }

  # Bank stacks
  set banks [instances_of fakeregfile_128x64]
  set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set west 0
  set east 0
  foreach bank $banks {
    set box [$bank getBBox]
    if { [$box xMax] < $middle && [$bank getOrient] == "MY" && [$box xMin] == [$core xMin] } {
      incr west
    } elseif { [$box xMin] > $middle && [$bank getOrient] == "R0" && [$box xMax] <= [$core xMax] } {
      incr east
    }
  }
  if { $west != 4 || $east != 4 } {
    fail "bank stacks: $west on the west edge (MY), $east on the east edge (R0), expected 4 and 4"
  } else {
    pass "four banks MY on the west edge, four R0 on the east edge"
  }

  side_rule {pix_*} south
  side_rule {hist_* cfg_* stat_* bist_* scan_* clk rst_n test_mode} north
} else {
  # Die aspect
  set die [$block getDieArea]
  set aspect [expr { double([$die dx]) / [$die dy] }]
  if { abs($aspect - 1.6) > 0.05 } {
    fail [format "die aspect %.3f:1, target 1.6:1" $aspect]
  } else {
    pass [format "die %.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  }

  # Partition row
  set partitions [instances_of awb_stats]
  set previous ""
  set row_ok 1
  foreach partition $partitions {
    set box [$partition getBBox]
    if { [$partition getOrient] != "R0" } {
      fail "[$partition getName] orientation [$partition getOrient], partitions are R0"
      set row_ok 0
    }
    if { [um [expr { [$box yMin] - [$core yMin] }]] > 10.0 } {
      fail "[$partition getName] is not on the south edge"
      set row_ok 0
    }
    if { $previous != "" } {
      set channel [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $channel < 0 || $channel > 10.0 + 1e-3 } {
        fail [format "channel of %.2f um between [$previous getName] and [$partition getName]" $channel]
        set row_ok 0
      }
    }
    set previous $partition
  }
  if { [llength $partitions] == 4 && $row_ok } {
    pass "four partitions R0 in pipe order on the south edge, channels at most 10 um"
  }

  # East column stacks
  # The FFT buffers and the filter spectrum stand in two stacks east of
  # the partition row with their pin edges facing each other, the bias map
  # closes the west stack, and the west stack leaves the north strip's
  # entry into the column free (Aoraki-AWB Specification, section 10.2).
  set row_x1 0
  foreach partition $partitions {
    set row_x1 [expr { max($row_x1, [[$partition getBBox] xMax]) }]
  }
  set stacks {
    west MY {u_search.u_fft_buf0.u_mem u_search.u_fft_buf2.u_mem u_search.u_bias_ram.u_mem}
    east R0 {u_search.u_fft_buf1.u_mem u_search.u_fft_buf3.u_mem u_search.u_filter_ram.u_mem}
  }
  set stack_ok 1
  foreach { side orientation names } $stacks {
    set x0 ""
    set top 0
    foreach name $names {
      set ram [$block findInst $name]
      if { $ram == "NULL" } {
        fail "$name not found"
        set stack_ok 0
        continue
      }
      set box [$ram getBBox]
      if { [$ram getOrient] != $orientation } {
        fail "$name orientation [$ram getOrient], the $side stack is $orientation"
        set stack_ok 0
      }
      if { [$box xMin] < $row_x1 } {
        fail "$name is not east of the partition row"
        set stack_ok 0
      }
      if { $x0 ne "" && [$box xMin] != $x0 } {
        fail "$name is not in line with the $side stack"
        set stack_ok 0
      }
      set x0 [$box xMin]
      set top [expr { max($top, [$box yMax]) }]
      if { $side eq "east" && [um [expr { [$core xMax] - [$box xMax] }]] > 1.0 } {
        fail "$name is not on the east edge"
        set stack_ok 0
      }
    }
    set gap [um [expr { [$core yMax] - $top }]]
    if { $side eq "east" && $gap > 1.0 } {
      fail [format "east stack %.2f um below the north edge" $gap]
      set stack_ok 0
    }
    if { $side eq "west" && $gap < 20.0 } {
      fail [format "west stack %.2f um below the north edge, the strip's entry needs 20 um" $gap]
      set stack_ok 0
    }
  }
  if { $stack_ok } {
    pass "FFT buffers and filter spectrum in two stacks in the east column, pin edges facing, bias map in the west stack"
  }

  side_rule {s_axil_* tck trst_n tms tdi tdo scan_* bist_* clk rst_n cfg_phase test_mode} west
  side_rule {pix* gain*} south

  # Pipe order on the south edge
  set order_ok 1
  foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> pipe
    set box [$partition getBBox]
    set last_x -1
    foreach pattern [list pix${pipe}_* gain${pipe}_*] {
      set xs {}
      foreach bterm [$block getBTerms] {
        if { [string match $pattern [$bterm getName]] } {
          set x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
          lappend xs $x
          if { $x < [$box xMin] || $x > [$box xMax] } {
            set order_ok 0
          }
        }
      }
      set xs [lsort -integer $xs]
      if { [lindex $xs 0] < $last_x } {
        set order_ok 0
      }
      set last_x [lindex $xs end]
    }
  }
  if { $order_ok } {
    pass "each pipe's pixel stream then gains, above its own partition"
  } else {
    fail "south pins are not in pipe order over their partitions"
  }
}

puts "check_floorplan $design: [llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
