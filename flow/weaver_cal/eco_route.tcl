# ECO on the routed top
#
# Runs at the start of the fill stage (PRE_FILLCELL_TCL), on the detailed
# route's database. It times the design on the extracted wires, repairs the
# setup and hold misses that remain, legalizes the new cells and routes the
# changed nets again. Without a miss it changes nothing.

source $::env(WEAVER_ROOT)/flow/lib/legalize.tcl

# Time the routed design as the repair after the tree does: the flow SDC
# read with the tree built, every clock propagated
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_clock_latency [all_registers -clock_pins]
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
# The extraction rules of the platform, as the final report reads them. The
# extraction runs in a session of its own (eco_extract.tcl), on the database
# as it stands, and this session reads its SPEF.
proc eco_extract {stem database} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  exec env ECO_DATABASE=$database ECO_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -exit $::env(WEAVER_ROOT)/flow/weaver_cal/eco_extract.tcl \
    > $::env(LOG_DIR)/$stem.log 2>@1
  read_spef $spef
}
eco_extract 5_2_eco_before $::env(RESULTS_DIR)/5_2_route.odb

# Clock pulse trim
# The shortest core_clk pulse at the partition pins and forwarded clocks
# is half a wideband period less the difference between the falling and
# the rising edge's delay from clk_wb. Each cell adds a few ps of such
# difference, by corner, slew and load, and an inverter adds it with the
# opposite sign, so the sum on run 68's routed top was -6.2 ps at FF at
# u_channel3/core_clk and +9.8 ps at SS at core_clk_west, 460.8 ps at the
# shortest against 470 ps (runs/31_clock_duty_cycle.rst). The routed
# delays fix the sum, so it is trimmed here: each probe's own chain of
# buffers and inverters, the two inverters of its hang chain among them,
# is given the pair of inversion positions and inverter masters that
# brings the worse of its SS and FF differences nearest zero. The sums
# come from one sta session a corner, as make check-modeswitch computes
# them (eco_clock_pulse.tcl). A trial is refused where it raises the
# slew at the chain's outputs, moves the probe's insertion by more than
# 5 ps, since the port budgets and the partitions' clock arrivals move
# with it, or moves the edge at the chain's first input by more than
# 0.5 ps, since that input loads a net of the register tree. On run 68's
# route, trials that put an INVx13 in place of the INVx4 at the head of
# the chains to u_channel0 and u_channel1 delayed the tree behind
# clkbuf_0_net565_regs by 4.8 ps at that buffer and 12.4 ps at
# ready_rst_n, and this session's worst setup slack fell from -54.6 to
# -66.4 ps. A chain is changed only where that gains 0.5 ps.
set ::weaver_pulse_latency 5.0
set ::weaver_pulse_upstream 0.5
set ::weaver_pulse_gain 0.5
proc eco_pulse_trim {stem spef} {
  set sta [auto_execok sta]
  if {$sta eq ""} {
    error "ECO: sta is not on PATH, so the clock pulse cannot be trimmed"
  }
  set netlist $::env(RESULTS_DIR)/$stem.v
  write_verilog $netlist
  set script $::env(RESULTS_DIR)/${stem}_sessions.sh
  set out [open $script w]
  puts $out "status=0"
  foreach corner {slow fast} {
    set list $::env(RESULTS_DIR)/${stem}_$corner.txt
    file delete $list
    set command [list env ECO_NETLIST=$netlist ECO_SPEF=$spef ECO_CORNER=$corner ECO_LIST=$list \
      {*}$sta -no_init -threads 1 -exit $::env(WEAVER_ROOT)/flow/weaver_cal/eco_clock_pulse.tcl]
    set quoted [lmap word $command {string cat ' [string map {' '\\''} $word] '}]
    puts $out "[join $quoted] > '$::env(LOG_DIR)/${stem}_$corner.log' 2>&1 &"
    puts $out "pid_$corner=\$!"
  }
  puts $out "wait \$pid_slow || status=1"
  puts $out "wait \$pid_fast || status=1"
  puts $out "exit \$status"
  close $out
  if {[catch {exec sh $script} message]} {
    error "ECO: a pulse session failed ($message); see $::env(LOG_DIR)/${stem}_*.log"
  }
  # probe -> {kind masters} -> cells, and per corner the difference, the
  # rising edge's delay, the slew and the delay to the chain's first input
  set trials [dict create]
  foreach corner {slow fast} {
    set list $::env(RESULTS_DIR)/${stem}_$corner.txt
    if {![file exists $list]} {
      error "ECO: the $corner pulse session wrote no list; see $::env(LOG_DIR)/${stem}_$corner.log"
    }
    set in [open $list]
    while {[gets $in line] >= 0} {
      lassign $line probe cells masters difference rise slew upstream kind
      dict set trials $probe [list $kind $masters] cells $cells
      dict set trials $probe [list $kind $masters] $corner [list $difference $rise $slew $upstream]
    }
    close $in
  }
  if {[dict size $trials] != 7} {
    error "ECO: the pulse sessions give [dict size $trials] probes, expected 7"
  }
  set changed 0
  dict for {probe options} $trials {
    if {$probe eq "mux_output"} {
      continue
    }
    set now_keys [lsearch -all -inline -index 0 [dict keys $options] now]
    if {[llength $now_keys] != 1} {
      error "ECO: the pulse sessions give $probe as it stands [llength $now_keys] times"
    }
    set now_masters [lindex $now_keys 0 1]
    set now [dict get $options [lindex $now_keys 0]]
    set best $now_masters
    set best_score INF
    dict for {key entry} $options {
      if {![dict exists $entry slow] || ![dict exists $entry fast]} {
        error "ECO: the pulse sessions do not both give $probe with [lindex $key 1]"
      }
      set refused 0
      foreach corner {slow fast} {
        lassign [dict get $entry $corner] difference rise slew upstream
        lassign [dict get $now $corner] now_difference now_rise now_slew now_upstream
        if {$slew > $now_slew + 0.05 || abs($rise - $now_rise) > $::weaver_pulse_latency
            || abs($upstream - $now_upstream) > $::weaver_pulse_upstream} {
          set refused 1
        }
      }
      set score [expr {max(abs([lindex [dict get $entry slow] 0]), abs([lindex [dict get $entry fast] 0]))}]
      if {[lindex $key 0] eq "now"} {
        set now_score $score
      } elseif {!$refused && ($best_score eq "INF" || $score < $best_score)} {
        set best [lindex $key 1]
        set best_score $score
      }
    }
    set line [format "%s: %.2f ps at SS, %.2f ps at FF (%s)" $probe [lindex [dict get $now slow] 0] \
      [lindex [dict get $now fast] 0] [join $now_masters {, }]]
    if {$best_score eq "INF" || $now_score - $best_score < $::weaver_pulse_gain} {
      puts "ECO pulse trim, kept $line"
      continue
    }
    set entry [dict get $options [list trial $best]]
    foreach name [dict get $entry cells] master $best {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $name for the pulse trim"
      }
      set old [[$inst getMaster] getName]
      if {$old ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set ::weaver_pulse_cells $name [list $old $master]
        incr changed
      }
    }
    puts [format "ECO pulse trim, %s; now %.2f ps at SS, %.2f ps at FF, insertion %+.1f ps at SS (%s)" $line \
      [lindex [dict get $entry slow] 0] [lindex [dict get $entry fast] 0] \
      [expr {[lindex [dict get $entry slow] 1] - [lindex [dict get $now slow] 1]}] [join $best {, }]]
  }
  return $changed
}
set ::weaver_pulse_cells [dict create]

# Trim before the hold lists, which then read the trimmed clock from a
# database of their own
set ::weaver_masters_before [::weaver_snapshot_masters]
set ::weaver_lists_database $::env(RESULTS_DIR)/5_2_route.odb
set trimmed [eco_pulse_trim 5_2_eco_pulse $::env(RESULTS_DIR)/5_2_eco_before.spef]
utl::info FLW 961 "ECO: the clock pulse trim changed $trimmed cells"
if {$trimmed} {
  set ::weaver_lists_database $::env(RESULTS_DIR)/5_2_eco_trim.odb
  orfs_write_db $::weaver_lists_database
}

# Keep the port paths out of the hold repair, and the forwarded clocks'
# outputs out of the repair altogether
# With the slow and the fast corner loaded, the flow's timer counts the
# port budgets from one corner's clock arrivals in both checks. On run 38's
# routed database the ddc and ref_tready outputs read about 200 ps of hold
# miss and 48.5 ps of setup miss here, where the sign-off, one corner a
# session, meets both. Sign-off times the ports.
set_false_path -to [get_ports {ddc* ref_tready}]
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Hold on the port paths, mode by mode
# The flow's session leaves the port paths out of its hold repair above.
# Their misses are read here as the sign-off reads them: one session for
# each mode and corner (eco_hold_list.tcl), each with one corner's
# libraries and the mode's own SDC. Given run 43's routed top and the
# sign-off's SPEF, these sessions gave the sign-off's hold figures to
# 0.1 ps: -74.5 ps at FF and -81.4 ps at SS on the ref_* inputs into
# u_receiver, -55.8 ps at FF on scan_in into the first scan flops in shift
# mode, and 87 and 106 missing endpoints at FF in wb and in shift
# (runs/26_top_port_hold.rst).
# The target is 10 ps of hold slack, 5 ps above the repair's margin, since
# the delays below are estimates and the new wires add to them.
set ::weaver_port_hold_target 10.0
# Register paths that the mode sessions read under this many ps after the
# flow's repair get a chain as well (below)
set ::weaver_register_hold_floor 5.0

# The sessions read the libraries of their corner with the clock gates'
# arcs unconditioned, as the sign-off times them (flow/lib/liberty.tcl).
source $::env(WEAVER_ROOT)/flow/lib/liberty.tcl
proc eco_session_libs {corner} {
  return [weaver_ungated_libs $::env([string toupper $corner]_LIB_FILES) $::env(RESULTS_DIR)/eco_liberty]
}

# Runs the list sessions three at a time and returns, for every listed pin,
# {instance port} -> {fast F slow S setup U start P kind K}: the worst hold
# slack at each corner over the modes, the worst setup slack at the slow
# corner, and the start point of the worst hold miss.
#
# Flat sessions list the top's capture pins as make check-flat times them,
# with the partitions' netlist and wires (eco_flat_hold_list.tcl), on a
# netlist written here from this session, which must hold the database.
proc eco_mode_hold {stem database spef} {
  set corner_libs [dict create slow [eco_session_libs slow] fast [eco_session_libs fast]]
  set sta [auto_execok sta]
  if {$sta eq ""} {
    error "ECO: sta is not on PATH, so the flat hold lists cannot be read"
  }
  set netlist $::env(RESULTS_DIR)/$stem.v
  write_verilog $netlist
  # The partition's results lie beside the abstract that the top reads
  set partition_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */cal_channel.lef]
  if {$partition_lef eq ""} {
    error "ECO: ADDITIONAL_LEFS names no cal_channel.lef, so the partition's netlist is not found"
  }
  set partition_dir [file dirname $partition_lef]
  set sessions {}
  foreach kind {view flat} {
    foreach mode {wb nr shift} {
      foreach corner {slow fast} {
        set name [expr {$kind eq "view" ? "${stem}_${mode}_$corner" : "${stem}_flat_${mode}_$corner"}]
        lappend sessions [list $kind $mode $corner \
          $::env(RESULTS_DIR)/$name.txt $::env(LOG_DIR)/$name.log]
      }
    }
  }
  set script $::env(RESULTS_DIR)/${stem}_sessions.sh
  set out [open $script w]
  puts $out "status=0"
  set batch 0
  foreach session $sessions {
    lassign $session kind mode corner list log
    file delete $list
    if {$kind eq "view"} {
      set command [list env ECO_DATABASE=$database ECO_SPEF=$spef ECO_CORNER=$corner \
        [string toupper $corner]_LIB_FILES=[dict get $corner_libs $corner] \
        ECO_SDC=$::env(WEAVER_ROOT)/constraints/weaver_cal_$mode.sdc \
        ECO_MARGIN=$::weaver_port_hold_target ECO_LIST=$list \
        $::env(OPENROAD_EXE) -no_init -threads 1 -exit \
        $::env(WEAVER_ROOT)/flow/weaver_cal/eco_hold_list.tcl]
    } else {
      # Each flat session writes its Liberty copies in a folder of its own
      set command [list env MODE=$mode CORNER=$corner TOP_NETLIST=$netlist TOP_SPEF=$spef \
        RESULTS_DIR=$::env(RESULTS_DIR)/eco_flat_${mode}_$corner \
        PARTITION_NETLIST=$partition_dir/6_final.v PARTITION_SPEF=$partition_dir/6_final.spef \
        ECO_MARGIN=$::weaver_port_hold_target ECO_LIST=$list \
        {*}$sta -no_init -threads 1 -exit $::env(WEAVER_ROOT)/flow/weaver_cal/eco_flat_hold_list.tcl]
    }
    set quoted [lmap word $command {string cat ' [string map {' '\\''} $word] '}]
    puts $out "[join $quoted] > '$log' 2>&1 &"
    puts $out "pid$batch=\$!"
    incr batch
    if {$batch == 3} {
      for {set i 0} {$i < $batch} {incr i} {
        puts $out "wait \$pid$i || status=1"
      }
      set batch 0
    }
  }
  for {set i 0} {$i < $batch} {incr i} {
    puts $out "wait \$pid$i || status=1"
  }
  puts $out "exit \$status"
  close $out
  if {[catch {exec sh $script} message]} {
    error "ECO: a hold list session failed ($message); see $::env(LOG_DIR)/${stem}_*.log"
  }
  set found [dict create]
  foreach session $sessions {
    lassign $session kind mode corner list log
    if {![file exists $list]} {
      error "ECO: the $kind hold session of $mode at $corner wrote no list; see $log"
    }
    set in [open $list]
    while {[gets $in line] >= 0} {
      lassign $line instance port hold setup start kind
      set key [list $instance $port]
      if {![dict exists $found $key]} {
        dict set found $key [dict create fast INF slow INF setup INF start $start kind $kind worst INF]
      }
      set entry [dict get $found $key]
      if {$hold < [dict get $entry $corner] || [dict get $entry $corner] eq "INF"} {
        dict set entry $corner $hold
      }
      if {$hold < [dict get $entry worst] || [dict get $entry worst] eq "INF"} {
        dict set entry worst $hold
        dict set entry start $start
        dict set entry kind $kind
      }
      if {$corner eq "slow" && $setup ne "INF" \
          && ([dict get $entry setup] eq "INF" || $setup < [dict get $entry setup])} {
        dict set entry setup $setup
      }
      dict set found $key $entry
    }
    close $in
  }
  return $found
}

# The setup slack at SS of every listed pin, from one session a mode
# (eco_hold_list.tcl's setup query): {instance port} -> the worst over the
# modes. The hold lists of the slow sessions name only pins whose hold is
# under the target at SS, so a pin listed only at FF had its chain bounded
# by the flow's own session alone, which has both corners loaded and the
# flow SDC. On run 50's route the query read the same 111 to 125 ps at
# u_sram_out3's data pins as that session did; it makes the bound the
# sign-off's view of each mode for every pin.
proc eco_mode_setup {stem database spef keys} {
  set libs [eco_session_libs slow]
  set pins $::env(RESULTS_DIR)/${stem}_pins.txt
  set out [open $pins w]
  foreach key $keys {
    puts $out $key
  }
  close $out
  set script $::env(RESULTS_DIR)/${stem}_sessions.sh
  set out [open $script w]
  puts $out "status=0"
  set lists {}
  set batch 0
  foreach mode {wb nr shift} {
    set list $::env(RESULTS_DIR)/${stem}_${mode}_slow.txt
    lappend lists $list
    set command [list env ECO_DATABASE=$database ECO_SPEF=$spef ECO_CORNER=slow \
      SLOW_LIB_FILES=$libs \
      ECO_SDC=$::env(WEAVER_ROOT)/constraints/weaver_cal_$mode.sdc \
      ECO_SETUP_PINS=$pins ECO_LIST=$list \
      $::env(OPENROAD_EXE) -no_init -threads 1 -exit \
      $::env(WEAVER_ROOT)/flow/weaver_cal/eco_hold_list.tcl]
    set quoted [lmap word $command {string cat ' [string map {' '\\''} $word] '}]
    puts $out "[join $quoted] > '$::env(LOG_DIR)/${stem}_${mode}_slow.log' 2>&1 &"
    puts $out "pid$batch=\$!"
    incr batch
  }
  for {set i 0} {$i < $batch} {incr i} {
    puts $out "wait \$pid$i || status=1"
  }
  puts $out "exit \$status"
  close $out
  if {[catch {exec sh $script} message]} {
    error "ECO: a setup query session failed ($message); see $::env(LOG_DIR)/${stem}_*.log"
  }
  set found [dict create]
  foreach list $lists {
    set count 0
    set in [open $list]
    while {[gets $in line] >= 0} {
      lassign $line instance port setup
      set key [list $instance $port]
      incr count
      if {$setup eq "INF"} {
        continue
      }
      if {![dict exists $found $key] || $setup < [dict get $found $key]} {
        dict set found $key $setup
      }
    }
    close $in
    if {$count != [llength $keys]} {
      error "ECO: the setup query $list has $count of [llength $keys] pins"
    }
  }
  return $found
}

# Delays of the HB delay cells in ps, from the platform's RVT Liberty: the
# early figures are the rise delay at the tables' smallest point (5 ps
# input slew, 0.36 fF) at FF and at SS, less the 5% early derate; the late
# figure is the fall delay at 20 ps and 1.44 fF at SS, with the 5% late
# derate. The chains are sized with them; the lists after the route give
# the real figures.
set ::weaver_hb_delays [dict create \
  HB4xp67_ASAP7_75t_R {fast 33.5 slow 65.3 late 107.2} \
  HB3xp67_ASAP7_75t_R {fast 25.7 slow 49.8 late 80.9} \
  HB2xp67_ASAP7_75t_R {fast 18.8 slow 35.7 late 56.8} \
  HB1xp67_ASAP7_75t_R {fast 12.5 slow 23.0 late 35.5}]

# The cells of the chain for one pin: HB4 cells while the fast corner's
# need exceeds an HB3's delay, then the smallest cell that covers the rest,
# then HB1 cells until the slow corner's need is covered too. Returns the
# list of masters, empty when the setup slack cannot take the chain.
proc eco_chain {need_fast need_slow setup} {
  set chain {}
  set sums [dict create fast 0.0 slow 0.0 late 0.0]
  set add {{cell} {
    upvar chain chain sums sums
    lappend chain $cell
    foreach key {fast slow late} {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $::weaver_hb_delays $cell $key]}]
    }
  }}
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  while {$need_fast - [dict get $sums fast] > [dict get $::weaver_hb_delays HB3xp67_ASAP7_75t_R fast]} {
    apply $add HB4xp67_ASAP7_75t_R
  }
  if {$need_fast > [dict get $sums fast]} {
    foreach cell $cells {
      if {[dict get $sums fast] + [dict get $::weaver_hb_delays $cell fast] >= $need_fast} {
        apply $add $cell
        break
      }
    }
  }
  while {$need_slow > [dict get $sums slow]} {
    apply $add HB1xp67_ASAP7_75t_R
  }
  # Keep 20 ps of the setup slack
  if {$setup ne "INF" && [dict get $sums late] > $setup - 20.0} {
    return {}
  }
  return $chain
}

# Puts the chain of delay cells in front of one pin, at the pin. The cell's
# origin served for a standard cell, but for an SRAM it is the macro's
# corner: in release run 50 the HB1 cells of u_sram_out3's data pins were
# legalized there and drove up to 10 fF of wire to their pins, 144 ps at SS
# where the chain's figure is 35.5 ps, which took setup in wb from 113.3 ps
# to -21.1 ps at wd_in[15] (runs/28_release_run.rst).
proc eco_insert_chain {instance port chain} {
  set block [ord::get_db_block]
  set pin [[sta::find_instance $instance] find_pin $port]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set location [list $x $y]
  } else {
    set location [[$iterm getInst] getLocation]
  }
  set driven $net
  foreach cell $chain {
    set master [[ord::get_db] findMaster $cell]
    set name eco_port_hold_[incr ::weaver_port_hold_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $output
    set driven $output
  }
  $iterm disconnect
  $iterm connect $driven
}
set ::weaver_port_hold_count 0

# Drivers of slow edges
# The sign-off's limit is 0.32 ns at SS. On run 43's routed top, three
# HB4xp67 delay cells of the repair after global routing drove long wires
# to the partition's output registers with 0.304 to 0.324 ns at their
# loads, two of them over the limit. Each driver whose net reaches
# 0.29 ns here gets a BUFx4 beside it that takes over all its loads, where
# its setup slack has room for the buffer. The partition's input pins are
# left out: its timing view gives them no slew limit.
set ::weaver_slew_limit 290.0
proc eco_slow_drivers {} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $::weaver_slew_limit} {
      continue
    }
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      set name [get_full_name $driver]
      if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
        dict set drivers $name [list $driver $slew]
      }
    }
  }
  return $drivers
}

# The slowest edge at the loads of a driver's net
proc eco_load_slew {driver} {
  set worst 0.0
  set net [get_nets -quiet -of_objects $driver]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Mends a slow edge: a driver of the BUF or INV family is sized up its
# ladder; any other driver gets a BUFx4 beside it that takes all its loads,
# and that buffer is sized up the BUF ladder. The cell kept is the weakest
# that brings the slowest edge at the loads to weaver_slew_limit, or else
# the one with the fastest edge; a cell is refused where the setup slack at
# the output falls under the smaller of its value before and 30 ps.
# Until run 66 the pass put a BUFx4 beside every such driver: behind the
# BUFx10 place5206 of g_channel[0].u_port, which drove 120 loads with
# 328.7 ps, the BUFx4 reached 485 ps, and the sign-off of run 66 failed on
# 120 pins over the limit. Returns a line that gives each step.
proc eco_mend_slow_driver {driver slew setup} {
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set steps [format "%s reaches %.1f ps, setup slack %s ps" [get_full_name $driver] $slew $setup]
  if {[llength [eco_stronger_cells $master]]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set pin $driver
    append steps "; sized"
  } else {
    eco_buffer_driver $driver BUFx4_ASAP7_75t_R
    set inst [[ord::get_db_block] findInst eco_slew_$::weaver_slew_count]
    set pin [get_pins eco_slew_$::weaver_slew_count/Y]
    set master BUFx4_ASAP7_75t_R
    append steps [format "; BUFx4 %s beside it %.1f ps" [$inst getName] [eco_load_slew $pin]]
  }
  set floor [expr {$setup eq "INF" ? "INF" : min($setup, 30.0)}]
  set kept $master
  set kept_slew [eco_load_slew $pin]
  foreach cell [eco_stronger_cells $master] {
    if {$kept_slew <= $::weaver_slew_limit} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set step_slew [eco_load_slew $pin]
    set step_setup [get_property $pin slack_max]
    if {$floor ne "INF" && $step_setup ne "INF" && $step_setup < $floor} {
      append steps [format ", %s refused (%.1f ps, setup %.1f ps)" $cell $step_slew $step_setup]
      continue
    }
    append steps [format ", %s %.1f ps" $cell $step_slew]
    if {$step_slew < $kept_slew} {
      set kept $cell
      set kept_slew $step_slew
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  if {$kept_slew > $::weaver_slew_limit} {
    utl::warn FLW 960 "ECO: [get_full_name $pin] still reaches [format %.1f $kept_slew] ps at its loads as $kept; its loads are split"
    append steps "; kept $kept; [eco_split_loads $inst]"
    return $steps
  }
  return "$steps; kept $kept"
}

# Splits a slow net's loads between its driver and copies of it
# On run 67's routed top the ECO sized g_channel[0].u_port's place5206 up
# to BUFx16f, and its 120 loads over 87 um of wire still saw up to
# 325.9 ps at SS and 351.4 ps at FF, against 320 ps at sign-off. The loads
# are halved along the wider side of their box, and a copy of the driver,
# fed from the driver's input, drives the half farther from it from that
# half's centre. A group is halved again while it holds more loads or spans
# more than the figures below. The copies are new cells, and the driver's
# net is routed again (weaver_split_nets).
#
# The copies then load the driver's input net. On run 70's routed top the
# split of place4321 (83 loads) left the driver and four copies as
# BUFx16f, each with 10 to 42 loads, on the net of place4325, a BUFx6f
# that already drove 59 loads with 223.1 ps at SS. That net's extracted
# wire grew from 21.8 to 29.3 fF and its pin load by 10.1 fF, and the
# sign-off read 325.2 to 367.9 ps at seven of its loads, where this session
# had read 227.5 ps: a pin added to an extracted net counts here with its
# pin load and without its wire. So each copy is sized to its own loads
# (eco_size_split_copy), and the input net's driver is sized up to the
# fastest edge (eco_size_split_input).
set ::weaver_split_loads 48
set ::weaver_split_span 40.0
set ::weaver_split_count 0
set ::weaver_split_nets {}
proc eco_split_loads {inst} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set output [$inst findITerm Y]
  set input [[$inst findITerm A] getNet]
  set groups [list [list $inst [$output getNet]]]
  set copies {}
  set steps {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    lassign $group driver net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $::weaver_split_loads && $width + $height <= $::weaver_split_span} {
      lappend steps [format "%s keeps %d loads over %.1f by %.1f um" [$driver getName] [llength $loads] $width $height]
      continue
    }
    if {[llength $loads] < 2} {
      continue
    }
    # Halve the loads along the wider side of their box
    set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set middle [expr {[llength $loads] / 2}]
    set halves [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]]
    set centres {}
    foreach half $halves {
      set x 0.0
      set y 0.0
      foreach load $half {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      lappend centres [list [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]]
    }
    # The copy takes the half whose centre lies farther from the driver
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    set distances [lmap centre $centres {
      expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
    }]
    set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
    lassign [lindex $centres $far] x y
    set name eco_split_[incr ::weaver_split_count]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach load [lindex $halves $far] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend ::weaver_split_nets [$net getName]
    lappend copies $copy
    lappend steps [format "%s at (%.1f, %.1f) um takes %d of %d loads from %s" \
      $name $x $y [llength [lindex $halves $far]] [llength $loads] [$driver getName]]
    lappend groups [list $driver $net] [list $copy $copy_net]
  }
  # The input net's driver, then each copy to its loads
  set input_driver [eco_net_driver $input]
  if {$input_driver eq "" || ![llength [eco_stronger_cells [get_property [get_cells -of_objects $input_driver] ref_name]]]} {
    utl::warn FLW 962 "ECO: the input net [$input getName] of the split [$inst getName] has no driver of the BUF or INV family to size"
  } else {
    lappend steps [eco_size_split_input $input_driver]
  }
  foreach copy $copies {
    lappend steps [eco_size_split_copy $copy $input_driver]
  }
  return [join $steps {; }]
}

# The driver pin of a database net, as a pin of this session's timer, or
# an empty string where it has no driver of the standard cells
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [eco_sta_pin $iterm]
      if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return $pin
      }
    }
  }
  return ""
}

# This session's timer's pin of a database pin
proc eco_sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# The cells of a driver's family that the flow may use, weakest first, up
# to the driver's own
proc eco_weaker_cells {master} {
  if {![regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(\w+)$} $master -> family size vt]} {
    return [list $master]
  }
  set cells {}
  foreach step [dict get $::weaver_ladders $family] {
    set cell ${step}_ASAP7_75t_$vt
    if {$cell eq $master} {
      break
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell]} {
        set barred 1
      }
    }
    if {!$barred && [[ord::get_db] findMaster $cell] ne "NULL"} {
      lappend cells $cell
    }
  }
  return [concat $cells [list $master]]
}

# Sizes a copy of a split driver, from the weakest cell of its family up
# to its own: of the cells whose slowest edge at the copy's loads is within
# weaver_split_slew, the one with the most setup slack is kept, or a weaker
# one within 1 ps of it; where none meets the edge, the one with the
# fastest edge. The setup slack is the smaller of those at the copy's
# output and at the input net's driver, which counts the copy's pin load
# on the input net. The copy's net is new and has no extracted wire, so it
# is given a lumped wire load for the choice: the half perimeter of the box
# of its pins times weaver_split_wire_factor times the platform's signal
# wire capacitance per um (0.173 fF/um, setRC.tcl), with the factor for
# the branches of a net of about ten loads.
set ::weaver_split_slew 150.0
set ::weaver_split_wire_factor 1.5
set ::weaver_split_wire_cap 0.173
proc eco_size_split_copy {inst input_driver} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$span * $::weaver_split_wire_factor * $::weaver_split_wire_cap}]
  set pin [eco_sta_pin [$inst findITerm Y]]
  set_load $wire [get_nets -of_objects $pin]
  set trials {}
  foreach cell [eco_weaker_cells [[$inst getMaster] getName]] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set slew [eco_load_slew $pin]
    set slacks {}
    foreach probe [concat [list $pin] $input_driver] {
      set slack [get_property $probe slack_max]
      lappend slacks [expr {$slack eq "INF" ? 1e9 : $slack}]
    }
    lappend trials [list $cell $slew [tcl::mathfunc::min {*}$slacks] [lindex $slacks 0]]
  }
  set met {}
  foreach trial $trials {
    if {[lindex $trial 1] <= $::weaver_split_slew} {
      lappend met $trial
    }
  }
  if {[llength $met]} {
    set best [tcl::mathfunc::max {*}[lmap trial $met {lindex $trial 2}]]
    foreach trial $met {
      if {[lindex $trial 2] >= $best - 1.0} {
        set kept [lindex $trial 0]
        break
      }
    }
  } else {
    set kept [lindex [lsort -real -index 1 $trials] 0 0]
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  # The lumped load served the choice only: the session's other new nets
  # have none
  set_load 0 [get_nets -of_objects $pin]
  set line [lmap trial $trials {format "%s %.1f ps setup %.1f ps (%.1f ps at its output)" {*}$trial}]
  return [format "%s with %.1f fF of wire over %.1f um tried as %s; kept %s" \
    [$inst getName] $wire $span [join $line ", "] $kept]
}

# Sizes the driver of a split's input net up its family to the cell with
# the fastest edge at the net's loads. This session reads the copies' input
# pins on that net without their wire (above), so no figure of the edge
# here bounds the sign-off's, and the fastest cell is taken. A cell is
# refused where the setup slack at the output falls under the smaller of
# its value before and 30 ps.
proc eco_size_split_input {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  set kept $master
  set kept_slew [eco_load_slew $driver]
  set setup [get_property $driver slack_max]
  set steps [format "input driver %s as %s %.1f ps, setup %s ps" [get_full_name $driver] $master $kept_slew $setup]
  set floor [expr {$setup eq "INF" ? "INF" : min($setup, 30.0)}]
  foreach cell [eco_stronger_cells $master] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set step_slew [eco_load_slew $driver]
    set step_setup [get_property $driver slack_max]
    if {$floor ne "INF" && $step_setup ne "INF" && $step_setup < $floor} {
      append steps [format ", %s refused (%.1f ps, setup %.1f ps)" $cell $step_slew $step_setup]
      continue
    }
    append steps [format ", %s %.1f ps" $cell $step_slew]
    if {$step_slew < $kept_slew} {
      set kept $cell
      set kept_slew $step_slew
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  return "$steps; kept $kept"
}

# Puts a buffer beside the driver, driving all the driver's former loads
proc eco_buffer_driver {driver cell} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $driver]
  set net [$iterm getNet]
  set name eco_slew_[incr ::weaver_slew_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
}
set ::weaver_slew_count 0

# Slow edges into the partition
# The partition's timing view gives each input pin a scalar setup and hold
# constraint, written for a sharp edge, and no slew limit; the same view
# written for 80 ps and for 260 ps of input transition gave the same
# scalars (runs/26_top_port_hold.rst). On run 44's routed top, INVx1 cells
# behind the QN-only flops of g_channel[*].u_port drove the cfg_* pins over
# 15 fF with 140 to 290 ps of slew at SS, and flat timing read -32.9 ps of
# setup through u_channel0/cfg_addr[0] where the view gave +43.6 ps. A
# timed data pin of a partition whose edge takes more than 100 ps gets its
# driver sized up along its family's drive strengths, one step at a time
# with this session's timer, to the weakest cell that brings the edge at
# the pin to 100 ps or less, or else to the one with the fastest edge.
# Where the pin's setup slack is under 100 ps, the cell with the most setup
# slack among those that meet the 100 ps is kept instead, because the view
# reads such a pin up to about 44 ps better than flat timing (below). A
# cell is refused where the pin's setup slack would fall under the smaller
# of its value before and 50 ps, or its hold slack under the smaller of its
# value before and the port paths' 10 ps target. Sizing changes no wiring.
#
# Until run 51 the pass went no further than each family's x4 cell. On run
# 51's top that left u_channel3/core_rst_n at 111 ps behind a BUFx4 that
# drives 20.6 fF, and flat timing read -6.9 ps of setup in wb at SS on its
# seven paths, where the top against the view read +37.2 ps at the pin.
# The view carries neither the slew at the pin nor the 5% derate on the
# partition's own delays. With that driver as BUFx4f, BUFx5, BUFx6f and
# BUFx8, flat timing read +9.2, +5.3, +20.4 and +10.9 ps, and the view
# +52.8, +47.7, +61.5 and +51.3 ps, so the ladder is not monotonic, and
# the view's slack follows flat timing's from one cell to the next
# (runs/29_partition_pin_ladder.rst).
set ::weaver_partition_pin_slew 100.0
set ::weaver_partition_pin_tight 100.0
set ::weaver_partition_pin_setup_floor 50.0
set ::weaver_partition_masters {cal_channel}
set ::weaver_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The stronger cells of a driver's family that the flow may use, weakest
# first, or an empty list where the driver has no family here
proc eco_stronger_cells {master} {
  if {![regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(\w+)$} $master -> family size vt]} {
    return {}
  }
  set ladder [dict get $::weaver_ladders $family]
  set position [lsearch -exact $ladder $family$size]
  if {$position < 0} {
    return {}
  }
  if {![info exists ::env(DONT_USE_CELLS)]} {
    error "ECO: DONT_USE_CELLS is not set, so the drive strengths that the flow may use are unknown"
  }
  set cells {}
  foreach step [lrange $ladder [expr {$position + 1}] end] {
    set cell ${step}_ASAP7_75t_$vt
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell]} {
        set barred 1
      }
    }
    if {!$barred && [[ord::get_db] findMaster $cell] ne "NULL"} {
      lappend cells $cell
    }
  }
  return $cells
}

proc eco_partition_pin_drivers {} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ni $::weaver_partition_masters} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $::weaver_partition_pin_slew} {
      continue
    }
    # Only pins that a functional path reaches; test_mode, scan_en and the
    # scan inputs are constant or timed on the 10 ns scan clock
    if {[get_property $pin slack_max] eq "INF"} {
      continue
    }
    if {[regexp {/(scan_in|scan_en|test_mode)(\[\d+\])?$} [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match *_ASAP7_75t_* $master]} {
        continue
      }
      if {![llength [eco_stronger_cells $master]]} {
        utl::warn FLW 953 "ECO: [get_full_name $pin] reaches [format %.1f $slew] ps from $master, which has no stronger cell here"
        continue
      }
      dict set drivers [get_full_name $driver] [list $driver [get_full_name $pin] $slew]
    }
  }
  return $drivers
}

# Sizes a partition pin's driver up its family, as above, and returns a
# line that gives each step
proc eco_size_partition_driver {driver pin_name slew} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set pin [get_pins $pin_name]
  set first [[$inst getMaster] getName]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set setup_floor [expr {$setup eq "INF" ? "INF" : min($setup, $::weaver_partition_pin_setup_floor)}]
  set hold_floor [expr {$hold eq "INF" ? "INF" : min($hold, $::weaver_port_hold_target)}]

  # Try every stronger cell, since the ladder is not monotonic
  set tight [expr {$setup ne "INF" && $setup < $::weaver_partition_pin_tight}]
  set kept $first
  set kept_slew $slew
  set kept_setup $setup
  set steps [format "%s %.1f ps" $first $slew]
  foreach cell [eco_stronger_cells $first] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set step_slew [get_property $pin slew_max]
    set step_setup [get_property $pin slack_max]
    set step_hold [get_property $pin slack_min]
    if {($setup_floor ne "INF" && $step_setup ne "INF" && $step_setup < $setup_floor)
        || ($hold_floor ne "INF" && $step_hold ne "INF" && $step_hold < $hold_floor)} {
      append steps [format ", %s refused (%.1f ps, setup %.1f ps, hold %.1f ps)" $cell $step_slew $step_setup $step_hold]
      continue
    }
    append steps [format ", %s %.1f ps setup %.1f ps" $cell $step_slew $step_setup]
    set limit $::weaver_partition_pin_slew
    if {$kept_slew > $limit && $step_slew < $kept_slew} {
      set better 1
    } elseif {$tight && $step_slew <= $limit && $step_setup ne "INF" && $step_setup > $kept_setup} {
      set better 1
    } else {
      set better 0
    }
    if {$better} {
      set kept $cell
      set kept_slew $step_slew
      set kept_setup $step_setup
    }
  }

  # Keep the chosen cell
  $inst swapMaster [[ord::get_db] findMaster $kept]
  set line [format "%s from %s: %s; kept %s (setup %s, hold %s ps before)" \
    $pin_name [get_full_name $driver] $steps $kept $setup $hold]
  if {[get_property $pin slew_max] > $::weaver_partition_pin_slew} {
    utl::warn FLW 954 "ECO: $pin_name still reaches [format %.1f [get_property $pin slew_max]] ps after sizing its driver"
  }
  return $line
}

# Long wires into the partitions
# The partition's timing view gives its input pins no slew limit, so
# neither the flow's repairs nor the sign-off of the top see the edge at a
# partition pin, while the partition's first cell behind the pin has the
# library's 320 ps. On run 63's routed top, before this pass, one BUFx4
# drove test_mode over 335 um of wire to the four partitions and reached
# u_channel3/test_mode with 658 ps at SS; scan_in[1] of u_channel2 took
# 455 ps over 234 um, and rst_n 451 ps at u_channel3 over 270 um. The
# signed-off run 56 had the same: 727 ps at u_channel3/test_mode and 450 ps
# at u_channel2/scan_in[2] in the sign-off's own parasitics. These wires
# take their time from resistance, which no driver size mends. A net that
# reaches a partition input pin with more than weaver_slew_limit gets
# repeaters: from the driver, each load within weaver_repeat_length um
# (Manhattan) of the current source stays on it, and a BUFx4 at that
# distance towards the nearest load beyond takes all the loads beyond; the
# new buffer is then the source. Returns the number of repeaters.
set ::weaver_repeat_length 90.0
proc eco_long_partition_nets {} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ni $::weaver_partition_masters} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $::weaver_slew_limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

# The location of a pin or port in um, from the database
proc eco_pin_location {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[string first / [get_full_name $pin]] < 0} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_repeat_net {name} {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    utl::warn FLW 957 "ECO: $name has no single driver, and gets no repeater"
    return 0
  }
  set source [eco_pin_location $driver]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [list $pin [eco_pin_location $pin]]
  }
  set distance {{from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
  }}
  set current [sta::sta_to_db_net $net]
  set count 0
  set steps {}
  while {1} {
    set near {}
    set far {}
    foreach load $loads {
      set d [apply $distance $source [lindex $load 1]]
      if {$d <= $::weaver_repeat_length} {
        lappend near $load
      } else {
        lappend far [list {*}$load $d]
      }
    }
    if {![llength $far]} {
      break
    }
    set far [lsort -real -index 2 $far]
    lassign [lindex $far 0] pin target d
    set fraction [expr {$::weaver_repeat_length / $d}]
    set x [expr {[lindex $source 0] + ([lindex $target 0] - [lindex $source 0]) * $fraction}]
    set y [expr {[lindex $source 1] + ([lindex $target 1] - [lindex $source 1]) * $fraction}]
    # The repeater is made in the database, as the chains above are:
    # insert_buffer runs a detailed placement of every cell after each
    # buffer in this session, which moved 912 locked cells by up to
    # 0.5 um in a first try of run 65 and left 2,726 nets to route again
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer_name eco_repeat_[incr ::weaver_repeat_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $buffer_name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $output
    foreach load $far {
      set iterm [sta::sta_to_db_pin [lindex $load 0]]
      $iterm disconnect
      $iterm connect $output
    }
    lappend steps [format "%s at (%.1f, %.1f) um for %d loads" $buffer_name $x $y [llength $far]]
    incr count
    set current $output
    set source [list $x $y]
    set loads [lmap load $far {lrange $load 0 1}]
  }
  puts "ECO long wire: $name, [join $steps {; }]"
  return $count
}
set ::weaver_repeat_count 0

# Trial routes of the ECO
# Run 63's ECO route stopped at 30% of its first pass on
# "DRT-1231 Pin u_engine.count_ring\[22\]$_DFF_P_/SE does not have access
# point", a pin whose net and neighbours the ECO had not changed. The
# router takes the nets that a worker holds from the wires inside the
# worker's box, and this pin's wire met the pin's Metal2 shape at its far
# end from the access points that the new session's pin access gave it, in
# another worker's box. Padding the changed cells by a site and a pin
# access run before the route stopped on the same pin; a trial route from
# the ECO's database before its route, with that net's wires removed,
# passed that point (runs/31_clock_duty_cycle.rst). Each trial reads the
# database before the route, removes the wires of the nets held so far and
# routes; a stop on DRT-1231 adds the pin's net and starts another trial.
# Returns the held nets once a trial ends routed. Any other stop, a pin
# whose net is held already, or more than this many trials ends the stage.
set ::weaver_eco_route_trials 8
proc eco_trial_routes {database arguments} {
  set block [ord::get_db_block]
  set held {}
  for {set trial 1} {$trial <= $::weaver_eco_route_trials} {incr trial} {
    set log $::env(LOG_DIR)/5_2_eco_trial_$trial.log
    set failed [catch {exec env ECO_DATABASE=$database ECO_NETS=$held ECO_ARGUMENTS=$arguments \
      $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
      $::env(WEAVER_ROOT)/flow/weaver_cal/eco_drt.tcl > $log 2>@1} message]
    if {!$failed} {
      utl::info FLW 955 "ECO: trial route $trial ended routed, with the wires of [llength $held] unchanged nets removed ([join $held {, }])"
      return $held
    }
    set in [open $log]
    set text [read $in]
    close $in
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "ECO: trial route $trial stopped ($message); see $log"
    }
    set slash [string last / $pin]
    set instance [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$instance eq "PIN"} {
      set bterm [$block findBTerm $term]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst $instance]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL" || $net eq ""} {
      error "ECO: trial route $trial stopped on $pin, which this session does not find; see $log"
    }
    set name [$net getName]
    if {$name in $held} {
      error "ECO: trial route $trial stopped on $pin again, whose net $name had no wires; see $log"
    }
    utl::warn FLW 956 "ECO: trial route $trial stopped on $pin without access point (DRT-1231); the next trial removes the wires of its net $name"
    lappend held $name
  }
  error "ECO: $::weaver_eco_route_trials trial routes stopped; held nets: $held"
}

# Removes the wires of the named nets
proc eco_unroute_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}

# Report the worst setup and hold slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO before: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# Repair only where a few misses remain
# The hold margin is 5 ps, within the 10 ps of uncertainty that the SDC
# already adds. The setup margin is 5 ps: on run 43 the repair ended at
# +0.1 ps on this session's extraction, and the sign-off, whose extraction
# gives the vias their resistance, read -0.7 ps at the same endpoint.
# Beyond 300 missing endpoints the stage changes nothing and leaves the
# misses to sign-off: on run 38's 1,547 hold misses the repair moved 4,113
# cells and the detailed route had not ended after 40 minutes.
set setup_margin 5.0
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
puts "ECO: $misses endpoints miss setup or hold"
set repair [expr {$setup_slack < $setup_margin * 1e-12 || $hold_slack < 0}]
if {$misses > 300} {
  utl::warn FLW 933 "ECO: $misses endpoints miss, more than the 300 that this stage repairs; the flow's repair is left out"
  set repair 0
}

# The port paths' chains, from the mode sessions on the routed database
set listed [eco_mode_hold 5_2_eco_lists_before $::weaver_lists_database \
  $::env(RESULTS_DIR)/5_2_eco_before.spef]
# Every listed pin's setup slack at SS in each mode bounds its chain
set setups [eco_mode_setup 5_2_eco_setup_before $::weaver_lists_database \
  $::env(RESULTS_DIR)/5_2_eco_before.spef [dict keys $listed]]
dict for {key entry} $listed {
  if {[dict exists $setups $key]} {
    set setup [dict get $setups $key]
    if {[dict get $entry setup] eq "INF" || $setup < [dict get $entry setup]} {
      dict set listed $key setup $setup
    }
  }
}
set chains {}
set register_paths {}
set cells 0
dict for {key entry} $listed {
  lassign $key instance port
  set fast [dict get $entry fast]
  set slow [dict get $entry slow]
  set line [format "%s/%s: hold %s ps at FF, %s ps at SS, setup %s ps at SS, from %s" \
    $instance $port $fast $slow [dict get $entry setup] [dict get $entry start]]
  set need_fast [expr {$fast eq "INF" ? 0.0 : $::weaver_port_hold_target - $fast}]
  set need_slow [expr {$slow eq "INF" ? 0.0 : $::weaver_port_hold_target - $slow}]
  if {[dict get $entry kind] ne "port"} {
    # Register paths are the flow's repair's, and are looked at again after
    # it (below), from this session's hold slack at the pin before it.
    set pin [[sta::find_instance $instance] find_pin $port]
    lappend register_paths [list $instance $port $fast $slow [dict get $entry setup] \
      [get_property $pin slack_min] $line]
    continue
  }
  # The setup slack that bounds the chain is the smaller of the slow
  # sessions' (hold lists and setup query) and this session's.
  set setup [dict get $entry setup]
  set flow_setup [get_property [[sta::find_instance $instance] find_pin $port] slack_max]
  if {$setup eq "INF" || ($flow_setup ne "INF" && $flow_setup < $setup)} {
    set setup $flow_setup
  }
  set chain [eco_chain $need_fast $need_slow $setup]
  if {![llength $chain]} {
    utl::warn FLW 945 "ECO: no chain fits the setup slack at $line"
    continue
  }
  puts "ECO port path, [llength $chain] cells ([join $chain {, }]): $line"
  lappend chains [list $instance $port $chain]
  incr cells [llength $chain]
}
utl::info FLW 946 "ECO: [llength $chains] port paths get $cells delay cells"
utl::info FLW 951 "ECO: [llength $register_paths] register paths under $::weaver_port_hold_target ps in a mode session"

set long_nets [eco_long_partition_nets]
dict for {name slew} $long_nets {
  puts [format "ECO before, long wire: %s reaches a partition pin with %.1f ps" $name $slew]
}
utl::info FLW 958 "ECO: [dict size $long_nets] nets reach a partition pin with more than $::weaver_slew_limit ps"
set slow_edges [expr {[dict size [eco_slow_drivers]] + [dict size [eco_partition_pin_drivers]] + [dict size $long_nets]}]
utl::info FLW 950 "ECO: $slow_edges drivers reach $::weaver_slew_limit ps, or $::weaver_partition_pin_slew ps at a partition pin"
set register_missing 0
foreach path $register_paths {
  lassign $path instance port fast slow
  if {($fast ne "INF" && $fast < 0) || ($slow ne "INF" && $slow < 0)} {
    incr register_missing
  }
}
if {$repair || [llength $chains] || $register_missing || $slow_edges || $trimmed} {
  set masters $::weaver_masters_before
  # The global route of this session starts empty, and an incremental
  # route from there routes every net again, with guides that the existing
  # wires do not follow: on the partition's routed database, 198 hold
  # buffers then gave 256,235 violations in the first pass of the detailed
  # route and a broken net. The database's guides are read back first.
  ::weaver_write_db_guides $::env(RESULTS_DIR)/5_2_eco.guide
  read_guides $::env(RESULTS_DIR)/5_2_eco.guide
  global_route -start_incremental
  # Swap the trimmed cells once more, so that the incremental route takes
  # their nets as changed
  dict for {name swap} $::weaver_pulse_cells {
    lassign $swap old new
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
  # Slow edges, ahead of the timing repairs
  # On run 68's routed top this list, taken after the repairs, no longer
  # held place4321, a BUFx10 with 83 loads that this session read at
  # 340.1 ps before them and the sign-off at 349.1 ps after the ECO; the
  # most likely cause is that a net changed by a repair is timed without
  # its extracted wire. Here every net still has its wire. A driver of the
  # BUF or INV family is sized or has its loads split, which adds no stage
  # to its paths, so only a driver that gets a buffer beside it needs 30 ps
  # of setup slack.
  dict for {name entry} [eco_slow_drivers] {
    lassign $entry driver slew
    set setup [get_property $driver slack_max]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![llength [eco_stronger_cells $master]] && $setup ne "INF" && $setup < 30.0} {
      utl::warn FLW 949 "ECO: $name reaches [format %.1f $slew] ps, and its setup slack of [format %.1f $setup] ps has no room for a buffer"
      continue
    }
    puts "ECO slow edge: [eco_mend_slow_driver $driver $slew $setup]"
  }
  # The repairs resize cells and add buffers, and rewire no other cell
  # (flow/lib/legalize.tcl)
  # Setup is repaired by sizing and threshold swaps alone. With buffering
  # allowed and the 5 ps margin, the repair on run 43's routed top stopped
  # the stage: it builds each new buffer tree from the global route, and a
  # net whose route reached 2 of its 3 pins gave RSZ-0074.
  if {$repair && $setup_slack < $setup_margin * 1e-12} {
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
      -skip_buffering {*}$::weaver_repair_options} message]} {
      utl::warn FLW 948 "ECO setup repair stopped: $message"
    }
  }
  if {$repair && [sta::worst_slack_cmd min] < 0} {
    unset_dont_use [get_lib_cells */HB*]
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 \
      {*}$::weaver_repair_options} message]} {
      utl::warn FLW 931 "ECO hold repair stopped: $message"
    }
    set_dont_use [get_lib_cells */HB*]
  }
  # The port paths' chains go in front of their capture pins
  foreach chain $chains {
    eco_insert_chain {*}$chain
  }
  # Register paths after the repair
  # A register path's slack in the mode sessions is moved by the change
  # that this session's repair made to its slack at the pin. Where the
  # result is under 5 ps, the path gets a chain too: the ECO's own route
  # moves such slacks, and on run 48 it took three register paths of
  # u_totals from +1.52, +2.59 and +2.60 ps to -0.35, -0.19 and -0.09 ps,
  # shifts of 1.9 to 2.8 ps. On run 43's routed top
  # the repair left -0.4 ps into a u_capture.stamp scan input, and moved
  # u_channel3/ddc_valid into g_channel[3].u_port/output_valid from +0.1 ps
  # to -2.6 ps. The setup slack that bounds the chain is the smaller of the
  # slow sessions' and this session's.
  foreach path $register_paths {
    lassign $path instance port fast slow setup before line
    set pin [[sta::find_instance $instance] find_pin $port]
    set after [get_property $pin slack_min]
    set shift [expr {$before eq "INF" || $after eq "INF" ? 0.0 : $after - $before}]
    set fast [expr {$fast eq "INF" ? "INF" : $fast + $shift}]
    set slow [expr {$slow eq "INF" ? "INF" : $slow + $shift}]
    if {($fast eq "INF" || $fast >= $::weaver_register_hold_floor)
        && ($slow eq "INF" || $slow >= $::weaver_register_hold_floor)} {
      continue
    }
    set flow_setup [get_property $pin slack_max]
    if {$setup eq "INF" || ($flow_setup ne "INF" && $flow_setup < $setup)} {
      set setup $flow_setup
    }
    set need_fast [expr {$fast eq "INF" ? 0.0 : $::weaver_port_hold_target - $fast}]
    set need_slow [expr {$slow eq "INF" ? 0.0 : $::weaver_port_hold_target - $slow}]
    set chain [eco_chain $need_fast $need_slow $setup]
    set state [format "now %s ps at FF, %s ps at SS, setup %s ps" $fast $slow $setup]
    if {![llength $chain]} {
      utl::warn FLW 952 "ECO: no chain fits the setup slack at $line ($state)"
      continue
    }
    puts "ECO register path, [llength $chain] cells ([join $chain {, }]): $line ($state)"
    eco_insert_chain $instance $port $chain
  }
  # Long wires into the partition, by repeaters, ahead of the sizing below
  set repeaters 0
  dict for {name slew} $long_nets {
    incr repeaters [eco_repeat_net $name]
  }
  utl::info FLW 959 "ECO: $repeaters repeaters on [dict size $long_nets] nets into the partitions"
  # Slow edges into the partition, by sizing
  dict for {name entry} [eco_partition_pin_drivers] {
    lassign $entry driver pin slew
    puts "ECO partition pin: [eco_size_partition_driver $driver $pin $slew]"
  }
  # Place the new and the resized cells with every other cell locked. A
  # full detailed placement moved all 50,813 cells of run 38 by 0.7 um on
  # average, and an incremental one 4,113 cells beside 1,798 hold buffers,
  # which would route most of the design again. The wires of the changed
  # cells' nets are removed, so that the detailed route connects them anew.
  set changed [::weaver_legalize_changed $masters]
  check_placement -verbose
  ::weaver_unroute_changed $changed
  eco_unroute_nets $::weaver_split_nets
  # Let the incremental route end over congestion and leave it to the
  # detailed route. On run 38's database, 1,798 hold cells and the 4,113
  # cells moved for them ended the incremental route with GRT-0116.
  global_route -end_incremental -allow_congestion
  global_connect

  # Route the changed nets, with the detailed route's settings
  set arguments [list -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # Trial routes first, each in a session of its own, since a route that
  # stops ends this session. Where a trial stops on a pin without access
  # point (DRT-1231), that pin's net loses its wires as well and the next
  # trial routes it anew; this session then routes with the same nets'
  # wires removed.
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_preroute.odb
  set held [eco_trial_routes $::env(RESULTS_DIR)/5_2_eco_preroute.odb \
    [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_trial_drc.rpt] $arguments]]
  eco_unroute_nets $held
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt {*}$arguments
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO route"
  }

  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  eco_extract 5_2_eco_after $::env(RESULTS_DIR)/5_2_eco.odb
  puts [format "ECO after: worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  # The mode sessions again, on the routed result
  set left [eco_mode_hold 5_2_eco_lists_after $::env(RESULTS_DIR)/5_2_eco.odb \
    $::env(RESULTS_DIR)/5_2_eco_after.spef]
  set missing 0
  dict for {key entry} $left {
    if {[dict get $entry worst] < 0} {
      incr missing
      puts [format "ECO after, hold miss: %s/%s at %s ps from %s" {*}$key \
        [dict get $entry worst] [dict get $entry start]]
    }
  }
  utl::info FLW 947 "ECO after: $missing endpoints miss hold in the mode sessions, [dict size $left] under $::weaver_port_hold_target ps"
} else {
  puts "ECO: no setup or hold miss on the extracted wires, nothing changed"
}
