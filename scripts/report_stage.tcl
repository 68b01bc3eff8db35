# Timing and size of a saved stage in one mode

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set block_name $::env(BLOCK)
set stage $::env(STAGE)
set mode $::env(MODE)
set prefix $::env(REPORTS_DIR)/${stage}_${mode}
open_database $::env(DATABASE) {slow fast}
read_sdc $::env(WEAVER_ROOT)/constraints/${block_name}_${mode}.sdc

# Apply the planned dclk insertion before the tree
# The flow SDC, constraints/cal_channel.sdc, gives the partition's dclk
# registers 150 ps of ideal latency until the tree is built. The mode SDCs
# leave it out, so a placed database is judged with the same figure here.
if {$block_name eq "cal_channel" && ![regexp {^[456]_} [file tail $::env(DATABASE)]]} {
  set_clock_latency 150 [all_registers -clock dclk -clock_pins]
}

# Give the partitions' dclk pins the same planned insertion at the top
# With ideal clocks the timer clocks a partition's registers at the ideal
# edge and takes its view's internal insertion off the pin. The dclk tree
# is not balanced against the converter's launch, so its planned insertion
# is added back at the pin.
if {$block_name eq "weaver_cal" && ![regexp {^[456]_} [file tail $::env(DATABASE)]]} {
  set_clock_latency 150 [get_pins u_channel*/dclk]
}
estimate_parasitics -placement
puts "Timing $block_name at $stage in mode $mode"

# Report the size
set summary [open $prefix.txt w]
puts $summary "# $block_name at $stage in mode $mode, written by scripts/report_stage.tcl"
dict for {key value} [design_figures] {
  if {![string is integer $value]} {
    set value [format %.2f $value]
  }
  puts $summary [format "%-16s %s" $key $value]
}

# Report setup at SS and hold at FF
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "%-16s %.1f" setup_wns_ps [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
puts $summary [format "%-16s %.1f" setup_tns_ps [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
puts $summary [format "%-16s %.1f" hold_wns_ps [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
puts $summary [format "%-16s %.1f" hold_tns_ps [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end -digits 1 \
  > $prefix.endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $prefix.drv.rpt

set in [open $prefix.txt]
puts [read $in]
close $in
