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
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
report_tns
report_wns
