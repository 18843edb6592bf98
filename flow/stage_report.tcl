# ----------------------------------------------------------------------------
# stage_report.tcl
# Timing and clock figures after each back-end stage
# ----------------------------------------------------------------------------

# Writes reports/STAGE.txt with setup and hold at both corners and the
# clock's insertion delay and spread, and the worst paths beside it.
proc stage_report {stage} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_wns_$corner [format %.3f [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
    dict set figures setup_tns_$corner [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
    dict set figures hold_wns_$corner  [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    dict set figures hold_tns_$corner  [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }

  # Insertion delay of the register clock pins and its spread, from the
  # rising edge's latency report, and the skew that the timer counts
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner -digits 3
    set log [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew} $log -> low high spread]} {
      puts $log
      error "stage_report: no latency figures for clk at the $corner corner"
    }
    dict set figures latency_min_$corner    $low
    dict set figures latency_max_$corner    $high
    dict set figures latency_spread_$corner $spread

    foreach check {setup hold} {
      sta::redirect_string_begin
      report_clock_skew -$check -scenes $corner -digits 3
      set log [sta::redirect_string_end]
      if {![regexp "(-?\[\\d.\]+) $check skew" $log -> skew]} {
        puts $log
        error "stage_report: no $check skew for clk at the $corner corner"
      }
      dict set figures skew_${check}_$corner $skew
    }
  }

  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  dict set figures cells $cells

  set channel [open $::reports/$stage.txt w]
  dict for {key value} $figures {
    puts $channel [format "%-22s %12s" $key $value]
    puts [format "%s: %-22s %12s" $stage $key $value]
  }
  close $channel

  sta::redirect_file_begin $::reports/${stage}_paths.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3
  report_clock_latency -clocks clk -digits 3
  sta::redirect_file_end
}
