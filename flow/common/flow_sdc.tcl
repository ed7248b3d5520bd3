# SCAN ENABLE
# From the tree on, scan_en is left free so that shift paths get hold repair. Its input delay on the
# 20 ns ring clock would then bind every core flop's enable to the one-period bound between the
# clocks, which no shift or functional check asks for, so the flow drops the enable's setup checks
# and keeps its hold checks. Sign-off holds it at 0 in func and times it at the shift clock.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_false_path -setup -from [get_ports scan_en]
}

# SRAM HOLD
# The macros ask for 50 ps of hold on a typical-only view, and extraction takes about 10 ps more
# from them than the routing estimate, so the flow repairs their inputs to 20 ps beyond the
# clock's own uncertainty.
set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
if {[llength $macro_clock_pins] > 0} {
  set_clock_uncertainty -hold 28 $macro_clock_pins
}
