proc path_depth {path_end} {
  set depth 0
  foreach point [$path_end points] {
    set pin [$point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  return [expr {max($depth - 1, 0)}]
}

proc report_stage_timing {stage} {
  set file $::reports/$stage.timing.rpt
  set out [open $file w]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts $out [format "wns_ps %.1f" $wns]
  puts $out [format "tns_ps %.1f" $tns]
  puts $out [format "failing_endpoints %d" [sta::endpoint_violation_count max]]
  puts $out ""
  puts $out "slack_ps depth start end"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%.1f %d %s %s" [sta::time_sta_ui [$path_end slack]] [path_depth $path_end] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  close $out
  puts "$stage: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps ($file)"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::reports/$stage.paths.rpt
}

# Worst hold slack and failing ends at one corner.
proc corner_hold {corner} {
  set worst ""
  set failing 0
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $failing]
}

proc report_stage_hold {stage corners} {
  set out [open $::reports/$stage.hold.rpt w]
  foreach corner $corners {
    lassign [corner_hold $corner] worst failing
    puts $out [format "hold_%s_ps %.1f failing_ends %d" [string tolower $corner] $worst $failing]
    puts "$stage: hold at $corner [format %.1f $worst] ps, $failing failing ends (first 1000)"
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $::reports/$stage.hold_[string tolower $corner].rpt
  }
  close $out
}
