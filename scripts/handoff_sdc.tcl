source $::env(FLOW_DIR)/common/setup.tcl

# The committed constraints take the mode and period from the environment and count port budgets from
# the mean clock arrival of the built tree, through a helper of the sign-off installation. Written out
# on the routed database with its extracted wires, they name the reference register of each budget and
# need neither.
read_physical
read_timing SS
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)

set period [get_property [get_clocks clk_core] period]
puts "handoff sdc: $::env(SDC_MODE) mode, clk_core [format %.1f $period] ps"
write_sdc -digits 4 $::env(SDC_OUT)
