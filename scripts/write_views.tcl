# Partition views at one corner

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
open_database $::env(DATABASE) [list $corner]

# Read the constraints as after the tree from the clock tree stage on
set tree_built [regexp {^[456]_} [file tail $::env(DATABASE)]]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Drop the input drivers, because write_timing_model would count their
# delay into every input arc and the top adds its own drivers.
set_drive 0 [all_inputs]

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
}

# The model includes the source latency, which the top supplies itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $results/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $results/$::env(DESIGN_NAME)_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
  puts "Wrote $results/$::env(DESIGN_NAME).lef"
}
