# OPTIONS
# Given as pairs: -top, -out, -rtl, -sdc, -resets, -libs, -lefs, -rc, -dont_use, -blackbox, -keep, -threads.
array set opt {-blackbox {} -keep {} -threads 4}
array set opt $argv
set out $opt(-out)
set_thread_count $opt(-threads)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' Liberty, in ns and
# pF, is read last.
read_liberty $opt(-libs)
read_lef $opt(-lefs)
flow_source $opt(-rc)
set_dont_use $opt(-dont_use)

# REGISTERS
# Every register keeps its name and stored polarity, so that scan stitching,
# equivalence and the register-by-register checks at sign-off pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach box $opt(-blackbox) {
  lappend boxes -blackbox $box
}
set_reset_inputs $opt(-resets)
# Units are kept apart only in the run that counts their cells.
if {[llength $opt(-keep)]} {
  set_keep_hierarchy $opt(-keep)
}
read_rtl -top $opt(-top) {*}$boxes {*}$opt(-rtl)
foreach sdc $opt(-sdc) {
  read_sdc -read_dir /opt/signoff $sdc
}

# The clock gate wrappers are held open in reset, so a gate can look always
# enabled; only dont_touch keeps such an instance.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort medium -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
