source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(ECO_SCRIPTS)/eco_steps.tcl

set stage partition_round1
set snapshot [eco_round_open $stage]
set start [clock seconds]

# SETUP REPAIR
# At 833.3 ps the base keeps 8 ps, and its 172 ends within 30 ps are all reg-to-reg paths of the cores.
# Sizing and Vt swaps take them to 30 ps. No pin is swapped, no gate cloned and no logic rebuilt, so
# that the netlist keeps the structure that the equivalence proof and the frozen logic expect.
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR
# Hold is met at both corners with the flow's margins, so only ends that the setup edits break are
# mended. A margin just under zero keeps the repair from padding ends that already meet hold.
repair_timing -hold -hold_margin -0.1
puts "repair: [expr {[clock seconds] - $start}] s"

eco_round_close $stage $snapshot $start
