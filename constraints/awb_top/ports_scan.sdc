# ============================================================================
# ports_scan.sdc : scan and test ports on the mode's port clock
# ============================================================================

set scan_outside [at_mean_arrival $port_clock]
set scan_budget  [expr {0.4 * [get_property [get_clocks $port_clock] period]}]

set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_outside -min 0            $scan_inputs

# Scan outputs
# The tester strobes scan_out only in shift mode, at 100 MHz. In the
# functional modes the port shows the last register of a chain to no
# receiver, so it keeps only 100 ps outside there, for the pad and wire.
if {$port_clock eq "scan_clk"} {
    set scan_out_budget $scan_budget
} else {
    set scan_out_budget 100
}
set_output_delay {*}$scan_outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0                [get_ports scan_out*]

# Partition scan inputs outside shift
# A partition reads scan_in only while scan_en is high, and the functional
# modes hold scan_en low by case analysis. The partition's timing view keeps
# the pin's setup arc without that condition, so the half-cycle path from
# each lockup latch would be timed at speed. scripts/scan_in_isolation.tcl
# proves on the routed partition that each scan_in reaches only SI pins of
# scan flops whose SE comes from scan_en through buffers alone, so no
# functional path runs through the pin. Against the partition's view the
# pin is an endpoint. In the flat netlist it is a hierarchical pin, which
# ends no path, so the cut is made through it there.
set partition_scan_in [get_pins u_stats*/scan_in*]
if {$port_clock ne "scan_clk"} {
    if {[get_property [lindex $partition_scan_in 0] is_hierarchical]} {
        set_false_path -through $partition_scan_in
    } else {
        set_false_path -to $partition_scan_in
    }
}

# Scan flop SI pins outside shift
# The kit's scan flops carry the SI setup check without an SE condition, so
# with scan_en held low each chain link, hold buffers from shift included,
# would be timed at the core clock. A scan flop passes D while SE is low, and
# scripts/scan_in_isolation.tcl proves on both routed levels that every scan
# flop's SE comes from scan_en through buffers and an even number of
# inverters. Only the setup check is cut; hold at SI stays timed in every
# mode. The synthesized netlist has no scan flops yet, so the cut is made
# only where SI pins exist.
set scan_si_pins [get_pins -quiet -hierarchical */SI]
if {$port_clock ne "scan_clk" && [llength $scan_si_pins] > 0} {
    set_false_path -setup -to $scan_si_pins
}
