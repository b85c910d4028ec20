# ============================================================================
# table_read.tcl : table read registers beside the AXI4-Lite read data
# ============================================================================

# A table read loads u_search.tbl_rdata from the filter spectrum or the bias
# map and raises tbl_ack at the same core_clk edge; the register side then
# loads 32 of those 128 bits into s_axil_rdata at the next cfg_clk edge, one
# core_clk period later. Placed freely, the 128 registers sit beside the
# macros in the east column and pull the read multiplexer there, so that
# the acknowledge (table_done, from tbl_ack beside tbl_req in the west)
# crosses the die to the multiplexer and its result crosses back to
# s_axil_rdata at the AXI4-Lite ports. On run E3 of the sixth pass that was
# the worst path after routing, -322.7 ps at SS (tbl_ack to s_axil_rdata[4];
# tbl_rdata to s_axil_rdata -206.5 ps), while the macros' reads into
# tbl_rdata had 422.0 ps to spare (runs/awb_top_sixth_pass.rst).
#
# After global placement each tbl_rdata register with the cell that drives
# its D pin (its hold loop), and each cell between the registers and
# s_axil_rdata that drives only such cells or s_axil_rdata, is moved onto
# the s_axil_rdata register that it feeds (onto the mean of those it feeds,
# for a shared cell), so that the die crossing falls on the macro read with
# its margin; detailed placement legalizes them. Buffers and inverters whose
# loads are all among those cells follow them. The s_axil_rdata registers
# stay where global placement put them. Scan inputs are not counted as
# loads, since the chains are stitched afterwards on the new order.
#
# With AWB_TABLE_READ = 2 the registers and the data multiplexer stay where
# they are, and only the cells that the acknowledge drives, with the buffer
# trees that end on them, are moved (run D of the sixth pass).
set block [ord::get_db_block]

proc table_read_is_sequential { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] eq "CLK" } {
      return 1
    }
  }
  return 0
}

set registers [dict create]
set anchors [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_search.tbl_rdata*} $name] } {
    dict set registers $name $inst
  } elseif { [string match {u_axil_regs.s_axil_rdata*} $name] } {
    dict set anchors $name $inst
  }
}
if { [dict size $registers] != 128 || [dict size $anchors] != 32 } {
  utl::error FLW 914 "table_read: [dict size $registers] tbl_rdata and [dict size $anchors] s_axil_rdata registers found, 128 and 32 expected"
}

# AWB_TABLE_READ = 2 moves only the cells that the acknowledge drives
# (the gating of the read data by table_done) and their buffer trees, and
# leaves the registers and the data multiplexer beside the macros.
set gate_only [expr { [info exists ::env(AWB_TABLE_READ)] && $::env(AWB_TABLE_READ) eq "2" }]
set sources [dict values $registers]
if { $gate_only } {
  set sources {}
  foreach inst [$block getInsts] {
    if { [string match {u_search.tbl_ack*} [$inst getName]] } {
      lappend sources $inst
    }
  }
  if { [llength $sources] != 1 } {
    utl::error FLW 917 "table_read: [llength $sources] tbl_ack registers found, 1 expected"
  }
}

# Combinational cells in the fan-out of the registers, up to the anchors
set fanout [dict create]
set frontier $sources
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set name [$cell getName]
        if { ![$load isInputSignal] || [dict exists $fanout $name] || [table_read_is_sequential $cell] } {
          continue
        }
        dict set fanout $name $cell
        lappend next $cell
      }
    }
  }
  set frontier $next
}

# The cell that drives a register's D pin, if it drives no other cell (the
# register's own scan input may share the net before stitching). Each
# register holds its value through that cell (its own output reaches one
# of the cell's inputs), so the cell moves with the register and is not
# counted as a load of the register's fan-out.
proc table_read_d_driver { inst } {
  set d [$inst findITerm D]
  if { $d eq "NULL" || [$d getNet] eq "NULL" } {
    return ""
  }
  set net [$d getNet]
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] && [$iterm getInst] ne $inst } {
      incr others
    }
  }
  if { $driver eq "" || $others != 0 || [table_read_is_sequential $driver] } {
    return ""
  }
  return $driver
}

# Loads of a cell's outputs, as instance names; scan inputs, lockup
# latches and the registers' D-pin drivers are left out, and a port on an
# output net gives -1.
proc table_read_loads { inst skip } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return -1
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] || [[$load getMTerm] getName] eq "SI" } {
        continue
      }
      set name [[$load getInst] getName]
      if { ![dict exists $skip $name] && ![string match scan_lockup_* $name] } {
        lappend loads $name
      }
    }
  }
  return $loads
}

set followers [dict create]
set driver_names [dict create]
dict for {name inst} $registers {
  set driver [table_read_d_driver $inst]
  if { $driver ne "" } {
    dict set followers $name $driver
    dict set driver_names [$driver getName] 1
  }
}

# Members: the registers and the fan-out cells whose every load is a member
# or an anchor, found from the anchors back. Each member records the
# anchors that it reaches.
set reach [dict create]
dict for {name inst} $anchors {
  dict set reach $name [list $name]
}
set changed 1
while { $changed } {
  set changed 0
  foreach pool [expr { $gate_only ? [list $fanout] : [list $fanout $registers] }] {
    dict for {name inst} $pool {
      if { [dict exists $reach $name] } {
        continue
      }
      set loads [table_read_loads $inst $driver_names]
      if { $loads == -1 || [llength $loads] == 0 } {
        continue
      }
      set reached {}
      set complete 1
      foreach load $loads {
        if { ![dict exists $reach $load] } {
          set complete 0
          break
        }
        lappend reached {*}[dict get $reach $load]
      }
      if { $complete } {
        dict set reach $name [lsort -unique $reached]
        set changed 1
      }
    }
  }
}

dict for {name driver} $followers {
  if { [dict exists $reach $name] && ![dict exists $reach [$driver getName]] } {
    dict set reach [$driver getName] [dict get $reach $name]
  }
}

# Buffer trees that end only on members. Timing-driven global placement
# buffers the nets before this script runs, with the buffers where the
# loads were: the tree of the acknowledge (table_done) into the read
# multiplexer stood beside the macros in a first trial of this script, so
# the acknowledge still crossed the die and back (-173.7 ps at placement).
# Every buffer or inverter whose loads are all members joins them.
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ([string match BUF* $master] || [string match INV* $master]) && ![dict exists $reach [$inst getName]] } {
    lappend buffers $inst
  }
}
set joined 1
while { $joined } {
  set joined 0
  set rest {}
  foreach inst $buffers {
    set loads [table_read_loads $inst $driver_names]
    set reached {}
    set complete [expr { $loads != -1 && [llength $loads] > 0 }]
    if { $complete } {
      foreach load $loads {
        if { ![dict exists $reach $load] } {
          set complete 0
          break
        }
        lappend reached {*}[dict get $reach $load]
      }
    }
    if { $complete } {
      dict set reach [$inst getName] [lsort -unique $reached]
      set joined 1
    } else {
      lappend rest $inst
    }
  }
  set buffers $rest
}

set moved_registers 0
set moved_cells 0
set moved_buffers 0
set distance 0.0
dict for {name targets} $reach {
  if { [dict exists $anchors $name] } {
    continue
  }
  set inst [$block findInst $name]
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach target $targets {
    lassign [[dict get $anchors $target] getLocation] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set x [expr { round($sx / [llength $targets]) }]
  set y [expr { round($sy / [llength $targets]) }]
  lassign [$inst getLocation] x0 y0
  set distance [expr { $distance + (abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron]) }]
  $inst setLocation $x $y
  if { [dict exists $registers $name] } {
    incr moved_registers
  } elseif { [dict exists $fanout $name] || [dict exists $driver_names $name] } {
    incr moved_cells
  } else {
    incr moved_buffers
  }
}
if { $gate_only } {
  if { $moved_cells == 0 } {
    utl::error FLW 918 "table_read: no cell driven by tbl_ack reaches only s_axil_rdata"
  }
} elseif { $moved_registers != 128 } {
  utl::error FLW 915 "table_read: $moved_registers of 128 tbl_rdata registers reach only s_axil_rdata"
}
utl::info FLW 916 [format "table_read: %d registers, %d multiplexer cells and %d buffers moved onto s_axil_rdata, %.0f um on average" \
  $moved_registers $moved_cells $moved_buffers [expr { $distance / ($moved_registers + $moved_cells + $moved_buffers) }]]
