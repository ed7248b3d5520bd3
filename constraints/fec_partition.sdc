# MODE AND PERIODS
# SDC_MODE (func or shift) and CORE_PERIOD_PS come from the environment, so that
# sign-off modes, the flow and the ECO revision share this file.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
set core_period 869.6
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set ring_period 20000.0
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so it carries 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
# Timing views of the partition are written with SDC_DRIVERS=0, because a
# driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every functional port is registered on both sides of the boundary, so each
# level takes half the period of the port's clock.
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set ring_at [at_mean_arrival clk_ring]
set core_budget [expr {0.5 * $core_period}]
set ring_budget [expr {0.5 * $ring_period}]

# Core domain: frame beats in, payload rows out, credits both ways
set core_inputs [get_ports {rst_core_n frame_in_valid frame_in_sof frame_in_data[*] result_out_credit}]
set core_outputs [get_ports {frame_in_credit result_out_valid result_out_sof result_out_data[*]}]
set_input_delay {*}$core_at -max $core_budget $core_inputs
set_input_delay {*}$core_at -min 0 $core_inputs
set_output_delay {*}$core_at -max $core_budget $core_outputs
set_output_delay {*}$core_at -min 0 $core_outputs

# Ring domain: ring beats through the node
set ring_inputs [get_ports {rst_ring_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_at -max $ring_budget $ring_inputs
set_input_delay {*}$ring_at -min 0 $ring_inputs
set_output_delay {*}$ring_at -max $ring_budget $ring_outputs
set_output_delay {*}$ring_at -min 0 $ring_outputs

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Every crossing in the ring node enters a
# synchronizer or is data held still by a synchronized handshake, so the paths
# are bounded to one core period rather than cut. The bound keeps each source
# near its first stage; hold between the clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
