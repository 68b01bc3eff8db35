# Routed delays of the top for the mode switch

set corner $::env(CORNER)

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF SDF_FILE UNANNOTATED_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF} {
  if {![file exists $::env($name)]} {
    stop "$name $::env($name) is missing"
  }
}
set libs_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libs_name)]} {
  stop "$libs_name is not set, source the top's vars.sh first"
}

# Read the libraries of one corner with the partition's timing view
# No clock and no case analysis is set in this session, so the clock
# gates' conditional arcs can be read as the platform writes them.
define_corners $corner
set partition_view 0
foreach lib $::env($libs_name) {
  if {![file exists $lib]} {
    stop "$lib is missing"
  }
  read_liberty -corner $corner $lib
  if {[string match cal_channel_* [file tail $lib]]} {
    incr partition_view
  }
}
if {$partition_view != 1} {
  stop "$libs_name holds $partition_view timing views of cal_channel, expected 1"
}

read_verilog $::env(TOP_NETLIST)
link_design weaver_cal

# Drive the clock ports and load the forwarded clocks as the mode constraints do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_wb clk_nr scan_clk rst_n test_mode}]
set_load 10 [get_ports {core_clk_north core_clk_west}]

read_spef $::env(TOP_SPEF)
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $::env(UNANNOTATED_FILE)

write_sdf -corner $corner -divider . -digits 3 -no_timestamp $::env(SDF_FILE)
puts "Wrote $::env(SDF_FILE)"
