# Hold misses of one mode at one corner, in a session of its own
#
# The routed ECO (eco_route.tcl) runs this once for each mode and corner.
# Like the sign-off, it loads one corner's libraries, reads the routed
# wires' SPEF and the mode's own SDC with the tree built, so that each port
# budget counts from a register at the mean clock arrival of that corner,
# and propagates every clock. It writes each endpoint whose hold slack is
# under ECO_MARGIN ps as one line: the instance's full name, its pin, the
# hold slack and the setup slack at the pin in ps, the start point, and
# whether that is a port. With ECO_SETUP_PINS set, it writes instead the
# setup slack at each pin that the file names.
#
# The flow's session has both corners loaded and reads the flow SDC, whose
# shift paths are those of the functional clocks: on run 43's routed top it
# read the APB data inputs 15.1 ps inside their hold budget at the fast
# corner, where the shift mode misses it by 4.6 ps (runs/26_top_port_hold.rst).

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set corner $::env(ECO_CORNER)
open_database $::env(ECO_DATABASE) [list $corner]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The setup query: the setup slack at each pin named in ECO_SETUP_PINS, one
# line each (instance, pin, slack in ps or INF), and nothing else.
if {[info exists ::env(ECO_SETUP_PINS)] && $::env(ECO_SETUP_PINS) ne ""} {
  set in [open $::env(ECO_SETUP_PINS)]
  set out [open $::env(ECO_LIST) w]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line instance port
    set inst [sta::find_instance $instance]
    if {$inst eq "NULL" || $inst eq ""} {
      error "ECO setup query: no instance $instance"
    }
    set pin [$inst find_pin $port]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO setup query: no pin $instance/$port"
    }
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.2f [get_property [lindex $setup 0] slack]] : "INF"}]
    puts $out [list $instance $port $setup_slack]
    incr count
  }
  close $in
  close $out
  puts "ECO setup query: $count pins in [file tail $::env(ECO_SDC)] at $corner"
  exit
}

set margin $::env(ECO_MARGIN)
# Read every hold path first: a later find_timing_paths frees the paths
# that an earlier one returned.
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
  if {[$pin is_top_level_port]} {
    puts "ECO hold list: output [get_full_name $pin] at [format %.2f $slack] ps, not listed"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO hold list: no database pin for [get_full_name $pin]"
  }
  # The setup slack at the same pin bounds the delay that may be added
  set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  set setup_slack [expr {[llength $setup] ? [format %.2f [get_property [lindex $setup 0] slack]] : "INF"}]
  puts $out [list [get_full_name [$pin instance]] [[$iterm getMTerm] getName] \
    [format %.2f $slack] $setup_slack $start $kind]
  incr count
}
close $out
puts "ECO hold list: $count endpoints under $margin ps in [file tail $::env(ECO_SDC)] at $corner"
