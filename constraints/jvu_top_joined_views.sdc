# partitions' views of both modes
# Each partition's view holds the arcs of both modes, which differ by the clock pin that they start from:
# ch_clk and core_clk in func, scan_clk in shift. The clock muxes inside the partition deselect the other
# mode's clock, which the view cannot show, so the ports that drive those pins are held low here. scan_clk
# runs in shift only, and the channel clocks reach no register in shift.
if {$::env(SIGNOFF_MODE) eq "func"} {
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set_case_analysis 0 [get_ports {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
}
