# ============================================================================
# clock.tcl : top tree follow-up, setup and hold repair
# ============================================================================

# Tree buffers back onto their branch, when chosen (clock_branch.tcl)
if { $::env(AWB_CLOCK_BRANCH) } {
  source $::env(AWB_FLOW_DIR)/clock_branch.tcl
}

# SRAMs onto the register tree
source $::env(FLOW_COMMON)/clock_attach.tcl

# SRAM clock buffers beside their pins
# clock_attach puts each SRAM's buffer beside the nearest leaf of its tree.
# The FFT buffers in the east column lie 70 to 120 um from that leaf, and
# the buffer then drove the whole distance and the pin's 25 fF: they were
# clocked at 1,001 to 1,028 ps against 489 ps at the butterfly's registers.
# Beside the pin, the long wire is the parent net's, driven by a tree
# buffer, and detailed placement below legalizes the buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach buffer [$block getInsts] {
  if { ![string match clkbuf_sram_* [$buffer getName]] } {
    continue
  }
  set pin "NULL"
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin $iterm
    }
  }
  if { $pin eq "NULL" } {
    utl::error FLW 974 "clock: [$buffer getName] drives no SRAM clock pin"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set master [$buffer getMaster]
  $buffer setLocation [expr { max([$core xMin], min([$core xMax] - [$master getWidth], round($pin_x))) }] \
    [expr { max([$core yMin], min([$core yMax] - [$master getHeight], round($pin_y))) }]
}


# Test input trees
# The SDC holds scan_en and test_mode constant, so the resizer never sees
# their fanout. Their case analysis is lifted while the design is repaired,
# to avoid an unbuffered shift enable in the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# Constraints on the built tree
# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(AWB_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Early subtrees delayed to the registers' median (tree_balance.tcl)
if { $::env(AWB_TREE_BALANCE) } {
  source $::env(AWB_FLOW_DIR)/tree_balance.tcl
}

# SRAM clock taps by arrival
source $::env(AWB_FLOW_DIR)/sram_clock.tcl

# Port hold left to the hold stage
# With both corners in one session the budgets' reference pin took its slow
# latency at the fast corner too. Hold then missed by up to 250 ps on port
# paths that a fast session alone passes (gain1_data[32] +185.7 ps after its
# seven hold buffers were added), and those buffers broke setup.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Crossing hold left to the hold stage
# cfg_clk is generated on the gate after the tree, and with both corners
# loaded it takes the slow latency up to the gate at the fast corner too.
# The flow then added 5,040 hold buffers on core_clk to cfg_clk paths. Hold
# on these paths and the ports is repaired in hold.tcl, one corner a session.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Crossing setup left to the hold stage
# The same mixing gives a crossing the slow launch against a capture that
# is fast up to the gate. The repair here stalled at -368.5 ps on AXI4-Lite
# read data after 1,190 moves (runs/awb_top_fourth_pass.rst), so setup on
# the crossings is repaired in the slow functional session of hold.tcl.
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_clocks cfg_clk] -to [get_clocks core_clk]

report_clock_skew -setup
report_clock_min_period

# Repair at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
