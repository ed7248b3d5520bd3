source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/top/ports.tcl
source $::env(ECO_SCRIPTS)/eco_steps.tcl

set stage grade_top_round1
set snapshot [eco_round_open $stage]
set start [clock seconds]

# SETUP REPAIR
# On the partition grade's views the 1.2 GHz top keeps +20.8 ps at 800.0 ps, and 71 of the 76 ends
# within 40 ps start at dec_out_ready: its paths into the collector's output registers and FIFO
# pointers, nine cells deep, lose 16.6 ps of their budget with the shorter period. The next are the
# scan outputs of partition P3 (+31.1 ps); no register-to-register path of the top lies within 80 ps
# (runs/eco_grade.rst). Sizing, Vt swaps and buffers take the top's own paths to 40 ps, the margin of
# the 1.2 GHz round, with the same limits on the netlist's structure.
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR
# Only ends that the setup edits break are mended.
repair_timing -hold -hold_margin -0.1
puts "repair: [expr {[clock seconds] - $start}] s"

eco_round_close $stage $snapshot $start
