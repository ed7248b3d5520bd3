source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/top/ports.tcl
source $::env(ECO_SCRIPTS)/eco_steps.tcl

set stage top_round1
set snapshot [eco_round_open $stage]
set start [clock seconds]

# SETUP REPAIR
# On the partition's ECO views the base top keeps about 28 ps at 833.3 ps, all of it on the paths
# from dec_out_ready into the output registers, and flat timing reads the scan ends from partition P3
# some picoseconds worse than the views do. Sizing, Vt swaps and buffers take the top's own paths to
# 40 ps, with the same limits on the netlist's structure as the partition's round.
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR
# Only ends that the setup edits break are mended.
repair_timing -hold -hold_margin -0.1
puts "repair: [expr {[clock seconds] - $start}] s"

eco_round_close $stage $snapshot $start
