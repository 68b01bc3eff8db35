# Timing repair after the clock tree

# Read the SDC again with the tree built, so that port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Drop the planned ideal latency that the placement SDC carried
# The tree now gives every register its real insertion.
unset_clock_latency [all_registers -clock_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold, and legalize the new cells
# A hold repair that reaches the buffer limit (RSZ-0060) is reported and
# the flow goes on, so that the misses show at sign-off. On the top's first
# tree it stopped at -207 ps on scan hops across 250 ps of tree skew.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 930 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
report_tns
report_wns
