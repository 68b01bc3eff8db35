# Mode constraints with resolved port budgets

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set database $::env(DATABASE)

# Load both sign-off corners
# at_mean_arrival then picks the register nearest the mean clock arrival
# at both, which is the pin that the written budgets keep.
open_database $database {slow fast}

# Take the extracted parasitics of a routed database
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "Read $spef"
} else {
  estimate_parasitics -placement
  puts "Estimated parasitics from placement"
}

# Read the constraints as after the tree from the clock tree stage on
if {[regexp {^[456]_} [file tail $database]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(WEAVER_ROOT)/constraints/${design}_${mode}.sdc
puts "Read constraints/${design}_${mode}.sdc"

write_sdc -no_timestamp $::env(SDC)
puts "Wrote $::env(SDC)"
