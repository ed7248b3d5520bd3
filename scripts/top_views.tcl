source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# One corner a session, so that each view carries its own clock-to-output, and no driving cell on the
# ports, which would be counted into every arc. The enable stays free, so that the views keep the scan
# arcs for shift in the chip.
set corner $::env(VIEW_CORNER)
read_physical
read_timing $corner
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)

set name [string tolower $corner]
write_timing_model -library_name ${design}_${name} $results/${design}_${name}.lib
