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

# Slew limits at the input pins
# write_timing_model gives the input pins no max_transition, so neither
# the top's repairs nor its sign-off judged the edge that a top wire brings
# to a partition pin: on run 56's routed top test_mode reached u_channel3
# with 727 ps at SS, where the partition's first cell allows 320 ps
# (runs/32_partition_pin_slew.rst). Each input pin gets the library's
# limit, which the platform's Liberty gives every cell pin at SS and FF,
# less the most that the partition's own wire adds to an edge of that
# size on its way from the pin to the pin's loads.
set cell_slew_limit 320.0
set limits [dict create]
foreach port [all_inputs] {
  set_input_transition $cell_slew_limit $port
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set added 0.0
  set loads 0
  set db_net [[[ord::get_db_block] findBTerm $name] getNet]
  set nets [expr {$db_net eq "NULL" ? {} : [get_nets -quiet [$db_net getName]]}]
  if {$db_net ne "NULL" && ![llength $nets]} {
    error "No net [$db_net getName] for input pin $name"
  }
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew eq "INF"} {
        continue
      }
      incr loads
      set added [expr {max($added, $slew - $cell_slew_limit)}]
    }
  }
  if {$loads} {
    dict set limits $name [format %.1f [expr {$cell_slew_limit - $added}]]
  }
}
set file_name $results/$::env(DESIGN_NAME)_$corner.lib
set in [open $file_name]
set text [read $in]
close $in
set written 0
dict for {name limit} $limits {
  set escaped [regsub -all {[][()\\.^$*+?{}|]} $name {\\&}]
  set pattern "(\\n(\\s*)pin\\(\"$escaped\"\\) .\\n\\s*direction : input;\\n)"
  if {[regsub $pattern $text "\\1\\2  max_transition : $limit;\n" text]} {
    incr written
  } else {
    error "No input pin $name in $file_name"
  }
}
set out [open $file_name w]
puts -nonewline $out $text
close $out
puts "Wrote max_transition on $written input pins of $file_name"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
  puts "Wrote $results/$::env(DESIGN_NAME).lef"
}
