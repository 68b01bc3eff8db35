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

# Check that both levels are routed and extracted
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing, so flat timing cannot run"
  }
}
puts "Flat timing of weaver_cal in mode $mode at $corner"

# Read the libraries of one corner
# The partition's timing view is left out, because its netlist stands in its place.
# The clock gates' arcs are read without their condition, as the sign-off
# times them (flow/lib/liberty.tcl).
source $root/flow/lib/liberty.tcl
define_corners $corner
foreach lib [weaver_ungated_libs $::env([string toupper $corner]_LIB_FILES) $::env(RESULTS_DIR)/flat_liberty] {
  if {![string match cal_channel_* [file tail $lib]]} {
    read_liberty -corner $corner $lib
  }
}

# Link the top over the partition's netlist
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design weaver_cal

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $root/constraints/weaver_cal_${mode}.sdc
set_propagated_clock [all_clocks]

# Restate each partition's own clock crossings
# The top's SDC sees a partition only at its pins, so the FIFO crossings
# inside it would be timed as synchronous paths between dclkN and
# core_clk, and in shift between the dclk and core branches of scan_clk.
# They keep the bounds of constraints/cal_channel_MODE.sdc in every mode,
# 900 ps with no hold check, from the same launching registers to the same
# capturing registers. No dclkN register lies outside its partition.
proc bound_crossing {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    stop "a partition crossing matches no register"
  }
  set_max_delay 900 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}
foreach channel {0 1 2 3} {
  set fifo u_channel$channel/u_fifo
  bound_crossing [get_pins -regexp "$fifo\\.write_(gray|pointer\\W+4\\W).*/CLK"] [get_pins $fifo.u_sync_write_gray.first_stage*/D]
  bound_crossing [get_pins $fifo.overflow_toggle*/CLK] [get_pins $fifo.u_sync_overflow.first_stage*/D]
  bound_crossing [get_pins $fifo.restart_acknowledge*/CLK] [get_pins $fifo.u_sync_restart_acknowledge.first_stage*/D]
  bound_crossing [get_pins $fifo.restart_request*/CLK] [get_pins $fifo.u_sync_restart_request.first_stage*/D]
  bound_crossing [get_pins $fifo.storage*/CLK] [get_pins $fifo.read_data*/D]
  bound_crossing [get_pins -regexp "$fifo\\.read_(gray|pointer\\W+4\\W).*/CLK"] [get_pins $fifo.u_sync_read_gray.first_stage*/D]
}
puts "Restated the FIFO crossings of the four partitions"

# Read the parasitics, the partition's once for each copy
# They are read after the SDC, because a load set later is timed wrongly
# until the parasitics are read again.
read_spef $::env(TOP_SPEF)
foreach channel {0 1 2 3} {
  read_spef -path u_channel$channel $::env(PARTITION_SPEF)
}
report_parasitic_annotation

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
