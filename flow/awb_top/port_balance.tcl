# ============================================================================
# port_balance.tcl : core_clk arrival balanced at port registers
# ============================================================================

# Sign-off holds every register on a port path of core_clk to 5% of the
# period from the clock's mean arrival (mean_clock_arrival, the number that
# the port budgets count from), at each corner. The tree builder balances
# the whole tree and ignores set_clock_latency on pins, so after the tree
# the early registers get delay on their clock pins and the late ones a
# leaf from an earlier branch. BALANCE_ACTION = report only measures, and
# runs at any corner. The repair runs at SS alone.

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set corner $::env(BALANCE_CORNER)
set action $::env(BALANCE_ACTION)
if { $corner ni {slow typical fast} || $action ni {repair report} } {
  utl::error FLW 964 "port_balance: BALANCE_CORNER $corner, BALANCE_ACTION $action"
}
if { $action eq "repair" && $corner ne "slow" } {
  utl::error FLW 964 "port_balance: the repair runs at the slow corner, not $corner"
}

# Corner libraries
# One corner a session. With two loaded, the budgets' reference pin and the
# cfg_clk gate take one corner's latency at the other.
set library_variable [string toupper $corner]_LIB_FILES
if { ![info exists ::env($library_variable)] || [llength $::env($library_variable)] == 0 } {
  utl::error FLW 965 "port_balance: $library_variable is empty"
}
foreach library $::env($library_variable) {
  if { ![file readable $library] } {
    utl::error FLW 965 "port_balance: $corner library $library not found"
  }
  read_liberty $library
}
read_db $::env(BALANCE_DB)
set block [ord::get_db_block]

# Partitions and SRAMs need their own view
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] && [llength [get_lib_cells -quiet */$master]] == 0 } {
    utl::error FLW 965 "port_balance: no $corner view of $master ([$inst getName])"
  }
}

# Constraints after the parasitics, in sign-off's order: at_mean_arrival
# takes each port's reference pin from the latencies that it sees when the
# SDC is read (eco.tcl has the figures).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/awb_top/func.sdc

set period [get_property [get_clocks core_clk] period]
set limit  [expr { 0.05 * $period }]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers reached from an input or reaching an output through logic alone,
# as sign-off collects them. Sign-off leaves out the resets, the test and
# scan ports and the partitions, which judge their own.
proc port_clock_pins { patterns clock } {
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
  set pins [dict create]
  foreach end $ends {
    if { [get_property $end is_port] } {
      continue
    }
    set inst [get_cells -of_objects $end]
    if { [[sta::sta_to_db_inst $inst] isBlock] } {
      continue
    }
    set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
    if { [llength $clock_pins] == 0 } {
      continue
    }
    set clock_pin [lindex $clock_pins 0]
    if { $clock ne "" } {
      set names {}
      foreach pin_clock [get_property $clock_pin clocks] {
        lappend names [get_name $pin_clock]
      }
      if { [lsort -unique $names] ne $clock } {
        continue
      }
    }
    dict set pins [get_full_name $inst] $clock_pin
  }
  return $pins
}

set budget_ports {pix* gain* bist_* cfg_phase s_axil_* tms tdi tdo}
set port_pins [port_clock_pins $budget_ports core_clk]
if { [dict size $port_pins] == 0 } {
  utl::error FLW 966 "port_balance: no core_clk register on a port path"
}
set report_pins $port_pins

# Arrival of the rising edge at a clock pin, less the ideal time of the
# edge that launched it. Sign-off compares the middle of the early and the
# late arrival with the mean, and the level check the late arrival alone.
proc clock_arrival { pin { reading middle } } {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if { $path eq "NULL" || $path eq "" } {
      utl::error FLW 966 "port_balance: no clock reaches [get_full_name $pin]"
    }
    set start [$path start_path]
    set edge_time ""
    foreach clock [all_clocks] {
      foreach clock_source [get_property $clock sources] {
        if { [get_full_name $clock_source] eq [get_full_name [$start pin]] } {
          set edge_time [lindex [$clock waveform] [expr { [$start edge] eq "^" ? 0 : 1 }]]
        }
      }
    }
    if { $edge_time eq "" } {
      utl::error FLW 966 "port_balance: no clock is defined at [get_full_name [$start pin]]"
    }
    lappend arrivals [expr { 1e12 * ([$path arrival] - $edge_time) }]
  }
  lassign $arrivals early late
  if { $reading eq "late" } {
    return $late
  }
  return [expr { 0.5 * ($early + $late) }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set port_groups {
  gain0   {gain0_*}
  gain1   {gain1_*}
  gain2   {gain2_*}
  gain3   {gain3_*}
  axil    {s_axil_*}
  phase   {cfg_phase}
  mbist   {bist_*}
  tap     {tms tdi tdo}
  scan    {scan_in* scan_out*}
}

proc report_figures { args } {
  set stage [join $args]
  global report_pins limit corner port_groups
  set clock_mean [mean_clock_arrival core_clk]
  set arrivals {}
  set worst 0.0
  set worst_name ""
  set over 0
  set slew 0.0
  dict for { name pin } $report_pins {
    set arrival [clock_arrival $pin]
    lappend arrivals $arrival
    set deviation [expr { $arrival - $clock_mean }]
    if { abs($deviation) > abs($worst) } {
      set worst $deviation
      set worst_name $name
    }
    if { abs($deviation) > $limit } {
      incr over
    }
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  utl::info FLW 968 [format "port_balance: %s %s, clock mean %.1f ps, %d port registers at %.1f to %.1f ps" \
                       $corner $stage $clock_mean [dict size $report_pins] [tcl::mathfunc::min {*}$arrivals] \
                       [tcl::mathfunc::max {*}$arrivals]]
  utl::info FLW 968 [format "port_balance: %s %s, worst %+.1f ps (%s), %d over %.1f ps" \
                       $corner $stage $worst $worst_name $over $limit]
  utl::info FLW 968 [format "port_balance: %s %s, setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew %.1f ps" \
                       $corner $stage [sta::worst_slack -max] [sta::total_negative_slack -max] \
                       [sta::worst_slack -min] $slew]
  foreach { group patterns } $port_groups {
    set arrivals {}
    dict for { name pin } [port_clock_pins $patterns ""] {
      lappend arrivals [clock_arrival $pin late]
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    puts [format "  %-6s %4d registers  late %7.1f to %7.1f ps  spread %6.1f ps" \
            $group [llength $arrivals] $earliest $latest [expr { $latest - $earliest }]]
  }
}

if { $action eq "report" } {
  report_figures as found
  exit
}
report_figures before

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { iterm } {
  return [expr { $iterm ne "NULL" && [$iterm getNet] ne "NULL"
                 && [string match BUF* [[[$iterm getInst] getMaster] getName]] }]
}

# Root of a clock net, traced up through buffers. Nets of one root reach
# their registers through no clock gate.
proc clock_root { net } {
  while { [is_buffer [net_driver $net]] } {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc db_pin { iterm } {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sequential_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isSequential] } {
      lappend sinks $iterm
    } elseif { [is_buffer [[$iterm getInst] findITerm Y]] } {
      set sinks [concat $sinks [sequential_sinks [[[$iterm getInst] findITerm Y] getNet]]]
    }
  }
  return $sinks
}

proc subtree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [[$iterm getInst] findITerm Y]] } {
      set nets [concat $nets [subtree_nets [[[$iterm getInst] findITerm Y] getNet]]]
    }
  }
  return $nets
}

# Launch registers of the table read
# A table read is launched at tbl_ack and tbl_rdata on core_clk and caught
# at s_axil_rdata on cfg_clk one core period later. cfg_clk's tree is
# balanced like the engine's, while those registers hang from a branch
# that runs up and down the partitions: at the global route of trial c of
# the eighth pass (tree placed again), tbl_ack was clocked at 894.1 ps at
# SS and s_axil_rdata[0] at 659.0 ps, and the read missed setup by
# 206.3 ps. The registers named by AWB_BALANCE_LAUNCH (glob patterns; the
# Makefile names these two) are brought to the mean with the port
# registers; in trial d
# (tbl_ack and tbl_rdata) 19 leaves moved and the read's worst path at the
# global route was -59.4 ps.
set launch_pins [dict create]
foreach pattern $::env(AWB_BALANCE_LAUNCH) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      # Only core_clk registers: a leaf of another tree moved onto a branch
      # of the register tree would change its clock.
      set pin [sta::find_pin [$inst getName]/CLK]
      set names [lsort -unique [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]]
      if { $names ne "core_clk" } {
        utl::error FLW 949 "port_balance: launch register [$inst getName] is clocked by $names, not core_clk alone"
      }
      dict set launch_pins [$inst getName] $pin
    }
  }
}
utl::info FLW 938 "port_balance: [dict size $launch_pins] table-read launch registers balanced with the port registers"
set port_pins [dict merge $port_pins $launch_pins]

# AXI4-Lite registers of cfg_clk
# The AXI4-Lite port registers are on cfg_clk and core_clk, and the level
# check holds the whole interface within the setup uncertainty. cfg_clk's
# tree is built with the engine's (clock_pre.tcl) and was not balanced
# here: on release 1.1 the interface's registers were clocked at 755.1 to
# 872.9 ps at SS (117.8 ps). With AWB_BALANCE_CFG = 1 its registers are
# brought to core_clk's mean like the port registers, on branches of their
# own tree.
set cfg_pins [dict create]
if { $::env(AWB_BALANCE_CFG) } {
  set cfg_pins [port_clock_pins {s_axil_*} cfg_clk]
  if { [dict size $cfg_pins] == 0 } {
    utl::error FLW 1003 "port_balance: no cfg_clk register on an AXI4-Lite port path"
  }
  utl::info FLW 1003 "port_balance: [dict size $cfg_pins] cfg_clk registers of the AXI4-Lite ports balanced with the port registers"
  set port_pins [dict merge $port_pins $cfg_pins]
}

set port_iterms [lmap pin [dict values $port_pins] { sta::sta_to_db_pin $pin }]

# Branches of the register tree
# Branches of each tree that clocks a port register: a group is moved only
# onto a branch of its own tree.
set roots [lsort -unique [lmap pin [dict values $port_pins] { clock_root [[sta::sta_to_db_pin $pin] getNet] }]]
set branches_of [dict create]
foreach root $roots {
  dict set branches_of $root {}
}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { [is_buffer $driver] } {
    set root [clock_root $net]
    if { [dict exists $branches_of $root] } {
      dict lappend branches_of $root $net
    }
  }
}

set buffer_cells {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
                  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach cell $buffer_cells {
  if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
    utl::error FLW 965 "port_balance: no $corner view of $cell"
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The port registers are taken a clock net at a time. A group later than
# late_margin is moved to an earlier branch: the highest buffer above it
# that clocks only port registers and the group's own leaf is connected to
# the nearest branch that reaches it early enough. The branch is always
# earlier than the present one and outside the subtrees already moved, so
# that no group swings between two branches or hangs from another group.
# A group earlier than early_margin gets one buffer in front of its clock
# pins, sized to land nearest the mean. A size is refused when the clock
# pins' slew passes slew_limit at SS, to keep the 60 ps limit at TT.
#
# Parasitics are estimated afresh after every edit of the tree. The
# incremental update after insert_buffer kept a net that odb had moved at
# its old length, and read gain0 about 55 ps earlier than a fresh estimate.
set late_margin  20.0
set early_margin 12.0
set slew_limit   40.0

set moved_buffers [dict create]
set moved_nets {}
set delays_added 0
for { set pass 0 } { $pass < 5 } { incr pass } {
  set target [mean_clock_arrival core_clk]
  set groups [dict create]
  dict for { name pin } $port_pins {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set changes 0
  dict for { net_name pins } $groups {
    set net [$block findNet $net_name]
    set offset [expr { [mean [lmap pin $pins { clock_arrival $pin }]] - $target }]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set group_x [mean $xs]
    set group_y [mean $ys]

    # Earlier branch
    if { $offset > $late_margin } {
      set node [net_driver $net]
      if { ![is_buffer $node] } {
        utl::error FLW 967 "port_balance: $net_name is not driven by a tree buffer"
      }
      set allowed [concat $port_iterms [sequential_sinks $net]]
      while { 1 } {
        set parent [net_driver [[[$node getInst] findITerm A] getNet]]
        if { ![is_buffer $parent] } {
          break
        }
        set outside 0
        foreach sink [sequential_sinks [$parent getNet]] {
          if { $sink ni $allowed } {
            set outside 1
            break
          }
        }
        if { $outside } {
          break
        }
        set node $parent
      }
      set node_input [[$node getInst] findITerm A]
      set now [clock_arrival [db_pin $node_input]]
      set needed [expr { min($now - $offset, [clock_arrival [db_pin [net_driver [$node_input getNet]]]] - 5.0) }]
      set below [subtree_nets [$node getNet]]
      lassign [[$node getInst] getLocation] node_x node_y

      set best "NULL"
      foreach window { 25.0 60.0 } {
        set best_distance 1e30
        foreach branch [dict get $branches_of [clock_root $net]] {
          if { $branch eq [$node_input getNet] || $branch in $below || $branch in $moved_nets } {
            continue
          }
          set arrival [clock_arrival [db_pin [net_driver $branch]]]
          if { $arrival > $needed || $arrival < $needed - $window } {
            continue
          }
          lassign [[[net_driver $branch] getInst] getLocation] branch_x branch_y
          set distance [expr { abs($branch_x - $node_x) + abs($branch_y - $node_y) }]
          if { $distance < $best_distance } {
            set best $branch
            set best_distance $distance
          }
        }
        if { $best ne "NULL" } {
          break
        }
      }
      if { $best eq "NULL" } {
        utl::error FLW 967 "port_balance: no branch reaches [[$node getInst] getName] early enough for $net_name"
      }
      set moved_nets [concat $moved_nets $below]
      set previous [[$node_input getNet] getName]
      $node_input disconnect
      $node_input connect $best
      estimate_parasitics -placement
      puts [format "  pass %d  %-28s %3d registers  %+6.1f ps  %s from %s to %s, %.1f um away, now %+.1f ps" \
              $pass $net_name [llength $pins] $offset [[$node getInst] getName] $previous [$best getName] \
              [expr { $best_distance / 1000.0 }] [expr { [mean [lmap pin $pins { clock_arrival $pin }]] - $target }]]
      dict set moved_buffers [[$node getInst] getName] [$best getName]
      incr changes
      continue
    }

    # Delay buffer
    if { $offset < -$early_margin } {
      set location [list [expr { $group_x / 1000.0 }] [expr { $group_y / 1000.0 }]]
      set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $pins -location $location \
                    -buffer_name port_balance_delay -net_name port_balance_delay_net]
      set buffer_name [get_full_name $buffer]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set best_cell ""
      set best_error 1e30
      foreach cell $buffer_cells {
        replace_cell $buffer_name $cell
        set error [expr { abs([mean [lmap pin $pins { clock_arrival $pin }]] - $target) }]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if { $slew <= $slew_limit && $error < $best_error } {
          set best_cell $cell
          set best_error $error
        }
      }
      replace_cell $buffer_name $best_cell
      estimate_parasitics -placement
      puts [format "  pass %d  %-28s %3d registers  %+6.1f ps  delay %s, now %+.1f ps" \
              $pass $net_name [llength $pins] $offset $best_cell \
              [expr { [mean [lmap pin $pins { clock_arrival $pin }]] - $target }]]
      incr delays_added
      incr changes
    }
  }
  if { $changes == 0 } {
    break
  }
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
# Only the new buffers move, so the tree and the placed logic stay where
# the flow put them.
# Only the cells locked here are released after legalization: the tap
# cells, LOCKED since the floorplan, stay so. Releasing every LOCKED cell
# had left them PLACED from the tree stage on, and the round's first
# session then moved 70 of the 6,567 tap and row-edge cells of run H (68
# of run E3's), so that sign-off found 56 cells over 30 um from a tap
# (runs/awb_top_sixth_pass.rst, section 12).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

estimate_parasitics -placement
utl::info FLW 969 "port_balance: [dict size $moved_buffers] tree buffers moved to an earlier branch,\
  $delays_added delay buffers added"
report_figures after

write_db $::env(BALANCE_DB)
