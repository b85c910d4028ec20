# ============================================================================
# clock_core.sdc : core clock and the AXI4-Lite clock
# ============================================================================

create_clock -name core_clk -period 888.8 [get_ports clk]

# AXI4-Lite clock
# cfg_clk is defined on the output of the gate in awb_clock_div, which passes
# every second core pulse while cfg_phase is high. The cell keeps its RTL name,
# with hierarchy written either with slashes or with dots.
set cfg_gate [get_cells -quiet u_clock_div/u_cfg_gate/u_icg]
if {![llength $cfg_gate]} {
    set cfg_gate [get_cells u_clock_div.u_cfg_gate.u_icg]
}
set cfg_gate_pins [get_pins [get_property $cfg_gate full_name]/GCLK]

# The tree builder can split the gate into copies near their registers
# (clone_N_u_clock_div.u_cfg_gate.u_icg). Each copy has the same enable, so
# cfg_clk is defined on every copy's output as well.
foreach copy [get_cells -quiet clone_*_u_clock_div.u_cfg_gate.u_icg] {
    set cfg_gate_pins [concat $cfg_gate_pins [get_pins [get_property $copy full_name]/GCLK]]
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $cfg_gate_pins

set_clock_uncertainty -setup 27 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}
