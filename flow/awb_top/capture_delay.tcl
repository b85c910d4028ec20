# ============================================================================
# capture_delay.tcl : clock delay at the capture registers of late paths
# ============================================================================

# A path from core_clk into cfg_clk has one core period, and its launch
# and capture registers hang from different trees. On trial h2 of the
# eleventh pass the gain strobes were launched at the gain port registers,
# whose branch the routed clock nets make late (724 ps at SS, port mean
# 653.6 ps), and caught at u_axil_regs.gain_count on cfg_clk at 566 ps:
# 158 ps of the period went to skew, and sign-off read -71.7 ps at SS into
# gain_count[63] (42 endpoints). The port registers cannot be made earlier
# without breaking their balance, and the paths are an incrementer behind
# an enable, which sizing alone did not close in the round. Within
# core_clk the next paths of release 1.3 lose to skew as well:
# u_gain_calc.done is clocked at 730 ps and u_search.gain_data[132] at
# 633 ps (-31.5 ps at SS), pipe_v_offset[0] at 655 ps and
# u_gain_calc.chroma[15] at 623 ps (-25.4 ps); their data paths are
# buffer chains of BUFx12f to BUFx24 at SLVT, which sizing cannot speed up.
#
# This step runs in the round's func session at SS alone (one corner, as
# sign-off times the crossings and the ports) before its repairs. For each
# clock net whose registers catch a failing path, within a clock or across,
# those registers' clock pins get a buffer chain of their own: a driver at
# the registers (BUFx2 to BUFx4, for a clock-pin slew of 40 ps), with
# delay cells ahead of it until the failing paths reach the 15 ps margin,
# while the paths that the registers launch keep their margin and their
# hold at SS at the D pins keeps the hold margin. The SI pins' hold is left
# to the session's hold repair, since a scan link's setup is cut outside
# shift and has the 100 MHz period in shift: with the SI pins in the
# bound, trial j2 of the twelfth pass stopped the gain_count chain at
# -28.1 ps of setup, its SI hold at 10.2 ps, where the D pins' hold had
# been 99.3 ps before the chain on trial i. The bounds are read
# after each cell: in each stage the smallest cell that reaches the margin
# within them is kept, else the largest within them; a stage or a driver
# that breaks them is taken out again. On trial i of the eleventh pass the
# smallest cell was kept where none fitted, and the hold at SS of
# clknet_leaf_43_cfg_clk fell to -5.1 ps against a 10 ps margin. The hold
# at FF is left to the round's FF sessions, which repair it under the
# setup guard. Delay and slack are timed without wire parasitics on the new
# nets, since the session's parasitics come from the SPEF alone (a
# placement estimate stops the later hold repair, EST-0104).
#
# Registers on a port path are left alone: they are balanced on the port
# registers' mean (port_balance.tcl), and delaying one widens the spread
# that sign-off and the level check bound. On trial i two of the nine
# groups were AXI4-Lite port registers behind port-balance delay buffers.
#
# Returns the number of buffers inserted; they join the cells that the
# round legalizes and routes.

proc capture_delay_pins { inst names } {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin [get_full_name $inst]/$name]
    if { $pin ne "" && $pin ne "NULL" } {
      lappend pins $pin
    }
  }
  return $pins
}

proc capture_delay_worst { pins property } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Registers reached from a budgeted input or reaching a budgeted output
# through logic alone (the port registers of port_balance.tcl, any clock)
proc capture_delay_port_registers { patterns } {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if { [get_property $port direction] eq "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set ends {}
  if { [llength $inputs] > 0 } {
    set ends [concat $ends [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if { [llength $outputs] > 0 } {
    set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set names [dict create]
  foreach end $ends {
    if { [get_property $end is_port] } {
      continue
    }
    dict set names [get_full_name [get_cells -of_objects $end]] 1
  }
  return $names
}

# Takes a buffer out again: its loads go back to its input net, and the
# cell and its output net are deleted.
proc capture_delay_remove { inst_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Within the bounds: hold at the given pins of the registers and the slack
# of the paths that they launch
proc capture_delay_fits { hold_pins out_pins launch_margin_ps hold_margin_ps } {
  return [expr { [capture_delay_worst $hold_pins slack_min] >= $hold_margin_ps
                 && [capture_delay_worst $out_pins slack_max] >= $launch_margin_ps }]
}

proc capture_delay { setup_margin_ps launch_margin_ps hold_margin_ps } {
  set block [ord::get_db_block]
  # Failing endpoints at register data pins
  set groups [dict create]
  set failing 0
  set ports 0
  set port_registers [capture_delay_port_registers {pix* gain* bist_* cfg_phase s_axil_* tms tdi tdo}]
  if { [dict size $port_registers] == 0 } {
    utl::error FLW 1011 "capture_delay: no register on a port path found"
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set end_pin [get_property $path_end endpoint]
    if { [get_property $end_pin is_port] } {
      continue
    }
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    if { $launch_clock in {"" NULL} || $capture_clock in {"" NULL} } {
      continue
    }
    set inst [get_cells -of_objects $end_pin]
    set db_inst [sta::sta_to_db_inst $inst]
    if { ![[$db_inst getMaster] isSequential] || [$db_inst isBlock] } {
      continue
    }
    set clock_iterm [$db_inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    if { [dict exists $port_registers [get_full_name $inst]] } {
      incr ports
      continue
    }
    incr failing
    dict lappend groups [[$clock_iterm getNet] getName] $inst
  }
  utl::info FLW 1008 "capture_delay: $failing failing endpoints at registers on [dict size $groups] clock nets, $ports at port registers left alone"

  set driver_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  set delay_cells  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                    HB4xp67_ASAP7_75t_R}
  foreach cell [concat $driver_cells $delay_cells] {
    if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
      utl::error FLW 1009 "capture_delay: no view of $cell"
    }
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

  set inserted 0
  set index 0
  dict for { net_name insts } $groups {
    set insts [lsort -unique $insts]
    set data_pins {}
    set out_pins {}
    set clock_pins {}
    set xs {}
    set ys {}
    set hold_pins {}
    foreach inst $insts {
      set data_pins [concat $data_pins [capture_delay_pins $inst {D}]]
      set hold_pins [concat $hold_pins [capture_delay_pins $inst {D}]]
      set out_pins [concat $out_pins [capture_delay_pins $inst {QN Q}]]
      set clock_pins [concat $clock_pins [capture_delay_pins $inst {CLK}]]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set setup [capture_delay_worst $data_pins slack_max]
    set launch [capture_delay_worst $out_pins slack_max]
    set hold [capture_delay_worst $hold_pins slack_min]
    set need [expr { $setup_margin_ps - $setup }]
    set allow [expr { min($launch - $launch_margin_ps, $hold - $hold_margin_ps) }]
    set line [format "capture_delay: %s, %d registers, setup %.1f ps, launch %.1f ps, hold %.1f ps at SS" \
                $net_name [llength $insts] $setup $launch $hold]
    if { $allow < 0.5 * $need } {
      utl::info FLW 1008 "$line; [format {%.1f ps allowed of %.1f needed, left alone} $allow $need]"
      continue
    }
    set target $need

    # Driver at the registers, sized for their clock pins' slew
    set location [list [expr { [tcl::mathop::+ {*}$xs] / 1000.0 / [llength $xs] }] \
                    [expr { [tcl::mathop::+ {*}$ys] / 1000.0 / [llength $ys] }]]
    set driver [insert_buffer -buffer_cell [lindex $driver_cells end] -load_pins $clock_pins \
                  -location $location -buffer_name capture_delay_${index}_drv \
                  -net_name capture_delay_${index}_net]
    set driver_name [get_full_name $driver]
    [[[sta::sta_to_db_inst $driver] findITerm Y] getNet] setSigType CLOCK
    foreach cell $driver_cells {
      replace_cell $driver_name $cell
      if { [capture_delay_worst $clock_pins slew_max] <= 40.0 } {
        break
      }
    }
    if { ![capture_delay_fits $hold_pins $out_pins $launch_margin_ps $hold_margin_ps] } {
      capture_delay_remove $driver_name
      utl::info FLW 1008 [format "%s; the driver alone breaks the hold or launch bound, taken out" $line]
      continue
    }
    set cells [list [[[sta::sta_to_db_inst $driver] getMaster] getName]]
    set gained [expr { [capture_delay_worst $data_pins slack_max] - $setup }]
    set input [sta::find_pin $driver_name/A]
    set stage 0
    # Delay cells ahead of the driver: in each stage the smallest that
    # reaches the target within the bounds, else the largest within them;
    # a stage where none is within them is taken out and ends the chain.
    while { $gained < $target && $stage < 3 } {
      set cell_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $input] \
                       -location $location -buffer_name capture_delay_${index}_d${stage} \
                       -net_name capture_delay_${index}_d${stage}_net]
      set cell_name [get_full_name $cell_inst]
      [[[sta::sta_to_db_inst $cell_inst] findITerm Y] getNet] setSigType CLOCK
      set chosen ""
      foreach cell $delay_cells {
        replace_cell $cell_name $cell
        if { ![capture_delay_fits $hold_pins $out_pins $launch_margin_ps $hold_margin_ps] } {
          break
        }
        set chosen $cell
        set chosen_gain [expr { [capture_delay_worst $data_pins slack_max] - $setup }]
        if { $chosen_gain >= $target } {
          break
        }
      }
      if { $chosen eq "" } {
        capture_delay_remove $cell_name
        break
      }
      replace_cell $cell_name $chosen
      set gained $chosen_gain
      lappend cells $chosen
      set input [sta::find_pin $cell_name/A]
      incr stage
      incr inserted
    }
    incr inserted
    incr index
    utl::info FLW 1008 [format "%s; %s, setup %.1f ps, launch %.1f ps, hold %.1f ps at SS, clock slew %.1f ps" \
                          $line [join $cells " after "] \
                          [capture_delay_worst $data_pins slack_max] [capture_delay_worst $out_pins slack_max] \
                          [capture_delay_worst $hold_pins slack_min] [capture_delay_worst $clock_pins slew_max]]
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  return $inserted
}
