# ============================================================================
# sram_clock.tcl : SRAM clock taps chosen by their arrival
# ============================================================================

# Each SRAM's clock buffer hangs from the parent net of the nearest leaf of
# its tree (clock_attach.tcl). In the east column that leaf is 70 to 120 um
# away and late, and the FFT buffers were clocked at 1,001 to 1,082 ps at
# SS against a mean of 634 ps at the registers that read them, so
# hold repair put 7,400 to 8,200 buffers on their inputs and setup from
# their outputs missed by up to 395 ps. Here each SRAM's
# buffer is moved to the tree net that brings its clock pin nearest the
# mean arrival of the registers that capture its read data, trying the
# nearest candidates of each depth and keeping the best measured one.
#
# clock.tcl sources this after the tree, with the built tree's constraints
# read, before any repair. With both corners loaded, the late arrivals are
# the slow corner's.
set block [ord::get_db_block]
estimate_parasitics -placement

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { iterm } {
  return [expr { $iterm ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]] }]
}

proc clock_root { net } {
  while { [is_buffer [net_driver $net]] } {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# Late arrival at a pin of the clock network, less the launching edge
proc late_arrival { pin } {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    utl::error FLW 977 "sram_clock: no clock reaches [get_full_name $pin]"
  }
  return [expr { 1e12 * [$path arrival] }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Tree nets with a buffer driver, by root
set tree_nets [dict create]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { [is_buffer $driver] && [string match clk* [[$driver getInst] getName]]
       && ![string match clkbuf_sram_* [[$driver getInst] getName]] } {
    dict lappend tree_nets [clock_root $net] $net
  }
}

set buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_sram_* [$inst getName]] } {
    lappend buffers $inst
  }
}
if { [llength $buffers] == 0 } {
  utl::error FLW 978 "sram_clock: no SRAM clock buffer"
}

foreach buffer $buffers {
  set input [$buffer findITerm A]
  set output_pin [sta::find_pin [$buffer getName]/Y]
  set sram_iterm "NULL"
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set sram_iterm $iterm
    }
  }
  set sram [$sram_iterm getInst]

  # Target: registers that capture the read data
  set read_pins [get_pins -quiet [$sram getName]/rd_out*]
  set ends [get_fanout -from $read_pins -endpoints_only -flat]
  set arrivals {}
  foreach end $ends {
    if { [get_property $end is_port] } {
      continue
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
    if { [llength $clock_pins] == 0 } {
      continue
    }
    set cell [get_cells -of_objects $end]
    if { [string match fakeram* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "awb_stats" } {
      continue
    }
    lappend arrivals [late_arrival [lindex $clock_pins 0]]
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 979 "sram_clock: no register reads [$sram getName]"
  }
  set target [mean $arrivals]

  # Candidates: per depth of the tree, the nearest net driver
  lassign [$sram_iterm getAvgXY] found pin_x pin_y
  set root [clock_root [$input getNet]]
  set by_depth [dict create]
  foreach net [dict get $tree_nets $root] {
    set driver [net_driver $net]
    set name [[$driver getInst] getName]
    if { ![regexp {^clkbuf_(\d+)_} $name -> depth] } {
      set depth other
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    dict lappend by_depth $depth [list $distance $net]
  }
  set candidates [list [$input getNet]]
  dict for { depth entries } $by_depth {
    foreach entry [lrange [lsort -real -index 0 $entries] 0 1] {
      lappend candidates [lindex $entry 1]
    }
  }

  set start_net [$input getNet]
  set start_arrival [late_arrival $output_pin]
  set best_net $start_net
  set best_error [expr { abs($start_arrival - $target) }]
  foreach net [lsort -unique $candidates] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $output_pin]
    set error [expr { abs($arrival - $target) }]
    if { $error < $best_error } {
      set best_net $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  utl::info FLW 959 [format "sram_clock: %s target %.1f ps, %.1f ps on %s, now %.1f ps on %s" \
    [$sram getName] $target $start_arrival [$start_net getName] [late_arrival $output_pin] [$best_net getName]]
}
