# ============================================================================
# setup_guard.tcl : nets held from hold repair for setup
# ============================================================================

# The resizer's hold repair walks back from a violating endpoint and puts
# its delay on the first net it may change. A guard on the endpoint's own
# net alone moved the delay upstream onto shared nets: a gain register's
# port path and the MBIST selects of the FFT buffers' write data took hold
# buffers meant for one load, and setup at SS then missed by 836.5 and
# 160.4 ps (runs/awb_top_fourth_pass.rst, section 9).
#
# Each net's setup slack is the worst setup slack of any path through it:
# the slack at the pin that drives it (a cell output or an input port).
# The list was first built from the worst setup path into each endpoint
# alone, which gives a net only the slack of the paths that are worst at
# their endpoints. On trial h of the tenth pass it gave 161.1 ps to the net
# after u_search.u_hist_load.arrived and 281.1 ps to the one before it; the
# round's FF session put an HB4xp67 on each (212 ps at SS), and sign-off
# found -146.8 ps through them into u_hist_load.pair_sum0[15], against
# -70.3 ps at SS before that session (runs/awb_top_eleventh_pass.rst).

# Setup slack of every signal net whose driver has under slack_max ps,
# from the corners loaded (with both, the worst of the two). Returns the
# number of nets written.
proc write_setup_guard { file slack_max } {
  set block [ord::get_db_block]
  set nets [dict create]
  set drivers 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    incr drivers
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || $slack >= $slack_max } {
      continue
    }
    set net [$pin net]
    if { $net eq "NULL" || $net eq "" } {
      continue
    }
    set name [get_full_name $net]
    if { ![dict exists $nets $name] || [dict get $nets $name] > $slack } {
      dict set nets $name $slack
    }
  }
  foreach port [all_inputs -no_clocks] {
    incr drivers
    set slack [get_property $port slack_max]
    if { ![string is double -strict $slack] || $slack >= $slack_max } {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set name [[$bterm getNet] getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] > $slack } {
      dict set nets $name $slack
    }
  }
  # A list that misses nets under slack_max guards nothing: with setup
  # under it somewhere, at least one net must be written.
  if { $drivers == 0 || ([sta::worst_slack -max] < $slack_max && [dict size $nets] == 0) } {
    utl::error FLW 1007 "setup_guard: no net slack read from $drivers drivers (worst setup [sta::worst_slack -max] ps)"
  }
  set stream [open $file w]
  dict for { name slack } $nets {
    puts $stream [format "%s %.1f" $name $slack]
  }
  close $stream
  return [dict size $nets]
}

proc read_setup_guard { file } {
  if { ![file readable $file] } {
    utl::error FLW 975 "setup_guard: no setup list [file tail $file]"
  }
  set slack [dict create]
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if { [llength $line] != 2 } {
      close $stream
      utl::error FLW 976 "setup_guard: unreadable line in [file tail $file]: $line"
    }
    dict set slack [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $slack
}

# Hold every signal net of a hold-violating path whose setup slack at SS is
# under three times the hold that the path lacks plus the guard, since a
# delay cell is about three times slower at SS than at FF. Returns the nets
# held here, for release after the repair.
proc hold_setup_guard { setup_slack margin_ps guard_ps args } {
  set block [ord::get_db_block]
  set held {}
  foreach path_end [find_timing_paths -path_delay min {*}$args -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin_ps] {
    set lacking [expr { $margin_ps - 1e12 * [$path_end slack] }]
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if { $net eq "NULL" || $net eq "" } {
        continue
      }
      set name [get_full_name $net]
      if { ![dict exists $setup_slack $name] || [dict get $setup_slack $name] >= 3.0 * $lacking + $guard_ps } {
        continue
      }
      set db_net [$block findNet $name]
      if { $db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL" } {
        $db_net setDoNotTouch 1
        lappend held $db_net
      }
    }
  }
  return $held
}

# Hold every signal net whose setup slack at SS is under a floor, whatever
# path it lies on. The resizer's hold repair walks back from each violating
# endpoint again after every insertion, so it can put its delay on a shared
# net that lay on no violating path when the guard was taken. In a session
# with the fast corner alone it cannot see setup at SS: on release 1.0 the
# round's FF edge session put two HB4xp67 cells (243 ps at SS) on the
# trunk of the synchronized reset, which had 95.8 ps of setup slack at SS
# into u_search.u_gain_calc.remainder[4] before the round and -162.4 ps at
# sign-off. Returns the nets held here, for release after the repair.
proc hold_setup_floor { setup_slack floor_ps } {
  set block [ord::get_db_block]
  set held {}
  dict for { name slack } $setup_slack {
    if { $slack >= $floor_ps } {
      continue
    }
    set db_net [$block findNet $name]
    if { $db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL" } {
      $db_net setDoNotTouch 1
      lappend held $db_net
    }
  }
  return $held
}
