# ============================================================================
# gain_branch.tcl : gain port nets kept to the port alone
# ============================================================================

# Each gain register drives its port through an inverter, the gate that
# takes the port to its reset value while rst_n is low, and the port
# buffer, and the same nets carry the AXI4-Lite read-back copy of the gain
# (u_axil_regs.gain_copy, on cfg_clk), the register's own hold loop and
# the next scan register's SI pin. The read-back needs hold delay at FF,
# where cfg_clk reaches its registers about 120 ps after core_clk reaches
# the gain registers, and the hold repair put that delay on the shared
# nets: in the fourth pass the gain2 bit 47 register drove 83.6 fF through
# five hold buffers, and its port missed output setup by 836.5 ps at SS
# (runs/awb_top_fourth_pass.rst, section 9).
#
# After global placement and scan stitching, every load on those nets
# other than the next cell towards the port is moved behind a buffer of
# its own beside the driver, and the nets from the register to the port
# buffer are held (dont_touch), so that no repair puts a cell on the
# port's path. The branch buffer is held as well, so that buffer removal
# keeps it; its output net stays free for the read-back's hold delay and
# for repair_design. The gain ports tied to a constant are skipped, and a
# port whose register lies more than four cells back is left free.
set block [ord::get_db_block]
set branch_cell BUFx4_ASAP7_75t_R
set master [[ord::get_db] findMaster $branch_cell]
if { $master eq "NULL" } {
  utl::error FLW 940 "gain_branch: no $branch_cell master"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A net that comes from the rst_n port, directly or through single-input
# cells: the other input of the gates that take each gain port to its
# reset value while rst_n is low. rst_n reaches the 132 gates through
# synthesis's buffers, the port buffer and the buffers that timing-driven
# placement adds, so the walk is allowed 12 cells.
proc from_reset { net } {
  set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    if { $net == $reset_net } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] } {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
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

proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set ports 0
set free_ports {}
set tied 0
set branches 0
set branch_buffers {}
set held 0
set grouped 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match gain* $port] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  incr ports
  # Walk back from the port: the port buffer, then single-input cells up
  # to the register, holding the chain of nets between them. The gate
  # with rst_n counts as a single-input cell, its input from rst_n aside.
  set net [$bterm getNet]
  set chain_cells {}
  set chain_nets {}
  set register "NULL"
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      set register $inst
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![from_reset [$iterm getNet]] } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] == 0 && [string match TIE* [[$inst getMaster] getName]] } {
      set register "TIE"
      break
    }
    if { [llength $inputs] != 1 } {
      break
    }
    lappend chain_cells $inst
    set net [lindex $inputs 0]
    lappend chain_nets $net
  }
  if { $register eq "NULL" } {
    # A port behind a buffered tree (gain*_valid, whose register also
    # controls the engine) is left to the repairs.
    lappend free_ports $port
    continue
  }
  if { $register eq "TIE" } {
    # A constant bit of the gain format
    incr tied
    continue
  }
  # Loads that are not on the chain go behind a branch buffer
  set port_first_branch [llength $branch_buffers]
  set index 0
  foreach chain_net $chain_nets {
    incr index
    set others {}
    foreach iterm [$chain_net getITerms] {
      if { [$iterm isInputSignal] && [lsearch -exact $chain_cells [$iterm getInst]] < 0 } {
        lappend others $iterm
      }
    }
    if { [llength $others] > 0 } {
      set name [regsub -all {[^A-Za-z0-9_]} "gain_branch${index}_$port" _]
      set buffer [odb::dbInst_create $block $master $name]
      set branch_net [odb::dbNet_create $block ${name}_net]
      if { $buffer eq "NULL" || $branch_net eq "NULL" } {
        utl::error FLW 942 "gain_branch: buffer $name not made for $port"
      }
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $branch_net
      }
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $branch_net
      lassign [[[net_driver $chain_net] getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend branch_buffers $buffer
      incr branches
    }
    $chain_net setDoNotTouch 1
    incr held
  }
  # The register's gain region is a fence: global placement keeps every
  # cell outside the group out of it. The port buffer, the gate with rst_n,
  # the inverter and the branch buffers of the port were outside the group,
  # so they were pushed out of the margin under their own pins and piled up
  # at the region's end; under partition 2 that pile covered the pixel
  # pins and detailed routing stalled there. They join the register's group
  # here, and detailed placement puts them inside the region.
  set group [$register getGroup]
  if { $group ne "NULL" } {
    foreach cell [concat $chain_cells [lrange $branch_buffers $port_first_branch end]] {
      if { [$cell getGroup] eq "NULL" } {
        $group addInst $cell
        incr grouped
      }
    }
  }
}
if { $held == 0 } {
  utl::error FLW 943 "gain_branch: no gain port held"
}
# Supplies before the hold
# global_connect skips an instance that is held (ODB-0383), so the branch
# buffers are tied to the supplies first. Held from their creation, all
# 520 of their supply pins stayed on no net in the sixth pass's run E2, and
# sign-off's grid check failed (runs/awb_top_sixth_pass.rst, section 9).
global_connect
set unsupplied 0
foreach buffer $branch_buffers {
  foreach iterm [$buffer getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unsupplied
    }
  }
  $buffer setDoNotTouch 1
}
if { $unsupplied > 0 } {
  utl::error FLW 939 "gain_branch: $unsupplied supply pins of branch buffers on no net"
}
if { [llength $free_ports] > 0 } {
  utl::info FLW 945 "gain_branch: [llength $free_ports] ports without a register within four cells: [lsort $free_ports]"
}
utl::info FLW 944 "gain_branch: $ports gain ports ($tied tied off), $branches branch buffers, $held nets held to their port, $grouped cells added to the gain regions"
