source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

# Timing is read as sign-off reads the functional mode: scan held off and no margins of the flow.
load_stage 5_route {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set start [clock seconds]

# FILL
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each
# threshold voltage needs its own, to match the implant of the row gaps it fills.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# OUTPUTS
write_db $results/final.odb
write_def $results/final.def
# The netlist leaves out fill and taps, which have no logic.
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/final.v

# ROUTED CHECKS
drt::check_drc -output_file $reports/6_final.drc.rpt
check_antennas -report_file $reports/6_final.antenna.rpt

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner SS $results/final.spef
read_spef -corner FF $results/final.spef
report_stage_timing 6_final
report_stage_hold 6_final {SS FF}
report_clock_tree 6_final
report_design_area
puts "final stage: [expr {[clock seconds] - $start}] s"
