# ============================================================================
# capture_delay.tcl : clock delay at the capture registers of late crossings
# ============================================================================

# A path from core_clk into cfg_clk has one core period, and its launch
# and capture registers hang from different trees. On trial h2 of the
# eleventh pass the gain strobes were launched at the gain port registers,
# whose branch the routed clock nets make late (724 ps at SS, port mean
# 653.6 ps), and caught at u_axil_regs.gain_count on cfg_clk at 566 ps:
# 158 ps of the period went to skew, and sign-off read -71.7 ps at SS into
# gain_count[63] (42 endpoints). The port registers cannot be made earlier
# without breaking their balance, and the paths are an incrementer behind
# an enable, which sizing alone did not close in the round.
#
# This step runs in the round's func session at SS alone (one corner, as
# sign-off times the crossings) before its repairs. For each clock net
# whose registers catch a failing crossing path, those registers' clock
# pins get a buffer chain of their own: a BUFx4 at the registers, with
# delay cells ahead of it until the failing paths reach the margin or the
# registers' own setup slack (the paths they launch) and hold slack at SS
# run out. The hold at FF is left to the round's FF sessions, which repair
# it under the setup guard. Delay and slack are timed without wire
# parasitics on the new nets, since the session's parasitics come from the
# SPEF alone (a placement estimate stops the later hold repair, EST-0104).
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

proc capture_delay { setup_margin_ps launch_margin_ps hold_margin_ps } {
  set block [ord::get_db_block]
  # Failing crossing endpoints at register data pins
  set groups [dict create]
  set failing 0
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
    if { [get_name $launch_clock] eq [get_name $capture_clock] } {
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
    incr failing
    dict lappend groups [[$clock_iterm getNet] getName] $inst
  }
  utl::info FLW 1008 "capture_delay: $failing failing crossing endpoints at registers on [dict size $groups] clock nets"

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
    foreach inst $insts {
      set data_pins [concat $data_pins [capture_delay_pins $inst {D}]]
      set out_pins [concat $out_pins [capture_delay_pins $inst {QN Q}]]
      set clock_pins [concat $clock_pins [capture_delay_pins $inst {CLK}]]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set setup [capture_delay_worst $data_pins slack_max]
    set launch [capture_delay_worst $out_pins slack_max]
    set hold [capture_delay_worst $data_pins slack_min]
    set need [expr { $setup_margin_ps - $setup }]
    set allow [expr { min($launch - $launch_margin_ps, $hold - $hold_margin_ps) }]
    set line [format "capture_delay: %s, %d registers, setup %.1f ps, launch %.1f ps, hold %.1f ps at SS" \
                $net_name [llength $insts] $setup $launch $hold]
    if { $allow < 0.5 * $need } {
      utl::info FLW 1008 "$line; [format {%.1f ps allowed of %.1f needed, left alone} $allow $need]"
      continue
    }
    set target [expr { min($need, $allow) }]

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
    set cells [list [[[sta::sta_to_db_inst $driver] getMaster] getName]]
    set gained [expr { [capture_delay_worst $data_pins slack_max] - $setup }]
    set input [sta::find_pin $driver_name/A]
    set stage 0
    # Delay cells ahead of the driver, each the largest that stays within
    # the target (the smallest, a BUFx2, where none does)
    while { $gained < $target && $stage < 3 } {
      set cell_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $input] \
                       -location $location -buffer_name capture_delay_${index}_d${stage} \
                       -net_name capture_delay_${index}_d${stage}_net]
      set cell_name [get_full_name $cell_inst]
      [[[sta::sta_to_db_inst $cell_inst] findITerm Y] getNet] setSigType CLOCK
      set chosen ""
      foreach cell $delay_cells {
        replace_cell $cell_name $cell
        set trial [expr { [capture_delay_worst $data_pins slack_max] - $setup }]
        if { $trial <= $target || $chosen eq "" } {
          set chosen $cell
          set chosen_gain $trial
        }
        if { $trial >= $target } {
          break
        }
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
                          [capture_delay_worst $data_pins slack_min] [capture_delay_worst $clock_pins slew_max]]
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  return $inserted
}
