# Clock pulse trim at one corner, in a session of its own
#
# The routed ECO (eco_route.tcl) runs this in sta once at SS and once at FF
# on the netlist and SPEF of the routed top. The session is that of the
# routed-delay step of make check-modeswitch (scripts/mode_switch_sdf.tcl):
# one corner's libraries, the same drivers and loads, no constraints. That
# step simulates with each arc's late delay at SS and its early delay at
# FF, so these sums use the same figures, and of several arcs between two
# pins the last, whose condition holds in that simulation.
#
# For each probe of the check it writes one line for every trial masters
# of the chain of buffers and inverters that serves the probe alone: the
# probe, the chain's cells and masters, the pulse distortion (the falling
# edge's delay from clk_wb less the rising edge's) in ps, the rising
# edge's delay in ps, the worst slew at the chain's outputs in ps and the
# rising edge's delay to the chain's first input in ps, which its load on
# the shared net moves. The masters in place come first, marked "now".

set corner $::env(ECO_CORNER)
set ::delay_side [expr {$corner eq "slow" ? "max" : "min"}]
set libs $::env([string toupper $corner]_LIB_FILES)
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_verilog $::env(ECO_NETLIST)
link_design weaver_cal

# Drive and load the clock ports as the mode-switch check does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_wb clk_nr scan_clk rst_n test_mode}]
set_load 10 [get_ports {core_clk_north core_clk_west}]
read_spef $::env(ECO_SPEF)

# The mux's own input on the clk_wb path of each of its cells
set mux_inputs [dict create \
  u_clock_mux.u_test_mux.u_cell B1 \
  u_clock_mux.u_join.u_cell A \
  u_clock_mux.u_wb_gate.u_cell CLK]

# Return the pins from clk_wb to a probe, each cell's input then output
proc clock_path {probe} {
  set pins {}
  set pin $probe
  while 1 {
    # A port's net has the port's name
    if {[catch {get_nets -of_objects $pin} net]} {
      set net [get_nets [get_full_name $pin]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      if {[get_full_name $port] ne "clk_wb"} {
        error "Pulse trim: [get_full_name $pin] is not reached from clk_wb"
      }
      return [linsert $pins 0 $port $pin]
    }
    set pins [linsert $pins 0 $driver $pin]
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $::mux_inputs $name]} {
      set pin [get_pins $name/[dict get $::mux_inputs $name]]
    } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      set pin [get_pins $name/A]
    } else {
      error "Pulse trim: $name ([get_property $cell ref_name]) on the clock path of [get_full_name $probe]"
    }
  }
}

# Delay of the last arc set between two pins, for a rising and a falling
# edge at the second, and whether it inverts
proc edge_delays {from to} {
  set edges [get_timing_edges -from $from -to $to]
  if {![llength $edges]} {
    error "Pulse trim: no timing arc from [get_full_name $from] to [get_full_name $to]"
  }
  # A clock gate's further arc sets hold a falling edge alone, and give
  # the rising edge a delay of 0
  set delays [dict create]
  foreach edge $edges {
    foreach rf {rise fall} {
      set delay [get_property $edge delay_${::delay_side}_$rf]
      if {$delay > 0.0 || [llength $edges] == 1} {
        dict set delays $rf $delay
      }
    }
  }
  return [list [dict get $delays rise] [dict get $delays fall] \
    [expr {[get_property [lindex $edges end] sense] eq "negative_unate"}]]
}

# Delays of the rising and the falling edge from clk_wb along a path
proc path_delays {pins} {
  set rise 0.0
  set fall 0.0
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    lassign [edge_delays $from $to] edge_rise edge_fall inverting
    if {$inverting} {
      lassign [list [expr {$fall + $edge_rise}] [expr {$rise + $edge_fall}]] rise fall
    } else {
      set rise [expr {$rise + $edge_rise}]
      set fall [expr {$fall + $edge_fall}]
    }
  }
  return [list $rise $fall]
}

# The buffers and inverters that serve this probe alone, the nearest four
# to the probe, upstream first
proc own_chain {pins} {
  set chain {}
  foreach {input output} [lrange [lreverse $pins] 0 end-1] {
    set net [get_nets -of_objects $output]
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net]]}]
    set cell [get_cells -of_objects $output]
    if {$loads != 1 || ![regexp {^(BUF|INV)x} [get_property $cell ref_name]] || [llength $chain] == 4} {
      break
    }
    set chain [linsert $chain 0 $cell]
  }
  return $chain
}

# Inverters that may take a hang position, in every threshold voltage
proc inverters {} {
  set masters {}
  foreach vt {L R SL} {
    foreach size {2 3 4 5 6 8 11 13} {
      lappend masters INVx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# The buffer of about the same drive for a cell that gives up its inversion
proc buffer_for {master} {
  if {![regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return $master
  }
  set sizes {1 BUFx2 2 BUFx2 3 BUFx3 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 11 BUFx10 13 BUFx12}
  return [dict get $sizes $size]_ASAP7_75t_$vt
}

proc chain_slew {chain} {
  set slew 0.0
  foreach cell $chain {
    set slew [expr {max($slew, [get_property [get_pins [get_full_name $cell]/Y] slew_max])}]
  }
  return $slew
}

proc chain_line {probe chain masters pins kind} {
  lassign [path_delays $pins] rise fall
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [lindex $chain 0]]/A]
  lassign [path_delays [lrange $pins 0 $first]] upstream
  return [list [get_full_name $probe] [lmap cell $chain {get_full_name $cell}] $masters \
    [format %.3f [expr {$fall - $rise}]] [format %.3f $rise] [format %.1f [chain_slew $chain]] \
    [format %.3f $upstream] $kind]
}

# Each probe, with the two inversions of its own chain at every pair of
# positions and of every size, the other cells buffers
set out [open $::env(ECO_LIST).part w]
set mux_load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_test_mux.u_cell/Y]] -filter "direction == input"] 0]
lassign [path_delays [lrange [clock_path $mux_load] 0 end-1]] rise fall
puts $out [list mux_output {} {} [format %.3f [expr {$fall - $rise}]] [format %.3f $rise] 0.0 0.0 now]
set probes [list {*}[get_pins u_channel*/core_clk] {*}[get_ports {core_clk_north core_clk_west}]]
foreach probe $probes {
  set pins [clock_path $probe]
  set chain [own_chain $pins]
  set now [lmap cell $chain {get_property $cell ref_name}]
  if {[llength [lsearch -all -glob $now INV*]] != 2} {
    error "Pulse trim: [get_full_name $probe] has [llength [lsearch -all -glob $now INV*]] inverters of its own, expected 2"
  }
  puts $out [chain_line $probe $chain $now $pins now]
  set trials 0
  set count [llength $chain]
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      foreach first_master [inverters] {
        foreach second_master [inverters] {
          set masters [lmap master $now {buffer_for $master}]
          lset masters $first $first_master
          lset masters $second $second_master
          foreach cell $chain master $masters {
            replace_cell $cell $master
          }
          puts $out [chain_line $probe $chain $masters $pins trial]
          incr trials
        }
      }
    }
  }
  foreach cell $chain master $now {
    replace_cell $cell $master
  }
  puts "Pulse trim: [get_full_name $probe], $trials trials on [join [lmap cell $chain {get_full_name $cell}] {, }] at $corner"
}
close $out
file rename -force $::env(ECO_LIST).part $::env(ECO_LIST)
