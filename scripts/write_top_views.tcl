# Top views in one mode at one corner

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
open_database $::env(DATABASE) [list $corner]

# Read the mode's constraints as after the tree from the clock tree stage on
set tree_built [regexp {^[456]_} [file tail $::env(DATABASE)]]
if {$tree_built} {
  set ::clock_tree_built 1
}

# Skip the input drivers while the constraints are read
# write_timing_model would count a driver's delay and slew into every arc,
# those of the clock ports too, and the chip adds its own drivers. In
# OpenSTA a later set_drive 0 does not replace a driving cell, so
# set_driving_cell is made to do nothing instead.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(WEAVER_ROOT)/constraints/${design}_${mode}.sdc
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
puts "Read constraints/${design}_${mode}.sdc without its input drivers"

# Remove the generated clocks behind the PLL port
# write_timing_model relates arcs only to clocks defined on ports. core_clk
# is generated on the clock mux output, so the registers behind it and the
# ref_* and ddc* ports would get no arcs at all. Without core_clk and the
# two forwarded clocks that derive from it, the mode's PLL clock propagates
# through the mux to the registers, and the case analysis on the other
# gate's enable keeps the other PLL clock out.
delete_generated_clock [get_clocks {core_clk_north core_clk_west}]
delete_generated_clock [get_clocks core_clk]
puts "Clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Use the tree from the clock tree stage on
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the extracted parasitics of a routed database
set spef [file rootname $::env(DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "Read $spef"
} else {
  estimate_parasitics -placement
  puts "Estimated parasitics from placement"
}

set view $results/${design}_${mode}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner \
  -cell_name $design $view
puts "Wrote $view"

if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "Wrote $::env(LEF)"
}
