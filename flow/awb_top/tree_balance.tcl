# ============================================================================
# tree_balance.tcl : early subtrees of core_clk delayed to the registers' median
# ============================================================================

# Sourced by clock.tcl once the SDC is read on the built tree, ahead of the
# SRAM clock taps and the repairs, when AWB_TREE_BALANCE is 1. Both corners
# are loaded there, so arrivals are the late ones, which are the slow
# corner's; port_balance.tcl then brings the port registers to the new
# mean.
#
# The tree builder balances the gated branches against the free one only
# coarsely, and the partitions push its buffers to their edges. On trial d
# of the eighth pass after the round, at SS, the free register tree's
# registers were clocked in two groups at 550 to 650 ps (938 registers,
# the leaves nearest the root in the north strip) and 700 to 750 ps, the
# engine's gated registers at 726 to 833 ps and cfg_clk's at 585 to
# 940 ps. The worst setup paths ran from late launches into early captures
# (u_axil_regs.cfg_min_sum at 915.4 ps into u_search.zone_timer at
# 530.2 ps, -118.4 ps), and the hold repair padded the paths from early
# launches into late captures, which then missed setup at SS.
#
# Only delay can be added, so the target is the median clock arrival of the
# registers of core_clk and cfg_clk. The tree is walked from its root: a
# buffer whose registers (through buffers and clock gates) all arrive early
# enough gets a chain of buffers in front of its input that brings their
# mean to the target, without taking the latest past the target by more
# than late_margin; otherwise its children are taken in turn. A buffer
# whose subtree reaches a partition or an SRAM is never delayed as a whole,
# since their clock pins have latencies of their own.

proc tb_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc tb_is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc tb_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc tb_drives_anything { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          return 1
        }
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        return 1
      }
    }
  }
  return 0
}

# Registers of a node's subtree, through buffers and clock gates, and
# whether the subtree reaches anything else (a block or an SRAM pin).
proc tb_subtree { inst } {
  set name [$inst getName]
  if { [info exists ::tb_cache($name)] } {
    return $::tb_cache($name)
  }
  set output [expr { [tb_is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y] }]
  set registers {}
  set children {}
  set mixed 0
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [$master isBlock] } {
        set mixed 1
      } elseif { [tb_is_buffer $load] || ([tb_is_gate $load] && [[$iterm getMTerm] getName] eq "CLK") } {
        lappend children $load
        lassign [tb_subtree $load] child_registers child_mixed
        set registers [concat $registers $child_registers]
        set mixed [expr { $mixed || $child_mixed }]
      } elseif { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers [sta::find_pin [$load getName]/CLK]
      } elseif { ![tb_drives_anything $load] } {
        # The tree builder's dummy loads (clkload*) drive nothing.
        continue
      } else {
        set mixed 1
      }
    }
  }
  set ::tb_cache($name) [list $registers $mixed $children]
  return $::tb_cache($name)
}

# Late arrival of the rising edge at a clock pin: core_clk and cfg_clk both
# rise at time 0.
proc tb_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    utl::error FLW 1000 "tree_balance: no clock reaches [get_full_name $pin]"
  }
  return [expr { 1e12 * [$path arrival] }]
}

proc tb_arrivals { pins } {
  sta::find_timing
  return [lmap pin $pins { tb_arrival $pin }]
}

proc tb_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Registers of core_clk and cfg_clk
set ::tb_all {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [tb_is_gate $inst] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  set names [lsort -unique [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]]
  if { $names in {core_clk cfg_clk} } {
    lappend ::tb_all $pin
  }
}
if { [llength $::tb_all] == 0 } {
  utl::error FLW 1000 "tree_balance: no register of core_clk or cfg_clk"
}
set ::tb_sorted [lsort -real [tb_arrivals $::tb_all]]
set ::tb_target [lindex $::tb_sorted [expr { [llength $::tb_sorted] / 2 }]]
utl::info FLW 1001 [format "tree_balance: %d registers at %.1f to %.1f ps, median %.1f ps" \
                     [llength $::tb_all] [lindex $::tb_sorted 0] [lindex $::tb_sorted end] $::tb_target]

# Registers by 25 ps of clock arrival
proc tb_histogram { stage arrivals } {
  set bins [dict create]
  foreach arrival $arrivals {
    dict incr bins [expr { 25 * int(floor($arrival / 25.0)) }]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  tree_balance %-7s %4d to %4d ps  %5d registers" $stage $bin [expr { $bin + 25 }] [dict get $bins $bin]]
  }
}
tb_histogram before $::tb_sorted

# Root of the register trees: the driver of clk's first buffer chain ends at
# the port, so the walk starts at every buffer driven by the port's net.
set ::tb_roots {}
foreach iterm [[$block findNet clk] getITerms] {
  if { [$iterm isInputSignal] && [tb_is_buffer [$iterm getInst]] } {
    lappend ::tb_roots [$iterm getInst]
  }
}
if { [llength $::tb_roots] == 0 } {
  utl::error FLW 1000 "tree_balance: no buffer on the clk port's net"
}

set ::tb_early_margin 12.0
set ::tb_late_margin  20.0
set ::tb_chain_limit  12
set ::tb_cell BUFx2_ASAP7_75t_R
if { [llength [get_lib_cells -quiet */$::tb_cell]] == 0 } {
  utl::error FLW 1000 "tree_balance: no view of $::tb_cell"
}
set ::tb_chains 0
set ::tb_buffers 0

# A chain of buffers in front of the node's input. One buffer is inserted
# and measured; the chain is then made as long as brings the subtree's mean
# nearest the target without its latest register passing target +
# late_margin, up to chain_limit buffers.
proc tb_insert { input location } {
  set buffer [insert_buffer -buffer_cell $::tb_cell -load_pins $input -location $location \
                -buffer_name tree_balance_delay -net_name tree_balance_net]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  return [sta::find_pin [get_full_name $buffer]/A]
}

proc tb_delay { inst registers } {
  lassign [$inst getLocation] x y
  set location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  set input [sta::find_pin [$inst getName]/A]
  set before [tb_arrivals $registers]
  set mean_before [tb_mean $before]
  set latest_before [tcl::mathfunc::max {*}$before]
  set count 0
  # The first chain measures one buffer's delay on fresh parasitics; the
  # others take that step, and each pass ends on a fresh estimate.
  if { $::tb_step eq "" } {
    set input [tb_insert $input $location]
    set count 1
    estimate_parasitics -placement
    set ::tb_step [expr { [tb_mean [tb_arrivals $registers]] - $mean_before }]
    if { $::tb_step <= 0.0 } {
      utl::error FLW 1002 "tree_balance: a buffer in front of [$inst getName] made its registers earlier"
    }
    utl::info FLW 1001 [format "tree_balance: one %s adds %.1f ps" $::tb_cell $::tb_step]
  }
  set wanted [expr { int(round(($::tb_target - $mean_before) / $::tb_step)) }]
  set room [expr { int(floor(($::tb_target + $::tb_late_margin - $latest_before) / $::tb_step)) }]
  set total [expr { max(1, min($wanted, $room, $::tb_chain_limit)) }]
  while { $count < $total } {
    set input [tb_insert $input $location]
    incr count
  }
  incr ::tb_chains
  incr ::tb_buffers $count
  puts [format "  tree_balance %-34s %5d registers  mean %6.1f ps  latest %6.1f ps  %d buffers" \
          [$inst getName] [llength $registers] $mean_before $latest_before $count]
  return $count
}

proc tb_visit { inst } {
  lassign [tb_subtree $inst] registers mixed children
  if { [llength $registers] == 0 } {
    return
  }
  # A clock gate keeps its clock pin: delay there would move the gating
  # check. Its branches are taken instead.
  if { [tb_is_gate $inst] } {
    foreach child $children {
      tb_visit $child
    }
    return
  }
  set arrivals [tb_arrivals $registers]
  set mean_now [tb_mean $arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set wanted [expr { $::tb_target - $mean_now }]
  set room [expr { $::tb_target + $::tb_late_margin - $latest }]
  # Delayed here when the whole subtree fits: the mean reaches the target
  # within the early margin without the latest passing the late margin.
  if { !$mixed && $wanted >= $::tb_early_margin && $room >= $wanted - $::tb_early_margin } {
    tb_delay $inst $registers
    return
  }
  # A leaf buffer with room: as much as fits.
  if { !$mixed && [llength $children] == 0 && $wanted >= $::tb_early_margin && $room >= $::tb_early_margin } {
    tb_delay $inst $registers
    return
  }
  foreach child $children {
    tb_visit $child
  }
}

set ::tb_step ""
for { set ::tb_pass 1 } { $::tb_pass <= 2 } { incr ::tb_pass } {
  set ::tb_chains_before $::tb_chains
  foreach root $::tb_roots {
    tb_visit $root
  }
  array unset ::tb_cache
  estimate_parasitics -placement
  utl::info FLW 1001 "tree_balance: pass $::tb_pass, [expr { $::tb_chains - $::tb_chains_before }] chains"
  if { $::tb_chains == $::tb_chains_before } {
    break
  }
}
set ::tb_sorted [lsort -real [tb_arrivals $::tb_all]]
utl::info FLW 1001 [format "tree_balance: %d chains of %d buffers; registers now at %.1f to %.1f ps, median %.1f ps" \
                     $::tb_chains $::tb_buffers [lindex $::tb_sorted 0] [lindex $::tb_sorted end] \
                     [lindex $::tb_sorted [expr { [llength $::tb_sorted] / 2 }]]]
tb_histogram after $::tb_sorted
