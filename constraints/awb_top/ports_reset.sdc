# ============================================================================
# ports_reset.sdc : asynchronous resets
# ============================================================================

# rst_n is asserted and released through the two stages of awb_reset_sync,
# so it has no input delay. Its path to the synchronizer is bounded to one
# core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]

# rst_n also gates the ready and valid ports and the gain ports, which must
# take their reset values within 400 ps of it. The bound includes each
# port's output delay in the mode (ports_pixel.sdc and ports_axil.sdc, or
# the tester's budget against scan_clk in shift), so the receiver's own
# budget is kept as well.
set reset_to_port 400
if {$port_clock eq "scan_clk"} {
  set pixel_port_delay [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
  set axil_port_delay  $pixel_port_delay
} else {
  set pixel_port_delay 360
  set axil_port_delay  890
}
set_max_delay [expr {$reset_to_port + $pixel_port_delay}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_ports {pix*_tready gain*_valid gain*_data*}]
set_max_delay [expr {$reset_to_port + $axil_port_delay}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]

# trst_n clears the TAP asynchronously and has no input delay either. Its
# paths are bounded like the other TAP inputs, to 40% of the TCK period.
set_max_delay [expr {0.4 * [get_property [get_clocks tck] period]}] -ignore_clock_latency -from [get_ports trst_n]
