source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

# One mode a session, at SS and FF, on extracted wires. The ECO is judged as sign-off reads it: scan
# held off in func, no margins of the flow.
set database $::env(ECO_TIMING_DB)
set name $::env(ECO_TIMING_NAME)_$::env(SDC_MODE)
read_physical
read_timing_corners
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl

# PARASITICS
# A database without its own SPEF beside it is extracted here.
set spef [file rootname $database].spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $reports/$name.spef
  write_spef $spef
}
read_spef -corner SS $spef
read_spef -corner FF $spef

# REPORTS
report_stage_timing $name
report_stage_hold $name {SS FF}

# Ends near the target, for the size of the next round
set out [open $reports/$name.near.rpt w]
foreach limit {0 10 20 30 40 50 60 80} {
  set ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]]
  puts $out [format "setup_ends_under_%d_ps %d" $limit $ends]
  puts "$name: [format %6d $ends] ends under $limit ps"
}
close $out

# Every end within 80 ps, with its start, for scripts/eco_paths.py to sort by unit
set out [open $reports/$name.ends.tsv w]
puts $out "slack_ps\tdepth\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 80] {
  puts $out [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$path_end slack]] [path_depth $path_end] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $out
