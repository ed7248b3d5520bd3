source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(ECO_SCRIPTS)/eco_steps.tcl

set stage grade_partition_round1
set snapshot [eco_round_open $stage]
set start [clock seconds]

# SETUP REPAIR
# At 800.0 ps the 1.2 GHz layout misses by 3.2 ps at 34 ends, and 1,774 ends lie within 30 ps, all
# of them register-to-register paths inside the cores (runs/eco_grade.rst): the survivor selection
# loop (candidate metrics into the survivor state, 860 ends, and the survivor state back into the
# upper descent), the upper descent's control into its state (388 ends, up to 28 cells deep) and the
# soft output's sums and decisions into its symbols. The store-to-combiner paths keep 74.6 ps and no
# port path lies within 80 ps. Sizing, Vt swaps and buffers take the cores to 25 ps. No pin is
# swapped, no gate cloned and no logic rebuilt, as in the 1.2 GHz round.
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR
# Only ends that the setup edits break are mended.
repair_timing -hold -hold_margin -0.1
puts "repair: [expr {[clock seconds] - $start}] s"

eco_round_close $stage $snapshot $start
