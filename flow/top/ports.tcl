# PORT BUFFERS
# The port buffer pass buffers all 96 inputs other than the clocks, yet on T5 to T7 the saved
# placement had dec_out_ready and rst_ring_n going straight into logic; which step between the pass
# and the save takes their buffers out is not pinned down. The tool's own setting in the hook keeps
# them since T8. This pass stays behind it: after each repair, every input other than the clocks that
# meets anything but a single buffer gets a buffer of its own in front of all its loads.
proc buffer_bare_inputs {} {
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_ring}} {
      continue
    }
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set bare [expr {[llength $loads] > 1}]
    foreach pin $loads {
      if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set bare 1
      }
    }
    if {$bare} {
      regsub -all {[^A-Za-z0-9_]} $name _ base
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
        -buffer_name ${base}_port_buffer -net_name ${base}_port_net
      puts "port buffer added on $name"
    }
  }
}
