# Flat hold misses of one mode at one corner, in a session of its own
#
# The routed ECO (eco_route.tcl) runs this in sta once for each mode and
# corner, beside the sessions of eco_hold_list.tcl, and writes lines in
# their format. The top is linked over the partitions' routed netlist with
# both levels' parasitics, as make check-flat times it, so a path out of a
# partition is read with the partition's own cells, wires and derate. The
# partition's timing view leaves the derate out: on run 68's routed top,
# flat timing read -12.4 ps of hold at FF from u_coef.read_value in
# u_channel1 into g_channel[1].u_port/firmware_read_data, where the top
# against the view had left no chain (runs/34_rtl_mends_layout.rst). Only
# the top's own capture pins are listed, since the partition is hardened,
# and only paths from registers. The port budgets of the mode SDCs count
# from a clock arrival that this session finds elsewhere than the view
# sessions do: on run 68's route it read ref_tuser[0] into u_receiver at
# -84.9 ps of hold at FF, against -72.7 ps in the view sessions, whose
# figures equal the sign-off's.

set root $::env(WEAVER_ROOT)
set mode $::env(MODE)
set corner $::env(CORNER)

proc stop {message} {
  error "ECO flat hold list: $message"
}

source $root/scripts/flat_load.tcl

set margin $::env(ECO_MARGIN)
set partitions {^u_channel[0-3]/}
# Read every hold path first: a later find_timing_paths frees the paths
# that an earlier one returned
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  lappend ends [list $pin [get_property $path slack] [get_full_name $start] \
    [expr {[$start is_top_level_port] ? "port" : "pin"}]]
}
set out [open $::env(ECO_LIST) w]
set count 0
foreach end $ends {
  lassign $end pin slack start kind
  if {[$pin is_top_level_port] || [regexp $partitions [get_full_name $pin]] || $kind eq "port"} {
    continue
  }
  # The setup slack at the same pin bounds the delay that may be added
  set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  set setup_slack [expr {[llength $setup] ? [format %.2f [get_property [lindex $setup 0] slack]] : "INF"}]
  set instance [get_full_name [$pin instance]]
  set port [string range [get_full_name $pin] [string length $instance/] end]
  puts $out [list $instance $port [format %.2f $slack] $setup_slack $start $kind]
  incr count
}
close $out
puts "ECO flat hold list: $count top endpoints under $margin ps in mode $mode at $corner"
