# Flat session of the top with its four partitions
#
# Sourced by scripts/flat_timing.tcl and by the routed ECO's flat hold
# lists (flow/weaver_cal/eco_flat_hold_list.tcl). The caller sets root,
# mode and corner and defines stop.

# Check that both levels are routed and extracted
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing, so flat timing cannot run"
  }
}

# Read the libraries of one corner
# The partition's timing view is left out, because its netlist stands in its place.
# The clock gates' arcs are read without their condition, as the sign-off
# times them (flow/lib/liberty.tcl).
source $root/flow/lib/liberty.tcl
define_corners $corner
foreach lib [weaver_ungated_libs $::env([string toupper $corner]_LIB_FILES) $::env(RESULTS_DIR)/flat_liberty] {
  if {![string match cal_channel_* [file tail $lib]]} {
    read_liberty -corner $corner $lib
  }
}

# Link the top over the partition's netlist
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design weaver_cal

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $root/constraints/weaver_cal_${mode}.sdc
set_propagated_clock [all_clocks]

# Restate each partition's own clock crossings
# The top's SDC sees a partition only at its pins, so the FIFO crossings
# inside it would be timed as synchronous paths between dclkN and
# core_clk, and in shift between the dclk and core branches of scan_clk.
# They keep the bounds of constraints/cal_channel_MODE.sdc in every mode,
# 900 ps with no hold check, from the same launching registers to the same
# capturing registers. No dclkN register lies outside its partition.
proc bound_crossing {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    stop "a partition crossing matches no register"
  }
  set_max_delay 900 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}
foreach channel {0 1 2 3} {
  set fifo u_channel$channel/u_fifo
  bound_crossing [get_pins -regexp "$fifo\\.write_(gray|pointer\\W+4\\W).*/CLK"] [get_pins $fifo.u_sync_write_gray.first_stage*/D]
  bound_crossing [get_pins $fifo.overflow_toggle*/CLK] [get_pins $fifo.u_sync_overflow.first_stage*/D]
  bound_crossing [get_pins $fifo.restart_acknowledge*/CLK] [get_pins $fifo.u_sync_restart_acknowledge.first_stage*/D]
  bound_crossing [get_pins $fifo.restart_request*/CLK] [get_pins $fifo.u_sync_restart_request.first_stage*/D]
  bound_crossing [get_pins $fifo.storage*/CLK] [get_pins $fifo.read_data*/D]
  bound_crossing [get_pins -regexp "$fifo\\.read_(gray|pointer\\W+4\\W).*/CLK"] [get_pins $fifo.u_sync_read_gray.first_stage*/D]
}
puts "Restated the FIFO crossings of the four partitions"

# Read the parasitics, the partition's once for each copy
# They are read after the SDC, because a load set later is timed wrongly
# until the parasitics are read again.
read_spef $::env(TOP_SPEF)
foreach channel {0 1 2 3} {
  read_spef -path u_channel$channel $::env(PARTITION_SPEF)
}
report_parasitic_annotation
