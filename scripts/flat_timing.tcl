source [file dirname [info script]]/timing_load.tcl

set report $::env(TIMING_REPORT)
set out [open $report.part w]

proc figure {name value} {
  puts $::out [format "FIGURE %s %.1f" $name $value]
}

proc path_line {kind direction path_end} {
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  puts $::out [format "PATH %s %s %.1f %s %s" $kind $direction [sta::time_sta_ui [$path_end slack]] $start $end]
}

# PORT REFERENCE
# The register that the top's port budgets count from in each clock. The top alone finds it as its
# SDC does; the flat design is given the top's by the check, and fails without it.
if {$view ne "partition"} {
  foreach clock {clk_core clk_ring} variable {PORT_REFERENCE_CORE PORT_REFERENCE_RING} {
    if {$view eq "flat"} {
      if {![info exists ::env($variable)]} {
        error "flat_timing: the flat view needs $variable, the top alone's reference register"
      }
      set pin $::env($variable)
    } else {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        error "flat_timing: no reference register for $clock in the top alone"
      }
      set pin [get_full_name [lindex $words 3]]
    }
    puts $out "REFERENCE $clock $pin"
  }
}

# WHOLE DESIGN
foreach kind {setup hold} side {max min} {
  figure ${kind}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  figure ${kind}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  figure ${kind}_failing [sta::endpoint_violation_count $side]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    path_line $kind worst $path_end
  }
}

# BOUNDARY PATHS
# Into a partition and out of it through its functional pins, and along the scan
# pins, which the chains cross in both directions. The partition alone counts from
# its own ports. Clock pins are left out.
proc boundary_group {name direction} {
  if {[string match clk_* $name]} {
    return ""
  }
  if {[string match scan_* $name]} {
    return scan
  }
  if {$direction eq "input"} {
    return into
  }
  return out_of
}

set groups {into {} out_of {} scan {}}
if {$view eq "partition"} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set group [boundary_group [get_full_name $port] [get_property $port direction]]
    if {$group ne ""} {
      dict lappend groups $group $port
    }
  }
} else {
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set group [boundary_group [get_property $pin name] [get_property $pin direction]]
      if {$group ne ""} {
        dict lappend groups $group $pin
      }
    }
  }
}
dict for {direction pins} $groups {
  if {[llength $pins] == 0} {
    error "flat_timing: no partition pins found for $direction"
  }
  foreach kind {setup hold} side {max min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $::out "NOPATH $kind $direction"
      continue
    }
    figure ${kind}_${direction}_wns_ps [sta::time_sta_ui [[lindex $paths 0] slack]]
    foreach path_end [lrange $paths 0 4] {
      path_line $kind $direction $path_end
    }
  }
}

# Worst boundary path in full, for the run record.
if {$view ne "partition"} {
  foreach direction {into out_of} {
    report_checks -through [dict get $groups $direction] -path_delay max -format full_clock_expanded -digits 1 > $report.${direction}_setup.rpt
    report_checks -through [dict get $groups $direction] -path_delay min -format full_clock_expanded -digits 1 > $report.${direction}_hold.rpt
  }
}

puts $out [format "DONE %s %s %s %d" $view $corner $::env(SDC_MODE) [expr {[clock seconds] - $load_start}]]
close $out
file rename -force $report.part $report
