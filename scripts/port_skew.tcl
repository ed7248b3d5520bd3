source [file dirname [info script]]/timing_load.tcl

set report $::env(TIMING_REPORT)
set out [open $report.part w]

# Clock arrival of a rising-edge register, midway between early and late.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "port_skew: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The tree's sinks only: macros, hardened partitions and clock gates are left out.
proc is_sink {pin} {
  set instance [$pin instance]
  set cell [get_name [get_property $instance cell]]
  if {[string match fakeram* $cell] || $cell eq "fec_partition" || [string match ICG* $cell]} {
    return 0
  }
  return 1
}

# FUNCTIONAL PORTS
# Raw resets of the top enter synchronizers and carry no budget, so they are left out there.
if {$view eq "partition"} {
  set inputs {rst_core_n rst_ring_n frame_in_valid frame_in_sof frame_in_data[*] result_out_credit ring_in_valid ring_in_data[*]}
  set outputs {frame_in_credit result_out_valid result_out_sof result_out_data[*] ring_out_valid ring_out_data[*]}
} else {
  set inputs {llr_in_valid llr_in_sof llr_in_data[*] dec_out_ready ring_in_valid ring_in_data[*]}
  set outputs {llr_in_ready dec_out_valid dec_out_sof dec_out_data[*] ring_out_valid ring_out_data[*]}
}

# PORT REGISTERS
# The first register behind each input and the last ahead of each output.
set port_registers {}
foreach name $inputs {
  foreach port [get_ports $name] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end endpoint]
      if {[get_property $pin is_port] || [get_property $pin name] ne "D"} {
        continue
      }
      set clock_pin [get_pins -of_objects [$pin instance] -filter "name == CLK"]
      if {[llength $clock_pin] == 1 && [is_sink $clock_pin]} {
        dict set port_registers [get_full_name $clock_pin] [list $clock_pin [get_full_name $port]]
      }
    }
  }
}
foreach name $outputs {
  foreach port [get_ports $name] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
      set pin [$path_end startpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set clock_pin [get_pins -of_objects [$pin instance] -filter "name == CLK"]
      if {[llength $clock_pin] == 1 && [is_sink $clock_pin]} {
        dict set port_registers [get_full_name $clock_pin] [list $clock_pin [get_full_name $port]]
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "port_skew: no port register found"
}

# ARRIVALS
# Every rising-edge register of a clock gives the mean, as the port budgets count it.
foreach clock {clk_core clk_ring} {
  set period [get_property [get_clocks $clock] period]
  set sum 0.0
  set count 0
  set clock_pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![is_sink $pin]} {
      continue
    }
    set time [arrival $pin $clock]
    set sum [expr {$sum + $time}]
    incr count
    dict set clock_pins [get_full_name $pin] $time
  }
  if {$count == 0} {
    error "port_skew: $clock reaches no register"
  }
  set mean [expr {$sum / $count}]
  puts $out [format "CLOCK %s period %.1f registers %d mean %.2f sdc_mean %.2f" $clock $period $count $mean [mean_clock_arrival $clock]]
  dict for {name entry} $port_registers {
    if {[dict exists $clock_pins $name]} {
      lassign $entry pin port
      puts $out [format "PORTREG %s %.2f %s %s" $clock [dict get $clock_pins $name] $name $port]
      dict unset port_registers $name
    }
  }
}

# A port register that no clock reaches on a rising edge would drop out unseen.
if {[dict size $port_registers] > 0} {
  error "port_skew: [dict size $port_registers] port registers on no rising clock edge, such as [lindex [dict keys $port_registers] 0]"
}

puts $out [format "DONE %s %s %s %d" $view $corner $::env(SDC_MODE) [expr {[clock seconds] - $load_start}]]
close $out
file rename -force $report.part $report
