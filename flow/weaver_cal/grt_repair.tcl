# Top level repair after global routing

source $::env(WEAVER_ROOT)/flow/lib/legalize.tcl

# Read the SDC again, so that the port budgets count from the mean clock
# arrivals on the routed wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_clock_latency [all_registers -clock_pins]
set_propagated_clock [all_clocks]

# Keep the port paths out of the hold repair, and the forwarded clocks'
# outputs out of the repair altogether
# With the slow and the fast corner loaded, the flow's timer counts the
# port budgets from one corner's clock arrivals in both checks. On run 40's
# global route the port paths read up to 196 ps of hold miss (322 endpoints
# with them, 93 without), where the fast corner alone gives 81 endpoints
# and -34.3 ps, all between registers. Sign-off times the ports.
set_false_path -to [get_ports {ddc* ref_tready}]
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Repair slew, capacitance and fanout on the routed wires
estimate_parasitics -global_routing
set masters [::weaver_snapshot_masters]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize and route the changed nets again
# Only the new and the resized cells move (flow/lib/legalize.tcl). A full
# detailed placement moved all 50,761 cells of run 41 and the incremental
# route that followed ended over congestion, after which setup read -472 ps
# against -117 ps before the repair. The incremental route may end over a
# little congestion, which the detailed route clears.
global_route -start_incremental
::weaver_legalize_changed $masters
global_route -end_incremental -allow_congestion

# Repair setup, then hold
# The hold repair may use the HB delay cells, as after the tree. Its margin
# is 5 ps, as after the tree (flow/weaver_cal/eco.tcl).
estimate_parasitics -global_routing
set masters [::weaver_snapshot_masters]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin 5 -max_buffer_percent 10} message]} {
  utl::warn FLW 932 "Hold repair after global routing stopped: $message"
}
set_dont_use [get_lib_cells */HB*]
global_route -start_incremental
::weaver_legalize_changed $masters
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
