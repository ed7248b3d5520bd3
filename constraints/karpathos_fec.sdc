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

# PORT DRIVERS AND LOADS
# Timing views of a block are written with SDC_DRIVERS=0, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set ring_at [at_mean_arrival clk_ring]

# Flat timing holds every partition's registers too, so the register nearest the mean arrival may
# lie in any partition. The flat own check names the reference registers of the top alone here,
# so that its budgets count from the same point as the top's.
foreach {clock variable} {clk_core PORT_REFERENCE_CORE clk_ring PORT_REFERENCE_RING} {
  if {[info exists ::env($variable)]} {
    set reference [get_pins -quiet $::env($variable)]
    if {[llength $reference] != 1} {
      error "karpathos_fec.sdc: $variable names no single pin ($::env($variable))"
    }
    if {$clock eq "clk_core"} {
      set core_at [list -clock $clock -reference_pin $reference]
    } else {
      set ring_at [list -clock $clock -reference_pin $reference]
    }
  }
}

# LLR input, west edge: the channel emulator is adjacent
set llr_budget [expr {0.3996 * $core_period}]
set llr_inputs [get_ports {llr_in_valid llr_in_sof llr_in_data[*]}]
set_input_delay {*}$core_at -max $llr_budget $llr_inputs
set_input_delay {*}$core_at -min 0 $llr_inputs
set_output_delay {*}$core_at -max $llr_budget [get_ports llr_in_ready]
set_output_delay {*}$core_at -min 0 [get_ports llr_in_ready]

# Decoded output, east edge: the payload checker is across the die
set dec_budget [expr {0.5004 * $core_period}]
set dec_outputs [get_ports {dec_out_valid dec_out_sof dec_out_data[*]}]
set_output_delay {*}$core_at -max $dec_budget $dec_outputs
set_output_delay {*}$core_at -min 0 $dec_outputs
set_input_delay {*}$core_at -max $dec_budget [get_ports dec_out_ready]
set_input_delay {*}$core_at -min 0 [get_ports dec_out_ready]

# Register ring, south edge: 9 ns of the 20 ns ring period
set ring_budget [expr {0.45 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_at -max $ring_budget $ring_inputs
set_input_delay {*}$ring_at -min 0 $ring_inputs
set_output_delay {*}$ring_at -max $ring_budget $ring_outputs
set_output_delay {*}$ring_at -min 0 $ring_outputs

# RAW RESETS
# Both resets are asynchronous at the pins and only enter three-stage
# synchronizers. They are bounded to one core period, which keeps the pin close
# to the first stage, and carry no hold check because their timing to the clock
# is undefined.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Every crossing enters a synchronizer or
# is data held still by a synchronized handshake, so the paths are bounded to one
# core period rather than cut. The bound keeps each source near its first stage;
# hold between the clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
