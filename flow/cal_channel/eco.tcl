# Channel partition repair after the clock tree

# Delay the dclk tree at its root
# The falling-edge converter capture needs at least 130 ps of dclk insertion
# at SS, and the tree alone gives about 90 to 115 ps. Three buffers at the
# dclk pin add about 60 ps, which leaves the insertion well inside the
# 290 ps that the partition may use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm dclk] getBPins] 0] getBBox]
set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set y [expr {double([$pin_box yMax]) / $dbu + 1.0}]
set net [get_nets dclk]
for {set stage 0} {$stage < 3} {incr stage} {
  set buffer [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name dclk_delay$stage -net_name dclk_delayed$stage]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
}

source $::env(WEAVER_ROOT)/flow/lib/eco_repair.tcl

# Repair the crossings' hold as shift sees them
# In shift both sides of the FIFO run on scan_clk, so each synchronizer's
# first stage holds against the other domain's pointer register, which the
# functional constraints release. Hold is repaired here with the release
# taken back, for the shift mode's sake.
unset_path_exceptions -hold -from [get_clocks dclk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks dclk]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
