# Flat timing of the top with its four partitions

set root $::env(WEAVER_ROOT)
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(REPORTS_DIR)/flat_${mode}_${corner}
file delete $prefix.rpt $prefix.endpoints.rpt $prefix.electrical.rpt

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

source $root/scripts/flat_load.tcl
puts "Flat timing of weaver_cal in mode $mode at $corner"

# Label each report section with its check, mode and corner
proc heading {file text} {
  set channel [open $file a]
  puts $channel "# $text"
  close $channel
}

# Report setup and hold at this corner
# Both are judged at SS and at FF. The partition's timing views leave out
# the 5% derate on its own delays and the edge at each pin, so the top's
# sign-off judges every path across a partition boundary through an
# optimistic view, hold at SS included (runs/29_partition_pin_ladder.rst).
set summary {}
foreach {check side} {setup max hold min} {
  # Stop where nothing is timed, since worst_slack then reads 1e42 ps and passes
  if {[llength [find_timing_paths -path_delay $side]] == 0} {
    stop "no $check path is timed in mode $mode at $corner"
  }
  set wns [worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  heading $prefix.rpt "Flat $check in mode $mode at $corner"
  heading $prefix.endpoints.rpt "Flat $check in mode $mode at $corner"
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 >> $prefix.rpt
  report_checks -path_delay $side -group_path_count 1000 -format end -digits 1 >> $prefix.endpoints.rpt
  lappend summary [format "%s %-5s %-4s %-10s wns %8.1f ps  tns %10.1f ps" \
    [expr {$wns >= 0.0 ? "PASS" : "FAIL"}] $mode $corner $check $wns $tns]
}

# Slew and capacitance at every pin, against the libraries' limits
# The partition's timing view gives its input pins no slew limit, so the
# sign-off of the top does not judge the edge that a top wire brings to
# the partition's first cell; flat, that cell's own limit applies. On run
# 56's routed top, test_mode reached u_channel3 with 727 ps at SS in the
# sign-off's parasitics (runs/32_partition_pin_slew.rst).
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
heading $prefix.electrical.rpt "Flat slew and capacitance in mode $mode at $corner"
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $prefix.electrical.rpt
lappend summary [format "%s %-5s %-4s %-10s slew %d  cap %d" \
  [expr {$slews == 0 && $caps == 0 ? "PASS" : "FAIL"}] $mode $corner electrical $slews $caps]

# Write one line for each check
set report [open $::env(REPORT) a]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
exit [expr {[llength [lsearch -all $summary FAIL*]] > 0}]
