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

# SCAN ENABLE
# Functional sign-off holds scan off. The flow sets SCAN_EN_FREE=1 and leaves the
# enable free, so that shift paths get hold repair. In shift the enable is a
# timed input at the 10 ns shift clock, so its tree must settle within a cycle.
set scan_en_free 0
if {[info exists ::env(SCAN_EN_FREE)]} {
  set scan_en_free $::env(SCAN_EN_FREE)
}
if {$sdc_mode eq "func" && !$scan_en_free} {
  # Scan is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# RAW RESETS IN SHIFT
if {$sdc_mode eq "shift"} {
  # The tester holds both resets inactive while it shifts.
  set_case_analysis 1 [get_ports rst_core_n]
  set_case_analysis 1 [get_ports rst_ring_n]
}

# SCAN PORTS
# Chains 0 to 7 run on clk_core and chain 8 on clk_ring. Chain ends take half
# the period of their clock, and the enable 30% of either.
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set ring_at [at_mean_arrival clk_ring]

# The flat own check names the top alone's reference registers, as in karpathos_fec.sdc.
foreach {clock variable} {clk_core PORT_REFERENCE_CORE clk_ring PORT_REFERENCE_RING} {
  if {[info exists ::env($variable)]} {
    set reference [get_pins -quiet $::env($variable)]
    if {[llength $reference] != 1} {
      error "karpathos_fec_scan.sdc: $variable names no single pin ($::env($variable))"
    }
    if {$clock eq "clk_core"} {
      set core_at [list -clock $clock -reference_pin $reference]
    } else {
      set ring_at [list -clock $clock -reference_pin $reference]
    }
  }
}
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_at -max [expr {0.5 * $core_period}] $core_chains
set_input_delay {*}$core_at -min 0 $core_chains
set_output_delay {*}$core_at -max [expr {0.5 * $core_period}] $core_ends
set_output_delay {*}$core_at -min 0 $core_ends
set_input_delay {*}$ring_at -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_at -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_at -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_at -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_at -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_at -min 0 [get_ports scan_en]
set_input_delay {*}$ring_at -max [expr {0.3 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_at -min 0 -add_delay [get_ports scan_en]
